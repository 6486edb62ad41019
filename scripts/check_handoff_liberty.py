import argparse
import csv
import fnmatch
import math
import re
import sys


def read_slacks(path):
    slacks = {}
    directions = {}
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        columns = [name for name in reader.fieldnames or [] if name.endswith("_ps")]
        if not columns or "port" not in (reader.fieldnames or []):
            sys.exit(f"LIBERTY CHECK FAILED: {path} has no port slack columns")
        for row in reader:
            directions[row["port"]] = row.get("direction", "")
            for column in columns:
                value = row[column]
                try:
                    slack = float(value)
                except (TypeError, ValueError):
                    sys.exit(f"LIBERTY CHECK FAILED: {path}: {row['port']} {column} is {value!r}")
                slacks[(row["port"], column[:-3].replace("_", " "))] = None if math.isinf(slack) else slack
    return slacks, directions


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
parser.add_argument("--limit-ps", type=float, default=2.0, help="largest amount by which a model may be kinder")
parser.add_argument("--pessimism-limit-ps", type=float, help="largest amount by which a model may be more "
                    "pessimistic; the kinder limit unless given")
parser.add_argument("--pessimism", nargs=2, action="append", default=[], metavar=("PATTERN", "PS"),
                    help="ports whose model may be up to PS more pessimistic than flat timing")
parser.add_argument("--skip", nargs="+", default=[], help="ports that the model cannot represent")
parser.add_argument("--name", default="")
parser.add_argument("--list", type=int, default=20, help="how many failures to print")
args = parser.parse_args()
if args.pessimism_limit_ps is None:
    args.pessimism_limit_ps = args.limit_ps
if args.lib:
    check_pins(args.lef, args.lib)
    sys.exit(0)
if not args.flat or not args.model:
    sys.exit("LIBERTY CHECK FAILED: give --flat and --model, or --lef and --lib")

flat, directions = read_slacks(args.flat)
model, _ = read_slacks(args.model)
failures = []
if not flat or not model:
    sys.exit(f"LIBERTY CHECK FAILED {args.name}: no ports read")
if set(flat) != set(model):
    failures.append(f"ports differ: {len(set(flat) ^ set(model))} in one view only")


def allowance(port):
    return next((float(ps) for pattern, ps in args.pessimism if fnmatch.fnmatchcase(port, pattern)), None)


# PORT BY PORT
# A positive difference is a model kinder than flat timing, a negative one a more pessimistic model.
worst = {}
others = {}
timed = {}
kinder = []
for key in sorted(set(flat) & set(model)):
    port, check = key
    if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.skip):
        continue
    if flat[key] is None and model[key] is None:
        continue
    if flat[key] is None or model[key] is None:
        failures.append(f"{port} {check}: timed in one view only (flat {flat[key]}, model {model[key]})")
        continue
    group = (directions.get(port) or "port", check.split()[0])
    timed[group] = timed.get(group, 0) + 1
    difference = model[key] - flat[key]
    extra = allowance(port)
    for extremes in [worst] + ([others] if extra is None else []):
        low, high = extremes.get(group, ((key, difference), (key, difference)))
        extremes[group] = (min(low, (key, difference), key=lambda item: item[1]),
                           max(high, (key, difference), key=lambda item: item[1]))
    lowest = -(extra or 0.0) - args.pessimism_limit_ps
    if difference > args.limit_ps:
        kinder.append(difference)
    if not lowest <= difference <= args.limit_ps:
        failures.append(f"{check} slack at {port}: model - flat {difference:+.1f} ps, allowed "
                        f"{lowest:+.1f} to {args.limit_ps:+.1f} ps")
if not any(group[1] == "setup" for group in timed) or not any(group[1] == "hold" for group in timed):
    failures.append("no port timed for setup or for hold")

def span(extremes):
    (low_key, low), (high_key, high) = extremes
    return (f"model - flat from {low:+.1f} ps ({low_key[0]} {low_key[1]}) to {high:+.1f} ps "
            f"({high_key[0]} {high_key[1]})")


for group in sorted(worst):
    print(f"liberty {args.name}: {group[0]} {group[1]} at {timed[group]} port edges, {span(worst[group])}")
    if args.pessimism and group in others and others[group] != worst[group]:
        print(f"liberty {args.name}: {group[0]} {group[1]} at the other ports, {span(others[group])}")

for failure in failures[:args.list]:
    print(f"LIBERTY CHECK FAILED {args.name}: {failure}")
if len(failures) > args.list:
    print(f"LIBERTY CHECK FAILED {args.name}: {len(failures) - args.list} more")
if kinder:
    print(f"LIBERTY CHECK FAILED {args.name}: the model is kinder than flat timing by more than {args.limit_ps} ps "
          f"at {len(kinder)} of {sum(timed.values())} port edges, by up to {max(kinder):+.1f} ps")
if failures:
    sys.exit(1)
print(f"LIBERTY CHECK PASSED {args.name}")
