#!/usr/bin/env python3
"""Static IR drop of both levels and of the whole block at 1.25 times the workload's current,
from the sign-off runs and a rerun of their analysis, with a drop map per rail and level."""
import argparse
import csv
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import ir_sum  # noqa: E402

LEVELS = ("trk_part", "trk_top")
NETS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
WIDTH = 1000


class Unreadable(Exception):
    pass


def finite(word, what):
    try:
        value = float(word)
    except ValueError:
        raise Unreadable(f"{what}: {word!r} is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{what}: {word!r} is not finite")
    return value


def supply(run, net):
    path = run / "ir" / f"{net}.tcl"
    try:
        with open(path) as stream:
            found = [line for line in stream if line.startswith("set ::so::volts ")]
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    parsed = re.fullmatch(r'set ::so::volts "([^"]+)"\n?', found[0]) if len(found) == 1 else None
    if not parsed:
        raise Unreadable(f"{path}: no single line sets the supply")
    return finite(parsed[1], f"{path}: supply")


def instance_drops(path, net, volts):
    """{instance: (drop in V, x, y)}, the worst terminal of each instance."""
    ground = net == "VSS"
    drops = {}
    try:
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            if next(rows, None) != VOLTAGE_HEADER:
                raise Unreadable(f"{path}: the header is not {','.join(VOLTAGE_HEADER)}")
            for number, row in enumerate(rows, start=2):
                if len(row) != 6 or not row[0]:
                    raise Unreadable(f"{path}:{number} does not parse: {','.join(row)!r}")
                x, y, volts_here = (finite(word, f"{path}:{number}") for word in row[3:6])
                drop = volts_here if ground else volts - volts_here
                name = row[0].replace("\\", "")
                if name not in drops or drop > drops[name][0]:
                    drops[name] = (drop, x, y)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not drops:
        raise Unreadable(f"{path} holds no instance")
    return drops


