#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_pool_check.py  Placement and ties of the spare-cell pool
# ----------------------------------------------------------------------

import argparse
import collections
import csv
import os
import re
import sys
import traceback

SPARE_MASTERS = {
    "dff":   "DFFHQNx1_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2":  "NOR2x1_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L",
    "oai21": "OAI21x1_ASAP7_75t_L",
    "ao22":  "AO22x1_ASAP7_75t_L",
    "xor2":  "XOR2xp5_ASAP7_75t_L",
    "inv":   "INVx1_ASAP7_75t_L",
    "buf":   "BUFx2_ASAP7_75t_L",
}
DEFAULT_CELLS = {"dff": 2, "nand2": 3, "nor2": 3, "aoi21": 2, "oai21": 2,
                 "ao22": 2, "xor2": 1, "inv": 2, "buf": 2, "tie": 1}
KINDS = list(SPARE_MASTERS) + ["tie"]
PLAN_KINDS = ("grid", "channel", "reach")

SPARE_NAME = re.compile(r"^spare_(\d{2,})_(?:(tie)|([a-z0-9]+)_(\d+))$")
TIE_MASTER = re.compile(r"^TIELOx1_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDF")
MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|HB|INV)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PORTS = ("clk", "pclk")

LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x32.lef", "fakeram_256x64.lef"]
LISTED = 20


# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

class Faults:
    def __init__(self):
        self.items = collections.OrderedDict()

    def add(self, category, text):
        self.items.setdefault(category, []).append(text)

    def count(self):
        return sum(len(texts) for texts in self.items.values())

    def print(self):
        for category, texts in self.items.items():
            for text in texts[:LISTED]:
                print("FAIL %-14s %s" % (category, text))
            if len(texts) > LISTED:
                print("FAIL %-14s ... and %d more" % (category, len(texts) - LISTED))


def title(text):
    print()
    print("-" * 70)
    print(text)
    print("-" * 70)


# ----------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------

def read_lef(paths, faults):
    sizes, inputs, outputs = {}, collections.defaultdict(list), collections.defaultdict(list)
    for path in paths:
        if not os.path.isfile(path):
            faults.add("input", "LEF %s not found" % path)
            continue
        macro = pin = direction = use = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                    sizes.setdefault(macro, (float(words[1]), float(words[3])))
                elif words[0] == "PIN" and len(words) > 1:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        if direction == "INPUT":
                            inputs[macro].append(pin)
                        elif direction == "OUTPUT":
                            outputs[macro].append(pin)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, inputs, outputs


# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

