#!/usr/bin/env python3
"""The IR sum on reports written here in the sign-off report's layout: drops within the
limits must pass, and a larger partition drop or a report without the ir figures must fail."""
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


def report(level, drops, limit):
    """drops: {net: (percent, mV)} at the workload's current, or None for a run without ir."""
    checks = {"lock": {"status": "pass", "seconds": 0.0, "items": [], "figures": {}, "notes": []}}
    not_run = []
    if drops is None:
        not_run.append("ir")
    else:
        items = [{"name": f"drop/{net}", "status": "pass" if pct <= limit else "fail",
                  "text": f"{pct:.5g} % (at most {limit:.5g}), {mv:.3g} mV at u_cell_{net} (100, 200)"}
                 for net, (pct, mv) in drops.items()]
        checks["ir"] = {
            "status": "pass" if all(item["status"] == "pass" for item in items) else "fail",
            "seconds": 1.0, "items": items, "notes": [],
            "figures": {"ir_drop_pct": {"value": max(pct for pct, _ in drops.values()), "recorded": False, "scale": None},
                        "ir_drop_mv": {"value": max(mv for _, mv in drops.values()), "recorded": False, "scale": None}}}
    return {"version": "1.6d", "name": level, "top": level, "verdict": "PARTIAL", "release": False,
            "not_run": not_run, "figures": {}, "checks": checks, "inputs": {}, "early": False}


def run(out, name, part, top, expect, reason):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "trk_part.json").write_text(json.dumps(report("trk_part", part, 0.6), indent=1))
    (folder / "trk_top.json").write_text(json.dumps(report("trk_top", top, 1.0), indent=1))
    result = subprocess.run([sys.executable, str(ROOT / "scripts/ir_sum.py"),
                             "--part", str(folder / "trk_part.json"), "--top", str(folder / "trk_top.json")],
                            capture_output=True, text=True)
    (folder / "ir_sum.log").write_text(result.stdout + result.stderr)
    last = (result.stdout.strip().splitlines() or [""])[-1]
    print(f"{name}: exit {result.returncode}, {last}")
    return result.returncode == (0 if expect == "PASS" else 1) and last.startswith(f"ir-sum: {expect}") and reason in last


def main():
    out = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else sys.exit("usage: ir_sum.py OUT_DIR")
    within = {"VDD": (0.5, 5.4), "VSS": (0.48, 5.18)}
    top = {"VDD": (0.9, 9.72), "VSS": (0.88, 9.5)}
    larger = {"VDD": (0.7, 7.56), "VSS": (0.48, 5.18)}
    results = [
        run(out, "within", within, top, "PASS", "= 1.750%"),
        run(out, "larger_drop", larger, top, "FAIL", "trk_part VDD 0.875% over 0.75%"),
        run(out, "no_ir", None, top, "FAIL", "lacks the ir figures"),
    ]
    if not all(results):
        print("ir-sum case: FAIL the check did not give the expected verdicts")
        return 1
    print("ir-sum case: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
