import argparse
import os
import statistics
import sys


def read_spef(path):
    names = {}
    nets = {}
    net = None
    section = None
    divider = "/"
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, name, cap = line.split()[:3]
                net = names.get(name, name).replace(divider, "/")
                nets[net] = [float(cap), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif line.startswith("*"):
                if section == "map":
                    if line[1:2].isdigit():
                        key, name = line.split()[:2]
                        names[key] = name
                    else:
                        section = None
                elif section == "res":
                    section = None
            elif section == "res" and line.strip():
                nets[net][1] += float(line.split()[3])
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("reference")
parser.add_argument("--cap-pct", type=float, default=2.0, help="limit on the difference in total capacitance")
parser.add_argument("--res-pct", type=float, default=2.0, help="limit on the difference in total resistance")
parser.add_argument("--net-pct", type=float, default=5.0, help="limit on the median difference of one net")
args = parser.parse_args()

for path in (args.spef, args.reference):
    if not os.path.isfile(path):
        sys.exit(f"SPEF CHECK FAILED: no SPEF at {path}")
ours = read_spef(args.spef)
theirs = read_spef(args.reference)
failures = []
if not ours or not theirs:
    sys.exit(f"SPEF CHECK FAILED: no nets read ({len(ours)} and {len(theirs)})")

# SAME NETS
missing = sorted(set(theirs) - set(ours))
extra = sorted(set(ours) - set(theirs))
for label, names in (("missing", missing), ("extra", extra)):
    if names:
        failures.append(f"{len(names)} nets {label}, first {names[0]}")

# TOTALS AND SPREAD
common = sorted(set(ours) & set(theirs))
totals = {}
for index, label in ((0, "capacitance"), (1, "resistance")):
    mine = sum(ours[net][index] for net in common)
    reference = sum(theirs[net][index] for net in common)
    totals[label] = 100.0 * (mine - reference) / reference
spread = [abs(ours[net][0] - theirs[net][0]) / theirs[net][0] for net in common if theirs[net][0] > 0]
median = 100.0 * statistics.median(spread)
worst = max(common, key=lambda net: abs(ours[net][0] - theirs[net][0]))
print(f"spef: {len(common)} nets in common, total capacitance {totals['capacitance']:+.2f}%, "
      f"total resistance {totals['resistance']:+.2f}%, median net capacitance {median:.2f}%, "
      f"largest capacitance difference {1000 * (ours[worst][0] - theirs[worst][0]):+.3f} fF on {worst}")
if abs(totals["capacitance"]) > args.cap_pct:
    failures.append(f"total capacitance differs by {totals['capacitance']:+.2f}%, limit {args.cap_pct}%")
if abs(totals["resistance"]) > args.res_pct:
    failures.append(f"total resistance differs by {totals['resistance']:+.2f}%, limit {args.res_pct}%")
if median > args.net_pct:
    failures.append(f"median net capacitance differs by {median:.2f}%, limit {args.net_pct}%")

for failure in failures:
    print(f"SPEF CHECK FAILED: {failure}")
if failures:
    sys.exit(1)
print("SPEF CHECK PASSED")
