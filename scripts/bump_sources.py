#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bump_sources.py  IR feed points at the chip's supply bumps
# ----------------------------------------------------------------------
"""Writes the [power] sources of the sign-off configuration: for each
supply bump over the block, points on its own rail's M9 strap under the
bump's pad. The bump array and the straps come from the layout DEF."""

import argparse
import re
import sys

BUMP_PITCH = 43.2
BUMP_PAD = 16.0
POINT_STEP = 3.6
BEGIN = "# bump feed points, written by scripts/bump_sources.py"
END = "# end of bump feed points"


class Fault(Exception):
    pass


# ======================================================================
# Layout
# ======================================================================

def read_straps(path):
    """Die outline and the M9 pin shapes of VDD and VSS, in um."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", text)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and pins):
        raise Fault("%s: no units, die area or pins" % path)
    scale = float(units.group(1))
    corners = [(int(x) / scale, int(y) / scale)
               for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    straps = {}
    for block in re.split(r"\n\s*- ", pins.group(1)):
        name = block.split()[0] if block.split() else ""
        if name not in ("VDD", "VSS"):
            continue
        place = re.search(r"FIXED \( (-?\d+) (-?\d+) \) N", block)
        if not place:
            raise Fault("%s: supply pin %s is not placed facing north" % (path, name))
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        for xl, yl, xh, yh in re.findall(
                r"LAYER M9 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            straps.setdefault(name, []).append(
                ((origin_x + int(xl)) / scale, (origin_y + int(yl)) / scale,
                 (origin_x + int(xh)) / scale, (origin_y + int(yh)) / scale))
    for name in ("VDD", "VSS"):
        if not straps.get(name):
            raise Fault("%s: no M9 pin shapes on %s" % (path, name))
    return corners, straps


# ======================================================================
# Bumps
# ======================================================================

def bump_array(corners, straps):
    """Bump centres over the block on a square grid, VDD and VSS in a
    checkerboard. Columns sit between a VDD and a VSS strap of one pair,
    so that each pad covers straps of either rail."""
    width = max(x for x, _ in corners)
    height = max(y for _, y in corners)
    vdd = sorted((xl + xh) / 2 for xl, _, xh, _ in straps["VDD"])
    vss = sorted((xl + xh) / 2 for xl, _, xh, _ in straps["VSS"])
    pairs = sorted((x + min(vss, key=lambda v: abs(v - x))) / 2 for x in vdd)
    first = pairs[-1]
    columns = [x for x in pairs if abs(round((first - x) / BUMP_PITCH) * BUMP_PITCH - (first - x)) < 0.01]
    # rows half a pitch off the notch's upper edge
    start = (height / 2 + BUMP_PITCH / 2) % BUMP_PITCH
    rows = [round(start + k * BUMP_PITCH, 3) for k in range(int((height - start) // BUMP_PITCH) + 1)]
    bumps = []
    for i, x in enumerate(sorted(columns)):
        for j, y in enumerate(sorted(rows)):
            if inside(corners, x, y):
                bumps.append(("VDD" if (i + j) % 2 == 0 else "VSS", round(x, 3), y))
    return bumps


def inside(corners, x, y):
    """Point in the outline polygon, by ray casting."""
    result = False
    for (x1, y1), (x2, y2) in zip(corners, corners[1:] + corners[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            result = not result
    return result


def feed_points(bumps, straps):
    """Points on the bump's own rail under its pad, one every POINT_STEP
    along each of its rail's straps that the pad covers whole."""
    points = []
    for net, x, y in bumps:
        under = [box for box in straps[net] if box[0] >= x - BUMP_PAD / 2 and box[2] <= x + BUMP_PAD / 2]
        if not under:
            raise Fault("bump %s at (%.2f, %.2f) covers no strap of its rail" % (net, x, y))
        steps = int(BUMP_PAD / 2 // POINT_STEP)
        for xl, yl, xh, yh in under:
            centre = round((xl + xh) / 2, 3)
            for k in range(-steps, steps + 1):
                point_y = round(y + k * POINT_STEP, 3)
                if yl < point_y < yh:
                    points.append((net, centre, point_y))
    return points


# ======================================================================
# Configuration
# ======================================================================

def sources_text(points):
    lines = [BEGIN]
    for net in ("VDD", "VSS"):
        entries = ['["M9", %.3f, %.3f]' % (x, y) for name, x, y in points if name == net]
        lines.append("sources.%s = [" % net)
        lines += ["  %s," % ", ".join(entries[i:i + 3]) for i in range(0, len(entries), 3)]
        lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="DEF with the supply pins")
    parser.add_argument("--config", required=True, help="sign-off configuration to update")
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs")
    arguments = parser.parse_args()

    try:
        corners, straps = read_straps(arguments.layout)
        bumps = bump_array(corners, straps)
        points = feed_points(bumps, straps)
    except Fault as fault:
        print("bump sources: %s" % fault)
        return 1
    for net in ("VDD", "VSS"):
        count = sum(1 for name, _, _ in bumps if name == net)
        print("%s: %d bumps, %d feed points" % (net, count, sum(1 for name, _, _ in points if name == net)))
        if count == 0:
            print("bump sources: no %s bump over the block" % net)
            return 1

    with open(arguments.config) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        print("bump sources: %s has no generated block" % arguments.config)
        return 1
    updated = pattern.sub(lambda _: sources_text(points), text)
    if arguments.check:
        if updated != text:
            print("bump sources: %s is out of date" % arguments.config)
            return 1
        return 0
    with open(arguments.config, "w") as handle:
        handle.write(updated)
    return 0


if __name__ == "__main__":
    sys.exit(main())
