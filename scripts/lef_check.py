#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lef_check.py  Abstract LEF against the die outline of its DEF
# ----------------------------------------------------------------------
"""Fails when a pin or obstruction shape of the abstract leaves the die
polygon (the notch of an L included), when the OVERLAP rectangles do not
cover the polygon exactly, when SIZE is not its bounding box, when the
pins differ from the DEF's, or when an obstruction on a signal pin's
layer covers the pin or its way to the nearest edge."""

import argparse
import re
import sys


class Fault(Exception):
    pass


# ======================================================================
# Geometry
# ======================================================================

def shoelace(points):
    total = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2.0


def clip_to_box(points, box):
    """The polygon cut by an axis-parallel box (Sutherland and Hodgman)."""
    x0, y0, x1, y1 = box
    planes = [(lambda p: p[0] >= x0, lambda p, q: cross_x(p, q, x0)),
              (lambda p: p[0] <= x1, lambda p, q: cross_x(p, q, x1)),
              (lambda p: p[1] >= y0, lambda p, q: cross_y(p, q, y0)),
              (lambda p: p[1] <= y1, lambda p, q: cross_y(p, q, y1))]
    result = list(points)
    for keep, cross in planes:
        source, result = result, []
        for index, point in enumerate(source):
            previous = source[index - 1]
            if keep(point):
                if not keep(previous):
                    result.append(cross(previous, point))
                result.append(point)
            elif keep(previous):
                result.append(cross(previous, point))
        if not result:
            break
    return result


def cross_x(p, q, x):
    return (x, p[1] + (q[1] - p[1]) * (x - p[0]) / (q[0] - p[0]))


def cross_y(p, q, y):
    return (p[0] + (q[0] - p[0]) * (y - p[1]) / (q[1] - p[1]), y)


def outside_area(box, die):
    """Area of a rectangle that the die polygon does not cover."""
    x0, y0, x1, y1 = box
    inside = shoelace(clip_to_box(die, box)) if x1 > x0 and y1 > y0 else 0.0
    return (x1 - x0) * (y1 - y0) - inside


# ======================================================================
# Files
# ======================================================================

def read_def(path):
    """Die polygon in um and the names of the signal and supply pins."""
    units = die = None
    pins = set()
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                pins.add(words[1])
    if units is None or not die:
        raise Fault("%s: no units or die area" % path)
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return [(x / units, y / units) for x, y in die], pins


def read_lef(path):
    """SIZE, pin names and every shape as (owner, layer, box)."""
    size = None
    pins = set()
    supplies = set()
    shapes = []
    header = []
    owner = layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0].startswith("#"):
                if not shapes and not pins:
                    header.append(line)
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                owner = "PIN " + words[1]
                pins.add(words[1])
            elif words[0] == "USE" and owner and owner.startswith("PIN ") and words[1] in ("POWER", "GROUND"):
                supplies.add(owner)
            elif words[0] == "OBS":
                owner = "OBS"
            elif words[0] == "END" and len(words) == 1 and owner == "OBS":
                owner = None
            elif words[0] == "END" and owner == "PIN %s" % words[-1]:
                owner = None
            elif words[0] == "LAYER" and owner:
                layer = words[1]
            elif words[0] == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                x0, y0, x1, y1 = map(float, values[:4])
                shapes.append((owner, layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), number))
            elif words[0] == "POLYGON":
                values = [float(word) for word in words[1:] if word not in (";", "MASK")]
                xs, ys = values[0::2], values[1::2]
                shapes.append((owner, layer, (min(xs), min(ys), max(xs), max(ys)), number))
    return size, pins, supplies, shapes, header


def way_out(rect, die):
    """The pin shape with the strip between it and the nearest edge of
    the die polygon that faces it across the shape's whole width."""
    x0, y0, x1, y1 = rect
    best = None
    for (ax, ay), (bx, by) in zip(die, die[1:] + die[:1]):
        if ax == bx and min(ay, by) <= y0 and y1 <= max(ay, by):
            if ax <= x0:
                candidate = (x0 - ax, (ax, y0, x1, y1))
            elif ax >= x1:
                candidate = (ax - x1, (x0, y0, ax, y1))
            else:
                continue
        elif ay == by and min(ax, bx) <= x0 and x1 <= max(ax, bx):
            if ay <= y0:
                candidate = (y0 - ay, (x0, ay, x1, y1))
            elif ay >= y1:
                candidate = (ay - y1, (x0, y0, x1, ay))
            else:
                continue
        else:
            continue
        if best is None or candidate[0] < best[0]:
            best = candidate
    return best


