#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist from scan_out[k] back to scan_in[k].

usage: scan_chains.py TOP OUT.tsv NETLIST... -- MODEL...

The netlists hold TOP and every hardened block that it places; the cell models give the
direction of each cell pin. OUT.tsv gets one row a chain: chain, number of scan flops on it,
and a note that is empty for a sound chain. OUT.tsv.flops lists TOP's own scan flops of each
chain from scan_in on. Exits 1 if any chain or any scan flop is not sound, 3 if the netlists
cannot be read.

A chain passes buffers, delay cells and lockup latches. A block's chain k counts with the
flops traced in the block's own module. Every scan flop must lie on exactly one chain, no net
of a chain may feed a second scan input, and the data must not be inverted. In shift, a
chain must take one cycle for each of its flops, so no rising-edge flop may feed a
falling-edge one, unless a latch open while the clock is low stands between them.
"""
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]*);")


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def read_models(paths):
    """Pin directions of every module in the cell models, by a plain reading of its
    declarations."""
    directions = {}
    for path in paths:
        text = strip_comments(open(path, errors="replace").read())
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(#;](.*?)\bendmodule\b", text, re.S):
            pins = {}
            for kind, _, names in DECLARATION.findall(match.group(2)):
                for name in names.split(","):
                    name = name.strip()
                    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                        pins[name] = kind
            directions[match.group(1)] = pins
    return directions


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []


def parse_netlist(path, modules):
    tokens = TOKEN.findall(strip_comments(open(path, errors="replace").read()))
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise SyntaxError(f"{path}: expected {expected!r}, found {token!r} near token {position}")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def net_key(name):
        return name[1:] if name.startswith("\\") else name

    def expression(module):
        token = take()
        if token == "{":
            bits = expression(module)
            while peek() == ",":
                take(",")
                bits += expression(module)
            take("}")
            return bits
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            value = value.lstrip("sS")
            digits = value[1:].replace("_", "")
            if value[0] not in "bB":
                raise SyntaxError(f"{path}: constant {token} is not binary")
            return [f"'{digit}" for digit in digits.rjust(int(width), "0")[-int(width):]]
        name = net_key(token)
        if peek() == "[":
            take("[")
            high = int(take())
            low = high
            if peek() == ":":
                take(":")
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(net_key(take()))
        modules[module.name] = module
        while take() != ";":
            pass
        while peek() != "endmodule":
            head = take()
            if head in ("input", "output", "inout", "wire"):
                bounds = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    bounds = (high, low)
                while True:
                    name = net_key(take())
                    if bounds:
                        module.ranges[name] = bounds
                    if head != "wire":
                        module.ports[name] = head
                    if take() == ";":
                        break
            elif head == "assign":
                target = expression(module)
                take("=")
                source = expression(module)
                take(";")
                for left, right in zip(target, source):
                    module.instances.append(("assign", f"assign {left}", {"X": [left], "A": [right]}))
            else:
                name = net_key(take())
                if peek() == "#":
                    raise SyntaxError(f"{path}: parameters on instance {name}")
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((head, name, pins))
        take("endmodule")


def direction(cell, pin, directions, modules):
    if cell == "assign":
        return "output" if pin == "X" else "input"
    if cell in modules:
        return modules[cell].ports.get(pin)
    return directions.get(cell, {}).get(pin)


def is_scan_flop(pins):
    return "SCD" in pins and "SCE" in pins and ("Q" in pins or "Q_N" in pins)


def connectivity(module, directions, modules):
    drivers = {}
    loads = defaultdict(list)
    for port, kind in module.ports.items():
        if kind == "input":
            for bit in expand_port(module, port):
                drivers[bit] = ("port", bit, None)
    for cell, name, pins in module.instances:
        for pin, bits in pins.items():
            kind = direction(cell, pin, directions, modules)
            if kind is None:
                raise TraceError(f"no direction for {cell} pin {pin} ({name})")
            for index, bit in enumerate(bits):
                if bit.startswith("'"):
                    continue
                if kind == "output":
                    drivers[bit] = (cell, name, (pin, index, len(bits)))
                else:
                    loads[bit].append((cell, name, pin))
    return drivers, loads


class Design:
    """One module's connections, with the clock edge of each clock net in shift mode."""

    def __init__(self, module, directions, modules):
        self.module = module
        self.drivers, self.loads = connectivity(module, directions, modules)
        self.instances = {name: pins for _, name, pins in module.instances}
        self.edges = {}

    def edge(self, net):
        """'rising' or 'falling' as seen from the clock port, or None where the clock path
        meets a cell that is neither a buffer, an inverter, a clock gate nor a clock mux.
        A clock mux passes its A1 input, which test_mode selects."""
        passed, inverted = [], False
        while net not in self.edges:
            passed.append((net, inverted))
            driver = self.drivers.get(net)
            if driver is None:
                self.edges[net] = None
                break
            cell, name, where = driver
            if cell == "port":
                self.edges[net] = "rising"
                break
            pins = self.instances[name]
            if re.match(r"sg13g2_(buf|dlygate)", cell) or cell == "assign":
                net = pins["A"][0]
            elif re.match(r"sg13g2_inv", cell):
                net = pins["A"][0]
                inverted = not inverted
            elif re.match(r"sg13g2_s?lgcp", cell):
                net = pins["CLK"][0]
            elif re.match(r"sg13g2_mux2", cell):
                net = pins["A1"][0]
            else:
                self.edges[net] = None
                break
        found = self.edges[net]
        for start, flipped in passed:
            self.edges[start] = found if found is None or flipped == inverted else FLIP[found]
        return self.edges[passed[0][0]] if passed else found


