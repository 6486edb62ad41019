import argparse
import fnmatch
import itertools
import re
import sys

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-\[\]!=\'*/]+)|([(){}:;,]))')
NUMBER = re.compile(r"^[+-]?(\d+\.?\d*|\.\d+)([eE][+-]?\d+)?$")


class LibertyError(Exception):
    pass


# READING
def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"{path}: unparsed text near line {line}: {text[position:position + 40]!r}")
        position = match.end()
        found.append(match.group(1) or match.group(2) or match.group(3))
    return found


def parse(path):
    words = tokens(path)
    position = 0

    def expect(word):
        nonlocal position
        if position >= len(words) or words[position] != word:
            seen = words[position] if position < len(words) else "the end of the file"
            raise LibertyError(f"{path}: expected {word!r}, found {seen!r}")
        position += 1

    def statements(closing):
        nonlocal position
        body = []
        while True:
            if position >= len(words):
                if closing:
                    raise LibertyError(f"{path}: a group is not closed")
                return body
            if words[position] == "}":
                if not closing:
                    raise LibertyError(f"{path}: a '}}' closes no group")
                position += 1
                return body
            name = words[position]
            position += 1
            if position < len(words) and words[position] == ":":
                position += 1
                start = position
                while position < len(words) and words[position] != ";":
                    if words[position] in "{}":
                        raise LibertyError(f"{path}: attribute {name} has no ';'")
                    position += 1
                body.append(("attribute", name, words[start:position]))
                expect(";")
            elif position < len(words) and words[position] == "(":
                position += 1
                start = position
                while position < len(words) and words[position] != ")":
                    position += 1
                arguments = [word for word in words[start:position] if word != ","]
                expect(")")
                if position < len(words) and words[position] == "{":
                    position += 1
                    body.append(("group", name, arguments, statements(True)))
                else:
                    expect(";")
                    body.append(("complex", name, arguments))
            else:
                raise LibertyError(f"{path}: statement {name} is neither an attribute nor a group")

    body = statements(False)
    libraries = [statement for statement in body if statement[0] == "group" and statement[1] == "library"]
    if len(libraries) != 1 or len(body) != 1:
        raise LibertyError(f"{path}: not one library group")
    return libraries[0]


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def numbers(arguments):
    values = []
    for argument in arguments:
        for part in unquote(argument).split(","):
            part = part.strip()
            if not NUMBER.match(part):
                return None
            values.append(float(part))
    return values


