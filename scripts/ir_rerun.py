# usage: TOOL -python -exit ir_rerun.py --run build/signoff/trk_top --net VDD --scale 1.25 --out DIR
# the sign-off run's ir/NET.tcl is read as data, never run
import argparse
import math
import pathlib
import re
import sys

import odb
import psm
from openroad import Design, Tech, Timing

QUOTED = r'"((?:[^"\\]|\\.)*)"'


class Unreadable(Exception):
    pass


def tcl_word(text):
    return re.sub(r"\\(.)", r"\1", text)


def setting(text, name, path):
    found = re.findall(rf"^set ::so::{name} (.*)$", text, re.M)
    if len(found) != 1:
        raise Unreadable(f"{path}: {len(found)} lines set ::so::{name}, expected one")
    return found[0]


def quoted(text, name, path):
    word = re.fullmatch(QUOTED, setting(text, name, path))
    if not word:
        raise Unreadable(f"{path}: ::so::{name} is not a quoted word")
    return tcl_word(word.group(1))


def number(word, what, path):
    try:
        value = float(word)
    except ValueError:
        raise Unreadable(f"{path}: {what} {word!r} is not a number")
    if not math.isfinite(value) or value < 0:
        raise Unreadable(f"{path}: {what} {word!r} is not a finite value of at least 0")
    return value


def analysis_inputs(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")

    net = quoted(text, "net", path)
    volts = number(quoted(text, "volts", path), "supply", path)

    pairs = {}
    for name in ("watts", "ohms"):
        line = setting(text, name, path)
        body = re.fullmatch(r"\[list((?: " + QUOTED + r")*)\]", line)
        if not body:
            raise Unreadable(f"{path}: the list of {name} does not parse")
        words = [tcl_word(word) for word in re.findall(QUOTED, body.group(1))]
        if len(words) % 2:
            raise Unreadable(f"{path}: the list of {name} has an odd number of words")
        pairs[name] = {key: number(value, f"{name} of {key}", path) for key, value in zip(words[::2], words[1::2])}
    if not pairs["watts"] or not pairs["ohms"]:
        raise Unreadable(f"{path}: no instance power or no layer resistance")

    line = setting(text, "sources", path)
    source = r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]'
    if not re.fullmatch(rf"\[list(?: {source})*\]", line):
        raise Unreadable(f"{path}: the list of sources does not parse")
    sources = [(layer, tuple(int(value) for value in box)) for layer, *box in re.findall(source, line)]
    if not sources:
        raise Unreadable(f"{path}: no feed point")
    return net, volts, pairs["watts"], pairs["ohms"], sources


def plain(name):
    return name.replace("\\", "")


