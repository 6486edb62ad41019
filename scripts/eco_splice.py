#!/usr/bin/env python3
"""Splice the wiring of the nets that the ECO round routed into the round's DEF.

The round's DEF holds every other wire as the routed lane had it. The router's session held those as special nets
and wrote the listed nets' wiring, and any via that it defined, into a DEF of its own.
"""

import argparse
import re
import sys


def fail(message):
    print(f"ECO SPLICE FAILED: {message}")
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        return None
    return match


def statements(body):
    result = {}
    for statement in re.findall(r"^\s*- .*?;\s*$", body, re.S | re.M):
        result[statement.split()[1]] = statement.rstrip()
    return result


def connections(statement):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True, help="the round's DEF, listed nets unrouted")
    parser.add_argument("--routed", required=True, help="the router's DEF")
    parser.add_argument("--nets", required=True, help="the nets that the router routed, one a line")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    design = open(options.design).read()
    routed = open(options.routed).read()
    names = [line.strip() for line in open(options.nets) if line.strip()]

    design_nets = section(design, "NETS")
    routed_nets = section(routed, "NETS")
    if not design_nets or not routed_nets:
        fail("a DEF has no NETS section")
    old = statements(design_nets.group(2))
    new = statements(routed_nets.group(2))
    unrouted = []
    for name in names:
        if name not in old or name not in new:
            fail(f"net {name} is missing from a DEF")
        if connections(old[name]) != connections(new[name]):
            fail(f"net {name} has other pins in the router's DEF")
        if "+ ROUTED" not in new[name] and len(connections(new[name])) > 1:
            unrouted.append(name)
    if unrouted:
        fail(f"{len(unrouted)} listed nets have no wires, such as {unrouted[0]}")

    wanted = set(names)
    body = design_nets.group(2)
    pieces = []
    position = 0
    for match in re.finditer(r"^\s*- .*?;\s*$", body, re.S | re.M):
        name = match.group(0).split()[1]
        pieces.append(body[position:match.start()])
        lead = re.match(r"\s*", match.group(0)).group(0)
        pieces.append(lead + new[name].strip() if name in wanted else match.group(0))
        position = match.end()
    pieces.append(body[position:])
    spliced_nets = "".join(pieces)
    if not spliced_nets.endswith("\n"):
        spliced_nets += "\n"
    result = design[:design_nets.start(2)] + spliced_nets + design[design_nets.end(2):]

    # Vias that the router defined.
    routed_vias = section(routed, "VIAS")
    added_vias = 0
    if routed_vias:
        design_vias = section(result, "VIAS")
        known = statements(design_vias.group(2)) if design_vias else {}
        extra = [text for name, text in statements(routed_vias.group(2)).items() if name not in known]
        added_vias = len(extra)
        if extra and design_vias:
            count = int(design_vias.group(1)) + len(extra)
            block = f"VIAS {count} ;\n{design_vias.group(2)}" + "\n".join(extra) + "\nEND VIAS\n"
            result = result[:design_vias.start()] + block + result[design_vias.end():]
        elif extra:
            anchor = result.index("\nCOMPONENTS ")
            block = f"\nVIAS {len(extra)} ;\n" + "\n".join(extra) + "\nEND VIAS\n"
            result = result[:anchor] + block + result[anchor:]

    # Supply pins last, in the order that the routed lane's database has its pins, which its abstract follows. A
    # DEF lists them first, and a design read from it would write them first into the abstract.
    pins = section(result, "PINS")
    if not pins:
        fail("the round's DEF has no PINS section")
    entries = re.findall(r"^    - .*?;\s*?$", pins.group(2), re.S | re.M)
    supplies = [entry for entry in entries if re.search(r"\+ USE (POWER|GROUND)", entry)]
    signals = [entry for entry in entries if entry not in supplies]
    block = f"PINS {pins.group(1)} ;\n" + "\n".join(signals + supplies) + "\nEND PINS\n"
    if len(signals) + len(supplies) != int(pins.group(1)):
        fail("the PINS section's count does not match its entries")
    result = result[:pins.start()] + block + result[pins.end():]

    open(options.out, "w").write(result)
    print(f"ECO SPLICE: {len(names)} nets spliced, {added_vias} vias added")


if __name__ == "__main__":
    main()