FLIP = {"rising": "falling", "falling": "rising"}


class Chain:
    def __init__(self):
        self.length = 0
        self.notes = []
        self.flops = []
        self.nets = []
        self.edges = []
        self.steps = []


def walk(chain, design, blocks):
    """Follow one chain from scan_out back to scan_in. The length is None where the walk
    stops short of a port. Edges and flops are gathered from the scan_out end."""
    result = Chain()
    net = f"scan_out[{chain}]"
    inverted = False
    while True:
        if net.startswith("'"):
            result.notes.append(f"scan input tied to {net[1:]}")
            break
        if net in result.nets:
            result.notes.append(f"loop at net {net}")
            break
        result.nets.append(net)
        driver = design.drivers.get(net)
        if driver is None:
            result.notes.append(f"net {net} has no driver")
            break
        cell, name, where = driver
        if cell == "port":
            if name != f"scan_in[{chain}]":
                result.notes.append(f"starts at port {name}")
            if inverted:
                result.notes.append("inverts the data")
            return result
        pin, index, width = where
        pins = design.instances[name]
        if is_scan_flop(pins) and pin in ("Q", "Q_N"):
            result.length += 1
            inverted ^= pin == "Q_N"
            result.flops.append(name)
            result.edges.append((name, design.edge(pins["CLK"][0])))
            net = pins["SCD"][0]
        elif pin == "Q" and "D" in pins and ("GATE" in pins or "GATE_N" in pins):
            # a latch open while its clock is low holds the bit through the rising edge, so a
            # falling-edge flop after it takes the bit of the flop before it
            if "GATE_N" in pins and design.edge(pins["GATE_N"][0]) == "rising":
                result.edges.append((name, "holds"))
            net = pins["D"][0]
        elif (cell == "assign" or re.match(r"sg13g2_(buf|dlygate)", cell)) and pin == "X":
            net = pins["A"][0]
        elif re.match(r"sg13g2_inv", cell) and pin == "Y":
            inverted = not inverted
            net = pins["A"][0]
        elif cell in blocks and pin == "scan_out":
            bit = width - 1 - index
            inner = blocks[cell][bit]
            if inner.notes:
                result.notes.append(f"passes faulty chain {bit} of {name}")
            if inner.length is None:
                break
            result.length += inner.length
            clock = design.edge(pins["clk"][0])
            for flop, edge in reversed(inner.edges):
                if edge == "holds":
                    if clock == "rising":
                        result.edges.append((f"{name}.{flop}", edge))
                    continue
                seen = None if edge is None or clock is None else (edge if clock == "rising" else FLIP[edge])
                result.edges.append((f"{name}.{flop}", seen))
            scan_in = pins["scan_in"]
            net = scan_in[len(scan_in) - 1 - bit]
        else:
            result.notes.append(f"meets {cell} {name} pin {pin}")
            break
    result.length = None
    return result


