#!/usr/bin/env python3
# ----------------------------------------------------------------------
# floorplan_check.py  Layout held to the floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

TONE_EDGE_PORTS = re.compile(r"^(tone_\w+|clk|rst_n)(\[\d+\])?$")
LEFT_EDGE_PORTS = re.compile(r"^(report_\w+|p\w+|irq|scan_\w+|test_mode)(\[\d+\])?$")
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
GRID_ONLY_LAYERS = {"M8", "M9"}
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFF[HL]Q")
CLOCK_THROUGH = {"GCLK": "CLK", "Y": "A"}

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_logic import (CELL_FUNCTIONS, MUX_DEPTH, SHIFT_PORTS, TIE_VALUES,  # noqa: E402
                        cell_base, combine, invert)




# ----------------------------------------------------------------------
# Settings and views
# ----------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for match in re.finditer(r"^export\s+(\w+)\s*\??=\s*(.*)$", text, re.M):
        settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef(paths):
    sizes, outputs, pin_sides = {}, collections.defaultdict(set), {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "RECT" and macro and pin and pin not in ("VDD", "VSS"):
                    if macro.startswith("fakeram") and float(words[1]) == 0.0:
                        pin_sides[macro] = "left"
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, outputs, pin_sides


class Def:
    """Rows, components, pins, nets and wires of one DEF file."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA(.*?);", text, re.S).group(1)
        points = [float(value) / self.units for value in re.findall(r"-?\d+", die)]
        self.die = list(zip(points[0::2], points[1::2]))
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x, y, count_x * step_x, max(count_y * step_y, 1), step_x))
        self.components = {}
        self.pins = {}
        self.nets = collections.defaultdict(list)
        self.wires = []
        self.special = []
        self._sections(text)

    def section(self, text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    def _sections(self, text):
        for statement in self.section(text, "COMPONENTS").split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            self.components[name] = (master, place)

        for statement in self.section(text, "PINS").split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            net = words[words.index("NET") + 1] if "NET" in words else name
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(words[index + 2]), int(words[index + 3]))
            self.pins[name] = (net, layer, place)
            self.nets[net].append(("PIN", name))

        for statement in self.section(text, "NETS").split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            net = words[1]
            index = 2
            while index < len(words) and words[index] == "(":
                owner, pin = words[index + 1], words[index + 2]
                if owner != "PIN":
                    self.nets[net].append((owner, pin))
                index = words.index(")", index) + 1
            self.wires.extend((net, layer, box) for layer, box in route_boxes(words[index:]))

        for statement in self.section(text, "SPECIALNETS").split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            self.special.extend((words[1], layer, box) for layer, box in route_boxes(words))


def route_boxes(words):
    """Yields (layer, box) for each wire segment of a routing statement."""
    layer, previous = None, None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer, previous = words[index + 1], None
            index += 2
            continue
        if word == "(" and layer:
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) >= 2:
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None:
                    yield layer, (min(x, previous[0]), min(y, previous[1]), max(x, previous[0]), max(y, previous[1]))
                else:
                    yield layer, (x, y, x, y)
                previous = (x, y)
            index = end + 1
            continue
        if word == "RECT" and words[index + 1] == "(":
            values = [int(value) for value in words[index + 2:index + 6]]
            base = previous or (0, 0)
            yield layer, (base[0] + values[0], base[1] + values[1], base[0] + values[2], base[1] + values[3])
            index += 7
            continue
        if word == "RECT" and layer is None:
            index += 1
            continue
        index += 1


def overlaps(box, region):
    return box[0] < region[2] and box[2] > region[0] and box[1] < region[3] and box[3] > region[1]


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.misses = 0

    def check(self, name, passed, detail):
        print("%-4s %-22s %s" % ("ok" if passed else "MISS", name, detail))
        if not passed:
            self.misses += 1


def cell_area(design, sizes, masters_only=None):
    cells = macros = 0.0
    for master, _ in design.components.values():
        if master not in sizes:
            raise SystemExit("no LEF size for %s" % master)
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macros += width * height
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            cells += width * height
    return cells, macros


def macro_box(design, sizes, name):
    master, (x, y, orient) = design.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / design.units, y / design.units, x / design.units + width, y / design.units + height)


def pin_side(orient, lef_side):
    flipped = orient in ("FN", "S")
    if lef_side == "left":
        return "right" if flipped else "left"
    return lef_side


def trace_clock(design, outputs, net):
    """Port at the root of a clock net, through gates, buffers and inverters."""
    for _ in range(64):
        driver = None
        for owner, pin in design.nets.get(net, []):
            if owner == "PIN":
                return pin
            if pin in outputs.get(design.components[owner][0], ()):
                driver = (owner, pin)
        if driver is None or driver[1] not in CLOCK_THROUGH:
            return None
        net = design.pin_nets[driver[0]].get(CLOCK_THROUGH[driver[1]])
    return None


def reaches_port(design, net, port):
    """True when a net reaches a port, through port buffers."""
    for _ in range(4):
        members = design.nets.get(net, [])
        if any(owner == "PIN" and pin == port for owner, pin in members):
            return True
        buffers = [owner for owner, pin in members
                   if owner != "PIN" and pin == "A" and design.components[owner][0].startswith("BUF")]
        if len(buffers) != 1:
            return False
        net = design.pin_nets[buffers[0]].get("Y")
    return False


def driven_by_port(design, outputs, net, port):
    """True when a net follows a port, through buffers and pairs of
    inverters."""
    inverted = False
    for _ in range(64):
        members = design.nets.get(net, [])
        if any(owner == "PIN" and pin == port for owner, pin in members):
            return not inverted
        drivers = [owner for owner, pin in members
                   if owner != "PIN" and pin in outputs.get(design.components[owner][0], ())]
        if len(drivers) != 1 or not design.components[drivers[0]][0].startswith(("BUF", "HB", "INV")):
            return False
        if design.components[drivers[0]][0].startswith("INV"):
            inverted = not inverted
        net = design.pin_nets[drivers[0]].get("A")
    return False


def index_drivers(design, outputs):
    """Driver (instance, pin) of each net, or ("PIN", port) for an input port."""
    design.drivers = {}
    for net, members in design.nets.items():
        for owner, pin in members:
            if owner == "PIN":
                design.drivers.setdefault(net, (owner, pin))
            elif pin in outputs.get(design.components[owner][0], ()):
                design.drivers[net] = (owner, pin)


def through_buffers(design, net):
    """Walks back over buffers and inverters; returns the net and the inversions."""
    inversions = 0
    for _ in range(10000):
        driver = design.drivers.get(net)
        if driver is None or driver[0] == "PIN":
            return net, inversions
        master = design.components[driver[0]][0]
        if not master.startswith(("BUF", "HB", "INV")):
            return net, inversions
        inversions += master.startswith("INV")
        net = design.pin_nets[driver[0]].get("A")
    raise SystemExit("buffer loop at net %s" % net)


def shift_value(design, net, notes, depth=MUX_DEPTH):
    """Value of a net with scan_en and test_mode at 1: ("constant", level),
    ("net", net, inversions) or ("mixed", nets). Notes collect why a net
    was left unknown."""
    if net is None:
        notes["open input"] = "unconnected"
        return ("mixed", frozenset(["open input"]))
    root, inversions = through_buffers(design, net)
    driver = design.drivers.get(root)
    if driver is None:
        notes[root] = "undriven"
        return ("net", root, inversions % 2)
    owner, pin = driver
    if owner == "PIN":
        if pin in SHIFT_PORTS:
            notes.setdefault("shift ports", set()).add(pin)
            return ("constant", 1 - inversions % 2)
        notes[root] = "port"
        return ("net", root, inversions % 2)
    master = design.components[owner][0]
    base = cell_base(master)
    if base in TIE_VALUES:
        return invert(("constant", TIE_VALUES[base]), inversions)
    if base not in CELL_FUNCTIONS:
        sequential = master.startswith(("SDF", "DFF", "DLL", "DHL", "ICG"))
        notes[root] = "%s %s%s" % (owner, master, "" if sequential else ", no function in the table")
        return ("net", root, inversions % 2)
    if depth == 0:
        notes[root] = "%s %s, past %d cells" % (owner, master, MUX_DEPTH)
        return ("net", root, inversions % 2)
    pins, function = CELL_FUNCTIONS[base]
    inputs = {name: shift_value(design, design.pin_nets[owner].get(name), notes, depth - 1) for name in pins}
    return invert(combine(pins, function, inputs), inversions)


def scan_muxes(design):
    """Plain flops whose D in shift is one net through a gate multiplexer on
    scan_en, by that net, and the plain flops refused, by each net of D."""
    muxed, refused = collections.defaultdict(list), collections.defaultdict(list)
    for name, (master, _) in design.components.items():
        if not PLAIN_FLOP.match(master):
            continue
        notes = {}
        value = shift_value(design, design.pin_nets[name].get("D"), notes)
        if value[0] == "constant":
            continue
        if value[0] == "net" and "scan_en" in notes.get("shift ports", ()):
            muxed[value[1]].append(name)
            continue
        support = sorted(value[1]) if value[0] == "mixed" else [value[1]]
        for net in support:
            refused[net].append((name, support, notes))
    return muxed, refused


def refusal(net, name, support, notes):
    if support == [net]:
        return "%s D follows the chain in shift with no scan_en in its cone" % name
    others = [other for other in support if other != net]
    return "%s D in shift depends on %d nets besides the chain, such as %s" % (
        name, len(others), ", ".join("%s (%s)" % (other, notes.get(other, "?")) for other in others[:3]))


def next_scan_step(design, net, chain, muxed=None):
    """Next SI pin, lockup latch, gate-muxed plain flop or output gate behind
    a net, through buffers and inverters."""
    found, frontier = [], [net]
    for _ in range(16):
        following = []
        for current in frontier:
            found.extend((owner, "muxed") for owner in (muxed or {}).get(current, ()))
            for owner, pin in design.nets.get(current, []):
                if owner == "PIN":
                    continue
                master = design.components[owner][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((owner, "flop"))
                elif master.startswith("DLL") and pin == "D":
                    found.append((owner, "lockup"))
                elif master.startswith("AND2") and reaches_port(design, design.pin_nets[owner].get("Y"),
                                                                "scan_out[%d]" % chain):
                    found.append((owner, "end"))
                elif master.startswith(("BUF", "HB", "INV")) and pin == "A":
                    following.append(design.pin_nets[owner].get("Y"))
        if found:
            return found
        frontier = [name for name in following if name]
        if not frontier:
            break
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--start", required=True, help="DEF of the floorplan after the scan swap")
    parser.add_argument("--placed", required=True, help="DEF of the placed or routed design")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")
    lefs = [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
    lefs += [platform + "/lef/fakeram7_256x32.lef", platform + "/lef/fakeram_256x64.lef"]
    sizes, outputs, lef_pin_sides = read_lef(lefs)

    height = float(settings["OUTLINE_HEIGHT"])
    width = 2.0 * height
    margin = float(settings["CORE_MARGIN"])
    notch = (width / 2.0, 0.0, width, height / 2.0)
    core_area = (width - 2 * margin) * (height - 2 * margin) - width * height / 4.0
    report = Report()

    # Outline and starting utilization
    start = Def(arguments.start)
    placed = Def(arguments.placed)
    outline = [(0.0, 0.0), (width / 2, 0.0), (width / 2, height / 2), (width, height / 2), (width, height), (0.0, height)]
    die = sorted((round(x, 3), round(y, 3)) for x, y in placed.die)
    report.check("outline", die == sorted((round(x, 3), round(y, 3)) for x, y in outline),
                 "L of %.2f x %.2f um with a %.2f x %.2f um notch" % (width, height, width / 2, height / 2))
    cells, macros = cell_area(start, sizes)
    utilization = 100.0 * (cells + macros) / core_area
    report.check("utilization", abs(utilization - 63.0) <= 1.5,
                 "%.1f %% at the start (cells %.0f um2, macros %.0f um2, L core %.0f um2), target 63 %%"
                 % (utilization, cells, macros, core_area))

    # Keep-out of the notch
    units = placed.units
    notch_dbu = tuple(value * units for value in notch)
    rows_in = sum(1 for x, y, w, h, _ in placed.rows if overlaps((x, y, x + w, y + h), notch_dbu))
    report.check("notch rows", rows_in == 0, "%d rows in the notch" % rows_in)
    cells_in = []
    for name, (master, place) in placed.components.items():
        if place is None:
            continue
        w, h = sizes[master]
        box = (place[0], place[1], place[0] + w * units, place[1] + h * units)
        if overlaps(box, notch_dbu):
            cells_in.append(name)
    report.check("notch cells", not cells_in, "%d cells in the notch %s" % (len(cells_in), cells_in[:3]))
    wires_in = [net for net, _, box in placed.wires if overlaps(box, notch_dbu)]
    report.check("notch wires", not wires_in, "%d wire segments in the notch %s" % (len(wires_in), wires_in[:3]))
    straps_in = [net for net, _, box in placed.special if overlaps(box, notch_dbu)]
    report.check("notch straps", not straps_in, "%d supply segments in the notch" % len(straps_in))

    # Pin sides
    wrong = []
    for name, (_, layer, place) in placed.pins.items():
        if place is None:
            wrong.append(name + " unplaced")
            continue
        x, y = place[0] / units, place[1] / units
        if name in ("VDD", "VSS"):
            continue
        if TONE_EDGE_PORTS.match(name):
            if not (width / 2 <= x <= width and height / 2 <= y <= height / 2 + 1.0):
                wrong.append("%s at (%.2f, %.2f)" % (name, x, y))
        elif LEFT_EDGE_PORTS.match(name):
            if x > 1.0:
                wrong.append("%s at (%.2f, %.2f)" % (name, x, y))
        else:
            wrong.append(name + " has no side")
    report.check("pin sides", not wrong, "%d pins off their edge %s" % (len(wrong), wrong[:4]))

    # Macro orientation: the pin edge faces open rows or a facing macro's
    # pins, with room for the hold buffers.
    front = float(settings["MACRO_FRONT"])
    macro_names = [name for name, (master, _) in placed.components.items() if master.startswith("fakeram")]
    boxes = {name: macro_box(placed, sizes, name) for name in macro_names}
    blocked = []
    for name in macro_names:
        master, (_, _, orient) = placed.components[name]
        if orient not in ("N", "FN", "S", "FS"):
            blocked.append(name + " turned " + orient)
            continue
        side = pin_side(orient, lef_pin_sides.get(master, "left"))
        left, bottom, right, top = boxes[name]
        edge = left if side == "left" else right
        room = (edge - margin) if side == "left" else (width - margin - edge)
        for other, box in boxes.items():
            if other == name or box[3] <= bottom or box[1] >= top:
                continue
            if side == "left" and box[2] <= left:
                room = min(room, left - box[2])
            if side == "right" and box[0] >= right:
                room = min(room, box[0] - right)
        if room < front:
            blocked.append("%s faces %.1f um" % (name, room))
    report.check("macro orientation", not blocked and len(macro_names) == 16,
                 "%d macros, %d with pins not facing %.1f um of logic %s" % (len(macro_names), len(blocked), front, blocked[:3]))

    # Routing layers
    signal_layers = collections.Counter(layer for _, layer, _ in placed.wires)
    bad_signal = {layer: count for layer, count in signal_layers.items() if layer not in SIGNAL_LAYERS}
    report.check("signal layers", not bad_signal and bool(signal_layers) or not placed.wires,
                 "signal segments by layer %s" % dict(sorted(signal_layers.items())))
    grid_nets = {net for net, layer, _ in placed.special if layer in GRID_ONLY_LAYERS}
    report.check("grid layers", grid_nets <= {"VDD", "VSS"} and bool(grid_nets),
                 "nets on M8 and M9: %s" % sorted(grid_nets))

    # Scan chains
    placed.pin_nets = collections.defaultdict(dict)
    for net, members in placed.nets.items():
        for owner, pin in members:
            if owner != "PIN":
                placed.pin_nets[owner][pin] = net
    index_drivers(placed, outputs)
    muxed, refused = scan_muxes(placed)
    chains = int(settings["SCAN_CHAINS"])
    lengths, problems, seen = [], [], set()
    for chain in range(chains):
        net = placed.pins.get("scan_in[%d]" % chain, (None,))[0]
        length, domain, lockups, last = 0, None, 0, None
        for _ in range(100000):
            steps = next_scan_step(placed, net, chain, muxed)
            if len(steps) != 1:
                root = through_buffers(placed, net)[0]
                reasons = [refusal(root, *entry) for entry in refused.get(root, [])] if not steps else []
                problems.append("chain %d has %d ways on after %d flops%s" % (
                    chain, len(steps), length, "".join(", " + reason for reason in reasons[:2])))
                break
            owner, kind = steps[0]
            if kind == "end":
                break
            if kind == "lockup":
                lockups += 1
                net = placed.pin_nets[owner].get("Q")
                continue
            clock = trace_clock(placed, outputs, placed.pin_nets[owner].get("CLK"))
            if domain is not None and clock != domain and lockups == 0:
                problems.append("chain %d changes clock at %s without a lockup latch" % (chain, owner))
            domain, lockups, last = clock, 0, owner
            length += 1
            if kind == "flop":
                seen.add(owner)
                net = placed.pin_nets[owner].get("QN")
            else:
                net = placed.pin_nets[owner].get("QN", placed.pin_nets[owner].get("Q"))
        if last and "sync_first" in last:
            problems.append("chain %d ends on %s" % (chain, last))
        lengths.append(length)
    flops = sum(1 for master, _ in placed.components.values() if SCAN_FLOP.match(master))
    if len(seen) != flops:
        problems.append("%d of %d scan flops are in no chain" % (flops - len(seen), flops))
    spread = (max(lengths) - min(lengths)) / max(min(lengths), 1)
    report.check("scan chains", len(lengths) == chains and not problems and spread <= float(settings["SCAN_BALANCE"]),
                 "%d chains of %d to %d flops (spread %.1f %%) %s"
                 % (len(lengths), min(lengths), max(lengths), 100 * spread, problems[:3]))

    # Clock gates open during shift
    gates = [name for name, (master, _) in placed.components.items() if master.startswith("ICG")]
    closed = [name for name in gates
              if not driven_by_port(placed, outputs, placed.pin_nets[name].get("SE"), "scan_en")]
    report.check("gate test enables", bool(gates) and not closed,
                 "%d of %d clock gates without scan_en on SE %s" % (len(closed), len(gates), closed[:3]))

    print("%d misses" % report.misses)
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