def powered(path):
    """The instances that draw current."""
    try:
        with open(path) as stream:
            if stream.readline().split() != ["instance", "power_w"]:
                raise Unreadable(f"{path}: unexpected header")
            names = set()
            for number, line in enumerate(stream, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    raise Unreadable(f"{path}:{number} does not parse: {line.strip()!r}")
                finite(fields[1], f"{path}:{number}")
                names.add(fields[0])
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not names:
        raise Unreadable(f"{path} lists no instance")
    return names


def pin_drops(path):
    """{instance: [drop in V]} at the grid nodes on the pin shapes of each block instance."""
    nodes = {}
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != ["instance", "layer", "x", "y", "drop_v"]:
                raise Unreadable(f"{path}: unexpected header {header}")
            for number, line in enumerate(stream, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    raise Unreadable(f"{path}:{number} does not parse: {line.strip()!r}")
                nodes.setdefault(fields[0], []).append(finite(fields[4], f"{path}:{number}"))
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    return nodes


def outline(path):
    """(die box, [(kind, name, box)]) in um."""
    die, boxes = None, []
    try:
        with open(path) as stream:
            if stream.readline().split() != ["kind", "name", "master", "x0", "y0", "x1", "y1"]:
                raise Unreadable(f"{path}: unexpected header")
            for number, line in enumerate(stream, start=2):
                fields = line.split("\t")
                if len(fields) != 7 or fields[0] not in ("die", "block", "macro"):
                    raise Unreadable(f"{path}:{number} does not parse: {line.strip()!r}")
                box = tuple(finite(word, f"{path}:{number}") for word in fields[3:])
                if fields[0] == "die":
                    die = box
                else:
                    boxes.append((fields[0], fields[1], box))
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if die is None:
        raise Unreadable(f"{path} gives no die area")
    return die, boxes


def worst(drops, among):
    name = max(sorted(among), key=lambda key: drops[key][0])
    return name, drops[name]


# drop maps

COLOURS = [(48, 18, 59), (65, 69, 171), (70, 117, 237), (57, 162, 252), (27, 207, 212), (36, 236, 166),
           (97, 252, 108), (164, 252, 60), (209, 232, 52), (243, 198, 58), (254, 155, 45), (243, 99, 21),
           (217, 56, 6), (177, 25, 1), (122, 4, 3)]


def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    return COLOURS[int(round(position))]


def draw_map(path, title, drops, volts, die, boxes, mark, notes):
    from PIL import Image, ImageDraw, ImageFont

    font = ImageFont.load_default(size=16)
    small = ImageFont.load_default(size=13)
    bar_width = 150
    margin = 12
    top_space = 52
    plot_width = WIDTH - bar_width - 2 * margin
    um = plot_width / (die[2] - die[0])
    plot_height = int(math.ceil((die[3] - die[1]) * um))
    image = Image.new("RGB", (WIDTH, plot_height + top_space + 2 * margin + 24), "white")
    draw = ImageDraw.Draw(image)

    def pixel(x, y):
        return margin + (x - die[0]) * um, top_space + margin + (die[3] - y) * um

    # instances, the worst on top
    highest = max(drop for drop, _, _ in drops.values())
    half = max(1.0, 3.0 * um)
    for name, (drop, x, y) in sorted(drops.items(), key=lambda item: item[1][0]):
        px, py = pixel(x, y)
        draw.rectangle([px - half, py - half, px + half, py + half], fill=colour(drop / highest))

    # die, blocks and macros
    draw.rectangle([*pixel(die[0], die[3]), *pixel(die[2], die[1])], outline="black", width=2)
    for kind, name, (x0, y0, x1, y1) in boxes:
        draw.rectangle([*pixel(x0, y1), *pixel(x1, y0)], outline="black", width=3 if kind == "block" else 2)
        label_x, label_y = pixel(x0, y1)
        draw.text((label_x + 4, label_y + 3), name.replace(".u_macro", ""), fill="black", font=small)
        if name in notes:
            middle_x, middle_y = pixel((x0 + x1) / 2, (y0 + y1) / 2)
            draw.text((middle_x, middle_y + 12), notes[name], fill="black", font=small, anchor="mt")
    px, py = pixel(*mark)
    draw.ellipse([px - 9, py - 9, px + 9, py + 9], outline="black", width=3)

    # colour bar in mV and percent of the supply
    draw.text((margin, 10), title, fill="black", font=font)
    left = WIDTH - bar_width + 10
    bar_top, bar_bottom = top_space + margin, top_space + margin + min(plot_height, 600)
    for row in range(bar_top, bar_bottom):
        draw.line([left, row, left + 24, row], fill=colour((bar_bottom - row) / (bar_bottom - bar_top)))
    draw.rectangle([left, bar_top, left + 24, bar_bottom], outline="black")
    for step in range(6):
        value = highest * step / 5
        row = bar_bottom - (bar_bottom - bar_top) * step / 5
        draw.line([left + 24, row, left + 30, row], fill="black")
        draw.text((left + 34, row - 8), f"{1000 * value:.2f} mV", fill="black", font=small)
        draw.text((left + 34, row + 6), f"{100 * value / volts:.3f}%", fill="black", font=small)
    image.quantize(colors=64).save(path, optimize=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", required=True, help="the partition's sign-off run folder")
    parser.add_argument("--top", required=True, help="the top's sign-off run folder")
    parser.add_argument("--rerun", required=True, help="the rerun folder, LEVEL/NET.voltage.csv and so on")
    parser.add_argument("--scale", type=float, default=ir_sum.SCALE)
    parser.add_argument("--tolerance", type=float, default=0.005, help="relative, against the sign-off figures")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    runs = {"trk_part": pathlib.Path(args.part), "trk_top": pathlib.Path(args.top)}
    rerun = pathlib.Path(args.rerun)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines, failures = [], []

    def disagree(what, value, reference, tolerance=args.tolerance):
        if abs(value - reference) > tolerance * abs(reference):
            failures.append(f"{what}: {value:.5g} against {reference:.5g} from sign-off")

    try:
        figures = {}
        for level in LEVELS:
            places = {}
            report_path = runs[level] / "report.json"
            try:
                reported = ir_sum.drops(level, report_path, places)
            except ir_sum.Unreadable as error:
                raise Unreadable(str(error))
            if sorted(reported) != sorted(NETS):
                raise Unreadable(f"{report_path} reports the nets {sorted(reported)}, not {', '.join(NETS)}")
            die, boxes = outline(rerun / level / "outline.tsv")
            for net in NETS:
                volts = supply(runs[level], net)
                signed = instance_drops(runs[level] / "ir" / f"{net}.voltage.csv", net, volts)
                again = instance_drops(rerun / level / f"{net}.voltage.csv", net, volts)
                if signed.keys() != again.keys():
                    raise Unreadable(f"the rerun of {level} {net} lists other instances than sign-off's")
                drawing = powered(rerun / level / f"{net}.powered.tsv")
                if not drawing <= again.keys():
                    raise Unreadable(f"the {level} {net} voltage file lacks {len(drawing - again.keys())} powered instances")

                # filler and tap cells sit on the grid but draw nothing, so only the map shows them
                name, (drop, x, y) = worst(again, drawing)
                pct, mv = reported[net]
                figures[level, net] = {"drop": drop, "volts": volts, "name": name, "x": x, "y": y,
                                       "report": report_path, "voltages": runs[level] / "ir" / f"{net}.voltage.csv"}

                # against the sign-off report and voltage file
                # the report gives mV to 3 figures and percent to 5, so millivolts are compared
                # through the percentage
                reference = args.scale * pct * volts / 100
                figures[level, net]["reference"] = reference
                disagree(f"{level} {net} drop at {args.scale} x, mV", 1000 * drop, 1000 * reference)
                disagree(f"{level} {net} drop at {args.scale} x, mV against the rounded report", 1000 * drop,
                         args.scale * mv, max(args.tolerance, 0.05 / mv))
                disagree(f"{level} {net} scaled sign-off drop, mV", 1000 * args.scale * worst(signed, drawing)[1][0],
                         1000 * reference)
                named = places[net][0]
                if named not in again:
                    failures.append(f"{level} {net}: sign-off's worst instance {named} is not in the rerun")
                else:
                    disagree(f"{level} {net} drop at {named}, mV", 1000 * again[named][0], 1000 * reference)
                spread = max(abs(again[key][0] - args.scale * signed[key][0]) for key in again)
                figures[level, net]["spread"] = spread
                if spread > args.tolerance * drop:
                    failures.append(f"{level} {net}: an instance differs by {1000 * spread:.4g} mV from "
                                    f"{args.scale} x its sign-off drop")
                figures[level, net]["map"] = (again, die, boxes)

        # the top's drop at the partition pins
        pins = {}
        for net in NETS:
            nodes = pin_drops(rerun / "trk_top" / f"{net}.pins.tsv")
            parts = sorted(name for kind, name, _ in outline(rerun / "trk_top" / "outline.tsv")[1] if kind == "block")
            if sorted(nodes) != parts or not parts:
                raise Unreadable(f"the {net} pin nodes cover {sorted(nodes)}, not the partitions {parts}")
            pins[net] = {name: (max(values), sum(values) / len(values), len(values)) for name, values in nodes.items()}
    except Unreadable as error:
        print(f"ir-report: FAIL {error}")
        return 1

    # drop maps, with the partition pins noted at the top
    for (level, net), item in figures.items():
        volts = item["volts"]
        notes = {}
        if level == "trk_top":
            notes = {name: f"pins {1000 * high:.2f} mV ({100 * high / volts:.3f}%)" for name, (high, _, _) in pins[net].items()}
        drops, die, boxes = item.pop("map")
        draw_map(out / f"ir_{level}_{net}.png",
                 f"{level} {net}: static drop at {args.scale} x the workload's current, worst "
                 f"{1000 * item['drop']:.2f} mV ({100 * item['drop'] / volts:.3f}%)",
                 drops, volts, die, boxes, (item["x"], item["y"]), notes)

    # summary
    scale = args.scale
    lines.append(f"Static IR drop at {scale} x the workload's current")
    lines.append("")
    lines.append(f"{'level':9} {'net':4} {'drop mV':>8} {'drop %':>7} {'limit %':>7}  worst instance (x, y um)  source")
    for (level, net), item in figures.items():
        pct = 100 * item["drop"] / item["volts"]
        mark = "  over" if pct > ir_sum.LIMITS[level] else ""
        lines.append(f"{level:9} {net:4} {1000 * item['drop']:8.3f} {pct:7.4f} {ir_sum.LIMITS[level]:7.2f}  "
                     f"{item['name']} ({item['x']:.2f}, {item['y']:.2f}){mark}  {item['report']}")
    lines.append("")
    lines.append(f"Top's drop at the partition pins, over the grid nodes on each pin shape, at {scale} x "
                 f"(from {runs['trk_top'] / 'report.json'})")
    lines.append(f"{'partition':9} {'net':4} {'nodes':>5} {'worst mV':>9} {'mean mV':>8} {'worst %':>8}")
    for net in NETS:
        volts = figures["trk_top", net]["volts"]
        for name, (high, mean, count) in sorted(pins[net].items()):
            lines.append(f"{name:9} {net:4} {count:5d} {1000 * high:9.3f} {1000 * mean:8.3f} {100 * high / volts:8.4f}")
    lines.append("")
    lines.append(f"Whole block at {scale} x: the top at the partition pins plus the partition's own worst, "
                 f"against the top's own worst and ir-sum's bound (limit {ir_sum.SUM_LIMIT}%)")
    lines.append(f"{'net':4} {'pins %':>7} {'part %':>7} {'through %':>9} {'top %':>7} {'block %':>8} {'ir-sum %':>8}")
    for net in NETS:
        volts = figures["trk_top", net]["volts"]
        at_pins = max(high for high, _, _ in pins[net].values())
        part = figures["trk_part", net]["drop"]
        top = figures["trk_top", net]["drop"]
        through = at_pins + part
        block = max(through, top)
        mark = "  over" if 100 * block / volts > ir_sum.SUM_LIMIT else ""
        lines.append(f"{net:4} {100 * at_pins / volts:7.4f} {100 * part / volts:7.4f} {100 * through / volts:9.4f} "
                     f"{100 * top / volts:7.4f} {100 * block / volts:8.4f} {100 * (top + part) / volts:8.4f}{mark}")
    lines.append("")
    lines.append(f"Each figure comes from a rerun of the sign-off analysis with every instance power times {scale}. "
                 f"The grid is resistive and the instances are fixed current sinks, so every drop scales by "
                 f"exactly {scale}. The figures are checked against the sign-off report's ir figure times {scale}, "
                 f"and every instance against {scale} times its drop in the sign-off voltage file, within "
                 f"{100 * args.tolerance:g}%.")
    lines.append(f"{'level':9} {'net':4} {'rerun mV':>9} {'sign-off mV':>11} {'difference':>10} {'instances within':>16}")
    for (level, net), item in figures.items():
        difference = (item["drop"] - item["reference"]) / item["reference"]
        lines.append(f"{level:9} {net:4} {1000 * item['drop']:9.4f} {1000 * item['reference']:11.4f} "
                     f"{100 * difference:9.3f}% {1000 * item['spread']:13.3g} mV  {item['voltages']}")
    lines.append("")
    verdict = "FAIL " + "; ".join(failures) if failures else "PASS the rerun agrees with sign-off"
    lines.append(f"ir-report: {verdict}")
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
