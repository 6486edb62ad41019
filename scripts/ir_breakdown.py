#!/usr/bin/env python3
import argparse
import collections
import csv
import heapq
import math
import os
import re
import sys
import tomllib

WIRE_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


# LAYER RESISTANCE
# Sign-off takes the kit's values per square (the extraction setting per micron at minimum width), and gives M8
# and M9, which the kit leaves out, the value of M7.
def read_resistance(platform):
    tech = open(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")).read()
    min_width = {}
    for match in re.finditer(r"LAYER (M\d)\s+TYPE ROUTING ;.*?\n\s*WIDTH ([\d.]+) ;", tech, re.S):
        min_width[match.group(1)] = float(match.group(2))
    sheet, cut = {}, {}
    for line in open(os.path.join(platform, "setRC.tcl")):
        match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+)", line)
        if match:
            sheet[match.group(1)] = float(match.group(2)) * 1000 * min_width[match.group(1)]
        match = re.match(r"set_layer_rc -via (V\d) -resistance (\S+)", line)
        if match:
            cut[match.group(1)] = float(match.group(2)) * 1000
    for layer in ("M8", "M9"):
        sheet.setdefault(layer, sheet["M7"])
    cut.setdefault("V9", cut["V8"])
    return sheet, cut, tech


# DEF AND LEF
def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name, pin, layer = None, None, None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": collections.defaultdict(list)}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT" and layer in WIRE_LAYERS:
                macros[name]["pins"][pin].append((layer, *map(float, words[1:5])))
    return macros


