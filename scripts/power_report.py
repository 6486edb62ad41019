import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

# Figures are printed to 1 uW, so sums that should agree may differ by half of that.
ROUNDING_MW = 0.0005

GROUP_FIGURES = [
    ("total", "power_mw"),
    ("clock network", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macros", "macro_power_mw"),
    ("pads", "pad_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
]

# Cells outside every unit, by the names that synthesis and the layout stages give them.
FLOW_ROWS = [
    ("clock tree", r"clkbuf_|clone_\d+_.*clockgate|clockgate\$_\d+$|gated_buffer_\d+$|early_sink_\d+$"
                   r"|delay_(top|trim|capture)_\d+$|trunk_lane\d+_|.*_u_macro_clock$"),
    ("port buffers", r"(input|output)\d+$"),
    ("repair buffers", r"(hold|rebuffer|load_slew|wire|max_length|split|max_cap|max_fanout)\d+$"),
    ("scan enable tree and chain ends", r"scan_en_|scan_lockup_\d+$|scan_out_buffer_\d+$"),
]
PHYSICAL_CELLS = ("FILLER", "TAPCELL", "DECAP")


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def number(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{what} is not a number ({value!r})")
    return float(value)


# REPORT.JSON
def read_run(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"no report.json in {folder}")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read: {error}")
    power = report.get("checks", {}).get("power") if isinstance(report, dict) else None
    if not isinstance(power, dict):
        fail(f"{path} has no checks.power section")
    if power.get("status") != "pass":
        fail(f"{path}: the power check did not pass (status {power.get('status')!r})")
    for key, kind in (("figures", dict), ("items", list), ("notes", list)):
        if not isinstance(power.get(key), kind):
            fail(f"{path} has no checks.power.{key}")

    figures = {}
    for _, key in GROUP_FIGURES:
        entry = power["figures"].get(key)
        if not isinstance(entry, dict) or "value" not in entry:
            fail(f"{path} has no checks.power.figures.{key}")
        figures[key] = number(entry["value"], f"{path}: checks.power.figures.{key}")

    total_item = next((item for item in power["items"] if item.get("name") == "total"), None)
    if total_item is None:
        fail(f"{path} has no item 'total' in checks.power.items")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", total_item.get("text", ""))
    if not match:
        fail(f"{path}: the item 'total' names no run, mode and corner ({total_item.get('text')!r})")
    test = match.group(1).removeprefix("test=")

    name = report.get("top")
    if not isinstance(name, str) or not name:
        fail(f"{path} names no top module")
    return {"folder": folder, "name": name, "figures": figures, "notes": power["notes"],
            "test": test, "mode": match.group(2), "corner": match.group(3)}


# INSTANCES.TSV
def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"no power/instances.tsv in {folder}")
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: the header is not that of sign-off's instance table")
        for line_number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                fail(f"{path} line {line_number} does not parse: {line.strip()[:100]!r}")
            try:
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {line_number} does not parse: {line.strip()[:100]!r}")
            if not all(math.isfinite(value) and value >= 0 for value in watts) \
                    or abs(sum(watts[:3]) - watts[3]) > 1e-6 * watts[3] + 1e-15:
                fail(f"{path} line {line_number}: the powers of {fields[0]} are not valid or do not add up")
            rows.append((fields[0], fields[1], *watts))
    if not rows:
        fail(f"{path} holds no instances")
    return rows


# ACTIVITY.TCL
def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    if not os.path.isfile(path):
        fail(f"no activity/activity.tcl in {folder}")
    activity = {}
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = re.match(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$', line.rstrip("\n"))
            if not match:
                fail(f"{path} line {line_number} does not parse: {line.strip()[:100]!r}")
            try:
                values = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path} line {line_number} does not parse: {line.strip()[:100]!r}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = values
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# SIGN-OFF CONFIGURATION
def configured_macro_mw(path):
    """power.macro_mw of a sign-off configuration and the files that it includes."""
    macro_mw = {}
    pending = [path]
    while pending:
        name = pending.pop()
        if not os.path.isfile(name):
            fail(f"no sign-off configuration at {name}")
        try:
            with open(name, "rb") as file:
                config = tomllib.load(file)
        except tomllib.TOMLDecodeError as error:
            fail(f"{name} cannot be read: {error}")
        for cell, milliwatts in config.get("power", {}).get("macro_mw", {}).items():
            macro_mw[cell] = number(milliwatts, f"{name}: power.macro_mw.{cell}")
        included = config.get("include", [])
        pending.extend([included] if isinstance(included, str) else included)
    return macro_mw


# UNITS
def unit_of(instance, cell):
    if cell.startswith(PHYSICAL_CELLS):
        return "fill, tap and edge cells", None
    for row, pattern in FLOW_ROWS:
        if re.match(pattern, instance):
            return row, None
    parts = re.split(r"[/.]", instance, maxsplit=1)
    if len(parts) == 2:
        merged = re.sub(r"^(g_\w+)\[\d+\]$", r"\1[k]", parts[0])
        return merged, parts[0]
    if "$_" in instance:
        return "own registers", None
    return "the rest", None


def units(rows, skip):
    table = collections.defaultdict(lambda: {"copies": set(), "cells": 0, "mw": 0.0})
    for instance, cell, _, _, _, watts in rows:
        if cell in skip:
            continue
        name, copy = unit_of(instance, cell)
        entry = table[name]
        entry["cells"] += 1
        entry["mw"] += watts * 1e3
        if copy:
            entry["copies"].add(copy)
    return table


def ordered_units(table):
    flow = ["SRAMs"] + [row for row, _ in FLOW_ROWS] + ["own registers", "the rest", "fill, tap and edge cells"]
    named = sorted((name for name in table if name not in flow), key=lambda name: -table[name]["mw"])
    return named + [name for name in flow if name in table]


# REGISTERS ON THE UNGATED CLOCK
def flop_groups(rows, activity, source, clock, other_clocks):
    if clock not in activity:
        fail(f"{source} has no activity at the {clock} port")
    port = activity[clock]
    groups = collections.defaultdict(lambda: {"copies": set(), "bits": 0, "mw": 0.0, "out": 0.0, "clk": 0.0})
    gated = [0, 0.0]
    others = {name: [0, 0.0] for name in other_clocks if name in activity}
    for instance, cell, _, _, _, watts in rows:
        if not cell.startswith(("DFF", "SDF")):
            continue
        key = instance.replace("/", ".")
        for pin in ("CLK", "QN"):
            if f"{key}.{pin}" not in activity:
                fail(f"{source} has no activity at {instance} pin {pin}")
        clk = activity[f"{key}.CLK"]
        if clk != port:
            other = next((name for name in others if activity[name] == clk), None)
            tally = others[other] if other else gated
            tally[0] += 1
            tally[1] += watts * 1e3
            continue
        name = re.sub(r"\[\d+\]$", "", instance.split("$_")[0])
        merged = re.sub(r"(^|[/.])(g_\w+)\[\d+\]", r"\1\2[k]", name)
        group = groups[merged]
        group["copies"].add(name)
        group["bits"] += 1
        group["mw"] += watts * 1e3
        group["out"] += activity[f"{key}.QN"][0]
        group["clk"] += clk[0]
    if not groups:
        fail(f"{source}: no flop is clocked at the activity of the {clock} port")
    # A clock pin makes two transitions per clock, so a bit that changes on every clock reads 1.
    for group in groups.values():
        group["toggles"] = 2 * group["out"] / group["clk"]
    return groups, gated, others


# DOCUMENT
def table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines + [""]


def mw(value):
    return f"{value:.3f}"


def level_section(run, title, unit_table, own_total, macro_rows):
    figures = run["figures"]
    lines = [title, "-" * len(title), "",
             f"Sign-off's run in ``{run['folder']}`` measured the workload test ``{run['test']}`` in mode "
             f"{run['mode']} at corner {run['corner']}. Its notes:", ""]
    lines += [f"- {note}" for note in run["notes"]] or ["- none"]
    lines += [""]

    body = []
    for label, key in GROUP_FIGURES:
        body.append([label, mw(figures[key])])
        if key == "macro_power_mw":
            body += [[f"of these, {part}", mw(value)] for part, value in macro_rows]
    lines += table(["group", "mW"], body)

    body = []
    for name in ordered_units(unit_table):
        entry = unit_table[name]
        copies = len(entry["copies"]) or ""
        body.append([f"``{name}``" if entry["copies"] else name, str(copies), str(entry["cells"]), mw(entry["mw"]),
                     f"{100 * entry['mw'] / own_total:.1f}"])
    unit_sum = sum(entry["mw"] for entry in unit_table.values())
    lines += table(["unit", "copies", "cells", "mW", "% of own total"], body)
    lines += [f"The units add up to {unit_sum:.3f} mW, against an own total of {own_total:.3f} mW.", ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="sign-off run folder of the lane")
    parser.add_argument("--top", required=True, help="sign-off run folder of the top")
    parser.add_argument("--config", required=True, help="sign-off configuration of the top, for power.macro_mw")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lane, top = read_run(args.lane), read_run(args.top)
    lane_rows, top_rows = read_instances(args.lane), read_instances(args.top)
    lane_activity = read_activity(args.lane)
    macro_mw = configured_macro_mw(args.config)
    summary = []

    # GROUPS ADD UP
    for run, rows in ((lane, lane_rows), (top, top_rows)):
        figures = run["figures"]
        groups = sum(figures[key] for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                              "macro_power_mw", "pad_power_mw"))
        if abs(groups - figures["power_mw"]) > ROUNDING_MW:
            fail(f"{run['name']}: clock, sequential, combinational, macro and pad power add up to {groups:.4f} mW, "
                 f"not the total {figures['power_mw']:.4f} mW")
        parts = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
        cells = sum(row[5] for row in rows) * 1e3
        if abs(parts - cells) > ROUNDING_MW:
            fail(f"{run['name']}: internal, switching and leakage power add up to {parts:.4f} mW, "
                 f"but the instance table to {cells:.4f} mW")

    # LANE
    lane_units = units(lane_rows, set())
    lane_own = lane["figures"]["power_mw"]
    lane_sum = sum(entry["mw"] for entry in lane_units.values())
    if abs(lane_sum - lane_own) > ROUNDING_MW:
        fail(f"{lane['name']}: the units add up to {lane_sum:.4f} mW, not the total {lane_own:.4f} mW")
    summary.append(f"{lane['name']} units {lane_sum:.3f} mW of {lane_own:.3f} mW")

    # TOP, WITH THE LANES AND SRAMS APART
    lane_copies = [row for row in top_rows if row[1] == lane["name"]]
    counted = [re.match(r"each (\S+) counts with the (\S+) mW of its own run", note) for note in top["notes"]]
    counted = {match.group(1): float(match.group(2)) for match in counted if match}
    if lane_copies:
        if lane["name"] not in counted:
            fail(f"{top['name']}: the power notes do not say what each {lane['name']} counts with")
        if f"{lane_own:.4g}" != f"{counted[lane['name']]:.4g}":
            fail(f"{top['name']} counted each {lane['name']} with {counted[lane['name']]:.4g} mW, "
                 f"but the lane run gives {lane_own:.4g} mW")
    lanes_mw = sum(row[5] for row in lane_copies) * 1e3 + len(lane_copies) * lane_own

    macro_cells = {cell for cell in macro_mw if cell != lane["name"]}
    rams = [row for row in top_rows if row[1] in macro_cells]
    rams_liberty = sum(row[5] for row in rams) * 1e3
    rams_configured = sum(macro_mw[row[1]] for row in rams)
    if abs(lanes_mw + rams_liberty + rams_configured - top["figures"]["macro_power_mw"]) > ROUNDING_MW:
        fail(f"{top['name']}: {len(lane_copies)} lanes ({lanes_mw:.4f} mW) and {len(rams)} SRAMs "
             f"({rams_liberty + rams_configured:.4f} mW) do not add up to the macro power "
             f"{top['figures']['macro_power_mw']:.4f} mW")

    top_units = units(top_rows, {lane["name"]} | macro_cells)
    if rams:
        top_units["SRAMs"] = {"copies": set(), "cells": len(rams), "mw": rams_liberty + rams_configured}
    top_own = top["figures"]["power_mw"] - lanes_mw
    top_sum = sum(entry["mw"] for entry in top_units.values())
    if abs(top_sum - top_own) > ROUNDING_MW:
        fail(f"{top['name']}: the units add up to {top_sum:.4f} mW, not the own total {top_own:.4f} mW "
             f"(the total less the lanes)")
    summary.append(f"{top['name']} units {top_sum:.3f} mW of {top_own:.3f} mW own")

    # REGISTERS
    groups, gated, others = flop_groups(lane_rows, lane_activity, os.path.join(args.lane, "activity", "activity.tcl"),
                                          "clk_smp", ["clk_ring"])

    # WRITE
    lines = ["Power at the workload", "=" * 21, "",
             "The figures come from sign-off's power check of each level, which reads the activity of the bench's "
             "workload on the final netlist with the routed parasitics. At the top, each lane counts with the total "
             "of its own run and each SRAM with its Liberty power plus the figure of ``power.macro_mw`` in "
             f"``{args.config}``. Leakage, internal and switching power cover only the level's own cells and the "
             "SRAMs' Liberty power, because the lanes and the configured figures are added whole.", "",
             "By unit, a cell counts with the unit whose hierarchy holds it, and the four copies of a generate "
             "block share a row. Cells that the flow adds at the level itself are listed by kind (the clock tree "
             "with the tree builder's copies of clock gates, port, repair and scan buffers). Own registers are "
             "the flops outside every unit, and the rest is the level's own logic. Each level's own total leaves "
             "out the lanes only.", ""]
    lines += level_section(lane, f"Lane ({lane['name']})", lane_units, lane_own, [])

    title = f"Registers of {lane['name']} on the ungated clk_smp"
    lines += [title, "-" * len(title), "",
              "A flop is on the ungated clk_smp when its CLK pin has exactly the activity of the clk_smp port. "
              "The rows merge the bits of a register and the copies of a generate block (``g_sum[k]``). Toggles "
              "per clock are the QN transitions over the clocks at the CLK pin, which makes two transitions per "
              "clock, so a bit that changes on every clock reads 1. The rows are sorted by toggles per clock.", ""]
    body = [[f"``{name}``", str(len(group["copies"])), str(group["bits"]), mw(group["mw"]), f"{group['toggles']:.4f}"]
            for name, group in sorted(groups.items(), key=lambda item: (item[1]["toggles"], item[0]))]
    lines += table(["register", "copies", "bits", "mW", "toggles per clock"], body)
    ungated = [sum(group["bits"] for group in groups.values()), sum(group["mw"] for group in groups.values())]
    lines += [f"On the ungated clk_smp there are {ungated[0]} flops with {ungated[1]:.3f} mW. "
              f"Behind a clock gate there are {gated[0]} flops with {gated[1]:.3f} mW."]
    lines += [f"On the ungated {name} there are {count} flops with {power:.3f} mW."
              for name, (count, power) in others.items()]
    lines += [""]

    macro_rows = [(f"{len(lane_copies)} {lane['name']} at {lane_own:.3f} mW each", lanes_mw)]
    if rams:
        macro_rows.append((f"{len(rams)} SRAMs ({rams_configured:.3f} mW configured, {rams_liberty:.3f} mW Liberty)",
                           rams_liberty + rams_configured))
    lines += level_section(top, f"Top ({top['name']})", top_units, top_own, macro_rows)
    lines += [f"With its {len(lane_copies)} lanes ({lanes_mw:.3f} mW) the top takes "
              f"{top['figures']['power_mw']:.3f} mW.", ""]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as file:
        file.write("\n".join(lines))
    print(f"{lane['name']}: {len(groups)} register groups on the ungated clk_smp, {ungated[0]} flops "
          f"{ungated[1]:.3f} mW, {gated[0]} flops behind a gate {gated[1]:.3f} mW")
    print(f"POWER REPORT PASS: {', '.join(summary)}; written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        sys.exit(f"POWER REPORT FAILED: {error}")