class Layout:
    """Components and net connections of one DEF, read in one pass."""

    def __init__(self, path, faults):
        self.units = None
        self.components = {}
        self.nets = {}
        self.pin_net = {}
        self.spare_pins = collections.defaultdict(list)
        self.declared = {}
        self.read = {"COMPONENTS": 0, "NETS": 0}
        self._read(path, faults)

    def _read(self, path, faults):
        section = None
        statement = []
        net = None
        routing = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if section is None:
                    words = line.split()
                    if len(words) >= 4 and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = float(words[3])
                    elif len(words) >= 2 and words[0] in self.read:
                        section = words[0]
                        self.declared[section] = int(words[1])
                    continue
                if line.strip() == "END " + section:
                    section = None
                    continue

                # Components, one statement at a time
                if section == "COMPONENTS":
                    statement.append(line)
                    if ";" in line:
                        self._component(" ".join(statement).split(), number, faults)
                        statement = []
                    continue

                # Net connections, skipping the routing. Connections of a
                # SUBNET are not read, so one is refused.
                if routing:
                    if "SUBNET" in line:
                        faults.add("parse", "line %d: SUBNET not supported" % number)
                    if ";" in line:
                        routing = False
                    continue
                words = line.split()
                index = 0
                if words and words[0] == "-":
                    if len(words) < 2:
                        faults.add("parse", "line %d: net without a name" % number)
                        continue
                    net = words[1]
                    self.nets[net] = []
                    self.read["NETS"] += 1
                    index = 2
                elif words and net is None:
                    faults.add("parse", "line %d: not understood in NETS" % number)
                    continue
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        try:
                            end = words.index(")", index)
                        except ValueError:
                            faults.add("parse", "line %d: open connection in net %s" % (number, net))
                            break
                        if end - index < 3:
                            faults.add("parse", "line %d: short connection in net %s" % (number, net))
                        else:
                            self._connect(net, words[index + 1], words[index + 2], number, faults)
                        index = end + 1
                    elif word == ";":
                        net = None
                        break
                    elif word == "+":
                        if "SUBNET" in words[index:]:
                            faults.add("parse", "line %d: SUBNET not supported" % number)
                        if ";" not in words[index:]:
                            routing = True
                        net = None
                        break
                    else:
                        faults.add("parse", "line %d: token %s not understood in net %s" % (number, word, net))
                        break
        if self.units is None:
            faults.add("parse", "no UNITS DISTANCE MICRONS in %s" % path)
        for name in self.read:
            if name not in self.declared:
                faults.add("parse", "no %s section in %s" % (name, path))
            elif section == name:
                faults.add("parse", "%s section of %s has no END" % (name, path))
            elif self.declared[name] != self.read[name]:
                faults.add("parse", "%s declares %d statements, %d read"
                           % (name, self.declared[name], self.read[name]))

    def _component(self, words, number, faults):
        if len(words) < 4 or words[0] != "-":
            faults.add("parse", "line %d: component not understood" % number)
            return
        self.read["COMPONENTS"] += 1
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                try:
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                except (IndexError, ValueError):
                    faults.add("parse", "line %d: placement of %s not understood" % (number, words[1]))
                break
        self.components[words[1]] = (words[2], place)

    def _connect(self, net, owner, pin, number, faults):
        if owner == "*":
            faults.add("parse", "line %d: wildcard connection in net %s" % (number, net))
            return
        self.nets[net].append((owner, pin))
        if owner != "PIN":
            self.pin_net[(owner, pin)] = net
            if owner.startswith("spare_"):
                self.spare_pins[(owner, pin)].append(net)

    def centre(self, name, sizes):
        """Centre of a placed component in um, None when unplaced or unknown."""
        master, place = self.components[name]
        if place is None or master not in sizes:
            return None
        width, height = sizes[master]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (place[0] / self.units + width / 2.0, place[1] / self.units + height / 2.0)

    def box(self, name, sizes):
        master, place = self.components[name]
        if place is None or master not in sizes:
            return None
        width, height = sizes[master]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = place[0] / self.units, place[1] / self.units
        return (x, y, x + width, y + height)


# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

def read_plan(path, faults):
    plan, cells = collections.OrderedDict(), None
    if not os.path.isfile(path):
        faults.add("input", "plan %s not found" % path)
        return plan, dict(DEFAULT_CELLS)
    with open(path, newline="") as handle:
        lines = handle.read().splitlines()

    # Composition line
    rows = []
    for number, line in enumerate(lines, 1):
        bare = line.strip().lstrip("#").strip()
        if re.match(r"^cells\b", bare):
            pairs = re.findall(r"([A-Za-z0-9]+)\s*[=:]\s*(\d+)", bare[len("cells"):])
            if not pairs:
                faults.add("plan", "line %d: cells line not understood" % number)
                continue
            cells = {}
            for kind, count in pairs:
                if kind not in KINDS:
                    faults.add("plan", "line %d: unknown cell kind %s" % (number, kind))
                cells[kind] = int(count)
            cells.setdefault("tie", 1)
        elif line.strip() and not line.lstrip().startswith("#"):
            rows.append((number, line))
    if cells is None:
        cells = dict(DEFAULT_CELLS)

    # Group rows
    if not rows:
        faults.add("plan", "%s has no header and no rows" % path)
        return plan, cells
    header = [word.strip() for word in next(csv.reader([rows[0][1]]))]
    missing = [name for name in ("group", "kind", "x_um", "y_um") if name not in header]
    if missing:
        faults.add("plan", "header lacks %s" % ", ".join(missing))
        return plan, cells
    for number, line in rows[1:]:
        values = dict(zip(header, (word.strip() for word in next(csv.reader([line])))))
        try:
            group = int(values["group"])
            position = (float(values["x_um"]), float(values["y_um"]))
        except (KeyError, ValueError):
            faults.add("plan", "line %d not understood: %s" % (number, line.strip()))
            continue
        kind = values.get("kind", "")
        if kind not in PLAN_KINDS:
            faults.add("plan", "line %d: group %02d has kind %s" % (number, group, kind or "none"))
        if group in plan:
            faults.add("plan", "line %d: group %02d planned twice" % (number, group))
        plan[group] = (kind, position)
    if not plan:
        faults.add("plan", "%s has no group rows" % path)
    return plan, cells


