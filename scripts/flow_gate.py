#!/usr/bin/env python3
"""Judge the flow's gate results of one level against signoff/pending.

usage: flow_gate.py LEVEL GATE_DIR [DRC_REPORT]

GATE_DIR holds gate_MODE.txt and gate_MODE.log for the modes func and shift.
A routed stage also gives the router's DRC report. Exits 1 on any failure
that signoff/pending does not list, and on any input it cannot read.
"""
import fnmatch
import pathlib
import re
import sys

MODES = ("func", "shift")
SDC_WARNING = re.compile(r"(not found|matches nothing|no objects? match|unknown (port|pin|cell|net))", re.I)


def read_pending(path):
    rows = []
    if not path.exists():
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key = text.split()[0]
        rows.append(key)
    return rows


def main(argv):
    if len(argv) not in (3, 4):
        print(__doc__)
        return 2
    level = argv[1]
    gate_dir = pathlib.Path(argv[2])
    drc_report = pathlib.Path(argv[3]) if len(argv) == 4 else None
    pending = read_pending(pathlib.Path("signoff/pending"))
    items = []
    broken = []

    for mode in MODES:
        result = gate_dir / f"gate_{mode}.txt"
        log = gate_dir / f"gate_{mode}.log"
        if not result.exists() or not log.exists():
            broken.append(f"missing {result} or {log}")
            continue
        lines = [l for l in result.read_text().splitlines() if l.strip()]
        if len(lines) < 6:
            broken.append(f"{result} has {len(lines)} items, expected at least 6")
        for line in lines:
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("pass", "FAIL"):
                broken.append(f"unparsed line in {result}: {line}")
                continue
            items.append((fields[0], fields[1] == "FAIL", fields[2]))
        warnings = [l for l in log.read_text(errors="replace").splitlines()
                    if "WARNING" in l.upper() and SDC_WARNING.search(l)]
        for warning in warnings[:5]:
            print(f"  {warning}")
        items.append((f"flow.{level}.{mode}.sdc", bool(warnings), str(len(warnings))))

    if drc_report is not None:
        if not drc_report.exists():
            broken.append(f"missing {drc_report}")
        else:
            markers = sum(1 for l in drc_report.read_text(errors="replace").splitlines()
                          if l.lower().startswith("violation type"))
            items.append((f"flow.{level}.drc", markers > 0, str(markers)))

    failed = 0
    for name, fail, figure in items:
        listed = any(fnmatch.fnmatchcase(name, key) for key in pending)
        if fail and listed:
            verdict = "PENDING"
        elif fail:
            verdict = "FAIL"
            failed += 1
        else:
            verdict = "pass"
        print(f"{verdict:8} {name} {figure}")
    for text in broken:
        print(f"FAIL     {text}")
    print(f"flow gate {level}: {len(items) - failed} passed, {failed + len(broken)} failed")
    return 1 if failed or broken else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
