#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lib_compare.py  Arc-by-arc difference of two timing models
# ----------------------------------------------------------------------
"""Compares a built Liberty timing model of one cell with a reference,
pin by pin and arc by arc. The timer picks each table's load and slew
points arc by arc, so both tables are interpolated onto the union of
their points and compared there. A figure is beyond the tolerance when
it moves by more than the given percent of the reference value and, for
times, by more than the given number of ps as well. Exits 1 when a
figure is beyond the tolerance or a pin, arc or table is missing on
either side, and 2 when a file cannot be read or parsed."""

import argparse
import re
import sys


class ParseError(Exception):
    pass


# ======================================================================
# Liberty reader
# ======================================================================

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise ParseError(f"unreadable text at line {line}")
            return
        position = match.end()
        quoted, mark, word = match.groups()
        if quoted is not None:
            yield ("string", quoted[1:-1])
        elif mark is not None:
            yield ("mark", mark)
        else:
            yield ("word", word)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.simple = {}
        self.complex = {}
        self.children = []


def parse(text):
    stream = list(tokens(text))
    root = Group("root", [])
    stack = [root]
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise ParseError("file ends inside a group")
        token = stream[index]
        index += 1
        return token

    while index < len(stream):
        kind, value = take()
        if kind == "mark" and value == "}":
            if len(stack) == 1:
                raise ParseError("closing brace without a group")
            stack.pop()
            continue
        if kind == "mark":
            raise ParseError(f"unexpected '{value}'")
        name = value
        kind, value = take()
        if value == ":":
            parts = []
            while True:
                kind, value = take()
                if value == ";":
                    break
                parts.append(value)
            stack[-1].simple[name] = " ".join(parts)
        elif value == "(":
            args = []
            while True:
                kind, value = take()
                if value == ")":
                    break
                if value != ",":
                    args.append(value)
            if index < len(stream) and stream[index][1] == "{":
                index += 1
                group = Group(name, args)
                stack[-1].children.append(group)
                stack.append(group)
            else:
                if index < len(stream) and stream[index][1] == ";":
                    index += 1
                stack[-1].complex.setdefault(name, []).append(args)
        else:
            raise ParseError(f"attribute {name} has no ':' or '('")
    if len(stack) != 1:
        raise ParseError("file ends inside a group")
    return root


def numbers(args):
    result = []
    for arg in args:
        for item in arg.split(","):
            item = item.strip()
            if item:
                try:
                    result.append(float(item))
                except ValueError as error:
                    raise ParseError(f"not a number: {item}") from error
    return result


# ======================================================================
# Figures of a model
# ======================================================================

TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint"}
PIN_TIMES = {"max_transition"}
PIN_OTHERS = {"capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance"}
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")


def pins_of(group):
    for child in group.children:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins_of(child)


def figures(root):
    """{(pin, arc): {name: figure}}, a figure being ("table", axes, values)
    or ("single", value, is_time)"""
    libraries = [g for g in root.children if g.kind == "library"]
    if len(libraries) != 1:
        raise ParseError("expected exactly one library group")
    library = libraries[0]
    templates = {}
    for group in library.children:
        if group.kind == "lu_table_template":
            templates[group.args[0]] = [numbers(group.complex[key][0])
                                        for key in ("index_1", "index_2") if key in group.complex]
    cells = [g for g in library.children if g.kind == "cell"]
    if len(cells) != 1:
        raise ParseError("expected exactly one cell")
    cell = cells[0]

    result = {("cell", "attributes"): {"area": ("single", float(cell.simple["area"]), False)}}
    for pin in pins_of(cell):
        name = pin.args[0]
        entry = {}
        for key in PIN_TIMES | PIN_OTHERS:
            if key in pin.simple:
                entry[key] = ("single", float(pin.simple[key]), key in PIN_TIMES)
        result[(name, "attributes")] = entry

        seen = {}
        for timing in (g for g in pin.children if g.kind == "timing"):
            arc = " ".join(f"{key}={timing.simple[key].strip(chr(34))}"
                           for key in ARC_KEYS if key in timing.simple)
            seen[arc] = seen.get(arc, 0) + 1
            if seen[arc] > 1:
                arc = f"{arc} #{seen[arc]}"
            entry = {}
            for table in (g for g in timing.children if g.kind in TABLES):
                template = table.args[0] if table.args else "scalar"
                if template != "scalar" and template not in templates:
                    raise ParseError(f"{name}: unknown template {template}")
                axes = templates.get(template, [])
                if len(axes) > 2:
                    raise ParseError(f"{name} {arc}: {table.kind} has {len(axes)} axes")
                values = numbers(table.complex["values"][0])
                size = 1
                for axis in axes:
                    size *= len(axis)
                if len(values) != size:
                    raise ParseError(f"{name} {arc}: {table.kind} has {len(values)} values for {size} points")
                entry[table.kind] = ("table", axes, values)
            result[(name, arc)] = entry
    return result


# ======================================================================
# Comparison
# ======================================================================