# ======================================================================
# Checks
# ======================================================================

def check(lef_path, def_path, tolerance=1e-6):
    die, def_pins = read_def(def_path)
    size, lef_pins, supplies, shapes, header = read_lef(lef_path)
    faults = []

    if not any("Generated by" in line for line in header):
        faults.append("no header naming the generator")
    for line in open(lef_path):
        if re.search(r"(^|[\s\"'(])/(work|var|tmp|opt|root|home)/", line):
            faults.append("machine path: %s" % line.strip())
            break

    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    box = (min(xs), min(ys), max(xs), max(ys))
    if size is None or abs(size[0] - (box[2] - box[0])) > tolerance or abs(size[1] - (box[3] - box[1])) > tolerance:
        faults.append("SIZE %s is not the die's bounding box %.3f x %.3f" % (size, box[2] - box[0], box[3] - box[1]))

    for owner, layer, rect, number in shapes:
        spill = outside_area(rect, die)
        if spill > tolerance:
            faults.append("line %d: %s on %s (%.3f %.3f %.3f %.3f) has %.4f um2 outside the outline"
                          % (number, owner, layer, *rect, spill))

    overlap = [rect for owner, layer, rect, _ in shapes if owner == "OBS" and layer == "OVERLAP"]
    if not overlap:
        faults.append("no OVERLAP obstruction")
    else:
        covered = sum((r[2] - r[0]) * (r[3] - r[1]) for r in overlap)
        for index, first in enumerate(overlap):
            for second in overlap[index + 1:]:
                width = min(first[2], second[2]) - max(first[0], second[0])
                height = min(first[3], second[3]) - max(first[1], second[1])
                if width > tolerance and height > tolerance:
                    faults.append("OVERLAP rectangles %s and %s overlap" % (first, second))
        if abs(covered - shoelace(die)) > tolerance:
            faults.append("OVERLAP rectangles cover %.4f um2 of an outline of %.4f um2" % (covered, shoelace(die)))

    blockages = {}
    for owner, layer, rect, _ in shapes:
        if owner == "OBS":
            blockages.setdefault(layer, []).append(rect)
    for owner, layer, rect, number in shapes:
        if owner == "OBS" or owner in supplies:
            continue
        found = way_out(rect, die)
        if found is None:
            faults.append("line %d: %s on %s faces no edge of the outline" % (number, owner, layer))
            continue
        x0, y0, x1, y1 = found[1]
        for other in blockages.get(layer, []):
            if min(x1, other[2]) - max(x0, other[0]) > tolerance and min(y1, other[3]) - max(y0, other[1]) > tolerance:
                faults.append("line %d: %s on %s is blocked on its way to the edge by OBS (%.3f %.3f %.3f %.3f)"
                              % (number, owner, layer, *other))
                break

    if lef_pins != def_pins:
        faults.append("pins only in the LEF: %s; only in the DEF: %s"
                      % (" ".join(sorted(lef_pins - def_pins)) or "none", " ".join(sorted(def_pins - lef_pins)) or "none"))
    return faults, len(shapes), len(overlap)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    try:
        faults, count, overlap = check(args.lef, args.def_file)
    except (Fault, OSError, ValueError, IndexError) as error:
        print("lef_check: FAIL %s" % error)
        return 1
    for fault in faults[:20]:
        print("lef_check: %s" % fault)
    if len(faults) > 20:
        print("lef_check: and %d more" % (len(faults) - 20))
    verdict = "FAIL" if faults else "PASS"
    print("lef_check: %s %s, %d shapes, %d OVERLAP rectangles, %d faults"
          % (verdict, args.lef, count, overlap, len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
