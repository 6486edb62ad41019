#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import defaultdict


class LefError(Exception):
    pass


def tokens(path):
    with open(path) as handle:
        for line in handle:
            yield from line.split("#", 1)[0].split()


# Every length is kept in whole nanometres.
def nanometres(value):
    length = float(value) * 1000
    if abs(length - round(length)) > 1e-6:
        raise LefError(f"{value} um is not a whole number of nanometres")
    return round(length)


def statement(stream):
    words = []
    for word in stream:
        if word == ";":
            return words
        words.append(word)
    raise LefError("the file ends inside a statement")


# Geometry inside PORT and OBS: the layer, then RECT, POLYGON or VIA statements.
def geometry(stream, first):
    shapes = []
    layer = None
    word = first
    while word != "END":
        words = statement(stream)
        if word == "LAYER":
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{word} before any LAYER")
            numbers = [nanometres(value) for value in words if value not in ("MASK", "ITERATE")]
            shapes.append((layer, word.lower(), tuple(numbers)))
        elif word == "VIA":
            shapes.append((words[-1], "via", tuple(nanometres(value) for value in words[:2])))
        elif word not in ("WIDTH", "SPACING", "DESIGNRULEWIDTH", "CLASS"):
            raise LefError(f"unexpected {word} in a geometry")
        word = next(stream)
    return sorted(shapes)


def read_lef(path):
    stream = iter(tokens(path))
    macros = {}
    for word in stream:
        if word == "MACRO":
            name = next(stream)
            macros[name] = read_macro(stream, name)
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "DATABASE"):
            statement(stream)
    if not macros:
        raise LefError("no MACRO")
    return macros


def read_macro(stream, name):
    lines = []
    for word in stream:
        if word == "END":
            if next(stream) != name:
                raise LefError(f"MACRO {name} ends out of order")
            return lines
        if word == "PIN":
            lines += read_pin(stream)
        elif word == "OBS":
            for layer, kind, numbers in geometry(stream, next(stream)):
                lines.append(f"obs {layer} {kind} " + " ".join(map(str, numbers)))
        elif word == "SIZE":
            width, _, height = statement(stream)
            lines.append(f"size {nanometres(width)} {nanometres(height)}")
        elif word in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
            lines.append(f"{word.lower()} " + " ".join(statement(stream)))
        else:
            statement(stream)
    raise LefError(f"MACRO {name} has no END")


def read_pin(stream):
    name = next(stream)
    attributes = []
    ports = []
    for word in stream:
        if word == "END":
            if next(stream) != name:
                raise LefError(f"PIN {name} ends out of order")
            lines = [f"pin {name} " + " ".join(attributes)]
            for index, port in enumerate(sorted(ports)):
                for layer, kind, numbers in port:
                    lines.append(f"pin {name} port {index} {layer} {kind} " + " ".join(map(str, numbers)))
            return lines
        if word == "PORT":
            ports.append(geometry(stream, next(stream)))
        elif word in ("DIRECTION", "USE", "SHAPE"):
            attributes.append(f"{word.lower()} " + " ".join(statement(stream)))
        else:
            statement(stream)
    raise LefError(f"PIN {name} has no END")


def table(path):
    macros = read_lef(path)
    return [f"macro {name}" for name in sorted(macros)] + sorted(
        f"{name} {line}" for name, lines in macros.items() for line in lines)


# Lines are grouped by what they describe, so that a difference names the pin, the OBS layer or the outline.
def item_of(line):
    words = line.split()
    if words[0] == "macro":
        return "macro list"
    if words[1] == "pin":
        return f"pin {words[2]}"
    if words[1] == "obs":
        return f"OBS layer {words[2]}"
    return words[1]


def grouped(lines):
    items = defaultdict(set)
    for line in lines:
        items[item_of(line)].add(line)
    return items


def compare(lines, reference):
    ours = grouped(lines)
    theirs = grouped(reference)
    differences = []
    for item in sorted(set(ours) | set(theirs)):
        if item not in ours:
            differences.append(f"{item} is missing")
        elif item not in theirs:
            differences.append(f"{item} is not in the reference")
        elif ours[item] != theirs[item]:
            extra = sorted(ours[item] - theirs[item])
            lost = sorted(theirs[item] - ours[item])
            differences.append(f"{item} differs: has {'; '.join(extra) or 'nothing more'}, "
                               f"the reference {'; '.join(lost) or 'nothing more'}")
    return differences


def summary(lines):
    size = [line.split()[2:] for line in lines if line.split()[1:2] == ["size"]]
    pins = {line.split()[2] for line in lines if line.split()[1:2] == ["pin"]}
    supplies = {line.split()[2] for line in lines if re.search(r" use (POWER|GROUND)$", line)}
    layers = sorted({line.split()[2] for line in lines if line.split()[1:2] == ["obs"]})
    outline = " x ".join(f"{int(length) / 1000:g}" for length in size[0]) + " um" if size else "none"
    return (f"size {outline}, {len(pins)} pins ({len(pins) - len(supplies)} signal, {len(supplies)} supply), "
            f"OBS on {len(layers)} layers ({' '.join(layers)})")


def main():
    parser = argparse.ArgumentParser(description="Record a LEF abstract as a table, or check one against a table.")
    parser.add_argument("lef")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--out", help="write the LEF's table here")
    action.add_argument("--check", help="compare the LEF with this table")
    parser.add_argument("--source", help="what the recorded LEF is, for the table's first line")
    parser.add_argument("--name", default="", help="the name that the check prints")
    args = parser.parse_args()

    try:
        lines = table(args.lef)
    except (OSError, LefError, ValueError, IndexError, StopIteration) as error:
        sys.exit(f"ABSTRACT CHECK FAILED {args.name}: cannot read {args.lef}: {error}")

    if args.out:
        if not args.source:
            parser.error("--out needs --source")
        with open(args.lef, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        with open(args.out, "w") as handle:
            handle.write(f"# Generated from {args.source} by python3 scripts/abstract_table.py {args.lef} "
                         f"--out {args.out} --source \"{args.source}\"\n")
            handle.write(f"# Edit the generator, not this file. The LEF's sha256 is {digest}. Lengths are in "
                         f"nanometres.\n")
            handle.write("\n".join(lines) + "\n")
        print(f"{args.out}: {summary(lines)}")
        return

    try:
        with open(args.check) as handle:
            reference = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        sys.exit(f"ABSTRACT CHECK FAILED {args.name}: no reference table: {error}")
    if not any(line.split()[1:2] == ["size"] for line in reference):
        sys.exit(f"ABSTRACT CHECK FAILED {args.name}: {args.check} has no size line")

    print(f"abstract {args.name}: {summary(lines)}")
    differences = compare(lines, reference)
    for difference in differences:
        print(f"ABSTRACT CHECK FAILED {args.name}: {difference}")
    if differences:
        sys.exit(1)
    print(f"abstract {args.name}: equal to {args.check} in every item ({len(reference)} lines)")


if __name__ == "__main__":
    main()
