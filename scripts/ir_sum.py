#!/usr/bin/env python3
"""Static IR drop of both levels at 1.25 times the power-virus current, per rail and summed."""
import argparse
import json
import math
import re
import sys

# signoff's workload run is the bench's power virus, so its drop is the virus drop
SCALE = 1.25
LIMITS = {"trk_part": 0.75, "trk_top": 1.25}
SUM_LIMIT = 2.0
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
ITEM = re.compile(rf"^({NUMBER}) % \(at most {NUMBER}\), ({NUMBER}) mV at ")
PLACE = re.compile(rf" mV at (\S+) \(({NUMBER}), ({NUMBER})\)$")


class Unreadable(Exception):
    pass


def figure(figures, name):
    entry = figures.get(name)
    value = entry.get("value") if isinstance(entry, dict) else entry
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        return None
    return float(value)


def drops(level, path, places=None):
    """{net: (percent of the supply, mV)} from the ir check of one sign-off report; places, if
    given, receives {net: (instance, x, y)} of the worst instance."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read the {level} report {path}: {error}")
    if report.get("top") != level:
        raise Unreadable(f"{path} is a report of {report.get('top')!r}, not {level}")
    ir = report.get("checks", {}).get("ir")
    if "ir" in report.get("not_run", []) or not isinstance(ir, dict):
        raise Unreadable(f"the {level} report {path} lacks the ir figures: the ir check was not run")
    worst_pct = figure(ir.get("figures", {}), "ir_drop_pct")
    worst_mv = figure(ir.get("figures", {}), "ir_drop_mv")
    if worst_pct is None or worst_mv is None:
        errors = [f"{item['name']}: {item['text']}" for item in ir.get("items", []) if item.get("status") != "pass"]
        reason = f" (ir check {ir.get('status')}{'; ' + errors[0] if errors else ''})"
        raise Unreadable(f"the {level} report {path} lacks the ir figures ir_drop_pct and ir_drop_mv{reason}")

    nets = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        if item.get("status") == "error":
            raise Unreadable(f"{level} {name} was not measured: {item.get('text')}")
        parsed = ITEM.match(item.get("text", ""))
        if not parsed:
            raise Unreadable(f"{level} {name} does not parse: {item.get('text')!r}")
        nets[name[len("drop/"):]] = (float(parsed[1]), float(parsed[2]))
        if places is not None:
            place = PLACE.search(item["text"])
            if not place:
                raise Unreadable(f"{level} {name} names no worst instance and place: {item.get('text')!r}")
            places[name[len("drop/"):]] = (place[1], float(place[2]), float(place[3]))
    if not nets:
        raise Unreadable(f"the {level} report {path} has no drop per supply net")
    # the items are printed to 5 figures
    if not math.isclose(max(pct for pct, _ in nets.values()), worst_pct, rel_tol=1e-4, abs_tol=1e-6):
        raise Unreadable(f"the {level} drops per net ({nets}) disagree with ir_drop_pct {worst_pct:g}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", default="build/signoff/trk_part/report.json", help="the partition's sign-off report")
    parser.add_argument("--top", default="build/signoff/trk_top/report.json", help="the top's sign-off report")
    args = parser.parse_args()

    levels, errors = {}, []
    for level, path in (("trk_part", args.part), ("trk_top", args.top)):
        try:
            levels[level] = drops(level, path)
        except Unreadable as error:
            errors.append(str(error))
    if errors:
        for level, nets in levels.items():
            for net, (pct, mv) in sorted(nets.items()):
                print(f"{level} {net}: {pct:.4f}% and {mv:.3g} mV, {SCALE * pct:.4f}% at {SCALE} x (limit {LIMITS[level]}%)")
        print(f"ir-sum: FAIL {'; '.join(errors)}")
        return 1
    if levels["trk_part"].keys() != levels["trk_top"].keys():
        print(f"ir-sum: FAIL the levels have different supply nets: "
              f"{sorted(levels['trk_part'])} and {sorted(levels['trk_top'])}")
        return 1

    failures = []
    print(f"{'level':10} {'net':6} {'drop %':>8} {'drop mV':>8} {'x1.25 %':>8} {'x1.25 mV':>9} {'limit %':>8}")
    for level, nets in levels.items():
        for net, (pct, mv) in sorted(nets.items()):
            print(f"{level:10} {net:6} {pct:8.4f} {mv:8.3g} {SCALE * pct:8.4f} {SCALE * mv:9.3g} {LIMITS[level]:8.2f}")
            if SCALE * pct > LIMITS[level]:
                failures.append(f"{level} {net} {SCALE * pct:.3f}% over {LIMITS[level]}%")
    worst = None
    for net in sorted(levels["trk_part"]):
        pct = sum(SCALE * levels[level][net][0] for level in levels)
        mv = sum(SCALE * levels[level][net][1] for level in levels)
        print(f"{'sum':10} {net:6} {'':8} {'':8} {pct:8.4f} {mv:9.3g} {SUM_LIMIT:8.2f}")
        if pct > SUM_LIMIT:
            failures.append(f"{net} sum {pct:.3f}% over {SUM_LIMIT}%")
        if worst is None or pct > worst[1]:
            worst = (net, pct)
    print()

    net, total = worst
    figures = (f"worst rail {net}: partition {SCALE * levels['trk_part'][net][0]:.3f}% + top "
               f"{SCALE * levels['trk_top'][net][0]:.3f}% = {total:.3f}% at {SCALE} x the virus current "
               f"(limits {LIMITS['trk_part']}, {LIMITS['trk_top']} and {SUM_LIMIT}%)")
    if failures:
        print(f"ir-sum: FAIL {'; '.join(failures)}; {figures}")
        return 1
    print(f"ir-sum: PASS {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
