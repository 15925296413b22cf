#!/usr/bin/env python3
"""Outline, notch and signal pins of an L-shaped block, read from its DEF, as reStructuredText.

usage: pin_table.py DEF [LEF...]

The notch is the placement blockage that reaches the die's upper right corner. With the
technology, cell, memory and partition LEFs given, every component, wire and via of the DEF is
also checked against the notch: a component body, a wire with its half width, or a wire or via
point that lies inside it is listed. Exits 1 if anything lies in the notch, 3 if the DEF or a
LEF cannot be read or a component has no LEF size.
"""
import re
import sys
from collections import Counter, defaultdict

NUMBER = re.compile(r"-?\d+(\.\d+)?$")


class ReadError(Exception):
    pass


def statements(lines):
    """Join the lines of a DEF section into ';'-terminated statements of tokens."""
    tokens = []
    for line in lines:
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
        elif line.rstrip().endswith(";"):
            tokens[-1] = tokens[-1][:-1]
            yield tokens
            tokens = []
    if tokens:
        raise ReadError(f"unterminated statement {' '.join(tokens[:6])}")


def read_lef_sizes(paths):
    """MACRO sizes and routing-layer default widths, in microns."""
    sizes, widths = {}, {}
    for path in paths:
        macro = layer = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "LAYER" and len(words) == 2 and macro is None:
                layer = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == macro:
                    macro = None
                elif words[1] == layer:
                    layer = None
            elif words[0] == "SIZE" and macro is not None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "WIDTH" and layer is not None and layer not in widths and len(words) >= 2:
                widths[layer] = float(words[1].rstrip(";"))
    return sizes, widths


def point(tokens, index, last):
    """Read '( x y [ext] )' at tokens[index]; '*' repeats the last coordinate."""
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) < 2:
        raise ReadError(f"short point {' '.join(tokens[index:end + 1])}")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if last is None:
                raise ReadError("'*' without a previous point")
            coordinates.append(last[axis])
        elif NUMBER.match(value):
            coordinates.append(float(value))
        else:
            return None, end + 1
    return tuple(coordinates), end + 1


class Block:
    def __init__(self):
        self.units = None
        self.die = None
        self.blockages = []
        self.pins = []
        self.components = []
        self.intrusions = defaultdict(list)
        self.clearance = {"lower": (float("inf"), None), "inner": (float("inf"), None)}
        self.notch = None


def inside(rect, notch):
    """True where rect overlaps the notch with a positive area, or a point lies strictly in it."""
    x0, y0, x1, y1 = rect
    nx0, ny0, nx1, ny1 = notch
    if x0 == x1 and y0 == y1:
        return nx0 < x0 < nx1 and ny0 < y0 < ny1
    return x1 > nx0 and x0 < nx1 and y1 > ny0 and y0 < ny1 and (x1 > x0 or nx0 < x0 < nx1) \
        and (y1 > y0 or ny0 < y0 < ny1)


def judge(block, rect, kind, what, name):
    """List a shape that lies in the notch, and keep the nearest one below it and beside it."""
    # on the DEF's grid, so that a cell that abuts the notch is not put 0.0000000002 um inside
    rect = tuple(round(value, 6) for value in rect)
    if inside(rect, block.notch):
        block.intrusions[(kind, what)].append(name)
        return
    x0, y0, x1, y1 = rect
    nx0, ny0, nx1, ny1 = block.notch
    if x1 > nx0 and x0 < nx1 and y1 <= ny0:
        block.clearance["lower"] = min(block.clearance["lower"], (ny0 - y1, f"{name} on {what}"))
    if y1 > ny0 and y0 < ny1 and x1 <= nx0:
        block.clearance["inner"] = min(block.clearance["inner"], (nx0 - x1, f"{name} on {what}"))