def place_rect(rect, origin, size, orient):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def read_def(path, nets, macros, bar_cuts):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cuts = {}
    vias = text[text.index("\nVIAS"):text.index("END VIAS")]
    for block in vias.split(";")[:-1]:
        match = re.search(r"- (\S+)", block)
        if not match:
            continue
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", block)
        count = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else len(re.findall(r"RECT V\d", block))
        size = re.search(r"CUTSIZE (\d+) (\d+) .*LAYERS \S+ (V\d)", block)
        if size:
            count *= bar_cuts.get((size.group(3), int(size.group(1)) / dbu, int(size.group(2)) / dbu), 1)
        cuts[match.group(1)] = max(count, 1)
    instances = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if match.group(2) in macros:
            instances.append((match.group(1), match.group(2), int(match.group(3)) / dbu,
                              int(match.group(4)) / dbu, match.group(5)))
    wires = {net: [] for net in nets}
    via_sites = {net: [] for net in nets}
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    net = None
    for line in section.split("\n"):
        line = line.strip()
        match = re.match(r"- (\S+)", line)
        if match:
            net = match.group(1) if match.group(1) in nets else None
            continue
        match = re.match(r"(?:\+ ROUTED|NEW) (M\d) (\d+) (?:\+ SHAPE \S+ )?\( (-?\d+) (-?\d+) \) (.*)", line)
        if not net or not match:
            continue
        layer, width = match.group(1), int(match.group(2)) / dbu
        x, y, rest = int(match.group(3)) / dbu, int(match.group(4)) / dbu, match.group(5)
        if rest.startswith("("):
            end = re.match(r"\( (\S+) (\S+)", rest)
            x2 = x if end.group(1) == "*" else int(end.group(1)) / dbu
            y2 = y if end.group(2) == "*" else int(end.group(2)) / dbu
            half = width / 2
            wires[net].append((layer, min(x, x2) - (0 if x != x2 else half), min(y, y2) - (0 if y != y2 else half),
                               max(x, x2) + (0 if x != x2 else half), max(y, y2) + (0 if y != y2 else half)))
        else:
            name = rest.split()[0].rstrip(";")
            via_sites[net].append((layer, x, y, name))
    # Supply pins, such as the M9 mesh, stand in PINS alone in some DEFs.
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in pins.split("\n    - ")[1:]:
        net_match = re.search(r"\+ NET (\S+)", entry)
        if not net_match or net_match.group(1) not in nets or "SPECIAL" not in entry:
            continue
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) N", port)
            if not place:
                continue
            px, py = int(place.group(1)), int(place.group(2))
            for rect in re.finditer(r"\+ LAYER (M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x0, y0, x1, y1 = (int(rect.group(k)) for k in range(2, 6))
                wires[net_match.group(1)].append((rect.group(1), (px + x0) / dbu, (py + y0) / dbu,
                                                  (px + x1) / dbu, (py + y1) / dbu))

    for name, master, x, y, orient in instances:
        for net in nets:
            for layer, *rect in macros[master]["pins"].get(net, []):
                wires[net].append((layer, *place_rect(rect, (x, y), macros[master]["size"], orient)))
    return instances, wires, via_sites, cuts


# A bar cut counts as the number of square cuts that its cut class gives, as in the solver.
def lef_bar_cuts(tech):
    bars = {}
    for match in re.finditer(r"LAYER (V\d)\s+TYPE CUT ;(.*?)END \1", tech, re.S):
        for cut_class in re.finditer(r"CUTCLASS \S+ WIDTH ([\d.]+) LENGTH ([\d.]+) CUTS (\d+)", match.group(2)):
            width, length, count = float(cut_class.group(1)), float(cut_class.group(2)), int(cut_class.group(3))
            bars[(match.group(1), width, length)] = count
            bars[(match.group(1), length, width)] = count
    return bars


def lef_via_cuts(tech):
    cuts = {}
    for match in re.finditer(r"\nVIA (\S+).*?\nEND \1", tech, re.S):
        body = match.group(0)
        count, layer = 0, None
        for line in body.split("\n"):
            words = line.split()
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT" and layer and layer.startswith("V"):
                count += 1
        cuts[match.group(1)] = max(count, 1)
    return cuts


# SHAPE LOOKUP
class ShapeIndex:
    def __init__(self, rects, bucket=5.0):
        self.bucket = bucket
        self.cells = collections.defaultdict(list)
        for layer, x0, y0, x1, y1 in rects:
            for i in range(int(x0 // bucket), int(x1 // bucket) + 1):
                for j in range(int(y0 // bucket), int(y1 // bucket) + 1):
                    self.cells[(layer, i, j)].append((x0, y0, x1, y1))

    def containing(self, layer, x, y):
        found = []
        for rect in self.cells.get((layer, int(x // self.bucket), int(y // self.bucket)), []):
            if rect[0] - 1e-4 <= x <= rect[2] + 1e-4 and rect[1] - 1e-4 <= y <= rect[3] + 1e-4:
                found.append(rect)
        return found


# NETWORK
# The solver merges the shapes of a layer and joins nodes of one shape with a width across the segment's direction
# (the shape's full extent for a segment across a strap), so the widest shape that holds both nodes stands in. A via
# array may be split over several pairs of nodes, so its cuts are shared out evenly among them.
def build_network(current_csv, net, wires, via_sites, cuts, sheet, cut):
    index = ShapeIndex(wires[net])
    sites = ShapeIndex([(layer, x, y, x, y) for layer, x, y, name in via_sites[net]])
    site_cuts = {(layer, round(x, 4), round(y, 4)): cuts.get(name, 1) for layer, x, y, name in via_sites[net]}
    nodes, names = {}, []
    rows = []
    with open(current_csv) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            layer0, x0, y0, layer1, x1, y1 = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5])
            ends = []
            for key in ((layer0, x0, y0), (layer1, x1, y1)):
                if key not in nodes:
                    nodes[key] = len(names)
                    names.append(key)
                ends.append(nodes[key])
            rows.append((ends[0], ends[1], float(row[6])))
    unresolved = collections.Counter()
    edges = []
    via_groups = collections.defaultdict(list)
    for a, b, amps in rows:
        (layer0, x0, y0), (layer1, x1, y1) = names[a], names[b]
        if layer0 == layer1:
            along_x = abs(x1 - x0) > abs(y1 - y0)
            length = max(abs(x1 - x0), abs(y1 - y0))
            shared = [rect for rect in index.containing(layer0, x0, y0) if rect in index.containing(layer0, x1, y1)]
            width = max(((rect[3] - rect[1]) if along_x else (rect[2] - rect[0]) for rect in shared), default=0)
            if width <= 0:
                unresolved[layer0] += 1
                width = 0.018 if layer0 in ("M1", "M2") else 0.024
            edges.append([a, b, sheet[layer0] * length / width, amps, layer0])
            continue
        if layer0 > layer1:
            a, b = b, a
            (layer0, x0, y0), (layer1, x1, y1) = names[a], names[b]
        kind = "V" + layer0[1:]
        region = None
        for low in index.containing(layer0, x0, y0):
            for high in index.containing(layer1, x1, y1):
                box = (max(low[0], high[0]), max(low[1], high[1]), min(low[2], high[2]), min(low[3], high[3]))
                if box[0] <= box[2] + 1e-4 and box[1] <= box[3] + 1e-4:
                    region = box
        site = None
        if region:
            cx, cy = (region[0] + region[2]) / 2, (region[1] + region[3]) / 2
            for rect in sites.cells.get((layer0, int(cx // sites.bucket), int(cy // sites.bucket)), []):
                if region[0] - 1e-4 <= rect[0] <= region[2] + 1e-4 and region[1] - 1e-4 <= rect[1] <= region[3] + 1e-4:
                    site = (layer0, round(rect[0], 4), round(rect[1], 4))
        if site is None:
            unresolved[kind] += 1
            edges.append([a, b, cut[kind], amps, kind])
        else:
            via_groups[site].append(len(edges))
            edges.append([a, b, None, amps, kind])
    for site, members in via_groups.items():
        share = site_cuts[site] / len(members)
        for number in members:
            edges[number][2] = cut[edges[number][4]] / share
    return names, [tuple(edge) for edge in edges], unresolved


# DROP FROM THE SOURCES
# Every load draws from the supply, so along the current's own path the drop only grows, and the drop at a
# node equals its shortest distance from a source with |I| R as the length of each segment.
def drops_from_sources(names, edges, sources):
    neighbours = collections.defaultdict(list)
    for number, (a, b, ohms, amps, kind) in enumerate(edges):
        neighbours[a].append((b, number))
        neighbours[b].append((a, number))
    drop = [math.inf] * len(names)
    before = [None] * len(names)
    queue = []
    for node in sources:
        drop[node] = 0.0
        queue.append((0.0, node))
    heapq.heapify(queue)
    while queue:
        value, node = heapq.heappop(queue)
        if value > drop[node]:
            continue
        for other, number in neighbours[node]:
            step = edges[number][2] * edges[number][3]
            if value + step < drop[other]:
                drop[other] = value + step
                before[other] = number
                heapq.heappush(queue, (drop[other], other))
    return drop, before


def source_nodes(names, points):
    by_layer = collections.defaultdict(list)
    for number, (layer, x, y) in enumerate(names):
        by_layer[layer].append((x, y, number))
    found = []
    for layer, x, y in points:
        column = [(abs(ny - y), number) for nx, ny, number in by_layer[layer] if abs(nx - x) <= 0.8 + 1e-6]
        inside = [number for distance, number in column if distance <= 0.8 + 1e-6]
        found.extend(inside or ([min(column)[1]] if column else []))
    return sorted(set(found))


# REPORT
def worst_instance(voltage_csv, supply, ground):
    worst = None
    with open(voltage_csv) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    return worst


def print_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)


def main():
    parser = argparse.ArgumentParser(description="Static drop along the worst path of a sign-off ir run.")
    parser.add_argument("--ir", required=True, help="the ir folder of a sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that the run analysed")
    parser.add_argument("--config", required=True, help="the sign-off configuration with [power] sources")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs (lanes and SRAMs)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7"))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--block", default="cal_lane", help="the hardened block whose pins are reported")
    parser.add_argument("--tolerance", type=float, default=0.05,
                        help="largest share by which the rebuilt worst drop may differ from the run's")
    args = parser.parse_args()

    sheet, cut, tech = read_resistance(args.platform)
    macros = read_lef_macros(args.lef)
    instances, wires, via_sites, cuts = read_def(args.def_file, args.nets, macros, lef_bar_cuts(tech))
    for name, count in lef_via_cuts(tech).items():
        cuts.setdefault(name, count)
    with open(args.config, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]

    status = 0
    for net in args.nets:
        ground = net == "VSS"
        names, edges, unresolved = build_network(os.path.join(args.ir, f"{net}.current.csv"), net, wires,
                                                 via_sites, cuts, sheet, cut)
        feeds = source_nodes(names, sources[net])
        drop, before = drops_from_sources(names, edges, feeds)
        reported = worst_instance(os.path.join(args.ir, f"{net}.voltage.csv"), args.supply, ground)
        worst = max((value, number) for number, value in enumerate(drop) if value < math.inf)

        print(f"\n{net}: {len(names)} nodes, {len(edges)} segments, {len(feeds)} source nodes")
        if unresolved:
            print("  segments without a shape or via, given minimum width or one cut: "
                  + ", ".join(f"{kind} {count}" for kind, count in sorted(unresolved.items())))
        print(f"  run: {reported[0] * 1000:.2f} mV at {reported[1]} ({reported[2]:.3f}, {reported[3]:.3f})")
        layer, x, y = names[worst[1]]
        print(f"  rebuilt: {worst[0] * 1000:.2f} mV at {layer} ({x:.3f}, {y:.3f})")
        mismatch = abs(worst[0] - reported[0]) / reported[0]
        if mismatch > args.tolerance:
            print(f"  BREAKDOWN FAILED: the rebuilt worst drop is {mismatch * 100:.1f}% off the run's")
            status = 1

        # Drop by layer along the path
        share = collections.Counter()
        path = []
        node = worst[1]
        while before[node] is not None:
            a, b, ohms, amps, kind = edges[before[node]]
            share[kind] += ohms * amps
            path.append((kind, ohms, amps))
            node = a if b == node else b
        order = [kind for layer in WIRE_LAYERS for kind in (layer, "V" + layer[1:])]
        rows = []
        for kind in order:
            if share[kind] > 0:
                segments = [step for step in path if step[0] == kind]
                rows.append((kind, len(segments), f"{share[kind] * 1000:.2f}",
                             f"{100 * share[kind] / worst[0]:.0f}%",
                             f"{max(step[2] for step in segments) * 1000:.3f}"))
        rows.append(("total", len(path), f"{worst[0] * 1000:.2f}", "100%", ""))
        print(f"\n  Path from the nearest source to the worst point ({net})\n")
        print_table(["layer", "segments", "drop (mV)", "share", "largest current (mA)"], rows)

        # Current into the block through each pin
        climbs = collections.defaultdict(list)
        for a, b, ohms, amps, kind in edges:
            if kind == "V5":
                climbs[round(names[a][1], 3)].append((names[a][2], amps))
        for name, master, ox, oy, orient in instances:
            if master != args.block:
                continue
            pins = [place_rect(rect, (ox, oy), macros[master]["size"], orient)
                    for layer, *rect in macros[master]["pins"][net]]
            centre_y = (pins[0][1] + pins[0][3]) / 2
            per_pin = []
            for x0, y0, x1, y1 in sorted(pins):
                column = round((x0 + x1) / 2, 4)
                feeds_y = [(y, amps) for y, amps in climbs[round(column, 3)] if y0 <= y <= y1]
                per_pin.append((column, feeds_y))
            total = sum(amps for column, feeds_y in per_pin for y, amps in feeds_y)
            near = sum(amps for column, feeds_y in per_pin for y, amps in feeds_y if abs(y - centre_y) < 6.0)
            # The solver may merge a pin centre into a via node beside it, so the nearest nodes stand in.
            pin_drop = max((drop[node] for node in range(len(names))
                            if names[node][0] == "M5" and abs(names[node][2] - centre_y) < 0.25
                            and ox <= names[node][1] <= ox + macros[master]["size"][0] and drop[node] < math.inf),
                           default=math.nan)
            print(f"\n  {name}: {total * 1000:.2f} mA over {len(per_pin)} pins, {100 * near / total:.0f}% through "
                  f"the vias within 6 um of the pin centres (y = {centre_y:.3f}), worst pin centre {pin_drop * 1000:.2f} mV")
            if name == reported[1] or (reported[1] not in [i[0] for i in instances] and name == instances[0][0]):
                column, feeds_y = max(per_pin, key=lambda item: sum(amps for y, amps in item[1]))
                print(f"\n  Current through the M5-M6 vias of the pin at x = {column:.3f} ({name})\n")
                print_table(["y (um)", "mA"], [(f"{y:.3f}", f"{amps * 1000:.3f}") for y, amps in sorted(feeds_y)])
                print(f"\n  Current into each pin of {name}\n")
                print_table(["x (um)", "vias", "mA"],
                            [(f"{column:.3f}", len(feeds_y), f"{sum(a for y, a in feeds_y) * 1000:.3f}")
                             for column, feeds_y in per_pin])
    return status


if __name__ == "__main__":
    sys.exit(main())
