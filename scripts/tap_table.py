#!/usr/bin/env python3
"""Supply taps of a sign-off configuration, checked against the straps of a routed DEF.

usage: tap_table.py CONFIG.toml DEF PARTITION.lef

Prints a reStructuredText table of every tap in [power] sources: the rail, where it lies (under
which partition, or on the left edge), its layer and position, and the strap of the DEF that
it lands on. Exits 1 if a tap lies on no strap of its own net or on a strap of another net,
3 if a file cannot be read.
"""
import re
import sys
import tomllib

NUMBER = re.compile(r"-?\d+(\.\d+)?$")


class ReadError(Exception):
    pass


def read_partition(path):
    macro = None
    for line in open(path, errors="replace"):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            return macro, float(words[1]), float(words[3])
    raise ReadError(f"{path}: no MACRO SIZE")


def read_def(path, master):
    """Special-net rectangles by net and layer, and the placed copies of the partition."""
    units = None
    section = None
    straps = []
    partitions = []
    net = None
    ended = set()
    for line in open(path, errors="replace"):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("SPECIALNETS", "COMPONENTS"):
                section = words[0]
            elif words[:2] == ["END", "DESIGN"]:
                ended.add("DESIGN")
            continue
        if words[0] == "END" and words[1:2] == [section]:
            ended.add(section)
            section = None
            continue
        if section == "COMPONENTS":
            if len(words) > 2 and words[0] == "-" and words[2] == master:
                values = [float(word) for word in words if NUMBER.match(word)]
                partitions.append((words[1], values[0] / units, values[1] / units))
            continue
        if words[0] == "-":
            net = words[1]
        layer_at = [index for index, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED")]
        if not layer_at or len(words) < layer_at[0] + 3 or not NUMBER.match(words[layer_at[0] + 2]):
            continue
        layer = words[layer_at[0] + 1]
        half = float(words[layer_at[0] + 2]) / units / 2
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", line)
        if len(points) != 2:
            continue
        (x0, y0), (x1, y1) = points
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        x0, y0, x1, y1 = (float(value) / units for value in (x0, y0, x1, y1))
        if y0 == y1:
            rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        else:
            rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        straps.append((net, layer, rect))
    if units is None or not straps:
        raise ReadError(f"{path}: no UNITS or no special wires")
    if ended != {"SPECIALNETS", "COMPONENTS", "DESIGN"}:
        raise ReadError(f"{path}: ends before END DESIGN")
    return straps, sorted(partitions, key=lambda item: item[1])


def place(x, y, partitions, width):
    # the bottom bus lies over the partitions' south ends, within 60 um of their edge
    for name, left, bottom in partitions:
        if left <= x <= left + width and y < bottom + 60.0:
            offset = x - (left + width / 2)
            return f"under ``{name}``" + ("" if abs(offset) < 0.01 else f", {offset:+.2f} um from its middle")
    return "left edge of the upright" if x < 20.0 else "inside the core"


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 2
    try:
        with open(argv[1], "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
        master, width, _ = read_partition(argv[3])
        straps, partitions = read_def(argv[2], master)
    except (ReadError, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"tap_table: {error!r}")
        return 3

    rows = []
    sound = True
    for rail, taps in sources.items():
        for layer, x, y in taps:
            hits = [(net, rect) for net, strap_layer, rect in straps
                    if strap_layer == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
            own = [rect for net, rect in hits if net == rail]
            other = sorted({net for net, rect in hits if net != rail})
            if own:
                rect = max(own, key=lambda item: (item[2] - item[0]) * (item[3] - item[1]))
                horizontal = rect[2] - rect[0] > rect[3] - rect[1]
                strap = f"{rect[3] - rect[1] if horizontal else rect[2] - rect[0]:.2f} um strap, " + (
                    f"y {rect[1]:,.2f} to {rect[3]:,.2f}" if horizontal else f"x {rect[0]:,.2f} to {rect[2]:,.2f}")
            else:
                strap = "no strap of its own net"
                sound = False
            if other:
                strap += f"; also on {', '.join(other)}"
                sound = False
            rows.append([f"``{rail}``", place(x, y, partitions, width), layer, f"{x:,.2f}, {y:,.2f}", strap])

    print(".. list-table::\n   :header-rows: 1\n   :widths: 10 34 14 18 24\n")
    for row in [["Rail", "Tap", "Layer", "x, y (um)", "Lands on"]] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    return 0 if sound else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
