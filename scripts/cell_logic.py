# ----------------------------------------------------------------------
# cell_logic.py  Cell functions for tracing gate-built scan multiplexers
# ----------------------------------------------------------------------
#
# Shared by scripts/floorplan_check.py and scripts/scan_shift.py, which
# evaluate a plain flip-flop's D with scan_en and test_mode high.

import re

CELL_BASE = re.compile(r"^([A-Z]+\d*)x")

# Gate scan multiplexers
# A cell outside the table, or past MUX_DEPTH gates, is kept as an unknown
# net rather than failed, so it passes only where scan_en masks it off.
MUX_DEPTH = 4
SHIFT_PORTS = ("scan_en", "test_mode")
TIE_VALUES = {"TIEHI": 1, "TIELO": 0}
CELL_FUNCTIONS = {
    "BUF":   (("A",), lambda p: p["A"]),
    "INV":   (("A",), lambda p: 1 - p["A"]),
    "AND2":  (("A", "B"), lambda p: p["A"] & p["B"]),
    "AND3":  (("A", "B", "C"), lambda p: p["A"] & p["B"] & p["C"]),
    "OR2":   (("A", "B"), lambda p: p["A"] | p["B"]),
    "OR3":   (("A", "B", "C"), lambda p: p["A"] | p["B"] | p["C"]),
    "NAND2": (("A", "B"), lambda p: 1 - (p["A"] & p["B"])),
    "NAND3": (("A", "B", "C"), lambda p: 1 - (p["A"] & p["B"] & p["C"])),
    "NOR2":  (("A", "B"), lambda p: 1 - (p["A"] | p["B"])),
    "NOR3":  (("A", "B", "C"), lambda p: 1 - (p["A"] | p["B"] | p["C"])),
    "AO21":  (("A1", "A2", "B"), lambda p: p["A1"] & p["A2"] | p["B"]),
    "AO22":  (("A1", "A2", "B1", "B2"), lambda p: p["A1"] & p["A2"] | p["B1"] & p["B2"]),
    "AOI21": (("A1", "A2", "B"), lambda p: 1 - (p["A1"] & p["A2"] | p["B"])),
    "AOI22": (("A1", "A2", "B1", "B2"), lambda p: 1 - (p["A1"] & p["A2"] | p["B1"] & p["B2"])),
    "OA21":  (("A1", "A2", "B"), lambda p: (p["A1"] | p["A2"]) & p["B"]),
    "OA22":  (("A1", "A2", "B1", "B2"), lambda p: (p["A1"] | p["A2"]) & (p["B1"] | p["B2"])),
    "OAI21": (("A1", "A2", "B"), lambda p: 1 - ((p["A1"] | p["A2"]) & p["B"])),
    "OAI22": (("A1", "A2", "B1", "B2"), lambda p: 1 - ((p["A1"] | p["A2"]) & (p["B1"] | p["B2"]))),
}


def cell_base(master):
    match = CELL_BASE.match(master)
    return match.group(1) if match else master


def invert(value, inversions):
    if inversions % 2 == 0 or value[0] == "mixed":
        return value
    if value[0] == "constant":
        return ("constant", 1 - value[1])
    return ("net", value[1], 1 - value[2])


def combine(pins, function, inputs):
    """Output of a cell over every value of its unknown inputs: a constant,
    one input's net, or a mix."""
    keys = []
    for pin in pins:
        value = inputs[pin]
        key = ("net", value[1]) if value[0] == "net" else ("pin", pin)
        if value[0] != "constant" and key not in keys:
            keys.append(key)
    results = []
    for number in range(1 << len(keys)):
        assigned = {key: (number >> index) & 1 for index, key in enumerate(keys)}
        levels = {}
        for pin in pins:
            value = inputs[pin]
            if value[0] == "constant":
                levels[pin] = value[1]
            elif value[0] == "net":
                levels[pin] = assigned[("net", value[1])] ^ value[2]
            else:
                levels[pin] = assigned[("pin", pin)]
        results.append((assigned, function(levels)))
    if len({level for _, level in results}) == 1:
        return ("constant", results[0][1])
    for key in keys:
        for parity in (0, 1):
            if all(level == assigned[key] ^ parity for assigned, level in results):
                if key[0] == "net":
                    return ("net", key[1], parity)
                return inputs[key[1]]
    support = set()
    for pin in pins:
        value = inputs[pin]
        if value[0] == "net":
            support.add(value[1])
        elif value[0] == "mixed":
            support |= value[1]
    return ("mixed", frozenset(support))