def segment(axis, x):
    """Index i and weight t of x between axis[i] and axis[i + 1],
    extrapolated linearly beyond the ends"""
    if len(axis) == 1:
        return 0, 0.0
    i = 0
    while i < len(axis) - 2 and x > axis[i + 1]:
        i += 1
    return i, (x - axis[i]) / (axis[i + 1] - axis[i])


def lookup(axes, values, point):
    if not axes:
        return values[0]
    if len(axes) == 1:
        i, t = segment(axes[0], point[0])
        if len(axes[0]) == 1:
            return values[0]
        return values[i] + t * (values[i + 1] - values[i])
    columns = len(axes[1])
    i, t = segment(axes[0], point[0])
    j, u = segment(axes[1], point[1])
    i1 = min(i + 1, len(axes[0]) - 1)
    j1 = min(j + 1, columns - 1)
    corner = lambda a, b: values[a * columns + b]
    low = corner(i, j) + u * (corner(i, j1) - corner(i, j))
    high = corner(i1, j) + u * (corner(i1, j1) - corner(i1, j))
    return low + t * (high - low)


def grid(first, second):
    axes = [sorted(set(a) | set(b)) for a, b in zip(first, second)]
    points = [[]]
    for axis in axes:
        points = [point + [x] for point in points for x in axis]
    return points


def pairs(old, new):
    """Reference and built figures, each with whether it is a time and
    where it sits"""
    if old[0] == "single":
        return [(old[1], new[1], old[2], "")]
    _, old_axes, old_values = old
    _, new_axes, new_values = new
    if len(old_axes) != len(new_axes):
        raise ValueError(f"{len(old_axes)} and {len(new_axes)} axes")
    result = []
    for point in grid(old_axes, new_axes):
        where = "(" + ", ".join(f"{x:g}" for x in point) + ")"
        result.append((lookup(old_axes, old_values, point), lookup(new_axes, new_values, point), True, where))
    return result


def compare(reference, built, percent, picoseconds):
    rows = []
    faults = []
    for key in sorted(set(reference) | set(built)):
        if key not in built or key not in reference:
            side = "built" if key not in built else "reference"
            faults.append(f"{key[0]} {key[1]}: missing in the {side} model")
            continue
        count = changed = beyond = 0
        largest = largest_pct = 0.0
        worst = ""
        for name in sorted(set(reference[key]) | set(built[key])):
            if name not in built[key] or name not in reference[key]:
                faults.append(f"{key[0]} {key[1]}: {name} on one side only")
                continue
            try:
                figures_of_name = pairs(reference[key][name], built[key][name])
            except ValueError as error:
                faults.append(f"{key[0]} {key[1]}: {name} {error}")
                continue
            for old, new, is_time, where in figures_of_name:
                count += 1
                difference = abs(new - old)
                if difference < 1e-9:
                    continue
                changed += 1
                share = 100.0 * difference / abs(old) if old != 0.0 else float("inf")
                if difference > largest:
                    largest = difference
                    worst = f"{name}{where} {old:.2f} -> {new:.2f}"
                largest_pct = max(largest_pct, share)
                if share > percent and not (is_time and difference <= picoseconds):
                    beyond += 1
        rows.append((key, count, changed, largest, largest_pct, beyond, worst))
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("built")
    parser.add_argument("--percent", type=float, default=1.0)
    parser.add_argument("--ps", type=float, default=0.5)
    parser.add_argument("--all", action="store_true", help="list unchanged arcs too")
    options = parser.parse_args()

    try:
        models = []
        for path in (options.reference, options.built):
            with open(path) as handle:
                models.append(figures(parse(handle.read())))
    except (OSError, ParseError, KeyError, IndexError, ValueError) as error:
        print(f"lib_compare: ERROR {error}")
        return 2

    rows, faults = compare(*models, options.percent, options.ps)

    pin_width = max([3] + [len(row[0][0]) for row in rows])
    arc_width = max([3] + [len(row[0][1]) for row in rows])
    print(f"{'pin':<{pin_width}}  {'arc':<{arc_width}}  {'figures':>7} {'changed':>7} {'largest':>8} "
          f"{'max_pct':>8} {'beyond':>6}  largest at")
    for (pin, arc), count, changed, largest, largest_pct, beyond, worst in rows:
        if changed or options.all:
            print(f"{pin:<{pin_width}}  {arc:<{arc_width}}  {count:>7} {changed:>7} {largest:>8.3f} "
                  f"{largest_pct:>8.2f} {beyond:>6}  {worst}")
    for fault in faults:
        print(f"FAULT {fault}")

    total = sum(row[1] for row in rows)
    changed = sum(row[2] for row in rows)
    beyond = sum(row[5] for row in rows)
    arcs = sum(1 for row in rows if row[2])
    largest = max((row[3] for row in rows), default=0.0)
    largest_pct = max((row[4] for row in rows), default=0.0)
    verdict = "FAIL" if beyond or faults else "PASS"
    print(f"lib_compare: {verdict} {len(rows)} pins and arcs, {arcs} changed, {total} figures, "
          f"{changed} changed, {beyond} beyond {options.percent:g}% and {options.ps:g} ps, "
          f"largest {largest:.3f} ({largest_pct:.3f}%), {len(faults)} structural faults")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
