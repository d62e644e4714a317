#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_table.py  Pin positions by interface from the routed DEF
# ----------------------------------------------------------------------
"""Prints the block's pins as reStructuredText tables: each signal bus
with its edge of the outline, layer and position range along the edge,
and the supply straps. Fails on a pin that lies on no edge or belongs to
no interface."""

import argparse
import re
import sys

INTERFACES = [
    ("clocks and resets", re.compile(r"^(clk|rst_n|pclk|presetn)$")),
    ("tone stream", re.compile(r"^tone_\w+$")),
    ("report stream", re.compile(r"^report_\w+$")),
    ("APB and interrupt", re.compile(r"^(p\w+|irq)$")),
    ("scan and test", re.compile(r"^(scan_\w+|test_mode)$")),
]
EDGE_TOLERANCE = 1.0

# DEF orientations as (x, y) maps
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Fault(Exception):
    pass


# ======================================================================
# DEF
# ======================================================================

def read_def(path):
    """Die polygon and pins (name, use, [(layer, box)]) in um."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"^DIEAREA(.*?);", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        raise Fault("%s: no units, die area or pins" % path)
    scale = float(units.group(1))
    outline = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    pins = []
    for entry in re.split(r"\n\s*- ", "\n" + section.group(1))[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        # A pin may hold several ports, each with its shapes before its place.
        for port in re.split(r"\+ PORT", entry):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not layers:
                continue
            if not place:
                raise Fault("pin %s has shapes but no placement" % name)
            origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient not in ORIENTATIONS:
                raise Fault("pin %s: orientation %s" % (name, orient))
            turn = ORIENTATIONS[orient]
            for layer, *corners in layers:
                xl, yl, xh, yh = map(int, corners)
                (ax, ay), (bx, by) = turn(xl, yl), turn(xh, yh)
                shapes.append((layer, ((origin_x + min(ax, bx)) / scale, (origin_y + min(ay, by)) / scale,
                                       (origin_x + max(ax, bx)) / scale, (origin_y + max(ay, by)) / scale)))
        if not shapes:
            raise Fault("pin %s has no shape" % name)
        pins.append((name, use.group(1) if use else "SIGNAL", shapes))
    return outline, pins


# ======================================================================
# Edges
# ======================================================================

def edges(outline):
    """(name, vertical, fixed coordinate, low, high) of each edge. Edges
    on the bounding box are named by side, the others by the notch side
    that they form."""
    signed = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]))
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    found = []
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        # outward normal, for either winding
        normal = (y2 - y1, x1 - x2) if signed > 0 else (y1 - y2, x2 - x1)
        vertical = x1 == x2
        if vertical:
            outer = x1 in (min(xs), max(xs))
            side = ("left", "right")[normal[0] > 0] if outer else ("notch right", "notch left")[normal[0] > 0]
            found.append((side + " edge", True, x1, min(y1, y2), max(y1, y2)))
        else:
            outer = y1 in (min(ys), max(ys))
            side = ("bottom", "top")[normal[1] > 0] if outer else ("notch upper", "notch lower")[normal[1] > 0]
            found.append((side + " edge", False, y1, min(x1, x2), max(x1, x2)))
    return found


def place_on_edge(box, outline_edges):
    """Edge that a pin shape touches and its position along the edge."""
    x0, y0, x1, y1 = box
    best = None
    for name, vertical, fixed, low, high in outline_edges:
        if vertical:
            distance = min(abs(x0 - fixed), abs(x1 - fixed))
            along = (y0 + y1) / 2
        else:
            distance = min(abs(y0 - fixed), abs(y1 - fixed))
            along = (x0 + x1) / 2
        if low <= along <= high and (best is None or distance < best[0]):
            best = (distance, name, along)
    if best is None or best[0] > EDGE_TOLERANCE:
        return None
    return best[1], best[2]


# ======================================================================
# Tables
# ======================================================================

def bus_name(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def table(rows, heads):
    widths = [max(len(str(row[index])) for row in rows + [heads]) for index in range(len(heads))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(head).ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def signal_rows(outline, pins):
    outline_edges = edges(outline)
    groups = {}
    for name, use, shapes in pins:
        if use in ("POWER", "GROUND"):
            continue
        interface = next((label for label, pattern in INTERFACES if pattern.match(bus_name(name)[0])), None)
        if interface is None:
            raise Fault("pin %s belongs to no interface" % name)
        layer, box = shapes[0]
        placed = place_on_edge(box, outline_edges)
        if placed is None:
            raise Fault("pin %s at (%.3f, %.3f) lies on no edge of the outline" % (name, box[0], box[1]))
        edge, along = placed
        base, bit = bus_name(name)
        key = (interface, base, edge, layer)
        groups.setdefault(key, []).append((bit, along))

    order = {label: index for index, (label, _) in enumerate(INTERFACES)}
    rows = []
    for (interface, base, edge, layer), members in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[0][1], item[0][2])):
        bits = [bit for bit, _ in members if bit is not None]
        port = "``%s[%d:%d]``" % (base, max(bits), min(bits)) if bits else "``%s``" % base
        positions = sorted(along for _, along in members)
        span = "%.3f" % positions[0] if len(positions) == 1 else "%.3f to %.3f" % (positions[0], positions[-1])
        rows.append((interface, port, len(members), edge, layer, span))
    return rows


def supply_rows(pins):
    rows = []
    for name, use, shapes in pins:
        if use not in ("POWER", "GROUND"):
            continue
        for layer in sorted({layer for layer, _ in shapes}):
            boxes = [box for shape_layer, box in shapes if shape_layer == layer]
            widths = sorted({round(box[2] - box[0], 3) for box in boxes})
            centres = sorted((box[0] + box[2]) / 2 for box in boxes)
            steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            rows.append(("``%s``" % name, layer, len(boxes), "/".join("%g" % w for w in widths),
                         "%.3f to %.3f" % (centres[0], centres[-1]), "/".join("%g" % s for s in steps) or "--"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        outline, pins = read_def(args.def_file)
        signals = signal_rows(outline, pins)
        supplies = supply_rows(pins)
    except (Fault, OSError) as error:
        print("pin_table: %s" % error, file=sys.stderr)
        return 1

    print(table(signals, ("interface", "port", "pins", "edge", "layer", "position, um")))
    print()
    print(table(supplies, ("net", "layer", "straps", "width, um", "centres x, um", "step, um")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
