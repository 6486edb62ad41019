#!/usr/bin/env python3
"""Write the edits that turn a routed netlist into a patched RTL's synthesis, as Tcl for the layout database.

The registers of both netlists pair by instance name. A register that only the reference has is added as a scan
flop beside its anchor, a register of the same clock (or of the same clock gate) with the most similar name, on
the anchor's clock net and scan enable, just ahead of it on its chain. A register that both have changes when its
data cone in the reference reaches an added register; its data pin then takes a copy of that cone. Each gate of a
copied cone is first looked up among the routed netlist's gates with the same function and the same input nets,
and reused where one exists. Gates that the changed registers no longer need are removed.
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
CELL_FUNCTION = re.compile(r"^([A-Za-z0-9]+?)(x[0-9p]+f?)?_ASAP7_75t_(L|R|SL)$")


def fail(message):
    print(f"ECO PATCH FAILED: {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        self.ports = {}
        for direction, high, low, names in PORT.findall(body):
            for name in names.split(","):
                name = name.strip()
                if high:
                    for bit in range(int(low), int(high) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.master = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            if master not in directions:
                fail(f"{path}: cell {master} of {plain(name)} is in no LEF read")
            name = plain(name)
            self.master[name] = master
            self.pins[name] = {}
            for pin, net in PIN.findall(connections):
                net = plain(net)
                if not net:
                    continue
                if pin not in directions[master]:
                    fail(f"{path}: {master} has no pin {pin}")
                self.pins[name][pin] = net
                if directions[master][pin] == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif directions[master][pin] == "INPUT":
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
        if not self.master:
            fail(f"{path}: no instances read")


def lef_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def function_of(master):
    match = CELL_FUNCTION.match(master)
    if not match:
        fail(f"cell {master} has no recognised name")
    return match.group(1)


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))


def base_name(register):
    return register.split("$")[0]


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="flat netlist of the routed database")
    parser.add_argument("--reference", required=True, help="flat netlist of the patched RTL's synthesis")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-added", type=int, required=True)
    parser.add_argument("--chains", required=True, help="the routed lane's scan chain report, for the chains' clocks")
    parser.add_argument("--chain-order", required=True, help="the routed lane's chain order report")
    parser.add_argument("--chains-out", required=True, help="the same report after the edits")
    options = parser.parse_args()

    directions = lef_directions(options.lef)
    start = Netlist(options.start, directions)
    reference = Netlist(options.reference, directions)
    if set(start.ports) != set(reference.ports):
        fail("the two netlists have different ports")

    # REGISTERS
    flops = [name for name, master in reference.master.items() if is_register(master) and not master.startswith("ICG")]
    added = sorted(name for name in flops if name not in start.master)
    for name in added:
        if not reference.master[name].startswith("DFFHQN"):
            fail(f"added register {name} is a {reference.master[name]}, which has no scan twin here")

    reaches = {}

    def reaches_added(net, trail=()):
        if net in reaches:
            return reaches[net]
        instance, pin = reference.driver.get(net, (None, None))
        if instance is None:
            result = False
        elif is_register(reference.master[instance]):
            result = instance in added
        else:
            if net in trail:
                fail(f"combinational loop through {net}")
            result = any(reaches_added(reference.pins[instance][p], trail + (net,))
                         for p in reference.pins[instance] if directions[reference.master[instance]][p] == "INPUT")
        reaches[net] = result
        return result

    changed = sorted(name for name in flops if name in start.master and "D" in reference.pins[name]
                     and reaches_added(reference.pins[name]["D"]))

    # ANCHORS
    # Registers of the reference that the routed netlist has too, grouped by their clock net in the reference.
    by_clock = collections.defaultdict(list)
    for name in flops:
        if name in start.master:
            by_clock[reference.pins[name]["CLK"]].append(name)
    anchors = {}
    for name in added:
        candidates = by_clock.get(reference.pins[name]["CLK"], [])
        if not candidates:
            fail(f"no register of the routed lane shares the clock of {name}")
        index = re.search(r"(\[\d+\])$", base_name(name))

        def score(candidate):
            same_index = bool(index) and base_name(candidate).endswith(index.group(1))
            return (common_prefix(base_name(name), base_name(candidate)), same_index, candidate)
        anchors[name] = max(candidates, key=score)

    # EDITS
    lines = []
    new_cells = []
    new_nets = []
    net_count = [0]
    cell_count = [0]
    mapped = {}

    def new_net():
        net_count[0] += 1
        name = f"eco_net_{net_count[0]}"
        new_nets.append(name)
        lines.append(f"eco_net {{{name}}}")
        return name

    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    loads = collections.defaultdict(set)
    for net, pins in start.loads.items():
        for instance, pin in pins:
            loads[net].add((instance, pin))

    def connect(instance, pin, net):
        lines.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")
        loads[net].add((instance, pin))

    # Routed gates by function and inputs, for reuse.
    known = {}
    for name, master in start.master.items():
        if is_register(master) or master.startswith(("TAPCELL", "FILLER")):
            continue
        inputs = frozenset((p, n) for p, n in start.pins[name].items() if directions[master][p] == "INPUT")
        for pin, net in start.pins[name].items():
            if directions[master][pin] == "OUTPUT":
                known.setdefault((function_of(master), pin, inputs), net)

    # The routed lane's input ports reach the logic through one port buffer each.
    def routed_port_net(port):
        loads = start.loads.get(port, [])
        if len(loads) == 1 and function_of(start.master[loads[0][0]]).startswith("BUF"):
            buffer = loads[0][0]
            return next(n for p, n in start.pins[buffer].items() if directions[start.master[buffer]][p] == "OUTPUT")
        return port

    added_outputs = {}
    for name in added:
        master = reference.master[name]
        drive = re.match(r"DFFHQNx(\d)", master).group(1)
        lines.append(f"eco_cell {{{escaped(name)}}} SDFHx{drive}_ASAP7_75t_L {{{anchors[name]}}}")
        new_cells.append(escaped(name))
        output = new_net()
        added_outputs[name] = output
        lines.append(f"eco_connect {{{escaped(name)}}} QN {{{output}}}")
        mapped[reference.pins[name]["QN"]] = output

    def map_net(net):
        if net in mapped:
            return mapped[net]
        instance, pin = reference.driver.get(net, (None, None))
        if pin is None:
            fail(f"net {net} of the reference has no driver")
        if instance is None:
            result = routed_port_net(net)
        elif is_register(reference.master[instance]):
            if instance not in start.pins:
                fail(f"register {instance} feeds a copied cone but is in neither netlist's register list")
            result = start.pins[instance].get(pin)
            if result is None:
                fail(f"pin {pin} of {instance} is open in the routed lane")
        else:
            master = reference.master[instance]
            inputs = {p: map_net(n) for p, n in reference.pins[instance].items() if directions[master][p] == "INPUT"}
            key = (function_of(master), pin, frozenset(inputs.items()))
            if key in known:
                result = known[key]
            else:
                cell_count[0] += 1
                cell = f"eco_cell_{cell_count[0]}"
                legal = re.sub(r"_ASAP7_75t_SL$", "_ASAP7_75t_R", master)
                lines.append(f"eco_cell {{{cell}}} {legal} {{}}")
                new_cells.append(cell)
                for input_pin, input_net in inputs.items():
                    connect(cell, input_pin, input_net)
                outputs = {}
                for output_pin, output_net in reference.pins[instance].items():
                    if directions[master][output_pin] == "OUTPUT":
                        outputs[output_pin] = new_net()
                        lines.append(f"eco_connect {{{cell}}} {output_pin} {{{outputs[output_pin]}}}")
                        mapped[output_net] = outputs[output_pin]
                        known[(function_of(master), output_pin, frozenset(inputs.items()))] = outputs[output_pin]
                result = outputs[pin]
        mapped[net] = result
        return result

    # Data pins of the added registers, then their clocks, scan enables and places on the chains.
    for name in added:
        connect(escaped(name), "D", map_net(reference.pins[name]["D"]))
    scan_input = {name: start.pins[name].get("SI") for name in start.master if "SI" in start.pins[name]}
    chain = []
    for name in added:
        anchor = anchors[name]
        if anchor not in scan_input or scan_input[anchor] is None:
            fail(f"anchor {anchor} of {name} is on no scan chain")
        connect(escaped(name), "CLK", start.pins[anchor]["CLK"])
        connect(escaped(name), "SE", start.pins[anchor]["SE"])
        connect(escaped(name), "SI", scan_input[anchor])
        loads[scan_input[anchor]].discard((anchor, "SI"))
        connect(anchor, "SI", added_outputs[name])
        chain.append(f"{name} ahead of {anchor}")
        scan_input[anchor] = added_outputs[name]

    # Data pins of the changed registers, and the gates that their old cones leave without a load.
    swept = []
    old_nets = []
    for name in changed:
        old = start.pins[name]["D"]
        new = map_net(reference.pins[name]["D"])
        if new == old:
            continue
        loads[old].discard((name, "D"))
        connect(name, "D", new)
        old_nets.append(old)
    while old_nets:
        net = old_nets.pop()
        if loads[net] or net in start.ports:
            continue
        instance, pin = start.driver.get(net, (None, None))
        if instance is None or is_register(start.master[instance]) or instance in swept:
            continue
        master = start.master[instance]
        if any(loads[n] for p, n in start.pins[instance].items() if directions[master][p] == "OUTPUT"):
            continue
        swept.append(instance)
        lines.append(f"eco_remove {{{instance}}}")
        for p, n in start.pins[instance].items():
            if directions[master][p] == "INPUT":
                loads[n].discard((instance, p))
                old_nets.append(n)

    # SCAN CHAINS
    # Each chain of the routed lane is traced from its scan input, through buffers and lockup latches, to its scan
    # output. The traced lengths must equal the stitching report's, and each added register lengthens its
    # anchor's chain by one.
    def chain_step(net, depth=0):
        found = []
        for instance, pin in sorted(start.loads.get(net, [])):
            master = start.master[instance]
            if pin == "SI":
                found.append(("flop", instance))
            elif master.startswith(("DLL", "DHL")) and pin == "D":
                found.append(("lockup", instance))
            elif depth < 6 and function_of(master).startswith(("BUF", "HB", "INV")) and pin == "A":
                output = start.pins[instance]["Y"]
                if output in start.ports and output.startswith("scan_out"):
                    found.append(("end", output))
                elif chain_step(output, depth + 1):
                    found.append(("through", output))
        if net in start.ports and net.startswith("scan_out"):
            found.append(("end", net))
        return found

    def trace(index):
        net = routed_port_net(f"scan_in[{index}]")
        flops = []
        lockups = 0
        while True:
            steps = chain_step(net)
            kinds = {kind for kind, _ in steps}
            if len(steps) != 1:
                fail(f"scan chain {index} forks or stops at net {net}: {steps}")
            kind, item = steps[0]
            if kind == "end":
                return flops, lockups
            if kind == "through":
                net = item
                while len(chain_step(net)) == 1 and chain_step(net)[0][0] == "through":
                    net = chain_step(net)[0][1]
                continue
            if kind == "lockup":
                lockups += 1
                net = start.pins[item]["Q"]
                continue
            flops.append(item)
            net = start.pins[item]["QN"]
            if len(flops) > 100000:
                fail(f"scan chain {index} loops")

    report_lines = open(options.chains).read().splitlines()
    order = {}
    for line in open(options.chain_order).read().splitlines()[1:]:
        fields = line.split()
        order[int(fields[0])] = (int(fields[1]), int(fields[2]), fields[3].replace("\\", ""), fields[4].replace("\\", ""))
    chain_rows = []
    members = {}
    for line in report_lines[1:]:
        index, clock = line.split()[:2]
        flops, lockups = trace(int(index))
        if (len(flops), lockups, flops[0], flops[-1]) != order.get(int(index)):
            fail(f"scan chain {index} traces as {len(flops)} flops and {lockups} lockups from {flops[0]} to "
                 f"{flops[-1]}, not as the chain order report says")
        for flop in flops:
            members[flop] = int(index)
        chain_rows.append([int(index), clock, flops, lockups])
    for name in added:
        anchor = anchors[name]
        row = chain_rows[[r[0] for r in chain_rows].index(members[anchor])]
        row[2].insert(row[2].index(anchor), name)
    with open(options.chains_out, "w") as out:
        out.write(report_lines[0] + "\n")
        for index, clock, flops, lockups in chain_rows:
            out.write(f"{index} {clock} {len(flops)} {lockups} {escaped(flops[0])} {escaped(flops[-1])}\n")

    # REPORT
    with open(options.report, "w") as report:
        report.write(f"added registers: {len(added)}\n")
        for name in added:
            report.write(f"  {name} (anchor {anchors[name]})\n")
        report.write(f"changed registers: {len(changed)}\n")
        for name in changed:
            report.write(f"  {name}\n")
        report.write(f"added gates: {cell_count[0]}\n")
        report.write(f"removed gates: {len(swept)}\n")
        for name in swept:
            report.write(f"  {name}\n")
        report.write(f"added nets: {len(new_nets)}\n")
        report.write("scan chains:\n")
        for entry in chain:
            report.write(f"  {entry}\n")
    total = len(added) + cell_count[0]
    if total > options.max_added:
        fail(f"{total} cells added, more than {options.max_added}")
    with open(options.out, "w") as out:
        out.write("# Written by scripts/eco_patch.py.\n")
        out.write("\n".join(lines) + "\n")
        out.write(f"set eco_new_cells {{{' '.join('{' + c + '}' for c in new_cells)}}}\n")
        out.write(f"set eco_new_nets {{{' '.join(new_nets)}}}\n")
        out.write(f"set eco_removed_cells {{{' '.join('{' + c + '}' for c in swept)}}}\n")
    print(f"ECO PATCH: {len(added)} registers added, {len(changed)} changed, {cell_count[0]} gates added, "
          f"{len(swept)} removed")


if __name__ == "__main__":
    main()
