#!/usr/bin/env python3
"""Plan and judge the march test of the latch arrays on a routed netlist.

usage: array_test_gates.py plan LEVEL WORK NETLIST... -- MODEL...
       array_test_gates.py judge WORK
"""
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

CHAINS = {"trk_part": 4, "trk_top": 20}

# array kinds of each level: the array instances, the unit whose engine must see a fault in
# them, the array that takes the faults, and the register bit that the read select fault
# follows to the array's read multiplexer
KINDS = {
    "trk_part": [
        {"kind": "dump store", "arrays": r"g_lane\[\d+\]\.u_lane\.u_store", "unit": r"g_lane\[0\]\.u_lane\.",
         "target": "g_lane[0].u_lane.u_store", "select": "u_loop.service_slot[1]"},
        {"kind": "loop state", "arrays": r"u_loop\.u_\w+", "unit": r"u_loop\.",
         "target": "u_loop.u_sums", "select": "u_loop.service_slot[1]"},
        {"kind": "result buffer", "arrays": r"u_ctrl\.u_buffer", "unit": r"u_ctrl\.",
         "target": "u_ctrl.u_buffer", "select": "u_ctrl.read_pointer[1]"},
    ],
    "trk_top": [
        {"kind": "measurement buffer", "arrays": r"u_meas_out\.g_record\[\d+\]\.u_store", "unit": r"u_meas_out\.",
         "target": "u_meas_out.g_record[1].u_store", "select": "u_meas_out.read_beat[1]"},
        # read_pointer[2][1], flattened
        {"kind": "result-queue body", "arrays": r"u_spine\.g_queue\[\d+\]\.u_body", "unit": r"u_spine\.",
         "target": "u_spine.g_queue[2].u_body", "select": "u_spine.read_pointer[7]"},
    ],
}
FAULT_ENTRY = 2
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl|s?lgcp)")
LATCH = re.compile(r"(?P<array>.+)\.g_entry\[(?P<entry>\d+)\]\.g_bit\[(?P<bit>\d+)\]\.u_latch$")
GATE = re.compile(r"(?P<array>.+)\.g_entry\[(?P<entry>\d+)\]\.u_gate\.u_cell$")


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def write_table(path, rows):
    with open(path, "w") as table:
        for row in rows:
            table.write("\t".join(str(field) for field in row) + "\n")


def read_table(path):
    if not os.path.exists(path):
        return []
    return [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]


def trace_chains(level, netlists, models):
    """Every scan flop of each chain of LEVEL from scan_in on, partition flops under their
    instance's name, and the notes of chains that are not sound."""
    directions = scan_chains.read_models(models)
    modules = {}
    for path in netlists:
        scan_chains.parse_netlist(path, modules)
    if level not in modules:
        raise scan_chains.TraceError(f"no module {level} in the netlists")
    blocks = {}
    placed = {cell for cell, _, _ in modules[level].instances if cell in modules}
    faults = []
    for block in sorted(placed):
        chains, orphans = scan_chains.trace_module(modules[block], directions, modules, {})
        if orphans:
            faults.append(f"{block}: {len(orphans)} scan flops on no chain")
        blocks[block] = chains
    chains, orphans = scan_chains.trace_module(modules[level], directions, modules, blocks)
    if orphans:
        faults.append(f"{level}: {len(orphans)} scan flops on no chain")
    listing = {}
    for index, chain in sorted(chains.items()):
        flops = [name for name, edge in chain.edges if edge != "holds"]
        if chain.length is None or chain.notes:
            faults.append(f"chain {index}: {'; '.join(chain.notes) or 'not traced to scan_in'}")
        elif len(flops) != chain.length:
            faults.append(f"chain {index}: {len(flops)} flops listed for a length of {chain.length}")
        listing[index] = flops
    return modules, directions, listing, faults