# ----------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------

def read_used(path, faults):
    """Spare names a metal revision uses, with their line numbers."""
    used = collections.OrderedDict()
    if not os.path.isfile(path):
        faults.add("input", "used list %s not found" % path)
        return used
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 1:
                faults.add("used", "line %d of the used list not understood: %s" % (number, line.strip()))
                continue
            if words[0] in used:
                faults.add("used", "line %d: %s listed again, first on line %d" % (number, words[0], used[words[0]]))
                continue
            used[words[0]] = number
    return used


# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

def clock_nets(layout):
    """Clock root and driver of every net reached from a clock port
    through buffers, inverters and clock gates."""
    owner_of = {}
    frontier = []
    for net, members in layout.nets.items():
        for owner, pin in members:
            if owner == "PIN" and pin in CLOCK_PORTS:
                owner_of[net] = (pin, None)
                frontier.append(net)
    while frontier:
        following = []
        for net in frontier:
            clock = owner_of[net][0]
            for owner, pin in layout.nets[net]:
                if owner == "PIN" or owner not in layout.components:
                    continue
                master = layout.components[owner][0]
                if BUFFER.match(master) and pin == "A":
                    output = layout.pin_net.get((owner, "Y"))
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    output = layout.pin_net.get((owner, "GCLK"))
                else:
                    continue
                if output and output not in owner_of:
                    owner_of[output] = (clock, owner)
                    following.append(output)
        frontier = following
    return owner_of


