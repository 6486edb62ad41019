#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys


def fail(message):
    sys.exit(f"PIN TABLE FAILED: {message}")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    header = text.split("\nCOMPONENTS", 1)[0]

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    die = re.search(r"^DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", header, re.M)
    if not die:
        fail(f"{path} has no DIEAREA")
    points = [tuple(map(int, point)) for point in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(points) != 2:
        fail(f"{path}: the die is not a rectangle")

    rows = [(site, int(x), int(y), int(count), int(step))
            for site, x, y, count, step in re.findall(
                r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", header, re.M)]
    if not rows:
        fail(f"{path} has no rows")

    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not pins:
        fail(f"{path} has no PINS section")
    return int(units.group(1)), points, rows, pins.group(1)


def core_of(rows):
    sites = {site for site, *_ in rows}
    steps = {step for *_, step in rows}
    if len(sites) != 1 or len(steps) != 1:
        fail(f"rows of more than one site: {sorted(sites)}, steps {sorted(steps)}")
    heights = sorted({y for _, _, y, _, _ in rows})
    pitches = {upper - lower for lower, upper in zip(heights, heights[1:])}
    if len(pitches) != 1:
        fail(f"rows are not evenly spaced: {sorted(pitches)}")
    row_height = pitches.pop()
    step = steps.pop()
    left = min(x for _, x, _, _, _ in rows)
    right = max(x + count * step for _, x, _, count, _ in rows)
    core = (left, heights[0], right, heights[-1] + row_height)
    return sites.pop(), step, row_height, core, (right - left) // step, len(heights)


# Each signal pin must be one rectangle on one layer at orientation N; the supplies come from the power grid.
def signal_pins(section):
    pins = []
    for entry in re.findall(r"^\s*- (.*?);\s*$", section, re.M | re.S):
        name = entry.split()[0]
        if "+ SPECIAL" in entry or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or len(places) != 1:
            fail(f"pin {name} has {len(shapes)} shapes and {len(places)} placements, one of each expected")
        layer, *corners = shapes[0]
        x0, y0, x1, y1 = map(int, corners)
        x, y, orient = places[0]
        if orient != "N":
            fail(f"pin {name} is placed {orient}, only N is supported")
        x, y = int(x), int(y)
        pins.append((name, layer, x + x0, y + y0, x + x1, y + y1))
    if not pins:
        fail("no signal pins")
    return sorted(pins)


def microns(value, dbu):
    return f"{value / dbu:.{len(str(dbu)) - 1}f}"


def main():
    parser = argparse.ArgumentParser(description="Write a level's die, core and signal pins from a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--release", required=True, help="the release whose layout the DEF is")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    dbu, die, rows, section = read_def(args.def_file)
    site, site_step, row_height, core, sites, row_count = core_of(rows)
    pins = signal_pins(section)
    with open(args.def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()

    def box(values):
        return "{" + " ".join(microns(value, dbu) for value in values) + "}"

    lines = [
        f"# Generated from release {args.release}'s routed layout by python3 scripts/pin_table.py"
        f" --def {args.def_file} --release {args.release} --out {args.out}",
        f"# Edit the generator, not this file. The DEF's sha256 is {digest}.",
        f"set pin_table_dbu {dbu}",
        f"set pin_table_die {box(die[0] + die[1])}",
        f"set pin_table_core {box(core)}",
        f"set pin_table_site {site}",
        f"set pin_table_sites {sites}",
        f"set pin_table_rows {row_count}",
        "",
        "# name, layer, centre x and y, width and height",
        "set pin_table_pins {",
    ]
    for name, layer, x0, y0, x1, y1 in pins:
        if (x0 + x1) % 2 or (y0 + y1) % 2:
            fail(f"pin {name} has no centre on the database grid")
        centre = ((x0 + x1) // 2, (y0 + y1) // 2)
        size = (x1 - x0, y1 - y0)
        values = " ".join(microns(value, dbu) for value in centre + size)
        lines.append(f"    {{{{{name}}} {layer} {values}}}")
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.out}: die {box(die[0] + die[1])}, core {box(core)}, {sites} sites x {row_count} rows, "
          f"{len(pins)} signal pins")


if __name__ == "__main__":
    main()