def find_flags(level, listing, modules):
    """Run, done and fail flops by name, with their chain positions."""
    position = {}
    for chain, flops in listing.items():
        for place, name in enumerate(flops):
            position[name] = (chain, place)
    named = []
    for _, name, pins in modules[level].instances:
        if "array_test_" in name and "Q" in pins:
            named.append(name)
    for cell, instance, _ in modules[level].instances:
        if cell in modules:
            for _, name, pins in modules[cell].instances:
                if "array_test_" in name and "Q" in pins:
                    named.append(f"{instance}.{name}")
    flags, problems = [], []
    for name in sorted(set(named)):
        match = re.search(r"array_test_(run|done|fail)", name)
        if not match:
            continue
        kind = match.group(1)
        if name not in position:
            problems.append(f"{kind} flop {name} is on no chain")
            continue
        chain, place = position[name]
        flags.append((kind, name, chain, place))
    return flags, problems


def check_flags(level, flags, modules):
    problems = []
    runs = defaultdict(list)
    for kind, name, _, _ in flags:
        if kind == "run":
            owner = name.split(".")[0] if re.match(r"u_part\d+\.", name) else level
            runs[owner].append(name)
    owners = [level]
    if level == "trk_top":
        owners += [instance for cell, instance, _ in modules[level].instances if cell == "trk_part"]
    for owner in owners:
        if len(runs[owner]) != 1:
            problems.append(f"{owner} has {len(runs[owner])} run registers, not 1")
    engines = defaultdict(dict)
    for kind, name, _, _ in flags:
        if kind != "run":
            engines[re.sub(r"array_test_(done|fail).*$", "array_test_*", name)][kind] = name
    if not engines:
        problems.append("no array_test_done or array_test_fail flop")
    for engine, pair in sorted(engines.items()):
        for kind in ("done", "fail"):
            if kind not in pair:
                problems.append(f"engine {engine} has no {kind} flag")
    if level == "trk_top":
        for owner in owners[1:]:
            if not any(name.startswith(owner + ".") for kind, name, _, _ in flags if kind != "run"):
                problems.append(f"{owner} has no done or fail flag")
    return problems


class Netlist:
    """Drivers and loads of one flat module, for finding fault sites."""

    def __init__(self, module, directions, modules):
        self.drivers, self.loads = scan_chains.connectivity(module, directions, modules)
        self.cells = {name: (cell, pins) for cell, name, pins in module.instances}
        self.directions = directions
        self.modules = modules

    def outputs(self, name):
        cell, pins = self.cells[name]
        return [bit for pin, bits in pins.items()
                if scan_chains.direction(cell, pin, self.directions, self.modules) == "output"
                for bit in bits if not bit.startswith("'")]

    def combinational(self, name):
        cell = self.cells[name][0]
        return cell == "assign" or not (SEQUENTIAL.match(cell) or cell in self.modules)


def read_region(netlist, latch_outputs):
    """Cells of the read multiplexers: the combinational cone of the array's latch outputs."""
    region, nets = set(), list(latch_outputs)
    seen = set(nets)
    while nets:
        net = nets.pop()
        for _, name, _ in netlist.loads.get(net, []):
            if name in region or not netlist.combinational(name):
                continue
            region.add(name)
            for output in netlist.outputs(name):
                if output not in seen:
                    seen.add(output)
                    nets.append(output)
    return region, seen


