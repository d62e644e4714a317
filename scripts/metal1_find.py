#!/usr/bin/env python3
# ----------------------------------------------------------------------
# metal1_find.py  Cells and nets of the release 1.3.1 metal change
# ----------------------------------------------------------------------

import argparse
import csv
import glob
import gzip
import itertools
import os
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|TIE|fakeram)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

END_SUMMARY = 3
END_STATES = 4


class Fault(Exception):
    pass


# ======================================================================
# Liberty functions
# ======================================================================

def read_liberty(lib_dir, vts):
    """Output functions and pin directions of every cell at SS."""
    cells = {}
    files = []
    for vt in vts:
        files += glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{vt}VT_SS_*.lib*"))
    if not files:
        raise Fault(f"no Liberty found in {lib_dir}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {"functions": {}, "outputs": set(), "inputs": set()})
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    kind = "outputs" if match.group(1) == "output" else "inputs"
                    cells[cell][kind].add(pin)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    cells[cell]["functions"][pin] = match.group(1)
    return cells


class Three:
    """Three-valued logic value: 0, 1 or None (unknown)."""

    def __init__(self, value):
        self.value = value

    def __invert__(self):
        return Three(None if self.value is None else 1 - self.value)

    def __and__(self, other):
        if self.value == 0 or other.value == 0:
            return Three(0)
        if self.value == 1 and other.value == 1:
            return Three(1)
        return Three(None)

    def __or__(self, other):
        if self.value == 1 or other.value == 1:
            return Three(1)
        if self.value == 0 and other.value == 0:
            return Three(0)
        return Three(None)

    def __xor__(self, other):
        if self.value is None or other.value is None:
            return Three(None)
        return Three(self.value ^ other.value)


def python_form(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


# ======================================================================
# Netlist and placement
# ======================================================================

class Design:

    def __init__(self, netlist, def_file, library):
        self.library = library
        self.instances = {}
        self.driver = {}
        self.loads = {}
        text = open(netlist).read()
        body = text[text.index(");", text.index("module ")) + 2:]
        for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", body, re.S):
            master, name, pins_text = match.groups()
            if master in ("input", "output", "wire", "assign", "module", "endmodule"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins_text):
                if net:
                    pins[pin] = net.lstrip("\\").strip()
            self.instances[name] = (master, pins)
            outputs = library.get(master, {}).get("outputs", set())
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.position = {}
        units = 1000
        in_components = False
        with open(def_file) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    in_components = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif in_components:
                    match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if match:
                        name = match.group(1).replace("\\", "")
                        self.position[name] = (int(match.group(2)) / units, int(match.group(3)) / units)

    def master(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        return self.instances[name][1].get(pin)

    def where(self, name):
        if name not in self.position:
            raise Fault(f"{name} has no place in the DEF")
        return self.position[name]

    def net_pins(self, net):
        pins = list(self.loads.get(net, []))
        if net in self.driver:
            pins.append(self.driver[net])
        return pins

    def distance_to_net(self, point, net):
        best = None
        for name, _ in self.net_pins(net):
            if name in self.position:
                x, y = self.position[name]
                distance = abs(x - point[0]) + abs(y - point[1])
                best = distance if best is None else min(best, distance)
        return best if best is not None else 1e9

    def is_combinational(self, name):
        master = self.master(name)
        return not SEQUENTIAL.match(master) and master in self.library

    def cone(self, net, limit=400):
        """Leaves and evaluation order of the combinational cone of net."""
        leaves = []
        order = []
        seen = set()

        def walk(current):
            if current in seen:
                return
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None or not self.is_combinational(driver[0]) or len(seen) > limit:
                leaves.append(current)
                return
            name, pin = driver
            master, pins = self.instances[name]
            function = self.library[master]["functions"].get(pin)
            if function is None:
                leaves.append(current)
                return
            for input_pin, input_net in pins.items():
                if input_pin != pin and re.search(r"\b%s\b" % input_pin, function):
                    walk(input_net)
            order.append(current)

        walk(net)
        return leaves, order

    def evaluate(self, net, order, values):
        value = {key: Three(bit) for key, bit in values.items()}
        for current in order:
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            function = python_form(self.library[master]["functions"][pin])
            scope = {p: value.get(n, Three(None)) for p, n in pins.items() if p != pin}
            value[current] = eval(function, {}, scope)
        return value[net].value

    def forward(self, nets, depth, through=None):
        """Nets reached from nets through up to depth combinational cells."""
        found = set()
        front = set(nets)
        for _ in range(depth):
            following = set()
            for net in front:
                for name, _ in self.loads.get(net, []):
                    if not self.is_combinational(name):
                        continue
                    if through and not through.match(self.master(name)):
                        continue
                    master, pins = self.instances[name]
                    for pin in self.library[master]["outputs"]:
                        if pin in pins:
                            following.add(pins[pin])
            following -= found
            found |= following
            front = following
        return found

    def truth_table(self, net, leaf_names):
        leaves, order = self.cone(net, limit=60)
        if not set(leaves) <= set(leaf_names) or len(leaves) > 12:
            return None, None
        table = {}
        for bits in itertools.product((0, 1), repeat=len(leaves)):
            table[bits] = self.evaluate(net, order, dict(zip(leaves, bits)))
        return leaves, table


# ======================================================================
# Queries
# ======================================================================

def flop_output(design, name):
    if name not in design.instances:
        raise Fault(f"register {name} is not in the layout")
    net = design.pin_net(name, "QN")
    if net is None:
        raise Fault(f"register {name} has no QN net")
    return net


def buffered_root(design, net, also=None):
    while True:
        driver = design.driver.get(net)
        if driver is None:
            return net
        master = design.master(driver[0])
        if not BUFFER.match(master) and not (also and also.match(master)):
            return net
        net = design.pin_net(driver[0], "A")


def write_data(design, bit, log):
    """Root net feeding the D logic of every report buffer slot at bit."""
    pattern = re.compile(r"^reports\.slots\[(\d+)\]\[%d\]" % bit)
    storage = sorted(n for n in design.instances if pattern.match(n))
    if len(storage) != 32:
        raise Fault(f"report buffer bit {bit}: {len(storage)} storage flip-flops, 32 expected")
    common = None
    for name in storage:
        d_net = design.pin_net(name, "D")
        driver = design.driver.get(d_net)
        if driver is None or not design.is_combinational(driver[0]):
            raise Fault(f"{name}: D is not driven by a gate")
        master, pins = design.instances[driver[0]]
        roots = {buffered_root(design, n) for p, n in pins.items() if p != driver[1]}
        common = roots if common is None else common & roots
    if not common or len(common) != 1:
        raise Fault(f"report buffer bit {bit}: {len(common or [])} nets common to every slot, 1 expected")
    root = common.pop()
    driver = design.driver.get(root)
    if driver is None or not design.is_combinational(driver[0]):
        raise Fault(f"report buffer bit {bit}: write data {root} has no gate driving it")
    log.append(f"storage    bit {bit}: {len(storage)} flip-flops {storage[0]} ... {storage[-1]}")
    log.append(f"write data bit {bit}: net {root} driven by {driver[0]} ({design.master(driver[0])} {driver[1]})")
    return root, driver, storage


def check_write_loads(design, root, storage):
    """Every load of root, through buffers, is D logic of the storage."""
    mux_cells = {design.driver[design.pin_net(n, "D")][0] for n in storage}
    front = [root]
    while front:
        net = front.pop()
        for name, _ in design.loads.get(net, []):
            if name in mux_cells:
                continue
            if BUFFER.match(design.master(name)):
                front.append(design.pin_net(name, "Y"))
                continue
            raise Fault(f"write data {root} also feeds {name}, outside the report buffer")


def matching_nets(design, start_nets, leaf_names, wanted, depth=4):
    """Nets near start_nets whose function of leaf_names is wanted(values)."""
    found = []
    for net in sorted(design.forward(start_nets, depth) | set(start_nets)):
        leaves, table = design.truth_table(net, leaf_names)
        if table is None or set(leaves) != set(leaf_names):
            continue
        index = [leaves.index(n) for n in leaf_names]
        good = True
        for bits, value in table.items():
            expect = wanted([bits[i] for i in index])
            if expect is not None and value != expect:
                good = False
                break
        if good:
            found.append(net)
    return found


def clock_source(design, net):
    """Clock port and gate behind a clock net, through the clock tree."""
    gate = None
    for _ in range(64):
        driver = design.driver.get(net)
        if driver is None:
            return net, gate
        name, pin = driver
        master = design.master(name)
        if master.startswith("ICG"):
            if gate is None:
                gate = name
            net = design.pin_net(name, "CLK")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = design.pin_net(name, "A")
        else:
            raise Fault(f"clock net {net} is driven by {name} ({master})")
    raise Fault(f"clock net {net} has no source within 64 cells")


def gate_leaves(design, gate):
    """Leaf nets of a clock gate: nets of its tree with flip-flop sinks."""
    leaves = {}
    front = [design.pin_net(gate, "GCLK")]
    while front:
        net = front.pop()
        sinks = []
        for name, pin in design.loads.get(net, []):
            master = design.master(name)
            if BUFFER.match(master) or INVERTER.match(master):
                front.append(design.pin_net(name, "Y"))
            elif pin == "CLK":
                sinks.append(name)
        if sinks:
            leaves[net] = sinks
    return leaves


def spare_cells(design, plan):
    """Free spares by group: inputs on the group's tie net, outputs open."""
    groups = {}
    for name, (master, pins) in design.instances.items():
        match = re.match(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$", name)
        if not match:
            continue
        group, kind = match.group(1), match.group(2)
        tie = f"spare_{group}_low"
        outputs = design.library[master]["outputs"]
        tied = all(net == tie for pin, net in pins.items() if pin not in outputs)
        open_outputs = all(pin not in pins for pin in outputs)
        if tied and open_outputs:
            groups.setdefault(group, {}).setdefault(kind, []).append(name)
    for group in groups.values():
        for kind in group:
            group[kind].sort()
    return groups


def nearest_group(design, groups, point, needs):
    best = None
    for group, kinds in groups.items():
        if any(len(kinds.get(kind, [])) < count for kind, count in needs.items()):
            continue
        cell = kinds[next(iter(needs))][0]
        x, y = design.where(cell)
        distance = abs(x - point[0]) + abs(y - point[1])
        if best is None or distance < best[0]:
            best = (distance, group)
    if best is None:
        raise Fault(f"no group has free {needs}")
    return best[1], best[0]


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def nearest_net(design, nets, point):
    """The net nearest point, fewer pins first among equals."""
    ranked = sorted(nets, key=lambda n: (round(design.distance_to_net(point, n), 1), len(design.net_pins(n)), n))
    return ranked[0]


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--vts", default="L R SL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain-reach", type=float, default=40.0,
                        help="um within which a chain end under the flag's own gate is preferred")
    args = parser.parse_args()

    log = []
    library = read_liberty(args.lib_dir, args.vts.split())
    design = Design(args.netlist, args.def_file, library)
    log.append(f"layout     {len(design.instances)} instances, {len(design.position)} placed components")

    # bit 60 write data and its storage
    bit_net, bit_driver, storage = write_data(design, 60, log)
    check_write_loads(design, bit_net, storage)

    # summary select: end_state == END_SUMMARY
    states = [flop_output(design, f"detection.end_state[{i}]$_DFFE_PP_") for i in range(3)]

    def summary(bits):
        state = sum((1 - bits[i]) << i for i in range(3))
        return None if state >= END_STATES else int(state == END_SUMMARY)

    selects = matching_nets(design, states, states, summary)
    if not selects:
        raise Fault("no net equals the summary select (end_state == END_SUMMARY)")

    # replacement, active low: !(b_valid & b_replace)
    valid = flop_output(design, "aggressors.b_valid$_DFF_P_")
    replace = flop_output(design, "aggressors.b_replace$_DFFE_PP_")
    no_evicts = matching_nets(design, [valid, replace], [valid, replace],
                              lambda bits: int(not ((1 - bits[0]) and (1 - bits[1]))))
    if not no_evicts:
        raise Fault("no net equals !evict_event (!(b_valid & b_replace))")

    # occasion_done, active high
    done = flop_output(design, "detection.occasion_done$_DFF_P_")
    dones = matching_nets(design, [done], [done], lambda bits: 1 - bits[0], depth=2)
    if not dones:
        raise Fault("no net equals occasion_done")

    # core reset, active high: !(sync_second | test_mode & rst_n)
    second = flop_output(design, "core_reset.sync_second$_DFF_PN0_") if "core_reset.sync_second$_DFF_PN0_" in design.instances \
        else flop_output(design, next(n for n in design.instances if n.startswith("core_reset.sync_second")))
    resets = matching_nets(design, [second, "test_mode", "rst_n"], [second, "test_mode", "rst_n"],
                           lambda bits: int(not ((1 - bits[0]) or (bits[1] and bits[2]))), depth=14)
    if not resets:
        raise Fault("no net equals the core reset (active high)")

    # scan enable, active high
    enables = [n for n in design.forward(["scan_en"], 12, through=BUFFER)] + ["scan_en"]
    enables = [n for n in enables if design.truth_table(n, ["scan_en"])[1] == {(0,): 0, (1,): 1}]

    # spares
    groups = spare_cells(design, None)
    log.append(f"pool       {sum(len(c) for g in groups.values() for c in g.values())} free spares in {len(groups)} groups")

    # The join sits among the loads of the write data, so that the old
    # driver keeps the long wire and the weak AO22 drives short ones.
    load_point = centroid([design.where(name) for name, _ in design.loads[bit_net]])
    join_group, join_distance = nearest_group(design, groups, load_point, {"ao22": 1})
    join = groups[join_group]["ao22"].pop(0)
    join_point = design.where(join)

    evict_driver = design.driver[no_evicts[0]][0]
    done_driver = design.driver[dones[0]][0]
    target = centroid([design.where(evict_driver), design.where(done_driver), design.where(bit_driver[0])])
    needs = {"dff": 1, "oai21": 1, "nor2": 1, "ao22": 1, "inv": 1}
    flag_group, flag_distance = nearest_group(design, groups, target, needs)
    cells = {kind: groups[flag_group][kind][0] for kind in needs}
    flag_point = design.where(cells["dff"])

    # clock gate of the flag: the register file's, open at every
    # replacement, at occasion_done and in reset
    gate = "registers.registers_gate.gate"
    if gate not in design.instances or not design.master(gate).startswith("ICG"):
        raise Fault(f"{gate} is not a clock gate in the layout")
    enable_net = design.pin_net(gate, "ENA")
    leaves, order = design.cone(enable_net, limit=2000)
    for label, values in (("replacement", {valid: 0, replace: 0}), ("occasion_done", {done: 0}),
                          ("reset", {second: 1, "test_mode": 0})):
        if design.evaluate(enable_net, order, values) != 1:
            raise Fault(f"{gate}: enable {enable_net} is not 1 at every {label}")
        log.append(f"gate       {gate} enable {enable_net} is 1 at every {label} ({len(leaves)} leaves)")
    port, _ = clock_source(design, design.pin_net(gate, "CLK"))
    if port != "clk":
        raise Fault(f"{gate} is clocked from {port}, not clk")
    leaf_nets = gate_leaves(design, gate)
    leaf = nearest_net(design, list(leaf_nets), flag_point)
    source, leaf_gate = clock_source(design, leaf)
    if source != "clk" or leaf_gate != gate:
        raise Fault(f"leaf {leaf} traces to {source} through {leaf_gate}, not clk through {gate}")

    # chain end: nearest chain that ends on a clk flip-flop, under the
    # flag's gate where one is near
    chains = []
    for index in range(64):
        gate_cell = f"scan_out_gate_{index}"
        if gate_cell not in design.instances:
            break
        end_net = design.pin_net(gate_cell, "A")
        end_flop, end_pin = design.driver[buffered_root(design, end_net, INVERTER)]
        if end_pin != "QN":
            raise Fault(f"chain {index} ends on {end_flop}/{end_pin}, not a flip-flop's QN")
        end_port, end_gate = clock_source(design, design.pin_net(end_flop, "CLK"))
        x, y = design.where(end_flop)
        distance = abs(x - flag_point[0]) + abs(y - flag_point[1])
        chains.append((index, end_net, end_flop, end_port, end_gate, distance))
        log.append(f"chain      {index:2d} ends on {end_flop} ({end_port}, gate {end_gate}), {distance:.1f} um")
    if len(chains) != 16:
        raise Fault(f"{len(chains)} scan chains found, 16 expected")
    on_clk = [c for c in chains if c[3] == "clk"]
    same_gate = [c for c in on_clk if c[4] == gate and c[5] <= args.chain_reach]
    chain = min(same_gate or on_clk, key=lambda c: c[5])

    # nets nearest to each pin
    scan_point = design.where(cells["ao22"])
    select = nearest_net(design, selects, join_point)
    no_evict = nearest_net(design, no_evicts, design.where(cells["oai21"]))
    done_net = nearest_net(design, dones, design.where(cells["oai21"]))
    reset = nearest_net(design, resets, design.where(cells["nor2"]))
    enable = nearest_net(design, enables, scan_point)

    # metal revision bit 0
    low = "registers.revision_ties.bit_ties[0].low"
    high = "registers.revision_ties.bit_ties[0].high"
    field = design.pin_net(low, "L")
    if field is None or design.pin_net(high, "H") is not None:
        raise Fault("METAL bit 0 is not on its tie-low cell with the tie-high cell open")

    found = [
        ("bit60_net", bit_net), ("bit60_driver", bit_driver[0]), ("bit60_driver_pin", bit_driver[1]),
        ("select_net", select), ("no_evict_net", no_evict), ("done_net", done_net), ("reset_net", reset),
        ("scan_enable_net", enable), ("clock_gate", gate), ("clock_leaf", leaf),
        ("chain", str(chain[0])), ("chain_end_net", chain[1]), ("chain_end_flop", chain[2]),
        ("chain_gate", f"scan_out_gate_{chain[0]}"),
        ("flag_dff", cells["dff"]), ("flag_oai21", cells["oai21"]), ("flag_nor2", cells["nor2"]),
        ("flag_mux", cells["ao22"]), ("flag_inv", cells["inv"]), ("join_ao22", join),
        ("flag_group", flag_group), ("join_group", join_group),
        ("field_net", field), ("field_low", low), ("field_high", high),
    ]
    log.append(f"candidates summary select {len(selects)}, !evict {len(no_evicts)}, occasion_done {len(dones)}, "
               f"reset {len(resets)}, scan_en {len(enables)}, leaves of the gate {len(leaf_nets)}")
    log.append(f"groups     flag cells from group {flag_group} ({flag_distance:.1f} um from the logic), "
               f"join from group {join_group} ({join_distance:.1f} um from the loads of the write data)")
    log.append(f"leaf       {leaf}: {len(leaf_nets[leaf])} sinks, {design.distance_to_net(flag_point, leaf):.1f} um")
    log.append(f"chain      {chain[0]} chosen: ends on {chain[2]} ({chain[3]}, gate {chain[4]}), {chain[5]:.1f} um")
    for key, value in found:
        log.append(f"found      {key} {value}")

    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/metal1_find.py from release 1.3's layout\n")
        for key, value in found:
            handle.write(f"{key} {{{value}}}\n")
    print("\n".join(log))
    print(f"metal1 find: PASS, {len(found)} items")


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        print(f"metal1 find: FAIL, {fault}")
        sys.exit(1)