def clock_leaves(layout, owner_of, sizes):
    """Per clock, the leaf nets with their driver centre and register centres."""
    leaves = {clock: [] for clock in CLOCK_PORTS}
    for net, (clock, driver) in owner_of.items():
        registers = []
        for owner, pin in layout.nets[net]:
            if owner == "PIN" or owner.startswith("spare_") or pin != "CLK":
                continue
            if REGISTER.match(layout.components.get(owner, ("",))[0]):
                point = layout.centre(owner, sizes)
                if point:
                    registers.append(point)
        if registers:
            point = layout.centre(driver, sizes) if driver else None
            leaves[clock].append((net, driver, point, registers))
    return leaves


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def used_pins(layout, name, kind, master, inputs, outputs, tie_net, owner_of, used_rows, faults):
    """Pins of a spare that a metal revision uses; its row goes to used_rows."""
    group = int(SPARE_NAME.match(name).group(1))
    signals, driven = [], []

    # Inputs
    # Only the clock pin of a used flop may join a clock tree. Inputs left
    # on the tie net are allowed, since a revision can use part of a gate.
    for pin in inputs.get(master, []):
        nets = layout.spare_pins.get((name, pin), [])
        if not nets:
            faults.add("tie", "%s %s is not connected" % (name, pin))
        elif len(nets) > 1:
            faults.add("used", "%s %s is on %d nets: %s" % (name, pin, len(nets), " ".join(nets)))
        for net in nets:
            if net in owner_of and not (kind == "dff" and pin == "CLK"):
                faults.add("clock", "%s %s is on net %s of clock %s" % (name, pin, net, owner_of[net][0]))
            elif net != tie_net:
                signals.append("%s=%s" % (pin, net))
    if not signals:
        faults.add("used", "%s is listed as used and has no input off %s" % (name, tie_net))
    if kind == "dff" and layout.spare_pins.get((name, "CLK")) == [tie_net]:
        faults.add("used", "%s CLK is still on %s, so the flop never loads" % (name, tie_net))

    # Outputs
    for pin in outputs.get(master, []):
        nets = layout.spare_pins.get((name, pin), [])
        if not nets:
            faults.add("used", "%s %s is open, so the listed cell is not used" % (name, pin))
        for net in nets:
            loads = [member for member in layout.nets.get(net, []) if member != (name, pin)]
            if net == tie_net:
                faults.add("used", "%s %s drives the tie net %s" % (name, pin, tie_net))
            elif net in owner_of:
                faults.add("clock", "%s %s drives net %s of clock %s" % (name, pin, net, owner_of[net][0]))
            elif not loads:
                faults.add("used", "%s %s drives %s, which has nothing else on it" % (name, pin, net))
            else:
                driven.append("%s=%s" % (pin, net))

    # Pins the cell view does not list
    known = set(inputs.get(master, [])) | set(outputs.get(master, []))
    for owner, pin in layout.spare_pins:
        if owner == name and pin not in known:
            faults.add("open", "%s pin %s is on %s" % (name, pin, " ".join(layout.spare_pins[(name, pin)])))

    tied = [pin for pin in inputs.get(master, []) if layout.spare_pins.get((name, pin)) == [tie_net]]
    on_signals = " ".join(signal.split("=")[0] for signal in signals) or "-"
    outputs_to = " ".join(output.split("=")[1] for output in driven) or "-"
    print("%-22s %-22s used %-14s tied %-14s drives %s" % (name, master, on_signals, " ".join(tied) or "-", outputs_to))
    used_rows[name] = (group, kind, master, signals, driven)


def compare_base(path, layout, faults):
    """Every spare cell keeps its master, place and orientation from the
    base layout, and the pool neither gains nor loses a cell."""
    title("Against the base layout")
    if not os.path.isfile(path):
        faults.add("input", "base DEF %s not found" % path)
        return
    base = Layout(path, faults)
    if base.units is None or not base.components:
        faults.add("parse", "no components read from the base %s" % path)
        return
    if base.units != layout.units:
        faults.add("base", "the base has %g units per um, the layout %g" % (base.units, layout.units))
        return
    spares = sorted(name for name in base.components if name.startswith("spare_"))
    current = sorted(name for name in layout.components if name.startswith("spare_"))
    same = 0
    for name in sorted(set(current) - set(spares)):
        faults.add("base", "%s is not in the base layout" % name)
    for name in spares:
        if name not in layout.components:
            faults.add("base", "%s of the base layout is missing" % name)
            continue
        (master, place), (base_master, base_place) = layout.components[name], base.components[name]
        if master != base_master:
            faults.add("base", "%s is %s, %s in the base" % (name, master, base_master))
        elif place != base_place:
            faults.add("base", "%s is at %s, at %s in the base" % (name, place, base_place))
        else:
            same += 1
    print("base        %s  (%d spare cells, %d in the layout, %d with the same master and place)"
          % (path, len(spares), len(current), same))