def select_site(netlist, source, region, data_nets):
    """The net nearest the read multiplexer that every path from SOURCE into it passes.
    Returns the net and the number of cells outside the multiplexer that it also reaches."""
    order, seen, stack = [], {source}, [source]
    successors = defaultdict(set)
    while stack:
        net = stack.pop()
        order.append(net)
        for _, name, _ in netlist.loads.get(net, []):
            if name in region or not netlist.combinational(name):
                continue
            for output in netlist.outputs(name):
                successors[net].add(output)
                if output not in seen:
                    seen.add(output)
                    stack.append(output)

    # nets of the cone that feed the multiplexer, and those that lead to one of them
    entries = {net for net in seen if net not in data_nets
               and any(name in region for _, name, _ in netlist.loads.get(net, []))}
    if not entries:
        return None, 0
    useful = set(entries)
    changed = True
    while changed:
        changed = False
        for net in seen:
            if net not in useful and successors[net] & useful:
                useful.add(net)
                changed = True

    # dominators over the useful nets, from the source down
    topological, marked = [], set()

    def visit(net):
        stack = [(net, iter(sorted(successors[net] & useful)))]
        marked.add(net)
        while stack:
            current, children = stack[-1]
            child = next(children, None)
            if child is None:
                stack.pop()
                topological.append(current)
            elif child not in marked:
                marked.add(child)
                stack.append((child, iter(sorted(successors[child] & useful))))

    visit(source)
    topological.reverse()
    predecessors = defaultdict(set)
    for net in topological:
        for child in successors[net] & useful:
            predecessors[child].add(net)
    dominators = {source: {source}}
    for net in topological[1:]:
        sets = [dominators[parent] for parent in predecessors[net] if parent in dominators]
        dominators[net] = set.intersection(*sets) | {net} if sets else {net}
    common = set.intersection(*(dominators[net] for net in entries if net in dominators))
    site = max(common, key=topological.index)

    # cells outside the multiplexer that the forced net also reaches
    outside, nets, reached = set(), [site], {site}
    while nets:
        net = nets.pop()
        for _, name, _ in netlist.loads.get(net, []):
            if name in region:
                continue
            outside.add(name)
            if netlist.combinational(name):
                for output in netlist.outputs(name):
                    if output not in reached:
                        reached.add(output)
                        nets.append(output)
    return site, len(outside)


def find_faults(level, modules, directions):
    module = modules[level]
    netlist = Netlist(module, directions, modules)
    latches = defaultdict(dict)
    gates = defaultdict(dict)
    for cell, name, pins in module.instances:
        match = LATCH.match(name)
        if match and "Q" in pins:
            latches[match.group("array")][(int(match.group("entry")), int(match.group("bit")))] = pins["Q"][0]
        match = GATE.match(name)
        if match and "GCLK" in pins:
            gates[match.group("array")][int(match.group("entry"))] = pins["GCLK"][0]
    # a register that synthesis copied has one flop a copy, named after it with a suffix
    flop_outputs = defaultdict(list)
    for cell, name, pins in module.instances:
        if SEQUENTIAL.match(cell) and "Q" in pins and not LATCH.match(name):
            flop_outputs[re.sub(r"\$_[A-Z0-9_]+$", "", name)].append(pins["Q"][0])

    faults = []
    for kind in KINDS[level]:
        arrays = sorted(array for array in latches if re.fullmatch(kind["arrays"], array))
        target = kind["target"]
        note = f"{len(arrays)} arrays of this kind"
        bits = latches.get(target, {})
        width = 1 + max((bit for _, bit in bits), default=-1)
        bit = width // 2 + 1 if width > 2 else width - 1
        storage = bits.get((FAULT_ENTRY, bit))
        label = f"{target} entry {FAULT_ENTRY} bit {bit}"
        for value in (0, 1):
            faults.append({"kind": kind["kind"], "unit": kind["unit"], "fault": f"latch Q stuck at {value}",
                           "site": label, "nets": [storage] if storage else [], "value": value,
                           "note": note if storage else f"no latch {label}"})
        gate = gates.get(target, {}).get(FAULT_ENTRY)
        faults.append({"kind": kind["kind"], "unit": kind["unit"], "fault": "entry gate held shut",
                       "site": f"{target} entry {FAULT_ENTRY}", "nets": [gate] if gate else [], "value": 0,
                       "note": note if gate else f"no clock gate for {target} entry {FAULT_ENTRY}"})

        # read select bit 1 held at 0 reads entry 0 where entry 2 is asked for
        sources = flop_outputs.get(kind["select"], [])
        fault = {"kind": kind["kind"], "unit": kind["unit"], "fault": "read select bit stuck at 0",
                 "site": f"{target} by {kind['select']}", "nets": [], "value": 0, "note": ""}
        if not bits:
            fault["note"] = f"no array {target}"
        elif not sources:
            fault["note"] = f"no register {kind['select']}"
        else:
            region, data_nets = read_region(netlist, bits.values())
            notes = []
            for source in sources:
                site, outside = select_site(netlist, source, region, data_nets)
                if site is None:
                    notes.append(f"{source} does not reach the read multiplexer")
                    continue
                fault["nets"].append(site)
                notes.append(f"net {site}" + (f" also reaches {outside} cells beyond the multiplexer" if outside else ""))
            fault["note"] = "; ".join(notes)
            if len(fault["nets"]) != len(sources):
                fault["nets"] = []
        faults.append(fault)
    return faults


