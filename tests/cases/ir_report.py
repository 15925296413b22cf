#!/usr/bin/env python3
"""The IR report on small sign-off runs and reruns written here: a rerun at 1.25 times the
sign-off drop must pass, and a rerun that disagrees, a voltage line that does not parse or a
missing pin file must fail."""
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
VOLTS = 1.08
LIMITS = {"trk_part": 0.6, "trk_top": 1.0}

# instance: (x, y, drop in mV at the workload's current); the filler draws nothing
PLACES = {
    "trk_part": {"u_lane.stage0\\[3\\]": (120.0, 1500.0, 3.0), "u_loop.acc": (400.0, 900.0, 1.5),
                 "FILLER_1": (125.0, 1505.0, 3.1)},
    "trk_top": {"u_spine.fifo": (3900.0, 1900.0, 9.0), "u_part0": (500.0, 870.0, 1.2), "u_part1": (1500.0, 870.0, 1.3),
                "FILLER_2": (3905.0, 1905.0, 9.2)},
}
OUTLINES = {
    "trk_part": [("die", "trk_part", 0, 0, 980, 1740), ("macro", "u_sram0.u_macro", 20, 20, 800, 210)],
    "trk_top": [("die", "trk_top", 0, 0, 4000, 2930), ("block", "u_part0", 5, 7, 980, 1740),
                ("block", "u_part1", 1010, 7, 1990, 1740)],
}


def drop_v(net, drop_mv):
    return drop_mv / 1000 if net == "VSS" else VOLTS - drop_mv / 1000


def signoff_run(folder, level):
    (folder / "ir").mkdir(parents=True)
    items = []
    for net in ("VDD", "VSS"):
        (folder / "ir" / f"{net}.tcl").write_text(f'set ::so::net "{net}"\nset ::so::volts "{VOLTS}"\n')
        lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        lines += [f"{name},{net},Metal1,{x:.4f},{y:.4f},{drop_v(net, mv):.6f}" for name, (x, y, mv) in PLACES[level].items()]
        (folder / "ir" / f"{net}.voltage.csv").write_text("\n".join(lines) + "\n")
        name, (x, y, mv) = max(((name, place) for name, place in PLACES[level].items() if not name.startswith("FILLER")),
                               key=lambda item: item[1][2])
        items.append({"name": f"drop/{net}", "status": "pass",
                      "text": f"{100 * mv / 1000 / VOLTS:.5g} % (at most {LIMITS[level]}), {mv:.3g} mV at "
                              f"{name.replace(chr(92), '')} ({x:g}, {y:g})"})
    worst = max(place[2] for name, place in PLACES[level].items() if not name.startswith("FILLER"))
    ir = {"status": "pass", "seconds": 1.0, "items": items, "notes": [],
          "figures": {"ir_drop_pct": {"value": 100 * worst / 1000 / VOLTS, "recorded": False, "scale": None},
                      "ir_drop_mv": {"value": worst, "recorded": False, "scale": None}}}
    report = {"version": "1.6d", "name": level, "top": level, "verdict": "PARTIAL", "release": False,
              "not_run": [], "figures": {}, "checks": {"ir": ir}, "inputs": {}, "early": False}
    (folder / "report.json").write_text(json.dumps(report, indent=1))


def rerun(folder, level, scale):
    folder.mkdir(parents=True)
    rows = ["kind\tname\tmaster\tx0\ty0\tx1\ty1"]
    rows += [f"{kind}\t{name}\t-\t{x0}\t{y0}\t{x1}\t{y1}" for kind, name, x0, y0, x1, y1 in OUTLINES[level]]
    (folder / "outline.tsv").write_text("\n".join(rows) + "\n")
    for net in ("VDD", "VSS"):
        lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        lines += [f"{name},{net},Metal1,{x:.4f},{y:.4f},{drop_v(net, 1.25 * scale * mv):.6f}"
                  for name, (x, y, mv) in PLACES[level].items()]
        (folder / f"{net}.voltage.csv").write_text("\n".join(lines) + "\n")
        powered = ["instance\tpower_w"] + [f"{name.replace(chr(92), '')}\t1e-06" for name in PLACES[level]
                                           if not name.startswith("FILLER")]
        (folder / f"{net}.powered.tsv").write_text("\n".join(powered) + "\n")
        pins = ["instance\tlayer\tx\ty\tdrop_v"]
        if level == "trk_top":
            for name in ("u_part0", "u_part1"):
                mv = 1.25 * PLACES[level][name][2]
                pins += [f"{name}\tTopMetal1\t{x}\t8.0\t{mv / 1000 + 0.0001 * x / 1000:.6g}" for x in (100, 500, 900)]
        (folder / f"{net}.pins.tsv").write_text("\n".join(pins) + "\n")


def run(out, name, expect, reason, spoil=None, scale=1.0):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    for level in ("trk_part", "trk_top"):
        signoff_run(folder / "signoff" / level, level)
        rerun(folder / "rerun" / level, level, scale)
    if spoil:
        spoil(folder)
    result = subprocess.run([sys.executable, str(ROOT / "scripts/ir_report.py"),
                             "--part", str(folder / "signoff/trk_part"), "--top", str(folder / "signoff/trk_top"),
                             "--rerun", str(folder / "rerun"), "--out", str(folder / "report")],
                            capture_output=True, text=True)
    (folder / "ir_report.log").write_text(result.stdout + result.stderr)
    last = (result.stdout.strip().splitlines() or [""])[-1]
    print(f"{name}: exit {result.returncode}, {last}")
    return result.returncode == (0 if expect == "PASS" else 1) and last.startswith(f"ir-report: {expect}") and reason in last


def bad_line(folder):
    path = folder / "rerun/trk_top/VSS.voltage.csv"
    path.write_text(path.read_text().replace(",Metal1,3900.0000,", ",Metal1,3900.0000;"))


def no_pins(folder):
    (folder / "rerun/trk_top/VDD.pins.tsv").unlink()


def main():
    out = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else sys.exit("usage: ir_report.py OUT_DIR")
    results = [
        run(out, "agree", "PASS", "agrees with sign-off"),
        run(out, "rerun_high", "FAIL", "from sign-off", scale=1.02),
        run(out, "bad_line", "FAIL", "does not parse", spoil=bad_line),
        run(out, "no_pins", "FAIL", "cannot read", spoil=no_pins),
    ]
    maps = sorted(path.name for path in (out / "agree" / "report").glob("ir_*.png"))
    if len(maps) != 4:
        print(f"ir-report case: FAIL the passing run drew {maps}, not four maps")
        return 1
    if not all(results):
        print("ir-report case: FAIL the report did not give the expected verdicts")
        return 1
    print("ir-report case: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
