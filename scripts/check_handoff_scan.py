import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def net_name(text):
    return text.replace("\\", "").strip()


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(rf"^module\s+{top}\b", text, re.M)
    if not start:
        sys.exit(f"SCAN CHECK FAILED: no module {top} in {path}")
    body = text[start.start():text.index("endmodule", start.start())]
    drivers = {}
    instances = {}
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, expression in CONNECTION.findall(connections):
            if expression.startswith("{"):
                bits = [net_name(bit) for bit in expression[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net_name(expression)
        name = net_name(name)
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (cell == "cal_lane" and pin.startswith("scan_out[")):
                drivers[net] = (name, pin)
    return instances, drivers


def trace(instances, drivers, port, lane_chains):
    """Walk from a scan output port back to its scan input port, counting the flops of this level and of the lane."""
    flops = 0
    lane_flops = 0
    lockups = 0
    net = port
    seen = set()
    while True:
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return net, flops, lane_flops, lockups
        if net in seen or net not in drivers:
            raise ValueError(f"net {net} has no driver on the chain" if net not in drivers else f"loop at {net}")
        seen.add(net)
        name, pin = drivers[net]
        cell, pins = instances[name]
        if cell.startswith("SDF"):
            flops += 1
            net = pins["SI"]
        elif cell.startswith(("DLL", "DHL")):
            lockups += 1
            net = pins["D"]
        elif cell.startswith(("BUF", "HB", "INV")):
            net = pins["A"]
        elif cell == "cal_lane" and lane_chains is not None:
            chain = int(re.fullmatch(r"scan_out\[(\d+)\]", pin).group(1))
            lane_flops += lane_chains[chain][1] + lane_chains[chain][2]
            lockups += lane_chains[chain][3]
            net = pins[f"scan_in[{chain}]"]
        else:
            raise ValueError(f"net {net} is driven by {cell} {name}/{pin}")


def chains_of(path, top, count, lane_chains=None):
    instances, drivers = read_netlist(path, top)
    chains = {}
    failures = []
    for chain in range(count):
        try:
            start, flops, lane_flops, lockups = trace(instances, drivers, f"scan_out[{chain}]", lane_chains)
        except ValueError as error:
            failures.append(f"{top} chain {chain}: {error}")
            continue
        if start != f"scan_in[{chain}]":
            failures.append(f"{top} chain {chain} starts at {start}")
        chains[chain] = (start, flops, lane_flops, lockups)
    scan_flops = sum(1 for cell, _ in instances.values() if cell.startswith("SDF"))
    return chains, scan_flops, failures


parser = argparse.ArgumentParser()
parser.add_argument("--lane", required=True, help="the lane's netlist")
parser.add_argument("--top", required=True, help="the top's netlist")
parser.add_argument("--max-flops", type=int, default=500)
args = parser.parse_args()

# LANE, THEN THE TOP THROUGH ITS FOUR LANES
# A chain of the top counts the top's flops on it and those of the lane chain that it passes, and the limit holds
# for the two together.
lane, lane_flops, failures = chains_of(args.lane, "cal_lane", 16)
top, top_flops, top_failures = chains_of(args.top, "cal_top", 72, lane) if not failures else ({}, 0, [])
failures += top_failures
on_lane_chains = sum(flops for _, flops, _, _ in lane.values())
on_top_chains = sum(flops for _, flops, _, _ in top.values())
if not failures:
    if on_lane_chains != lane_flops:
        failures.append(f"the lane has {lane_flops} scan flops and {on_lane_chains} on its chains")
    if on_top_chains != top_flops:
        failures.append(f"the top has {top_flops} scan flops of its own and {on_top_chains} on its chains")
for level, chains in (("cal_lane", lane), ("cal_top", top)):
    for chain, (_, flops, in_lane, lockups) in sorted(chains.items()):
        total = flops + in_lane
        print(f"scan {level} chain {chain}: {total} flops ({flops} of this level, {in_lane} in the lane), "
              f"lockup latches {lockups}")
        if total == 0 or total > args.max_flops:
            failures.append(f"{level} chain {chain} has {total} flops, limit 1 to {args.max_flops}")

lengths = Counter()
for chain, (_, flops, in_lane, _) in top.items():
    lengths[flops + in_lane] += 1
after_lanes = sum(flops for chain, (_, flops, _, _) in top.items() if chain < 64)
print(f"scan: lane {lane_flops} flops on 16 chains, top {top_flops} own flops, {after_lanes} of them on the lanes' "
      f"chains, {len(top)} top chains traced, lengths {min(lengths, default=0)} to {max(lengths, default=0)}")
for failure in failures[:20]:
    print(f"SCAN CHECK FAILED: {failure}")
if failures:
    sys.exit(1)
print("SCAN CHECK PASSED")