# FLATTENING
# Every figure becomes one entry keyed by its place in the library. A timing group is named by its related pin,
# type, sense and condition, since the models write an early and a late group for the same arc.
def flatten(library):
    templates = {}
    for statement in library[3]:
        if statement[0] == "group" and statement[1] == "lu_table_template":
            axes = {}
            for inner in statement[3]:
                if inner[0] == "complex" and inner[1].startswith("index_"):
                    axes[inner[1]] = numbers(inner[2])
            templates[unquote(statement[2][0])] = axes
    entries = {}

    def add(key, value):
        if key in entries:
            raise LibertyError(f"two entries named {key}")
        entries[key] = value

    def walk(body, prefix):
        counts = {}
        for statement in body:
            kind, name = statement[0], statement[1]
            if kind == "group" and name == "lu_table_template":
                continue
            if kind == "attribute":
                add(f"{prefix}{name}", " ".join(unquote(word) for word in statement[2]))
            elif kind == "complex":
                values = numbers(statement[2])
                add(f"{prefix}{name}", values if values is not None else " ".join(statement[2]))
            elif name == "timing":
                attributes = {inner[1]: " ".join(unquote(word) for word in inner[2])
                              for inner in statement[3] if inner[0] == "attribute"}
                label = ",".join(attributes.get(field, "") for field in
                                 ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when"))
                counts[label] = counts.get(label, 0) + 1
                walk(statement[3], f"{prefix}timing({label})#{counts[label]}/")
            else:
                argument = ",".join(unquote(word) for word in statement[2])
                if argument in templates and name not in ("cell", "pin", "bus", "type"):
                    for axis, values in templates[argument].items():
                        add(f"{prefix}{name}/{axis}", values)
                    argument = "table"
                walk(statement[3], f"{prefix}{name}({argument})/")

    walk(library[3], "")
    return unquote(library[2][0]), entries


# COMPARISON
parser = argparse.ArgumentParser()
parser.add_argument("first", help="the model of one mode")
parser.add_argument("second", help="the model of the other mode, same level and corner")
parser.add_argument("--limit-ps", type=float, default=1.0, help="largest difference of any figure (ps, or fF)")
parser.add_argument("--expected", nargs=2, action="append", default=[], metavar=("PATTERN", "REASON"),
                    help="entries that the modes must have differently, with the reason")
parser.add_argument("--name", default="")
args = parser.parse_args()

try:
    first_name, first = flatten(parse(args.first))
    second_name, second = flatten(parse(args.second))
except (LibertyError, OSError) as error:
    sys.exit(f"MODE CHECK FAILED {args.name}: {error}")
if not first or not second:
    sys.exit(f"MODE CHECK FAILED {args.name}: nothing read")

failures = []
named = {}
worst = (0.0, None)
compared = 0

# TABLES ON DIFFERENT INDICES
# The writer may sample one arc at other load or slew points in the two modes. Such a table is compared at the
# points that both indices hold, which must include both ends of every axis.
INDEX = re.compile(r"^(.*?)(\(table\))?/index_(\d)$")


def axes(entries, base):
    found = {}
    for number in (1, 2, 3):
        for key in (f"{base}/index_{number}", f"{base}(table)/index_{number}"):
            if isinstance(entries.get(key), list):
                found[number] = entries[key]
    return found


def at_points(values, own_axes, points):
    sizes = [len(own_axes[number]) for number in sorted(own_axes)]
    picked = []
    for place in itertools.product(*[[own_axes[number].index(point) for point in points[number]]
                                     for number in sorted(own_axes)]):
        offset = 0
        for size, position in zip(sizes, place):
            offset = offset * size + position
        picked.append(values[offset])
    return picked


def at_point(values, own_axes, coordinates):
    return at_points(values, own_axes, {number: [value] for number, value in zip(sorted(own_axes), coordinates)})[0]


resampled = set()
for key in sorted(set(first) & set(second)):
    match = INDEX.match(key)
    if not match or first[key] == second[key] or match.group(1) in resampled:
        continue
    base = match.group(1)
    resampled.add(base)
    left_axes, right_axes = axes(first, base), axes(second, base)
    left_values, right_values = first.get(f"{base}(table)/values"), second.get(f"{base}(table)/values")
    if not left_axes or sorted(left_axes) != sorted(right_axes) or not isinstance(left_values, list) \
            or not isinstance(right_values, list):
        failures.append(f"{base}: tables of different shape")
        continue
    points = {number: [point for point in left_axes[number] if point in right_axes[number]] for number in left_axes}
    ends_shared = all(left_axes[number][0] == right_axes[number][0] and left_axes[number][-1] == right_axes[number][-1]
                      for number in left_axes)
    left_size = right_size = 1
    for number in left_axes:
        left_size *= len(left_axes[number])
        right_size *= len(right_axes[number])
    if not ends_shared or (left_size, right_size) != (len(left_values), len(right_values)):
        failures.append(f"{base}: indices {left_axes} against {right_axes} do not share their ends")
        continue
    left = at_points(left_values, left_axes, points)
    right = at_points(right_values, right_axes, points)
    compared += len(left)
    # A point that one index holds alone must lie within the other model's values at the common points around it.
    for own_axes, own_values, other_axes, other_values, side in ((left_axes, left_values, right_axes, right_values, "first"),
                                                                 (right_axes, right_values, left_axes, left_values, "second")):
        for place in itertools.product(*[range(len(own_axes[number])) for number in sorted(own_axes)]):
            coordinates = [own_axes[number][position] for number, position in zip(sorted(own_axes), place)]
            if all(value in points[number] for number, value in zip(sorted(own_axes), coordinates)):
                continue
            around = {}
            for number, value in zip(sorted(own_axes), coordinates):
                below = max(point for point in points[number] if point <= value)
                above = min(point for point in points[number] if point >= value)
                around[number] = sorted({below, above})
            corners = at_points(other_values, other_axes, around)
            value = at_point(own_values, own_axes, coordinates)
            compared += 1
            if not min(corners) - args.limit_ps <= value <= max(corners) + args.limit_ps:
                failures.append(f"{base}(table)/values: the {side} model's {value} at {coordinates} lies outside the "
                                f"other's {min(corners)} to {max(corners)} around it")
    difference = max(abs(a - b) for a, b in zip(left, right))
    print(f"modes {args.name}: {base} sampled at other points, compared at the {len(left)} that both hold, "
          f"largest difference {difference:.3f}")
    if difference > worst[0]:
        worst = (difference, f"{base}(table)/values")
    if difference > args.limit_ps:
        failures.append(f"{base}(table)/values differs by {difference:.3f} at the common points, over {args.limit_ps}")

for key in sorted(set(first) | set(second)):
    match = INDEX.match(key)
    if (match and match.group(1) in resampled) or (key.endswith("(table)/values") and key[:-len("(table)/values")] in resampled):
        continue
    reason = next((text for pattern, text in args.expected if fnmatch.fnmatchcase(key, pattern)), None)
    left = first.get(key)
    right = second.get(key)
    if left is None or right is None:
        if reason:
            named.setdefault(reason, []).append(key)
        else:
            failures.append(f"{key} is in the {'first' if right is None else 'second'} model only")
        continue
    if isinstance(left, list) and isinstance(right, list) and len(left) == len(right):
        compared += len(left)
        difference = max((abs(a - b) for a, b in zip(left, right)), default=0.0)
        if difference > worst[0]:
            worst = (difference, key)
        if difference > args.limit_ps:
            if reason:
                named.setdefault(reason, []).append(key)
            else:
                failures.append(f"{key} differs by {difference:.3f}, over {args.limit_ps}")
    elif left != right:
        if reason:
            named.setdefault(reason, []).append(key)
        else:
            failures.append(f"{key}: {left!r} against {right!r}")

print(f"modes {args.name}: {first_name} against {second_name}, {compared} figures compared")
if worst[1]:
    print(f"modes {args.name}: largest difference {worst[0]:.3f} at {worst[1]}")
else:
    print(f"modes {args.name}: no figure differs")
for reason, keys in named.items():
    print(f"modes {args.name}: expected, {reason}: {', '.join(keys[:4])}{' and more' if len(keys) > 4 else ''}")
for failure in failures[:20]:
    print(f"MODE CHECK FAILED {args.name}: {failure}")
if len(failures) > 20:
    print(f"MODE CHECK FAILED {args.name}: {len(failures) - 20} more")
if not compared:
    print(f"MODE CHECK FAILED {args.name}: no figure compared")
    sys.exit(1)
if failures:
    sys.exit(1)
print(f"MODE CHECK PASSED {args.name}")
