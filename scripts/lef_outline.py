#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lef_outline.py  Abstract LEF held to the block's rectilinear outline
# ----------------------------------------------------------------------
"""Rewrites an abstract LEF for a block whose die is a rectilinear
polygon. The obstructions are clipped to the outline, layers above the
top layer are dropped, OVERLAP rectangles give the outline itself, and
each signal pin keeps a corridor to its edge. A pin shape outside the
outline is an error."""

import argparse
import re
import sys


class Fault(Exception):
    pass


# ======================================================================
# Outline
# ======================================================================

def read_die(path):
    """Die polygon of a DEF in its database units, and those units."""
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
        else:
            raise Fault("%s: no DIEAREA" % path)
    if units is None:
        raise Fault("%s: no UNITS before DIEAREA" % path)
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points, units


def bands(points):
    """(low, high, intervals) for each band between two vertex heights,
    with the polygon's x intervals in it."""
    edges = [(x1, min(y1, y2), max(y1, y2))
             for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]) if x1 == x2 and y1 != y2]
    heights = sorted({y for _, y in points})
    found = []
    for low, high in zip(heights, heights[1:]):
        crossings = sorted(x for x, bottom, top in edges if bottom <= low and top >= high)
        if len(crossings) % 2:
            raise Fault("outline is not a closed rectilinear polygon")
        found.append((low, high, tuple(zip(crossings[0::2], crossings[1::2]))))
    return found


def merged(rows):
    """Rectangles of banded intervals, merged upward where they repeat."""
    stack = []
    for low, high, intervals in rows:
        if stack and stack[-1][1] == low and stack[-1][2] == intervals:
            stack[-1][1] = high
        else:
            stack.append([low, high, intervals])
    return [(left, low, right, high) for low, high, intervals in stack for left, right in intervals]


def slabs(points):
    """Rectangles that tile a rectilinear polygon."""
    return merged(bands(points))


def complement(points):
    """Rectangles of the bounding box that the polygon leaves free."""
    left = min(x for x, _ in points)
    right = max(x for x, _ in points)
    rows = []
    for low, high, intervals in bands(points):
        free = []
        cursor = left
        for x0, x1 in intervals:
            if x0 > cursor:
                free.append((cursor, x0))
            cursor = max(cursor, x1)
        if cursor < right:
            free.append((cursor, right))
        rows.append((low, high, tuple(free)))
    return merged(rows)


def clip(rect, tiles):
    """Parts of a rectangle that lie on the tiles."""
    x0, y0, x1, y1 = rect
    parts = []
    for left, low, right, high in tiles:
        part = (max(x0, left), max(y0, low), min(x1, right), min(y1, high))
        if part[0] < part[2] and part[1] < part[3]:
            parts.append(part)
    return parts


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def join(rects):
    """Rectangles of equal width that touch end to end, joined."""
    joined = []
    for rect in sorted(rects, key=lambda r: (r[0], r[2], r[1])):
        last = joined[-1] if joined else None
        if last and last[0] == rect[0] and last[2] == rect[2] and last[3] >= rect[1]:
            joined[-1] = (last[0], last[1], last[2], max(last[3], rect[3]))
        else:
            joined.append(rect)
    return sorted(joined, key=lambda r: (r[1], r[0]))


def subtract(rect, hole):
    """Parts of a rectangle outside a hole, at most four."""
    x0, y0, x1, y1 = rect
    h0, k0, h1, k1 = hole
    if h0 >= x1 or h1 <= x0 or k0 >= y1 or k1 <= y0:
        return [rect]
    parts = [(x0, y0, x1, max(y0, k0)), (x0, min(y1, k1), x1, y1),
             (x0, max(y0, k0), max(x0, h0), min(y1, k1)), (min(x1, h1), max(y0, k0), x1, min(y1, k1))]
    return [part for part in parts if part[0] < part[2] and part[1] < part[3]]


# ======================================================================
# Pin access
# ======================================================================

# A pin may stand this far inside the outline, as the tone pins do on
# the notch's upper edge (0.08 um), and still get a corridor to it.
ACCESS_REACH = 1.0