def wires(block, tokens, special, widths):
    """Check every wire segment, rectangle and via point of one net against the notch."""
    name = tokens[1]
    scale = block.units
    layer, half, last = None, 0.0, None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(tokens):
            layer = tokens[index + 1]
            index += 2
            if special and index < len(tokens) and NUMBER.match(tokens[index]):
                half = float(tokens[index]) / 2
                index += 1
            else:
                half = widths.get(layer, 0.0) * scale / 2
            last = None
        elif token == "(" and layer is not None:
            here, index = point(tokens, index, last)
            if here is None:
                continue
            if last is None:
                rect = (here[0], here[1], here[0], here[1])
            else:
                # special wires end flush at their points, routed wires half a width beyond
                along = 0.0 if special else half
                across_x = half if last[0] == here[0] else along
                across_y = half if last[1] == here[1] else along
                rect = (min(last[0], here[0]) - across_x, min(last[1], here[1]) - across_y,
                        max(last[0], here[0]) + across_x, max(last[1], here[1]) + across_y)
            judge(block, tuple(value / scale for value in rect), "net", layer, name)
            last = here
        elif token == "RECT" and index + 1 < len(tokens) and tokens[index + 1] == "(" and last is not None:
            end = tokens.index(")", index + 1)
            dx0, dy0, dx1, dy1 = (float(value) for value in tokens[index + 2:end])
            rect = (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)
            judge(block, tuple(value / scale for value in rect), "net", layer, name)
            index = end + 1
        elif token in ("RECT", "POLYGON") and index + 1 < len(tokens) and tokens[index + 1] != "(":
            shape_layer = tokens[index + 1]
            index += 2
            corners = []
            while index < len(tokens) and tokens[index] == "(":
                here, index = point(tokens, index, corners[-1] if corners else None)
                corners.append(here)
            xs = [corner[0] / scale for corner in corners]
            ys = [corner[1] / scale for corner in corners]
            judge(block, (min(xs), min(ys), max(xs), max(ys)), "net", shape_layer, name)
        elif token == "VIRTUAL":
            last, index = point(tokens, index + 1, last)
        else:
            index += 1


def find_notch(block):
    x0, y0, x1, y1 = block.die
    for kind, layer, rect in block.blockages:
        if kind == "PLACEMENT" and rect[2] == x1 and rect[3] == y1 and rect[0] > x0 and rect[1] > y0:
            return rect
    raise ReadError("no placement blockage reaches the die's upper right corner")


