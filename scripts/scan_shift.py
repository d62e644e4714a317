#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py  Scan shift simulation of the routed netlist
# ----------------------------------------------------------------------

import argparse
import os
import re
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_logic import (CELL_FUNCTIONS, MUX_DEPTH, SHIFT_PORTS, TIE_VALUES,  # noqa: E402
                        cell_base, combine, invert)


PERIOD_NS = 10
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
NON_INVERTING = re.compile(r"^(BUF|HB|assign$)")
INVERTING = re.compile(r"^(INV|CKINV)")
AND_GATE = re.compile(r"^AND2x")
PLAIN_FLOP = re.compile(r"^DFF[HL]Q")
VT_SUFFIX = re.compile(r"^(.*_ASAP7_75t_)(L|R|SL)$")



class Fault(Exception):
    pass


# ======================================================================
# Netlist
# ======================================================================

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[().,;\[\]{}:=])
  | (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise Fault(f"netlist line {line}: unexpected character {match.group()!r}")
        yield kind, match.group()


class Netlist:
    """One flat module: ports, instances and the driver of every net."""

    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.instances = {}
        self.directions = {}
        self.load(list(tokens(text)), top)

    def load(self, stream, top):
        position = 0
        found = False
        while position < len(stream):
            if stream[position] == ("word", "module"):
                name = stream[position + 1][1]
                end = self.statement_end(stream, position)
                if name == top:
                    found = True
                    position = self.body(stream, end + 1)
                    continue
                raise Fault(f"{self.path}: module {name} besides {top}, not a flat netlist")
            raise Fault(f"{self.path}: unexpected {stream[position][1]!r} outside a module")
        if not found:
            raise Fault(f"{self.path}: no module {top}")

    @staticmethod
    def statement_end(stream, start):
        for index in range(start, len(stream)):
            if stream[index] == ("mark", ";"):
                return index
        raise Fault("netlist ends inside a statement")

    def body(self, stream, position):
        while True:
            if position >= len(stream):
                raise Fault("netlist ends without endmodule")
            kind, value = stream[position]
            if value == "endmodule":
                return position + 1
            end = self.statement_end(stream, position)
            statement = stream[position:end]
            if value in ("input", "output", "inout"):
                self.declaration(statement)
            elif value == "wire":
                pass
            elif value == "assign":
                self.assignment(statement)
            elif kind in ("word", "escaped"):
                self.instance(statement)
            else:
                raise Fault(f"unparsed statement starting {value!r}")
            position = end + 1

    def declaration(self, statement):
        direction = statement[0][1]
        names = [value for kind, value in statement[1:] if kind in ("word", "escaped")]
        width = None
        if statement[1] == ("mark", "["):
            width = (int(statement[2][1]), int(statement[4][1]))
        for name in names:
            if width is None:
                self.directions[name] = direction
            else:
                high, low = max(width), min(width)
                for bit in range(low, high + 1):
                    self.directions[f"{name}[{bit}]"] = direction

    def assignment(self, statement):
        if ("mark", "=") not in statement:
            raise Fault(f"unparsed assign {' '.join(v for _, v in statement)}")
        split = statement.index(("mark", "="))
        target = self.net_name(statement[1:split], "assign", "left side")
        source = self.net_name(statement[split + 1:], "assign", "right side")
        self.instances[f"assign {target}"] = ("assign", {"Y": target, "A": source})

    def instance(self, statement):
        master = statement[0][1]
        if len(statement) < 3:
            raise Fault(f"unparsed statement {' '.join(v for _, v in statement)}")
        name = statement[1][1].lstrip("\\")
        if statement[2] != ("mark", "("):
            raise Fault(f"instance {name}: parameters or arrays are not handled")
        pins = {}
        index = 3
        while index < len(statement):
            kind, value = statement[index]
            if value in (",", ")"):
                index += 1
                continue
            if value != ".":
                raise Fault(f"instance {name}: ordered connections are not handled")
            pin = statement[index + 1][1]
            if statement[index + 2] != ("mark", "("):
                raise Fault(f"instance {name}: pin {pin} unparsed")
            close = index + 3
            while statement[close] != ("mark", ")"):
                close += 1
            parts = statement[index + 3:close]
            if parts and parts[0] == ("mark", "{"):
                nets = self.concatenation(parts, name, pin)
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            else:
                pins[pin] = self.net_name(parts, name, pin)
            index = close + 1
        if name in self.instances:
            raise Fault(f"instance {name} appears twice")
        self.instances[name] = (master, pins)

    def concatenation(self, parts, instance, pin):
        if parts[-1] != ("mark", "}"):
            raise Fault(f"instance {instance} pin {pin}: concatenation unparsed")
        nets = []
        item = []
        for part in parts[1:-1] + [("mark", ",")]:
            if part == ("mark", ","):
                nets.append(self.net_name(item, instance, pin))
                item = []
            else:
                item.append(part)
        return nets

    @staticmethod
    def net_name(parts, instance, pin):
        if not parts:
            return None
        if parts[0][0] == "number" and len(parts) == 1:
            return "constant " + parts[0][1]
        if parts[0][0] == "escaped" and len(parts) == 1:
            return parts[0][1]
        if parts[0][0] == "word" and len(parts) == 1:
            return parts[0][1]
        if (parts[0][0] == "word" and len(parts) == 4 and parts[1] == ("mark", "[")
                and parts[2][0] == "number" and parts[3] == ("mark", "]")):
            return f"{parts[0][1]}[{parts[2][1]}]"
        raise Fault(f"instance {instance} pin {pin}: connection "
                    f"{' '.join(v for _, v in parts)} unparsed")

    def index_drivers(self, outputs):
        """Driver (instance, pin) of each net; ports driven from outside map to None."""
        self.drivers = {}
        for port, direction in self.directions.items():
            if direction == "input":
                self.drivers[port] = None
        for name, (master, pins) in self.instances.items():
            if PHYSICAL.match(master):
                continue
            if master == "assign":
                driven = {"Y"}
            elif master in outputs:
                driven = outputs[master]
            else:
                raise Fault(f"no model for cell {master} (instance {name})")
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin.split("[")[0] in driven:
                    if net in self.drivers:
                        raise Fault(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)


# ======================================================================
# Chain tracing
# ======================================================================

def through_buffers(netlist, net):
    """Walks back over buffers and inverters; returns the net and the inversions."""
    inversions = 0
    for _ in range(10000):
        driver = netlist.drivers.get(net, "undriven")
        if driver is None or driver == "undriven":
            return net, inversions
        master, pins = netlist.instances[driver[0]]
        if NON_INVERTING.match(master):
            net = pins["A"]
        elif INVERTING.match(master):
            net = pins["A"]
            inversions += 1
        else:
            return net, inversions
    raise Fault(f"buffer loop at net {net}")


def clock_enabled(netlist, net):
    """False where a clock gate on the path has SE from neither scan_en nor test_mode."""
    for _ in range(64):
        net, _ = through_buffers(netlist, net)
        driver = netlist.drivers.get(net)
        if not driver:
            return True
        master, pins = netlist.instances[driver[0]]
        if not master.startswith("ICG"):
            return True
        source, inversions = through_buffers(netlist, pins.get("SE"))
        if source not in ("scan_en", "test_mode") or inversions % 2:
            return False
        net = pins.get("CLK")
    return True


def shift_value(netlist, net, notes, depth=MUX_DEPTH):
    """Value of a net with scan_en and test_mode at 1: ("constant", level),
    ("net", net, inversions) or ("mixed", nets). Notes collect why a net
    was left unknown."""
    if net is None:
        notes["open input"] = "unconnected"
        return ("mixed", frozenset(["open input"]))
    root, inversions = through_buffers(netlist, net)
    if root in ("constant 1'b0", "constant 1'b1"):
        return invert(("constant", int(root[-1])), inversions)
    driver = netlist.drivers.get(root, "undriven")
    if driver == "undriven":
        notes[root] = "undriven"
        return ("net", root, inversions % 2)
    if driver is None:
        if root in SHIFT_PORTS:
            notes.setdefault("shift ports", set()).add(root)
            return ("constant", 1 - inversions % 2)
        notes[root] = "port"
        return ("net", root, inversions % 2)
    name = driver[0]
    master, pins = netlist.instances[name]
    base = cell_base(master)
    if base in TIE_VALUES:
        return invert(("constant", TIE_VALUES[base]), inversions)
    if base not in CELL_FUNCTIONS:
        sequential = master.startswith(("SDF", "DFF", "DLL", "DHL", "ICG"))
        notes[root] = f"{name} {master}{'' if sequential else ', no function in the table'}"
        return ("net", root, inversions % 2)
    if depth == 0:
        notes[root] = f"{name} {master}, past {MUX_DEPTH} cells"
        return ("net", root, inversions % 2)
    cell_pins, function = CELL_FUNCTIONS[base]
    inputs = {pin: shift_value(netlist, pins.get(pin), notes, depth - 1) for pin in cell_pins}
    return invert(combine(cell_pins, function, inputs), inversions)


def scan_mux(netlist, name, label):
    """Net a plain flop shifts from through a gate multiplexer on scan_en,
    and the inversions on the way."""
    master, pins = netlist.instances[name]
    notes = {}
    value = shift_value(netlist, pins.get("D"), notes)
    if value[0] == "net" and "scan_en" in notes.get("shift ports", ()):
        return value[1], value[2]
    if value[0] == "constant":
        detail = f"is constant {value[1]}"
    elif value[0] == "net":
        detail = f"follows {value[1]} with no scan_en in its cone"
    else:
        support = sorted(value[1])
        detail = (f"depends on {len(support)} nets, such as "
                  + ", ".join(f"{net} ({notes.get(net, '?')})" for net in support[:3]))
    raise Fault(f"{label}: plain flop {name} ({master}) has no gate scan mux, its D in shift {detail}")


def describe_driver(netlist, net):
    driver = netlist.drivers.get(net, "undriven")
    if driver == "undriven":
        return f"net {net} has no driver"
    if driver is None:
        return f"net {net} is the input port"
    master, _ = netlist.instances[driver[0]]
    return f"net {net} is driven by {driver[0]}.{driver[1]} ({master})"


def walk_back(netlist, net, label, where):
    """Scan elements behind net back to an input port, nearest first."""
    elements = []
    inversions = 0
    visited = set()
    while True:
        if net in visited:
            raise Fault(f"{label}: loop at net {net}")
        visited.add(net)
        net, link_inversions = through_buffers(netlist, net)
        inversions += link_inversions
        driver = netlist.drivers.get(net, "undriven")
        if driver is None:
            return elements, inversions, net
        if driver != "undriven":
            name, pin = driver
            master, pins = netlist.instances[name]
            if SCAN_FLOP.match(master) and pin == "QN":
                elements.append(("flop", name, pins.get("CLK")))
                inversions += 1
                net = pins.get("SI")
                where = f"scan input of {name}"
            elif PLAIN_FLOP.match(master) and pin in ("QN", "Q"):
                position = f"{label}, {len(elements)} elements from the output"
                net, mux_inversions = scan_mux(netlist, name, position)
                elements.append(("flop", name, pins.get("CLK")))
                inversions += mux_inversions + (pin == "QN")
                where = f"scan mux of {name}"
            elif LOCKUP.match(master) and pin == "Q":
                elements.append(("lockup", name, pins.get("CLK")))
                net = pins.get("D")
                where = f"input of lockup {name}"
            else:
                driver = "cut"
        if driver in ("undriven", "cut"):
            raise Fault(f"{label}: link cut at the {where}, {describe_driver(netlist, net)}, "
                        f"{len(elements)} elements from the output")
        if net is None:
            raise Fault(f"{label}: open {where}")


def trace_chain(netlist, chain):
    """Chain from scan_out[chain] back to scan_in[chain], listed from the input."""
    label = f"chain {chain}"
    port = f"scan_out[{chain}]"
    if netlist.directions.get(port) != "output":
        raise Fault(f"{label}: no output port {port}")
    net, inversions = through_buffers(netlist, port)
    driver = netlist.drivers.get(net)
    if not driver or not AND_GATE.match(netlist.instances[driver[0]][0]):
        raise Fault(f"{label}: {describe_driver(netlist, net)}, not an AND2 gate")
    gate = driver[0]
    _, gate_pins = netlist.instances[gate]
    chain_net = None
    for pin, other in (("A", "B"), ("B", "A")):
        enable, enable_inversions = through_buffers(netlist, gate_pins[pin])
        if enable == "test_mode" and enable_inversions % 2 == 0:
            chain_net = gate_pins[other]
    if chain_net is None:
        raise Fault(f"{label}: gate {gate} has no input from test_mode")

    elements, link_inversions, start = walk_back(
        netlist, chain_net, label, f"chain input of {gate}")
    if start != f"scan_in[{chain}]":
        raise Fault(f"{label}: starts at port {start}, not scan_in[{chain}]")
    elements.reverse()
    flops = [element for element in elements if element[0] == "flop"]
    return {
        "chain": chain,
        "elements": elements,
        "length": len(flops),
        "lockups": [name for kind, name, _ in elements if kind == "lockup"],
        "inverted": (inversions + link_inversions) % 2 == 1,
        "gated": sum(1 for _, _, clock in flops if not clock_enabled(netlist, clock)),
    }


def stray_flops(netlist, chains):
    """Scan flops on no traced chain, grouped by where their scan data comes from."""
    on_chain = set()
    for record in chains:
        on_chain.update(name for kind, name, _ in record["elements"] if kind == "flop")
    groups = {}
    for name, (master, pins) in netlist.instances.items():
        if not SCAN_FLOP.match(master) or name in on_chain:
            continue
        try:
            _, _, start = walk_back(netlist, pins.get("QN"), name, "scan output")
            origin = f"shifted from {start}"
        except Fault:
            origin = "behind a cut link"
        groups.setdefault(origin, []).append(name)
    return [f"{len(names)} scan flops on no complete chain, {origin} (one is {names[0]})"
            for origin, names in sorted(groups.items())]


# ======================================================================
# Cell models
# ======================================================================

MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
OUTPUT = re.compile(r"\boutput\b\s*(?:reg|wire)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*[;)]")
PORT_LIST = re.compile(r"\b(input|output)\b\s*(?:reg|wire)?\s*(?:\[[^\]]*\])?\s*(\w+)")


def read_models(paths):
    """Ports of every module in the model files, and the output pins."""
    ports = {}
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            name, header, body = match.groups()
            header = header or ""
            order = [item.strip() for item in header.split(",") if item.strip()]
            if any(word in header for word in ("input", "output")):
                declared = PORT_LIST.findall(header)
                order = [port for _, port in declared]
                driven = {port for direction, port in declared if direction == "output"}
            else:
                driven = set()
                for group in OUTPUT.findall(body):
                    driven.update(item.strip() for item in group.split(",") if item.strip())
            ports[name] = order
            outputs[name] = driven
    return ports, outputs


def flavour_wrappers(masters, ports, outputs, path):
    """Writes a wrapper for each cell whose threshold flavour has no model."""
    lines = ["// Generated by scripts/scan_shift.py: other flavours' models renamed", ""]
    made = 0
    for master in sorted(masters):
        if master in ports:
            continue
        match = VT_SUFFIX.match(master)
        if not match:
            continue
        source = None
        for flavour in ("R", "L", "SL"):
            if match.group(1) + flavour in ports:
                source = match.group(1) + flavour
                break
        if source is None:
            continue
        order = ports[source]
        lines.append(f"module {master} ({', '.join(order)});" if order else f"module {master};")
        for port in order:
            direction = "output" if port in outputs[source] else "input"
            lines.append(f"  {direction} {port};")
        if order:
            connections = ", ".join(f".{port}({port})" for port in order)
            lines.append(f"  {source} model ({connections});")
        else:
            lines.append(f"  {source} model ();")
        lines.append("endmodule")
        lines.append("")
        ports[master] = order
        outputs[master] = set(outputs[source])
        made += 1
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return made


# ======================================================================
# Patterns
# ======================================================================

def pattern(chain, cycles):
    """Walking ones and zeros, then a 16-bit LFSR seeded by the chain."""
    bits = []
    for gap in range(1, 9):
        bits += [1] + [0] * gap
    for gap in range(1, 9):
        bits += [0] + [1] * gap
    bits += [1, 1, 0, 0] * 4
    state = 0xACE1 ^ (chain * 0x1F35 + 1)
    while len(bits) < cycles:
        bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(state & 1)
    return bits[:cycles]


# ======================================================================
# Testbench
# ======================================================================

TESTBENCH = """\
// Generated by scripts/scan_shift.py
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};

  logic        test_clock = 1'b0;
  logic [{high}:0] scan_in    = '0;
  wire  [{high}:0] scan_out;
  logic [{high}:0] stimulus [0:CYCLES-1];
  integer      sample_file;

  {top} dut (
    .clk          (test_clock),
    .pclk         (test_clock),
    .rst_n        (1'b1),
    .presetn      (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .paddr        (16'h0),
    .pwdata       (32'h0),
    .prdata       (),
    .pready       (),
    .pslverr      (),
    .irq          (),
    .tone_tvalid  (1'b0),
    .tone_tlast   (1'b0),
    .tone_tdata   (32'h0),
    .tone_tready  (),
    .report_tready(1'b0),
    .report_tvalid(),
    .report_tlast (),
    .report_tdata ()
  );

  // Inputs change on the falling edge and scan_out is sampled 1 ns ahead
  // of the rising edge, so the zero-delay netlist never races the bench.
  initial begin
    $readmemb("{stimulus}", stimulus);
    sample_file = $fopen("{samples}", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #{low_wait};
      $fdisplay(sample_file, "%b", scan_out);
      #1 test_clock = 1'b1;
      #{half} test_clock = 1'b0;
    end
    $fclose(sample_file);
    $display("SCAN SHIFT DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
"""


def write_bench(out_dir, top, chains, chain_count, cycles):
    streams = {record["chain"]: pattern(record["chain"], cycles) for record in chains}
    stimulus = os.path.join(out_dir, "stimulus.mem")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            word = 0
            for chain, bits in streams.items():
                word |= bits[cycle] << chain
            handle.write(f"{word:0{chain_count}b}\n")
    bench = os.path.join(out_dir, "scan_shift_tb.sv")
    samples = os.path.join(out_dir, "samples.txt")
    with open(bench, "w") as handle:
        handle.write(TESTBENCH.format(top=top, high=chain_count - 1, cycles=cycles,
                                      stimulus=os.path.abspath(stimulus),
                                      samples=os.path.abspath(samples),
                                      half=PERIOD_NS // 2, low_wait=PERIOD_NS // 2 - 1))
    return bench, samples, streams


# ======================================================================
# Comparison
# ======================================================================

def read_samples(path, cycles, width):
    if not os.path.exists(path):
        raise Fault(f"the simulator wrote no samples ({path})")
    with open(path) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles:
        raise Fault(f"{len(rows)} samples for {cycles} cycles")
    for number, row in enumerate(rows):
        if not re.fullmatch(r"[01xzXZ]{%d}" % width, row):
            raise Fault(f"sample {number} unparsed: {row!r}")
    return [row[::-1].lower() for row in rows]


def expected_bit(stream, cycle, latency, inverted):
    return stream[cycle - latency] ^ int(inverted)


def best_fit(observed, stream, limit):
    """Latency and parity that explain most of the observed stream."""
    best = (-1, None, None)
    cycles = len(observed)
    text = "".join(observed)
    for inverted in (False, True):
        sent = "".join(str(bit ^ int(inverted)) for bit in stream)
        for latency in range(0, min(limit, cycles - 1) + 1):
            hits = sum(map(str.__eq__, text[latency:], sent[:cycles - latency]))
            share = hits / (cycles - latency)
            if share > best[0]:
                best = (share, latency, inverted)
    return best


def compare(record, samples, stream):
    chain = record["chain"]
    latency = record["length"]
    observed = [row[chain] for row in samples]
    mismatches = 0
    unknown = 0
    first = None
    for cycle in range(latency, len(observed)):
        want = str(expected_bit(stream, cycle, latency, record["inverted"]))
        if observed[cycle] != want:
            mismatches += 1
            unknown += observed[cycle] not in "01"
            if first is None:
                first = cycle
    return mismatches, unknown, first, observed


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the routed netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="coltsfoot")
    parser.add_argument("--out", default="build/scan_shift")
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--simulator-command", required=True,
                        help="command line with {files} (a file list), {top} and {out}")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--extra", type=int, default=64,
                        help="bits compared beyond the longest chain")
    arguments = parser.parse_args()

    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    out_dir = os.path.abspath(arguments.out)

    # Models and netlist
    for path in arguments.cell_models + arguments.macro_models + [arguments.netlist]:
        if not os.path.isfile(path):
            raise Fault(f"missing file {path}")
    ports, outputs = read_models(arguments.cell_models + arguments.macro_models)
    netlist = Netlist(arguments.netlist, arguments.top)
    masters = {master for master, _ in netlist.instances.values() if master != "assign"}
    wrappers = os.path.join(out_dir, "flavours.v")
    made = flavour_wrappers(masters, ports, outputs, wrappers)
    missing = sorted(master for master in masters if master not in ports)
    if missing:
        raise Fault(f"no model for {len(missing)} cells: {', '.join(missing[:8])}")
    netlist.index_drivers(outputs)
    print(f"netlist {arguments.netlist}: {len(netlist.instances)} instances, "
          f"{len(masters)} cell types, {made} flavour wrappers")

    # Chains
    chains = []
    broken = {}
    chain_count = arguments.chains
    for chain in range(chain_count):
        try:
            chains.append(trace_chain(netlist, chain))
        except Fault as fault:
            broken[chain] = str(fault)
    problems = stray_flops(netlist, chains)
    extra_ports = [port for port in netlist.directions
                   if re.fullmatch(r"scan_(in|out)\[(\d+)\]", port)
                   and int(re.search(r"\d+", port).group()) >= chain_count]
    if extra_ports:
        problems.append(f"scan ports beyond {chain_count} chains: {', '.join(extra_ports)}")
    if not chains:
        raise Fault("no chain traced: " + "; ".join(broken.values()))

    # Bench and run
    longest = max(record["length"] for record in chains)
    cycles = 2 * longest + arguments.extra
    bench, samples_path, streams = write_bench(out_dir, arguments.top, chains, chain_count, cycles)
    file_list = os.path.join(out_dir, "files.f")
    with open(file_list, "w") as handle:
        for path in ([bench, os.path.abspath(arguments.netlist)]
                     + [os.path.abspath(p) for p in arguments.macro_models]
                     + [os.path.abspath(p) for p in arguments.cell_models] + [wrappers]):
            handle.write(path + "\n")
    if os.path.exists(samples_path):
        os.remove(samples_path)
    command = arguments.simulator_command.format(files=file_list, top="scan_shift_tb",
                                                 out=out_dir)
    log_path = os.path.join(out_dir, "simulation.log")
    print(f"simulating {cycles} cycles of {PERIOD_NS} ns, log {log_path}")
    simulation_started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Fault(f"simulation timed out after {arguments.timeout} s")
    simulation_time = time.time() - simulation_started
    with open(log_path) as handle:
        log_text = handle.read()
    if process.returncode != 0:
        raise Fault(f"simulator exited with {process.returncode}, see {log_path}")
    if f"SCAN SHIFT DONE {cycles} cycles" not in log_text:
        raise Fault(f"simulation did not reach its end, see {log_path}")
    samples = read_samples(samples_path, cycles, chain_count)

    # Results
    failed = bool(problems or broken)
    records = {record["chain"]: record for record in chains}
    print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'parity':>8} {'gated':>6} "
          f"{'compared':>8} {'mismatches':>10}  result")
    for chain in range(chain_count):
        if chain in broken:
            print(f"{chain:>5} {'-':>6} {'-':>7} {'-':>8} {'-':>6} {'-':>8} {'-':>10}  FAIL")
            print(f"      {broken[chain]}")
            continue
        record = records[chain]
        mismatches, unknown, first, observed = compare(record, samples, streams[chain])
        compared = cycles - record["length"]
        verdict = "pass"
        if mismatches or compared <= record["length"]:
            verdict = "FAIL"
            failed = True
        parity = "inverted" if record["inverted"] else "true"
        print(f"{chain:>5} {record['length']:>6} {len(record['lockups']):>7} {parity:>8} "
              f"{record['gated']:>6} {compared:>8} {mismatches:>10}  {verdict}")
        if mismatches and unknown == mismatches:
            print(f"      chain {chain}: scan_out unknown from cycle {first} on")
        elif mismatches:
            share, latency, inverted = best_fit(observed, streams[chain], record["length"] + 8)
            print(f"      chain {chain}: first mismatch at cycle {first}, {unknown} unknown, "
                  f"best fit latency {latency} {'inverted' if inverted else 'true'} "
                  f"with {share:.1%} agreeing")
    for problem in problems:
        print(f"problem: {problem}")
    print(f"simulation {simulation_time:.0f} s, total {time.time() - started:.0f} s")
    print("SCAN SHIFT " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Fault as fault:
        print(f"scan_shift: {fault}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    except (OSError, subprocess.SubprocessError, ValueError, KeyError, IndexError) as error:
        print(f"scan_shift: {type(error).__name__}: {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
