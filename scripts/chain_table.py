#!/usr/bin/env python3
"""Scan chains of a routed netlist, with their lockup latches, as a reStructuredText table.

usage: chain_table.py TOP NETLIST... -- MODEL...

The chains are traced as scripts/scan_chains.py traces them. Each row gives a chain's ports,
its length in scan flops, what it passes from scan_in to scan_out (the top's own flops by the
clock port that they take in functional mode, placed partitions' chains and latches), and its
lockup latches. Exits 1 if a chain is not sound, 3 if the netlists cannot be read.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402


def functional_clock(net, design):
    """The port that clocks a net in functional mode: a clock mux passes A0 there."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            return None
        cell, name, _ = driver
        if cell == "port":
            return name
        pins = design.instances[name]
        if cell == "assign" or re.match(r"sg13g2_(buf|dlygate|inv)", cell):
            net = pins["A"][0]
        elif re.match(r"sg13g2_s?lgcp", cell):
            net = pins["CLK"][0]
        elif re.match(r"sg13g2_mux2", cell):
            net = pins["A0"][0]
        else:
            return None
    return None


def steps(chain, design, blocks):
    """What the chain passes from scan_in on, with runs of flops of one clock merged."""
    passed = []
    for net in reversed(chain.nets):
        driver = design.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        cell, name, (pin, index, width) = driver
        pins = design.instances[name]
        if scan_chains.is_scan_flop(pins) and pin in ("Q", "Q_N"):
            clock = functional_clock(pins["CLK"][0], design) or "untraced"
            if passed and passed[-1][0] == "flops" and passed[-1][1] == clock:
                passed[-1][2] += 1
            else:
                passed.append(["flops", clock, 1])
        elif pin == "Q" and "D" in pins and ("GATE" in pins or "GATE_N" in pins):
            passed.append(["latch", name, cell])
        elif cell in blocks and pin == "scan_out":
            bit = width - 1 - index
            passed.append(["block", name, bit, blocks[cell][bit].length])
    return passed


def text(passed):
    words = []
    for step in passed:
        if step[0] == "flops":
            words.append(f"{step[2]:,} {step[1]} flop{'s' if step[2] > 1 else ''}")
        elif step[0] == "latch":
            words.append(f"latch ``{step[1]}``")
        else:
            words.append(f"``{step[1]}`` chain {step[2]} ({step[3]:,})")
    return ", ".join(words)


def main(argv):
    if len(argv) < 4 or "--" not in argv:
        print(__doc__)
        return 2
    split = argv.index("--")
    top, netlists, models = argv[1], argv[2:split], argv[split + 1:]
    try:
        directions = scan_chains.read_models(models)
        modules = {}
        for path in netlists:
            scan_chains.parse_netlist(path, modules)
        if top not in modules:
            raise scan_chains.TraceError(f"no module {top}")
        blocks = {}
        for cell in sorted({cell for cell, _, _ in modules[top].instances if cell in modules}):
            blocks[cell], _ = scan_chains.trace_module(modules[cell], directions, modules, {})
        chains, orphans = scan_chains.trace_module(modules[top], directions, modules, blocks)
        design = scan_chains.Design(modules[top], directions, modules)
    except (scan_chains.TraceError, SyntaxError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"chain_table: {error!r}")
        return 3

    sound = not orphans
    print(".. list-table::\n   :header-rows: 1\n   :widths: 8 20 10 50 12\n")
    header = ["Chain", "Ports", "Length", "From ``scan_in`` to ``scan_out``", "Lockup latch"]
    print(f"   * - {header[0]}\n" + "".join(f"     - {cell}\n" for cell in header[1:]), end="")
    for index, chain in sorted(chains.items()):
        if chain.length is None or chain.notes:
            sound = False
        passed = steps(chain, design, blocks)
        latches = [step[1] for step in passed if step[0] == "latch"]
        length = "-" if chain.length is None else f"{chain.length:,}"
        path = text(passed) + (f" ({'; '.join(chain.notes)})" if chain.notes else "")
        print(f"   * - {index}")
        print(f"     - ``scan_in[{index}]``, ``scan_out[{index}]``")
        print(f"     - {length}")
        print(f"     - {path}")
        print(f"     - {'yes' if latches else 'no'}")
    if orphans:
        print(f"\n{len(orphans)} scan flops on no chain, first {orphans[0]}")
    return 0 if sound else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