def write_outline(block, path):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    with open(path, "w") as out:
        out.write("kind\tname\tmaster\tx0\ty0\tx1\ty1\n")
        out.write(f"die\t{block.getName()}\t-\t{die.xMin() / scale}\t{die.yMin() / scale}\t"
                  f"{die.xMax() / scale}\t{die.yMax() / scale}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            if not master.isBlock():
                continue
            box = inst.getBBox()
            kind = "macro" if master.getName().startswith("RM_") else "block"
            out.write(f"{kind}\t{plain(inst.getName())}\t{master.getName()}\t{box.xMin() / scale}\t"
                      f"{box.yMin() / scale}\t{box.xMax() / scale}\t{box.yMax() / scale}\n")


def pin_shapes(block, net):
    """{instance: [(layer, x0, y0, x1, y1)]} for the pins of net on instances of hardened blocks."""
    shapes = {}
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster()
        if not master.isBlock() or master.getName().startswith("RM_"):
            continue
        for layer, box in iterm.getGeometries():
            shapes.setdefault(plain(inst.getName()), []).append((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the sign-off run folder of one level")
    parser.add_argument("--net", required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run = pathlib.Path(args.run)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    verdict = f"ir-rerun {run.name} {args.net}"

    try:
        net_name, volts, watts, ohms, sources = analysis_inputs(run / "ir" / f"{args.net}.tcl")
    except Unreadable as error:
        print(f"{verdict}: FAIL {error}")
        return 1
    if net_name != args.net:
        print(f"{verdict}: FAIL ir/{args.net}.tcl analyses {net_name}")
        return 1
    database = run / "layout" / "final.odb"
    if not database.is_file():
        print(f"{verdict}: FAIL no layout database {database}")
        return 1

    tech_handle = Tech()
    design = Design(tech_handle)
    design.readDb(str(database))
    block = design.getBlock()
    tech = block.getTech()
    scene = Timing(design).cmdCorner()
    solver = design.getPDNSim()
    write_outline(block, out / "outline.tsv")

    # layer resistances
    for layer_name, value in ohms.items():
        layer = tech.findLayer(layer_name)
        if layer is None:
            print(f"{verdict}: FAIL layer {layer_name} is not in the database")
            return 1
        layer.setResistance(value)

    # supplies and instance currents
    for net in block.getNets():
        if net.getSigType() == "POWER":
            design.evalTclString(f"set_pdnsim_net_voltage -net {{{net.getName()}}} -voltage {volts}")
        elif net.getSigType() == "GROUND":
            design.evalTclString(f"set_pdnsim_net_voltage -net {{{net.getName()}}} -voltage 0")
    powered = 0
    with open(out / f"{args.net}.powered.tsv", "w") as listing:
        listing.write("instance\tpower_w\n")
        for inst in block.getInsts():
            power = watts.get(plain(inst.getName()))
            if power is not None:
                solver.setInstPower(inst, scene, power * args.scale)
                listing.write(f"{plain(inst.getName())}\t{power * args.scale:.6g}\n")
                powered += 1
    if powered != len(watts):
        print(f"{verdict}: FAIL {len(watts) - powered} of the {len(watts)} powered instances are not in the database")
        return 1

    # the net's block pins become plain wires and the feed points its only pin, so that the
    # solver feeds the grid at the sources alone as sign-off does
    net = block.findNet(args.net)
    if net is None:
        print(f"{verdict}: FAIL no net {args.net}")
        return 1
    shapes = pin_shapes(block, net)
    wire = odb.dbSWire_create(net, "ROUTED")
    terms = list(net.getBTerms())
    for term in terms:
        for pin in list(term.getBPins()):
            for box in pin.getBoxes():
                odb.dbSBox_create(wire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "STRIPE")
            odb.dbBPin_destroy(pin)
    term = terms[0] if terms else odb.dbBTerm_create(net, "ir_feed")
    feed = odb.dbBPin_create(term)
    for layer_name, box in sources:
        odb.dbBox_create(feed, tech.findLayer(layer_name), *box)
    feed.setPlacementStatus("FIRM")

    voltage_file = out / f"{args.net}.voltage.csv"
    design.evalTclString(f"analyze_power_grid -net {{{args.net}}} -voltage_file {{{voltage_file}}}")
    if not voltage_file.is_file():
        print(f"{verdict}: FAIL the analysis wrote no {voltage_file.name}")
        return 1

    # grid nodes on the pin shapes of the hardened blocks
    scale = block.getDbUnitsPerMicron()
    layers = {layer for boxes in shapes.values() for layer, *_ in boxes}
    nodes = {layer.getName(): list(solver.getIRDropForLayer(net, scene, layer).items()) for layer in layers}
    with open(out / f"{args.net}.pins.tsv", "w") as pins:
        pins.write("instance\tlayer\tx\ty\tdrop_v\n")
        for name, boxes in sorted(shapes.items()):
            seen = set()
            for layer, x0, y0, x1, y1 in boxes:
                for point, drop in nodes[layer.getName()]:
                    key = (layer.getName(), point.x(), point.y())
                    if key not in seen and x0 <= point.x() <= x1 and y0 <= point.y() <= y1:
                        seen.add(key)
                        pins.write(f"{name}\t{key[0]}\t{point.x() / scale}\t{point.y() / scale}\t{drop:.6g}\n")
            if not seen:
                print(f"{verdict}: FAIL no grid node lies on the {args.net} pins of {name}")
                return 1
    print(f"{verdict}: done, {powered} instances at {args.scale} x, {len(sources)} feed points, "
          f"{sum(len(boxes) for boxes in shapes.values())} block pin shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
