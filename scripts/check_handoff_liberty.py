import argparse
import csv
import fnmatch
import math
import re
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            for check in ("setup", "hold"):
                value = row[f"{check}_ps"]
                try:
                    slack = float(value)
                except ValueError:
                    slack = math.inf
                slacks[(row["port"], check)] = None if math.isinf(slack) else slack
    return slacks


def read_lef_pins(path):
    pins = {}
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
                pins[pin] = None
            elif pin and words[:1] == ["DIRECTION"]:
                pins[pin] = words[1].lower()
            elif pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                del pins[pin]
                pin = None
            elif pin and words[:2] == ["END", pin]:
                pin = None
    return pins


def read_liberty_pins(path):
    pins = {}
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                pins[pin] = None
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and pin and pins[pin] is None:
                pins[pin] = match.group(1)
    return pins


def check_pins(lef_path, liberty_path):
    lef = read_lef_pins(lef_path)
    liberty = read_liberty_pins(liberty_path)
    failures = [f"{name} is in the LEF only" for name in sorted(set(lef) - set(liberty))]
    failures += [f"{name} is in the Liberty model only" for name in sorted(set(liberty) - set(lef))]
    failures += [f"{name} is {lef[name]} in the LEF and {liberty[name]} in the Liberty model"
                 for name in sorted(set(lef) & set(liberty)) if lef[name] != liberty[name]]
    if not lef or not liberty:
        failures.append(f"no pins read ({len(lef)} in the LEF, {len(liberty)} in the Liberty model)")
    print(f"liberty pins: {liberty_path} against {lef_path}: {len(liberty)} pins")
    for failure in failures[:20]:
        print(f"LIBERTY PINS FAILED: {failure}")
    if failures:
        sys.exit(1)
    print("LIBERTY PINS PASSED")


parser = argparse.ArgumentParser()
parser.add_argument("--lef", help="with --lib: compare the model's pins and directions with the abstract")
parser.add_argument("--lib")
parser.add_argument("--flat", help="port slacks of the routed top with its lanes")
parser.add_argument("--model", help="port slacks of the Liberty model in a wrapper")
parser.add_argument("--limit-ps", type=float, default=2.0)
parser.add_argument("--pessimism", nargs=2, action="append", default=[], metavar=("PATTERN", "PS"),
                    help="ports whose model may be up to PS more pessimistic than flat timing")
parser.add_argument("--skip", nargs="+", default=[], help="ports that the model cannot represent")
parser.add_argument("--name", default="")
args = parser.parse_args()
if args.lib:
    check_pins(args.lef, args.lib)
    sys.exit(0)
if not args.flat or not args.model:
    sys.exit("LIBERTY CHECK FAILED: give --flat and --model, or --lef and --lib")

flat = read_slacks(args.flat)
model = read_slacks(args.model)
failures = []
if not flat or not model:
    sys.exit(f"LIBERTY CHECK FAILED {args.name}: no ports read")
if set(flat) != set(model):
    failures.append(f"ports differ: {len(set(flat) ^ set(model))} in one view only")

# PORT BY PORT
worst = {}
timed = {"setup": 0, "hold": 0}
for key in sorted(set(flat) & set(model)):
    port, check = key
    if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.skip):
        continue
    if flat[key] is None and model[key] is None:
        continue
    if flat[key] is None or model[key] is None:
        failures.append(f"{port} {check}: timed in one view only (flat {flat[key]}, model {model[key]})")
        continue
    timed[check] += 1
    difference = model[key] - flat[key]
    allowed = next((float(ps) for pattern, ps in args.pessimism if fnmatch.fnmatchcase(port, pattern)), 0.0)
    if check not in worst or abs(difference) > abs(worst[check][1]):
        worst[check] = (port, difference)
    if not -allowed - args.limit_ps <= difference <= args.limit_ps:
        failures.append(f"{check} slack at {port}: model - flat {difference:+.1f} ps, allowed "
                        f"{-allowed - args.limit_ps:+.1f} to {args.limit_ps:+.1f} ps")
for check in ("setup", "hold"):
    if check not in worst:
        failures.append(f"no port timed for {check}")
        continue
    port, difference = worst[check]
    print(f"liberty {args.name}: {check} at {timed[check]} ports, largest difference model - flat {difference:+.1f} ps at {port}")
    others = [abs(model[key] - flat[key]) for key in flat
              if key[1] == check and key in model and flat[key] is not None and model[key] is not None
              and not any(fnmatch.fnmatchcase(key[0], pattern) for pattern, _ in args.pessimism)
              and not any(fnmatch.fnmatchcase(key[0], pattern) for pattern in args.skip)]
    if args.pessimism and others:
        print(f"liberty {args.name}: {check} at the other ports, largest difference {max(others):.1f} ps")

for failure in failures[:20]:
    print(f"LIBERTY CHECK FAILED {args.name}: {failure}")
if failures:
    sys.exit(1)
print(f"LIBERTY CHECK PASSED {args.name}")