def trace_module(module, directions, modules, blocks):
    """Trace every chain of one module. Returns the chains and the scan flops on none."""
    design = Design(module, directions, modules)
    chains, flop_chain = {}, {}
    for index in range(chain_count(module)):
        chain = walk(index, design, blocks)
        chain.flops.reverse()
        chain.edges.reverse()
        for name in chain.flops:
            if name in flop_chain:
                chain.notes.append(f"flop {name} is also on chain {flop_chain[name]}")
            flop_chain[name] = index

        # scan_in changes after a falling edge, so a chain may start on either edge. A
        # falling-edge flop that follows a rising-edge one takes its bit in the same cycle,
        # and both then hold the same bit.
        for (before, edge_before), (after, edge_after) in zip(chain.edges, chain.edges[1:]):
            if edge_before == "rising" and edge_after == "falling":
                chain.steps.append((before, after))
        for flop, edge in chain.edges:
            if edge is None:
                chain.notes.append(f"clock of {flop} not traced to a port")
        if chain.steps:
            before, after = chain.steps[0]
            chain.notes.append(
                f"shifts {len(chain.steps)} cycle{'s' if len(chain.steps) > 1 else ''} short: "
                f"rising-edge {before} feeds falling-edge {after}")
        if chain.edges and chain.edges[-1][1] == "falling":
            chain.notes.append(f"ends on falling-edge {chain.edges[-1][0]}")

        # a net of the chain that feeds a second scan input forks the chain
        for net in chain.nets:
            scan_loads = [
                name for cell, name, pin in design.loads.get(net, [])
                if pin == "SCD" or (cell in blocks and pin == "scan_in")
            ]
            if len(scan_loads) > 1:
                chain.notes.append(f"net {net} feeds {len(scan_loads)} scan inputs ({', '.join(scan_loads)})")
        chains[index] = chain

    # scan flops that no chain reaches, charged to the chain whose net feeds them
    chain_of_net = {}
    for _, name, pins in module.instances:
        if name in flop_chain:
            for pin in ("Q", "Q_N"):
                if pin in pins:
                    chain_of_net[pins[pin][0]] = flop_chain[name]
    orphans = []
    for _, name, pins in module.instances:
        if is_scan_flop(pins) and name not in flop_chain:
            owner = chain_of_net.get(pins["SCD"][0])
            if owner is None:
                orphans.append(name)
            else:
                chains[owner].notes.append(f"flop {name} hangs off the chain")
    return chains, orphans


def expand_port(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


def chain_count(module):
    if "scan_out" not in module.ranges:
        raise TraceError(f"{module.name} has no scan_out bus")
    high, low = module.ranges["scan_out"]
    return abs(high - low) + 1


class TraceError(Exception):
    pass


def trace(top, out, netlists, models):
    directions = read_models(models)
    modules = {}
    for path in netlists:
        parse_netlist(path, modules)
    if top not in modules:
        raise TraceError(f"no module {top} in {' '.join(netlists)}")

    sound = True
    blocks = {}
    placed = {cell for cell, _, _ in modules[top].instances if cell in modules}
    for block in sorted(placed):
        chains, orphans = trace_module(modules[block], directions, modules, {})
        for index, chain in sorted(chains.items()):
            length = "-" if chain.length is None else chain.length
            print(f"{block} chain {index}: {length} flops" + (f", {'; '.join(chain.notes)}" if chain.notes else ""))
        if orphans:
            print(f"{block}: {len(orphans)} scan flops on no chain, first {orphans[0]}")
            sound = False
        blocks[block] = chains

    chains, orphans = trace_module(modules[top], directions, modules, blocks)
    if orphans:
        print(f"{top}: {len(orphans)} scan flops on no chain, first {orphans[0]}")
        sound = False
    print(f"{top}: {sum(len(chain.flops) for chain in chains.values())} own scan flops on {len(chains)} chains")
    with open(out, "w") as table:
        for index, chain in sorted(chains.items()):
            if chain.length is None or chain.notes:
                sound = False
            length = "-" if chain.length is None else chain.length
            table.write(f"{index}\t{length}\t{'; '.join(chain.notes)}\n")
    with open(out + ".flops", "w") as listing:
        for index, chain in sorted(chains.items()):
            for position, name in enumerate(chain.flops):
                listing.write(f"{index}\t{position}\t{name}\n")
    return sound


def main(argv):
    if len(argv) < 5 or "--" not in argv:
        print(__doc__)
        return 2
    split = argv.index("--")
    try:
        sound = trace(argv[1], argv[2], argv[3:split], argv[split + 1:])
    except (TraceError, SyntaxError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"scan_chains: {error!r}")
        return 3
    return 0 if sound else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