def check(arguments, faults):
    platform = arguments.platform
    lef_dir = arguments.lef_dir or (os.path.join(platform, "lef") if platform else None)
    if not lef_dir:
        faults.add("input", "no LEF folder: set PLATFORM_DIR or FLOW_HOME, or give --lef-dir")
        return
    sizes, inputs, outputs = read_lef([os.path.join(lef_dir, name) for name in LEF_FILES], faults)
    plan, cells = read_plan(arguments.plan, faults)
    if not os.path.isfile(arguments.layout):
        faults.add("input", "DEF %s not found" % arguments.layout)
        return
    layout = Layout(arguments.layout, faults)
    if layout.units is None or not layout.components:
        faults.add("parse", "no components read from %s" % arguments.layout)
        return

    unknown = sorted({master for master, _ in layout.components.values() if master not in sizes})
    for master in unknown:
        faults.add("view", "no LEF size for %s" % master)

    print("layout      %s  (%d components, %d nets, %g units per um)"
          % (arguments.layout, len(layout.components), len(layout.nets), layout.units))
    print("plan        %s  (%d groups)" % (arguments.plan, len(plan)))
    print("composition %s  (%d cells a group)"
          % (" ".join("%s %d" % (kind, cells.get(kind, 0)) for kind in KINDS), sum(cells.values())))

    # Spare names and groups
    members = collections.defaultdict(list)
    for name, (master, place) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            faults.add("name", "%s does not follow spare_<GG>_<kind>_<k>" % name)
            continue
        group = int(match.group(1))
        kind = "tie" if match.group(2) else match.group(3)
        if match.group(1) != "%02d" % group:
            faults.add("name", "%s has a padded group number" % name)
            continue
        if kind not in KINDS:
            faults.add("name", "%s has unknown kind %s" % (name, kind))
            continue
        members[group].append((name, kind))
        if kind == "tie":
            if not TIE_MASTER.match(master):
                faults.add("master", "%s is %s, not TIELOx1" % (name, master))
        elif SCAN_FLOP.match(master):
            faults.add("scan", "%s is the scan flop %s" % (name, master))
        elif master != SPARE_MASTERS[kind]:
            faults.add("master", "%s is %s, not %s" % (name, master, SPARE_MASTERS[kind]))
        if place is None:
            faults.add("placement", "%s is not placed" % name)
    spare_count = sum(len(names) for names in members.values())
    if not spare_count:
        faults.add("pool", "no spare cells in %s" % arguments.layout)

    # Listed spares
    used = collections.OrderedDict()
    if arguments.used is not None:
        listed = read_used(arguments.used, faults)
        spares = {name: (group, kind) for group, names in members.items() for name, kind in names}
        for name, number in listed.items():
            if name not in layout.components:
                faults.add("used", "%s (line %d) is not in the layout" % (name, number))
            elif name not in spares:
                faults.add("used", "%s (line %d) is not a spare cell of the pool" % (name, number))
            elif spares[name][1] == "tie":
                faults.add("used", "%s (line %d) is a group's tie cell, which is never used" % (name, number))
            else:
                used[name] = spares[name]
        print("used        %s  (%d names, %d spares used)" % (arguments.used, len(listed), len(used)))

    # Places against the release that the pool was laid out in
    if arguments.base is not None:
        compare_base(arguments.base, layout, faults)

    # Group positions and composition
    title("Groups")
    print("Position is the centre of the box around the group's cells, in um.")
    print()
    print("%-5s %-7s %8s %8s %8s %8s %7s %11s %5s  %s"
          % ("group", "kind", "x", "y", "plan_x", "plan_y", "offset", "box", "cells",
             " ".join("%5s" % kind for kind in KINDS)))
    positions = collections.OrderedDict()
    for group in sorted(set(plan) | set(members)):
        kind, planned = plan.get(group, ("-", None))
        names = members.get(group, [])
        counts = collections.Counter(kind_of for _, kind_of in names)
        boxes = [layout.box(name, sizes) for name, _ in names]
        boxes = [box for box in boxes if box]
        position = None
        if boxes:
            left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
            right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
            position = ((left + right) / 2.0, (bottom + top) / 2.0)
            positions[group] = position
        print("%-5s %-7s %8s %8s %8s %8s %7s %11s %5d  %s" % (
            "%02d" % group, kind,
            "%.2f" % position[0] if position else "-", "%.2f" % position[1] if position else "-",
            "%.2f" % planned[0] if planned else "-", "%.2f" % planned[1] if planned else "-",
            "%.2f" % manhattan(position, planned) if position and planned else "-",
            "%.1fx%.1f" % (right - left, top - bottom) if boxes else "-",
            len(names), " ".join("%5d" % counts.get(name, 0) for name in KINDS)))
        if group not in plan:
            faults.add("group", "group %02d has %d spare cells and is not in the plan" % (group, len(names)))
        elif not names:
            faults.add("group", "group %02d is planned and has no cells" % group)
        else:
            short = ["%s %d of %d" % (name, counts.get(name, 0), cells.get(name, 0))
                     for name in KINDS if counts.get(name, 0) != cells.get(name, 0)]
            if short:
                faults.add("composition", "group %02d has %s" % (group, ", ".join(short)))

    # Distance of every standard cell to its nearest group
    title("Distance to the nearest group")
    table = []
    standard = 0
    points = list(positions.items())
    for name, (master, place) in layout.components.items():
        if MACRO.match(master) or PHYSICAL.match(master) or name.startswith("spare_"):
            continue
        standard += 1
        point = layout.centre(name, sizes)
        if point is None:
            if place is None:
                faults.add("placement", "standard cell %s is not placed" % name)
            continue
        if not points:
            continue
        distance, group = min((abs(point[0] - x) + abs(point[1] - y), group) for group, (x, y) in points)
        table.append((distance, name, master, point, group))
    table.sort(reverse=True)
    far = [row for row in table if row[0] > arguments.max_distance]
    print("%-28s %d" % ("standard cells", standard))
    print("%-28s %d" % ("farther than %g um" % arguments.max_distance, len(far)))
    if table:
        print("%-28s %.2f um" % ("largest distance", table[0][0]))
        print("%-28s %.2f um" % ("mean distance", sum(row[0] for row in table) / len(table)))
        print()
        print("%8s  %-6s %8s %8s  %-24s %s" % ("distance", "group", "x", "y", "master", "cell"))
        for distance, name, master, point, group in table[:10]:
            print("%8.2f  %-6s %8.2f %8.2f  %-24s %s" % (distance, "%02d" % group, point[0], point[1], master, name))
    if not points:
        faults.add("distance", "no placed group to measure from")
    elif not standard:
        faults.add("distance", "no standard cells found")
    for distance, name, master, point, group in far:
        faults.add("distance", "%s at (%.2f, %.2f) is %.2f um from group %02d"
                   % (name, point[0], point[1], distance, group))

    # Clock leaves
    # Both figures are given because an ECO can tap a leaf net at its
    # driver or at any of its registers.
    owner_of = clock_nets(layout)
    leaves = clock_leaves(layout, owner_of, sizes)
    title("Distance to the clock leaves")
    print("A leaf is a net from a buffer, inverter or clock gate to register clock pins.")
    print("Leaf figures are to the centre of the leaf's driver, flop figures to the")
    print("nearest register on any leaf of that clock, in um.")
    print()
    for clock in CLOCK_PORTS:
        registers = sum(len(leaf[3]) for leaf in leaves[clock])
        print("%-5s %5d leaves, %6d registers" % (clock, len(leaves[clock]), registers))
        if not leaves[clock]:
            faults.add("clock", "no leaf of clock %s found" % clock)
    unclocked = sum(1 for name, (master, _) in layout.components.items()
                    if REGISTER.match(master) and not name.startswith("spare_")
                    and layout.pin_net.get((name, "CLK")) not in owner_of)
    print("%-5s %5s leaves, %6d registers on neither clock" % ("none", "-", unclocked))
    print()
    print("%-5s" % "group" + "".join("  %8s %8s  %-28s" % (clock + "_leaf", clock + "_flop", clock + "_driver")
                                     for clock in CLOCK_PORTS))
    clock_rows = {}
    for group, position in positions.items():
        row = []
        for clock in CLOCK_PORTS:
            drivers = [(manhattan(position, leaf[2]), leaf[1]) for leaf in leaves[clock] if leaf[2]]
            flops = [manhattan(position, point) for leaf in leaves[clock] for point in leaf[3]]
            nearest = min(drivers) if drivers else (None, "-")
            row.append((nearest[0], min(flops) if flops else None, nearest[1]))
        clock_rows[group] = row
        print("%-5s" % ("%02d" % group) + "".join(
            "  %8s %8s  %-28s" % ("%.2f" % leaf if leaf is not None else "-",
                                  "%.2f" % flop if flop is not None else "-", driver)
            for leaf, flop, driver in row))

    # Ties and open outputs
    title("Spare pins")
    used_rows = collections.OrderedDict()
    pins_of = collections.defaultdict(set)
    for owner, pin in layout.spare_pins:
        pins_of[owner].add(pin)
    for group in sorted(members):
        tie_net = "spare_%02d_low" % group
        group_names = {name for name, _ in members[group]}
        for name, kind in sorted(members[group]):
            master = layout.components[name][0]
            tied, opened = [], []
            if name in used:
                used_pins(layout, name, kind, master, inputs, outputs, tie_net, owner_of, used_rows, faults)
                continue
            for pin in inputs.get(master, []):
                nets = layout.spare_pins.get((name, pin), [])
                if not nets:
                    faults.add("tie", "%s %s is not connected" % (name, pin))
                for net in nets:
                    if net in owner_of:
                        faults.add("clock", "%s %s is on net %s of clock %s" % (name, pin, net, owner_of[net][0]))
                    elif net != tie_net:
                        faults.add("tie", "%s %s is on %s, not %s" % (name, pin, net, tie_net))
                if nets == [tie_net]:
                    tied.append(pin)
            for pin in outputs.get(master, []):
                nets = layout.spare_pins.get((name, pin), [])
                if kind == "tie":
                    if nets != [tie_net]:
                        faults.add("tie", "%s %s drives %s, not %s" % (name, pin, " ".join(nets) or "nothing", tie_net))
                    else:
                        tied.append(pin)
                elif nets:
                    faults.add("open", "%s %s is connected to %s" % (name, pin, " ".join(nets)))
                else:
                    opened.append(pin)
            known = set(inputs.get(master, [])) | set(outputs.get(master, []))
            for pin in sorted(pins_of[name] - known):
                faults.add("open", "%s pin %s is on %s" % (name, pin, " ".join(layout.spare_pins[(name, pin)])))
            if kind == "tie":
                print("%-22s %-22s drives %s" % (name, master, tie_net if tied else "-"))
            else:
                print("%-22s %-22s tied %-14s open %s" % (name, master, " ".join(tied) or "-", " ".join(opened) or "-"))

        # Loads and driver of the tie net
        if tie_net not in layout.nets:
            faults.add("tie", "net %s not found" % tie_net)
            continue
        drivers = 0
        for owner, pin in layout.nets[tie_net]:
            if owner == "spare_%02d_tie" % group:
                drivers += 1
            elif owner != "PIN" and owner not in layout.components:
                faults.add("tie", "%s reaches %s %s, which is not a component" % (tie_net, owner, pin))
            elif owner not in group_names:
                faults.add("tie", "%s reaches %s %s outside group %02d"
                           % (tie_net, "port" if owner == "PIN" else owner, pin, group))
        if drivers != 1:
            faults.add("tie", "%s has %d drivers from spare_%02d_tie" % (tie_net, drivers, group))

    # Used and free spares
    if arguments.used is not None:
        title("Used spares")
        print("%d spares used. Signal inputs are the inputs off the group's tie net." % len(used))
        print()
        print("%-22s %-5s %-22s %-24s %s" % ("cell", "group", "master", "output", "signal inputs"))
        for name, (group, kind, master, signals, driven) in sorted(used_rows.items()):
            print("%-22s %-5s %-22s %-24s %s" % (name, "%02d" % group, master, " ".join(driven) or "-",
                                                  " ".join(signals) or "-"))
        print()
        print("Free spares exclude the used ones.")
        print()
        print("%-6s %6s %6s %6s" % ("kind", "cells", "used", "free"))
        free_rows = []
        for kind in SPARE_MASTERS:
            total = sum(1 for names in members.values() for _, kind_of in names if kind_of == kind)
            taken = sum(1 for _, kind_of in used.values() if kind_of == kind)
            free_rows.append((kind, total, taken, total - taken))
        free_rows.append(("all",) + tuple(sum(row[index] for row in free_rows) for index in (1, 2, 3)))
        for row in free_rows:
            print("%-6s %6d %6d %6d" % row)

    # Tables
    if arguments.out_dir:
        os.makedirs(arguments.out_dir, exist_ok=True)
        with open(os.path.join(arguments.out_dir, "spare_distance.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["cell", "master", "x_um", "y_um", "group", "distance_um"])
            for distance, name, master, point, group in table:
                writer.writerow([name, master, "%.3f" % point[0], "%.3f" % point[1], "%02d" % group, "%.3f" % distance])
        with open(os.path.join(arguments.out_dir, "spare_groups.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["group", "kind", "x_um", "y_um", "plan_x_um", "plan_y_um", "cells"]
                            + ["%s_%s_um" % (clock, figure) for clock in CLOCK_PORTS for figure in ("leaf", "flop")]
                            + (["used", "used_cells"] if arguments.used is not None else []))
            for group, position in positions.items():
                kind, planned = plan.get(group, ("-", None))
                figures = []
                for leaf, flop, _ in clock_rows[group]:
                    figures += ["%.3f" % leaf if leaf is not None else "", "%.3f" % flop if flop is not None else ""]
                if arguments.used is not None:
                    taken = sorted(name for name, (group_of, _) in used.items() if group_of == group)
                    figures += [len(taken), " ".join(taken)]
                writer.writerow(["%02d" % group, kind, "%.3f" % position[0], "%.3f" % position[1],
                                 "%.3f" % planned[0] if planned else "", "%.3f" % planned[1] if planned else "",
                                 len(members.get(group, []))] + figures)
        if arguments.used is not None:
            with open(os.path.join(arguments.out_dir, "spare_used.csv"), "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["cell", "group", "master", "signal_inputs", "outputs"])
                for name, (group, kind, master, signals, driven) in sorted(used_rows.items()):
                    writer.writerow([name, "%02d" % group, master, " ".join(signals), " ".join(driven)])
            with open(os.path.join(arguments.out_dir, "spare_free.csv"), "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["kind", "cells", "used", "free"])
                writer.writerows(free_rows)
        print()
        print("tables written to %s" % arguments.out_dir)
    return list(used)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF with the spare pool")
    parser.add_argument("--plan", required=True, help="group plan (CSV of group,kind,x_um,y_um)")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or (
        os.path.join(os.environ["FLOW_HOME"], "platforms/asap7") if os.environ.get("FLOW_HOME") else None),
        help="ASAP7 platform folder (default PLATFORM_DIR or FLOW_HOME/platforms/asap7)")
    parser.add_argument("--lef-dir", help="folder of the cell and memory LEFs (default PLATFORM/lef)")
    parser.add_argument("--max-distance", type=float, default=20.0,
                        help="largest distance in um from a standard cell to a group")
    parser.add_argument("--out-dir", help="folder for the distance and group tables")
    parser.add_argument("--used", help="spares used by a metal revision, one name a line")
    parser.add_argument("--base", help="routed DEF of the release that laid the pool out; every spare "
                        "must keep its master and place from it")
    arguments = parser.parse_args()

    faults = Faults()
    used = None
    try:
        used = check(arguments, faults)
    except Exception:
        traceback.print_exc()
        faults.add("crash", "the check stopped on an exception")

    # The used spares are named in the summary so that a log's last line
    # tells a metal revision's check from the release's.
    used_note = ""
    if arguments.used is not None:
        if used is None:
            used_note = "used list not judged"
        else:
            used_note = "%d spares used%s" % (len(used), ": " + " ".join(used) if used else "")

    print()
    faults.print()
    if faults.count():
        print("spare pool check: FAIL (%d faults%s)" % (faults.count(), ", " + used_note if used_note else ""))
        return 1
    print("spare pool check: PASS%s" % (" (%s)" % used_note if used_note else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