def plan(level, work, netlists, models):
    status = 0
    try:
        modules, directions, listing, faults = trace_chains(level, netlists, models)
    except (scan_chains.TraceError, SyntaxError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"array_test_gates: the chains could not be traced: {error!r}")
        return 3
    for fault in faults:
        print(f"trace: {fault}")
    lengths = {chain: len(flops) for chain, flops in listing.items()}
    if len(listing) != CHAINS[level]:
        faults.append(f"{len(listing)} chains traced, not {CHAINS[level]}")
    flags, problems = find_flags(level, listing, modules)
    problems += check_flags(level, flags, modules)
    for problem in problems:
        print(f"flags: {problem}")
    if faults or problems:
        status = 1
    print(f"{level}: chains of {', '.join(str(lengths[k]) for k in sorted(lengths))} flops; "
          f"{sum(kind == 'run' for kind, *_ in flags)} run, {sum(kind == 'done' for kind, *_ in flags)} done "
          f"and {sum(kind == 'fail' for kind, *_ in flags)} fail flops")

    # load: after SHIFT cycles the flop at position p holds the bit given in cycle SHIFT-1-p
    shift = max(lengths.values(), default=0)
    load = [[0] * CHAINS[level] for _ in range(shift)]
    for kind, name, chain, place in flags:
        if kind == "run":
            load[shift - 1 - place][chain] = 1
    with open(os.path.join(work, "load.mem"), "w") as output:
        for vector in load:
            output.write("".join(str(bit) for bit in reversed(vector)) + "\n")

    # unload: scan_out shows position length-1-c before the rising edge of cycle c
    rows = []
    for kind, name, chain, place in flags:
        rows.append((kind, name, chain, place, lengths[chain] - 1 - place))
    write_table(os.path.join(work, "flags.tsv"), rows)
    with open(os.path.join(work, "watch.mem"), "w") as output:
        for _, _, chain, _, cycle in rows:
            output.write(f"{cycle} {chain}\n")
    with open(os.path.join(work, "shift.txt"), "w") as output:
        output.write(f"{shift}\n")
    write_table(os.path.join(work, "problems.tsv"), [(problem,) for problem in faults + problems])

    # fault sites and the forces that make them
    sites = find_faults(level, modules, directions)
    cases = [("good", "", "", "", "", "")]
    forces, releases = [], []
    for number, site in enumerate(sites, 1):
        cases.append((site["kind"], site["fault"], site["site"], site["unit"], " ".join(site["nets"]), site["note"]))
        if site["nets"]:
            forces.append(f"      {number}: begin")
            releases.append(f"      {number}: begin")
            for net in site["nets"]:
                forces.append(f"        force dut.{escaped(net)} = 1'b{site['value']};")
                releases.append(f"        release dut.{escaped(net)};")
            forces.append("      end")
            releases.append("      end")
        print(f"fault {number}: {site['kind']}, {site['fault']}, {site['site']}"
              + (f", {site['note']}" if site["note"] else ""))
    lines = ["task automatic inject_fault(input bit active);", "  if (active) begin", "    case (fault)"]
    lines += forces + ["      default: ;", "    endcase", "  end else begin", "    case (fault)"]
    lines += releases + ["      default: ;", "    endcase", "  end", "endtask"]
    with open(os.path.join(work, "array_fault.svh"), "w") as output:
        output.write("\n".join(lines) + "\n")
    write_table(os.path.join(work, "cases.tsv"), cases)
    return status