def access(rect, outline, clearance, reach):
    """Region kept free of obstructions around a pin shape: the shape
    grown by the clearance, and a corridor as wide to the nearest edge."""
    x0, y0, x1, y1 = rect
    best = None
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ax == bx and min(ay, by) <= y0 and y1 <= max(ay, by):
            if ax <= x0:
                candidate = (x0 - ax, (ax, y0 - clearance, x0, y1 + clearance))
            elif ax >= x1:
                candidate = (ax - x1, (x1, y0 - clearance, ax, y1 + clearance))
            else:
                continue
        elif ay == by and min(ax, bx) <= x0 and x1 <= max(ax, bx):
            if ay <= y0:
                candidate = (y0 - ay, (x0 - clearance, ay, x1 + clearance, y0))
            elif ay >= y1:
                candidate = (ay - y1, (x0 - clearance, y1, x1 + clearance, ay))
            else:
                continue
        else:
            continue
        if best is None or candidate[0] < best[0]:
            best = candidate
    if best is None or best[0] > reach:
        return None
    halo = (x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance)
    return [halo, best[1]] if best[0] > 0 else [halo]


# ======================================================================
# LEF
# ======================================================================

def read_tech(path, units):
    """Layer names bottom to top, and each layer's largest spacing."""
    layers = []
    spacing = {}
    current = None
    with open(path) as handle:
        text = [line.split("#")[0] for line in handle]
    for index, line in enumerate(text):
        match = re.match(r"LAYER\s+(\S+)\s*$", line)
        if match:
            current = match.group(1)
            layers.append(current)
            continue
        if current and line.split()[:2] == ["END", current]:
            current = None
            continue
        words = line.split()
        if current and words[:1] == ["SPACING"] and len(words) > 1:
            spacing[current] = max(spacing.get(current, 0.0), float(words[1]))
        if current and words[:1] == ["SPACINGTABLE"]:
            table = []
            for following in text[index + 1:]:
                table += following.split()
                if ";" in following:
                    break
            for position, word in enumerate(table):
                if word == "WIDTH":
                    values = []
                    for value in table[position + 2:]:
                        try:
                            values.append(float(value))
                        except ValueError:
                            break
                    if values:
                        spacing[current] = max(spacing.get(current, 0.0), max(values))
    return layers, {layer: int(round(value * units)) for layer, value in spacing.items()}


def number(text, units, where):
    try:
        value = float(text) * units
    except ValueError:
        raise Fault("%s: not a number: %s" % (where, text))
    if abs(value - round(value)) > 1e-6:
        raise Fault("%s: %s is off the %d-unit grid" % (where, text, units))
    return int(round(value))


def micron(value, units):
    text = "%.6f" % (value / units)
    return text.rstrip("0").rstrip(".") if "." in text else text


def rect_line(rect, units, indent):
    return "%sRECT %s ;\n" % (indent, " ".join(micron(value, units) for value in rect))


def rewrite(lines, outline, units, layers, spacing, top_layer, header):
    tiles = slabs(outline)
    ranks = {name: rank for rank, name in enumerate(layers)}
    if top_layer not in ranks:
        raise Fault("top layer %s is not in the technology LEF" % top_layer)
    out = list(header)
    section = pin = use = layer = None
    obstructions = []
    carves = {}
    dropped = set()
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    size = (max(xs) - min(xs), max(ys) - min(ys))
    seen_size = False

    body = iter(lines)
    for line in body:
        if line.startswith("#") and not out[len(header):]:
            continue
        words = line.split()
        key = words[0] if words else ""
        if key == "UNITS":
            out.append(line)
            for line in body:
                out.append(line)
                match = re.match(r"\s*DATABASE MICRONS (\d+)", line)
                if match and int(match.group(1)) != units:
                    raise Fault("LEF units %s differ from the DEF's %d" % (match.group(1), units))
                if line.split()[:2] == ["END", "UNITS"]:
                    break
            continue
        if key == "SIZE" and section is None:
            found = (number(words[1], units, "SIZE"), number(words[3], units, "SIZE"))
            if found != size:
                raise Fault("macro SIZE %s BY %s is not the die's bounding box" % (words[1], words[3]))
            seen_size = True
        if key == "POLYGON":
            raise Fault("polygon shapes are not handled: %s" % line.strip())

        if key == "PIN":
            section, pin, use = "pin", words[1], "SIGNAL"
        elif key == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = pin = None
        elif key == "OBS":
            section = "obs"
            continue
        elif key == "END" and section == "obs" and len(words) == 1:
            section = None
            out.extend(obstruction_lines(obstructions, carves, tiles, ranks, top_layer, units, dropped))
            continue

        if section == "obs":
            if key == "LAYER":
                obstructions.append((words[1], []))
            elif key == "RECT":
                if not obstructions:
                    raise Fault("obstruction before its layer: %s" % line.strip())
                obstructions[-1][1].append(tuple(number(word, units, "OBS") for word in words[1:5]))
            else:
                raise Fault("unexpected obstruction line: %s" % line.strip())
            continue

        if section == "pin" and key == "USE":
            use = words[1]
        if section == "pin" and key == "LAYER":
            layer = words[1]
        if section == "pin" and key == "RECT":
            rect = tuple(number(word, units, "PIN %s" % pin) for word in words[1:5])
            if sum(area(part) for part in clip(rect, tiles)) != area(rect):
                raise Fault("pin %s has a shape outside the outline: %s" % (pin, line.strip()))
            # Supply straps are reached from above through their own cut
            # layer, so only signal pins get a corridor.
            if use not in ("POWER", "GROUND"):
                if layer not in spacing:
                    raise Fault("pin %s: no spacing for layer %s in the technology LEF" % (pin, layer))
                region = access(rect, outline, spacing[layer], int(round(ACCESS_REACH * units)))
                if region is None:
                    raise Fault("pin %s lies more than %g um inside the outline" % (pin, ACCESS_REACH))
                carves.setdefault(layer, []).extend(region)
        out.append(line)

    if not seen_size:
        raise Fault("no macro SIZE")
    if not any(line.strip() == "OBS" for line in out):
        raise Fault("no obstructions written")
    return out, sorted(dropped, key=lambda name: ranks.get(name, -1))