def read_def(path, sizes, widths):
    block = Block()
    section = None
    buffer = []
    check = bool(sizes)
    declared, counted = {}, {}
    finished = False
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    block.units = float(words[3])
                elif head == "DIEAREA":
                    values = [float(word) for word in words if NUMBER.match(word)]
                    if len(values) != 4:
                        raise ReadError("DIEAREA is not a rectangle")
                    block.die = tuple(value / block.units for value in values)
                elif head == "END" and words[1:2] == ["DESIGN"]:
                    finished = True
                elif head in ("PINS", "COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section = head
                    buffer = []
                    declared[head] = int(words[1])
                    counted[head] = 0
                    if head in ("SPECIALNETS", "NETS") and check and block.notch is None:
                        block.notch = find_notch(block)
                continue
            if head == "-":
                counted[section] += 1
            if head == "END" and len(words) > 1 and words[1] == section:
                if counted[section] != declared[section]:
                    raise ReadError(f"{path}: {section} declares {declared[section]} and holds {counted[section]}")
                if section in ("PINS", "BLOCKAGES"):
                    parse = read_pin if section == "PINS" else read_blockage
                    for tokens in statements(buffer):
                        parse(block, tokens)
                section = None
                continue
            if section in ("PINS", "BLOCKAGES"):
                buffer.append(line)
            elif section == "COMPONENTS":
                if check:
                    buffer.append(line)
                    if line.rstrip().endswith(";"):
                        for tokens in statements(buffer):
                            read_component(block, tokens)
                        buffer = []
            elif section in ("SPECIALNETS", "NETS") and check:
                buffer.append(line)
                if line.rstrip().endswith(";"):
                    for tokens in statements(buffer):
                        wires(block, tokens, section == "SPECIALNETS", widths)
                    buffer = []
    if block.units is None or block.die is None:
        raise ReadError(f"{path}: no UNITS or DIEAREA")
    if section is not None or not finished:
        raise ReadError(f"{path}: ends before END DESIGN")
    missing = {"PINS", "COMPONENTS", "SPECIALNETS", "NETS"} - set(declared)
    if missing:
        raise ReadError(f"{path}: no {', '.join(sorted(missing))} section")
    if not block.pins:
        raise ReadError(f"{path}: no PINS section")
    if block.notch is None:
        block.notch = find_notch(block)
    for name, master, x, y, orientation in block.components:
        if master not in sizes:
            raise ReadError(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        judge(block, (x, y, x + width, y + height), "component", master, name)
    return block


def read_blockage(block, tokens):
    if tokens[0] != "-":
        return
    values = [float(token) / block.units for token in tokens if NUMBER.match(token)]
    if len(values) < 4:
        raise ReadError(f"blockage without a rectangle: {' '.join(tokens)}")
    rect = tuple(values[-4:])
    if tokens[1] == "LAYER":
        block.blockages.append(("LAYER", tokens[2], rect))
    elif tokens[1] == "PLACEMENT":
        block.blockages.append(("PLACEMENT", None, rect))


def read_pin(block, tokens):
    if tokens[0] != "-":
        return
    name = tokens[1]
    use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
    if use in ("POWER", "GROUND"):
        block.pins.append({"name": name, "use": use})
        return
    layers = [index for index, token in enumerate(tokens) if token == "LAYER"]
    places = [index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")]
    if len(layers) != 1 or len(places) != 1:
        raise ReadError(f"pin {name} has {len(layers)} shapes and {len(places)} placements")
    layer = tokens[layers[0] + 1]
    shape = [float(token) for token in tokens[layers[0] + 2:places[0]] if NUMBER.match(token)]
    origin, _ = point(tokens, places[0] + 1, None)
    orientation = tokens[tokens.index(")", places[0] + 1) + 1]
    if len(shape) != 4 or origin is None:
        raise ReadError(f"pin {name}: cannot read its shape or placement")
    width, height = (shape[2] - shape[0]) / block.units, (shape[3] - shape[1]) / block.units
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    block.pins.append({
        "name": name, "use": use, "layer": layer,
        "x": origin[0] / block.units, "y": origin[1] / block.units, "size": (width, height),
    })


def read_component(block, tokens):
    if tokens[0] != "-":
        return
    name, master = tokens[1], tokens[2]
    places = [index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")]
    if not places:
        raise ReadError(f"component {name} is not placed")
    origin, end = point(tokens, places[0] + 1, None)
    block.components.append((name, master, origin[0] / block.units, origin[1] / block.units, tokens[end]))


def edges(block):
    """The six edges of the L: name, axis along which it runs, fixed coordinate, extent."""
    x0, y0, x1, y1 = block.die
    nx, ny = block.notch[0], block.notch[1]
    return [
        ("bottom", "x", y0, (x0, x1)),
        ("left", "y", x0, (y0, y1)),
        ("top of the upright", "x", y1, (x0, nx)),
        ("right end of the leg", "y", x1, (y0, ny)),
        ("notch, lower edge", "x", ny, (nx, x1)),
        ("notch, inner edge", "y", nx, (ny, y1)),
    ]


def nearest_edge(pin, block):
    best = None
    for name, axis, fixed, (low, high) in edges(block):
        along, across = (pin["x"], pin["y"]) if axis == "x" else (pin["y"], pin["x"])
        distance = abs(across - fixed) + max(0.0, low - along, along - high)
        if best is None or distance < best[0]:
            best = (distance, name, axis, fixed)
    return best


BUS = re.compile(r"^(.*)\[(\d+)\]$")


def pin_rows(block):
    """Group the signal pins into rows: a bus per row, and runs of single pins at one pitch."""
    placed = []
    for pin in block.pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        distance, edge, axis, fixed = nearest_edge(pin, block)
        pin["edge"], pin["axis"], pin["fixed"], pin["inset"] = edge, axis, fixed, distance
        pin["along"] = pin["x"] if axis == "x" else pin["y"]
        placed.append(pin)

    rows = []
    for edge in [name for name, _, _, _ in edges(block)]:
        on_edge = [pin for pin in placed if pin["edge"] == edge]
        if not on_edge:
            continue
        descending = on_edge[0]["axis"] == "y"
        on_edge.sort(key=lambda pin: -pin["along"] if descending else pin["along"])
        step = min((abs(b["along"] - a["along"]) for a, b in zip(on_edge, on_edge[1:])), default=0.0)
        current = None
        for pin in on_edge:
            match = BUS.match(pin["name"])
            key = ("bus", match.group(1)) if match else ("single",)
            joins = current is not None and current["key"] == key and (
                key[0] == "bus" or abs(pin["along"] - current["pins"][-1]["along"]) <= 1.5 * step)
            if not joins:
                current = {"key": key, "pins": []}
                rows.append(current)
            current["pins"].append(pin)
    return rows


def describe(row):
    pins = row["pins"]
    if row["key"][0] == "bus":
        bits = sorted(int(BUS.match(pin["name"]).group(2)) for pin in pins)
        name = f"``{row['key'][1]}[{bits[-1]}:{bits[0]}]``"
        if len(bits) != bits[-1] - bits[0] + 1:
            name += f" ({len(bits)} bits)"
        ordered = sorted(pins, key=lambda pin: int(BUS.match(pin["name"]).group(2)))
    else:
        name = ", ".join(f"``{pin['name']}``" for pin in pins)
        ordered = pins
    return name, ordered


def um(value):
    return f"{value:,.2f}"


def pitch_text(ordered):
    steps = Counter(round(abs(b["along"] - a["along"]), 3) for a, b in zip(ordered, ordered[1:]))
    if not steps:
        return "single"
    if len(steps) == 1:
        return um(next(iter(steps)))
    return ", ".join(um(step) for step in sorted(steps))


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def report(block, checked):
    x0, y0, x1, y1 = block.die
    nx, ny = block.notch[0], block.notch[1]
    area = ((x1 - x0) * (y1 - y0) - (x1 - nx) * (y1 - ny)) / 1e6
    print("Outline\n")
    print(list_table(["Item", "Value (um)"], [
        ["die", f"({um(x0)}, {um(y0)}) to ({um(x1)}, {um(y1)})"],
        ["corners of the L, counter-clockwise",
         ", ".join(f"({um(x)}, {um(y)})" for x, y in
                   [(x0, y0), (x1, y0), (x1, ny), (nx, ny), (nx, y1), (x0, y1)])],
        ["notch", f"({um(nx)}, {um(ny)}) to ({um(x1)}, {um(y1)})"],
        ["area of the L", f"{area:.3f} mm2"],
    ], [40, 60]))

    layers = sorted({layer for kind, layer, rect in block.blockages
                     if kind == "LAYER" and rect == block.notch})
    print(f"\nrouting obstructions over the notch: {', '.join(layers) if layers else 'none in this DEF'}")
    if checked:
        if block.intrusions:
            for (kind, what), names in sorted(block.intrusions.items()):
                print(f"in the notch: {len(names)} {kind} shapes on {what}, first {names[0]}")
        else:
            print("in the notch: no component body, wire or via")
        for edge in ("lower", "inner"):
            distance, name = block.clearance[edge]
            if name is not None:
                print(f"nearest shape to the notch's {edge} edge: {distance:.2f} um, {name}")
    else:
        print("in the notch: not checked, no LEF given")

    rows = pin_rows(block)
    table = []
    for row in rows:
        name, ordered = describe(row)
        first, last = ordered[0], ordered[-1]
        axis = first["axis"]
        edge = f"{first['edge']}, {'y' if axis == 'x' else 'x'} {um(first['fixed'])}"
        inset = max(pin["inset"] for pin in ordered)
        if inset > 0.005:
            edge += f", {um(inset)} inside"
        span = f"{axis} {um(first['along'])}" if first is last else \
            f"{axis} {um(first['along'])} to {um(last['along'])}"
        layer = "/".join(sorted({pin["layer"] for pin in ordered}))
        table.append([name, edge, layer, span, pitch_text(ordered)])
    print("\nSignal pins\n")
    print(list_table(["Pins", "Edge", "Layer", "Position (um)", "Pitch (um)"], table, [28, 30, 10, 20, 12]))

    shapes = Counter((pin["layer"], pin["size"]) for pin in block.pins if "size" in pin)
    supplies = [pin["name"] for pin in block.pins if pin["use"] in ("POWER", "GROUND")]
    print()
    for (layer, (width, height)), count in sorted(shapes.items()):
        print(f"pin shape: {count} on {layer}, {width:.2f} x {height:.2f} um")
    print(f"signal pins: {sum(shapes.values())}; supply pins: {', '.join(supplies) or 'none'}")


def main(argv):
    if len(argv) < 2 or argv[1].startswith("-"):
        print(__doc__)
        return 2
    try:
        sizes, widths = read_lef_sizes(argv[2:])
        if argv[2:] and not sizes:
            raise ReadError("no MACRO sizes in the LEF files")
        block = read_def(argv[1], sizes, widths)
        report(block, bool(argv[2:]))
    except (ReadError, OSError, ValueError, IndexError) as error:
        print(f"pin_table: {error}")
        return 3
    return 1 if block.intrusions else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