def judge(work):
    """One line a run from its log, then the level's verdict. Returns the exit status."""
    flags = read_table(os.path.join(work, "flags.tsv"))
    problems = [row[0] for row in read_table(os.path.join(work, "problems.tsv"))]
    cases = read_table(os.path.join(work, "cases.tsv"))
    level = os.path.basename(os.path.normpath(work))
    rows = []
    failed = 0
    for number, (kind, fault, site, unit, net, note) in enumerate(cases):
        run = f"run{number:02d}"
        log = os.path.join(work, run, "sim.log")
        seconds = read_table(os.path.join(work, run, "seconds"))
        seconds = seconds[0][0] if seconds else "-"
        reasons = []
        values = {}
        finished = False
        if not os.path.exists(log):
            reasons.append("not run")
        else:
            for line in open(log, errors="replace"):
                line = line.rstrip("\n")
                if not line.startswith("array test "):
                    continue
                match = re.fullmatch(r"array test flag (\d+) value ([01xXzZ])", line)
                if match:
                    index = int(match.group(1))
                    if index in values or index >= len(flags):
                        reasons.append(f"flag {index} reported twice or unknown")
                    values[index] = match.group(2).lower()
                elif re.fullmatch(r"array test bench finished at .*", line):
                    finished = True
                else:
                    reasons.append(f"unparsed line '{line}'")
            status = read_table(os.path.join(work, run, "status"))
            status = status[0][0] if status else "none"
            if status == "124":
                reasons.append("timed out")
            elif status != "0":
                reasons.append(f"simulation status {status}")
            if not finished:
                reasons.append("bench did not finish")
        reasons += problems
        if number > 0 and not net:
            reasons.append(note or "no fault site")

        # what each engine reported
        bad_engines, unknown, missing = [], [], []
        for index, (flag, name, *_rest) in enumerate(flags):
            value = values.get(index)
            if value is None:
                missing.append(name)
                continue
            if value not in "01":
                unknown.append(name)
            elif flag == "run" and value != "1":
                reasons.append(f"run register {name} reads {value}")
            elif (flag == "done" and value == "0") or (flag == "fail" and value == "1"):
                bad_engines.append(name)
        if unknown:
            reasons.append(f"{len(unknown)} flags unknown, first {unknown[0]}")
        if missing and os.path.exists(log):
            reasons.append(f"{len(missing)} flags not reported, first {missing[0]}")

        if number == 0:
            if bad_engines:
                reasons.append(f"{len(bad_engines)} flags wrong, first {bad_engines[0]}")
            outcome = "test passes" if not reasons else "test fails"
        else:
            own = [name for name in bad_engines if re.match(unit, name)]
            others = [name for name in bad_engines if name not in own]
            if not own:
                reasons.append("fault not caught by its unit's engine"
                               + (f" (seen by {others[0]})" if others else ""))
                outcome = "not caught"
            else:
                outcome = "caught by " + ", ".join(re.sub(r"\$.*", "", name).split(".")[-1] for name in own)
                if others:
                    note = (note + "; " if note else "") + f"also {len(others)} flags of other engines"
        result = "PASS" if not reasons else "FAIL"
        if reasons:
            failed += 1
        rows.append((run, kind or "-", fault or "none", site or "-", outcome, result, seconds,
                     "; ".join(dict.fromkeys(reasons)) if reasons else note))
        print(f"array_test_gates {level} {run} {kind or 'good'} {fault or 'no fault'}: {result}, {seconds} s"
              + (f" ({'; '.join(dict.fromkeys(reasons))})" if reasons else ""))

    with open(os.path.join(work, "results.rst"), "w") as table:
        table.write(f"Array test of {level}\n{'=' * (14 + len(level))}\n\n")
        table.write(".. list-table::\n   :header-rows: 1\n\n")
        for row in [("run", "array kind", "fault", "site", "outcome", "result", "seconds", "note")] + rows:
            table.write(f"   * - {row[0]}\n" + "".join(f"     - {field or ' '}\n" for field in row[1:]))
        table.write(f"\n{len(rows) - failed} of {len(rows)} runs pass.\n")
    return 1 if failed or not rows else 0


def main(argv):
    if len(argv) >= 3 and argv[1] == "judge":
        return judge(argv[2])
    if len(argv) >= 6 and argv[1] == "plan" and "--" in argv and argv[2] in CHAINS:
        split = argv.index("--")
        return plan(argv[2], argv[3], argv[4:split], argv[split + 1:])
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