def obstruction_lines(obstructions, carves, tiles, ranks, top_layer, units, dropped):
    lines = ["  OBS\n", "    LAYER OVERLAP ;\n"]
    lines += [rect_line(tile, units, "      ") for tile in tiles]
    for layer, rects in obstructions:
        if layer == "OVERLAP":
            continue
        if layer not in ranks:
            raise Fault("obstruction on layer %s, which the technology LEF lacks" % layer)
        if ranks[layer] > ranks[top_layer]:
            dropped.add(layer)
            continue
        parts = [part for rect in rects for part in clip(rect, tiles)]
        for hole in carves.get(layer, []):
            parts = [piece for part in parts for piece in subtract(part, hole)]
        if parts:
            lines.append("    LAYER %s ;\n" % layer)
            lines += [rect_line(part, units, "      ") for part in join(parts)]
    lines.append("  END\n")
    return lines


# ======================================================================
# Main
# ======================================================================

def supply_pins_last(lines):
    """Moves the supply pins behind the signal pins, keeping each group's
    order. A layout read back from DEF holds its supply pins first, and
    the abstract must not change with that."""
    head, signal, supply, tail = [], [], [], []
    block = None
    for line in lines:
        match = re.match(r"  PIN (\S+)", line)
        if match:
            block = [line]
            continue
        if block is not None:
            block.append(line)
            if line.startswith("  END "):
                is_supply = any(re.match(r"\s*USE (POWER|GROUND)", item) for item in block)
                (supply if is_supply else signal).append(block)
                block = None
            continue
        (tail if signal or supply else head).append(line)
    return head + [line for block in signal + supply for line in block] + tail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract LEF as written by the router")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die polygon")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layer order and spacing")
    parser.add_argument("--top-layer", required=True, help="highest layer that the block occupies")
    parser.add_argument("--generator", required=True, help="make target and scripts named in the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        outline, units = read_die(args.def_file)
        layers, spacing = read_tech(args.tech, units)
        free = complement(outline)
        header = ["# Generated by %s. Do not edit.\n" % args.generator,
                  "# The OVERLAP rectangles give the outline. No pin or obstruction lies in\n",
                  "# the part of the bounding box outside it:\n"]
        header += ["#   %s\n" % rect_line(rect, units, "").strip() for rect in free]
        header += ["# Each signal pin keeps a corridor free of obstructions to the edge.\n"]
        with open(args.lef) as handle:
            lines = handle.readlines()
        out, dropped = rewrite(supply_pins_last(lines), outline, units, layers, spacing, args.top_layer, header)
    except (Fault, OSError) as error:
        print("lef_outline: %s" % error, file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.writelines(out)
    print("lef_outline: %s with %d outline rectangles, free %s, layers dropped above %s: %s"
          % (args.out, len(slabs(outline)), "; ".join(rect_line(rect, units, "").strip() for rect in free),
             args.top_layer, " ".join(dropped) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
