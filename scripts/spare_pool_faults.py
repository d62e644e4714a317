#!/usr/bin/env python3
"""Show that the spare pool check fails on broken copies of a layout.

Writes copies of a routed DEF with one fault each and runs
scripts/spare_pool_check.py on every copy. A copy passes this script only
if the check exits non-zero and prints a FAIL line of the expected
category. The unchanged layout is run first as the control and must pass.

Faults, each in a copy of its own:
  delete_group  every cell and net of one group removed
  connect       a spare output joined to a signal net
  untie         a spare input taken off its group's tie net
  clock         a spare flip-flop's clock pin moved onto a clock net

With --used, the check runs with that list of used spares, on the control
and on every copy above, and these faults are added:
  used_empty    the layout against an empty used list
  used_extra    the list plus an unused spare of the broken group
  used_twice    the list with its first name repeated
  used_open     one listed cell's output taken off its net
  used_clock    one listed cell's data input moved onto a clock net

With --base as well, the check compares every spare's place with that
layout, and this fault is added:
  used_moved    one listed cell moved by one site (54 database units)

Exit status 0 when the control passes and every fault is caught.
"""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "spare_pool_check.py")
OUTPUT_PINS = ("Y", "QN")


def read_sections(path):
    """Split a DEF into head, COMPONENTS statements, middle, NETS statements, tail."""
    parts = {"head": [], "components": [], "middle": [], "nets": [], "tail": []}
    where = "head"
    statement = []
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if where in ("head", "middle") and word in ("COMPONENTS", "NETS"):
                parts[where].append(line)
                where = word.lower()
                continue
            if where in ("components", "nets"):
                if word == "END":
                    if statement:
                        raise SystemExit("spare_pool_faults: statement without ';' in %s" % path)
                    parts["tail" if where == "nets" else "middle"].append(line)
                    where = "tail" if where == "nets" else "middle"
                    continue
                statement.append(line)
                if line.rstrip().endswith(";"):
                    parts[where].append("".join(statement))
                    statement = []
                continue
            parts[where].append(line)
    if where != "tail":
        raise SystemExit("spare_pool_faults: %s lacks a COMPONENTS or NETS section" % path)
    return parts


def statement_name(statement):
    words = statement.split()
    if len(words) < 2 or words[0] != "-":
        raise SystemExit("spare_pool_faults: statement not understood: %s" % statement[:80])
    return words[1]


def write_copy(parts, path, components, nets):
    def counted(lines, keyword, count):
        out = []
        for line in lines:
            if line.split(None, 1)[0:1] == [keyword] and line.rstrip().endswith(";"):
                line = re.sub(r"^(\s*%s\s+)\d+" % keyword, r"\g<1>%d" % count, line)
            out.append(line)
        return out

    with open(path, "w") as handle:
        handle.writelines(parts["head"][:-1])
        handle.writelines(counted(parts["head"][-1:], "COMPONENTS", len(components)))
        handle.writelines(components)
        handle.writelines(parts["middle"][:-1])
        handle.writelines(counted(parts["middle"][-1:], "NETS", len(nets)))
        handle.writelines(nets)
        handle.writelines(parts["tail"])


def connection(instance, pin):
    return "( %s %s )" % (instance, pin)


def add_connection(statement, instance, pin):
    name = statement_name(statement)
    head = statement.index(name) + len(name)
    return statement[:head] + " " + connection(instance, pin) + statement[head:]


def remove_connection(statement, instance, pin):
    token = connection(instance, pin)
    if token not in statement:
        raise SystemExit("spare_pool_faults: %s not found in net %s" % (token, statement_name(statement)))
    return statement.replace(" " + token, "", 1).replace(token, "", 1)


def faulty_copies(parts, group, cell, clock_prefix):
    """Yield (fault, expected category, components, nets)."""
    components, nets = parts["components"], parts["nets"]
    names = [statement_name(s) for s in components]
    prefix = "spare_%02d_" % group
    if not any(n.startswith(prefix) for n in names):
        raise SystemExit("spare_pool_faults: no cell of group %02d in the layout" % group)
    tie_net = "spare_%02d_low" % group
    tie_index = [i for i, s in enumerate(nets) if statement_name(s) == tie_net]
    if len(tie_index) != 1:
        raise SystemExit("spare_pool_faults: net %s found %d times" % (tie_net, len(tie_index)))
    tie_index = tie_index[0]

    kept = [s for s, n in zip(components, names) if not n.startswith(prefix)]
    kept_nets = [s for s in nets if not statement_name(s).startswith(prefix)]
    yield "delete_group", "group", kept, kept_nets

    spare = prefix + cell
    signal = None
    for index, statement in enumerate(nets):
        name = statement_name(statement)
        if name.startswith("spare_") or name.startswith(clock_prefix) or "+ USE SIGNAL" not in statement:
            continue
        if name in ("VDD", "VSS"):
            continue
        signal = index
        break
    if signal is None:
        raise SystemExit("spare_pool_faults: no signal net to join")
    joined = list(nets)
    joined[signal] = add_connection(nets[signal], spare, "Y")
    yield "connect", "open", components, joined

    untied = list(nets)
    untied[tie_index] = remove_connection(nets[tie_index], spare, "A")
    yield "untie", "tie", components, untied

    clock = [i for i, s in enumerate(nets) if statement_name(s).startswith(clock_prefix)]
    if not clock:
        raise SystemExit("spare_pool_faults: no net named %s*" % clock_prefix)
    flop = prefix + "dff_0"
    clocked = list(nets)
    clocked[tie_index] = remove_connection(nets[tie_index], flop, "CLK")
    clocked[clock[0]] = add_connection(nets[clock[0]], flop, "CLK")
    yield "clock", "clock", components, clocked


def read_used(path):
    names = []
    if not os.path.isfile(path):
        raise SystemExit("spare_pool_faults: used list %s not found" % path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if len(words) > 1:
                raise SystemExit("spare_pool_faults: line %d of %s not understood" % (number, path))
            names += words
    return names


def find_pin(nets, instance, pins):
    """Index of the net and the pin of the first of pins that instance has on a net."""
    for pin in pins:
        token = connection(instance, pin)
        found = [index for index, statement in enumerate(nets) if token in statement]
        if len(found) == 1:
            return found[0], pin
        if len(found) > 1:
            raise SystemExit("spare_pool_faults: %s found on %d nets" % (token, len(found)))
    raise SystemExit("spare_pool_faults: no net holds %s pin %s" % (instance, " or ".join(pins)))


def used_copies(parts, used, group, cell, used_cell, clock_prefix):
    """Yield (fault, expected category, components, nets, used names) for
    the used list; components and nets are None where the layout is kept."""
    components, nets = parts["components"], parts["nets"]
    groups = {match.group(1) for match in (re.match(r"^spare_(\d+)_", name) for name in used) if match}
    if "%02d" % group in groups:
        raise SystemExit("spare_pool_faults: group %02d has used spares, choose another --group" % group)

    yield "used_empty", "open", None, None, []
    yield "used_extra", "used", None, None, used + ["spare_%02d_%s" % (group, cell)]
    yield "used_twice", "used", None, None, used + used[:1]

    # Output of one listed cell taken off its net
    if not used:
        raise SystemExit("spare_pool_faults: the used list is empty, so no listed cell can be opened")
    opened = used_cell or used[0]
    if opened not in used:
        raise SystemExit("spare_pool_faults: %s is not in the used list" % opened)
    index, pin = find_pin(nets, opened, OUTPUT_PINS)
    open_nets = list(nets)
    open_nets[index] = remove_connection(nets[index], opened, pin)
    yield "used_open", "used", components, open_nets, used

    # Data input of a listed cell on a clock net. A listed flop is taken
    # first, since its own clock pin is allowed on the clock net.
    flops = [name for name in used if "_dff_" in name]
    moved = flops[0] if flops else used[0]
    clock = [i for i, s in enumerate(nets) if statement_name(s).startswith(clock_prefix)]
    if not clock:
        raise SystemExit("spare_pool_faults: no net named %s*" % clock_prefix)
    if flops:
        index, pin = find_pin(nets, moved, ("D",))
        target = find_pin(nets, moved, ("CLK",))[0]
        if not statement_name(nets[target]).startswith(clock_prefix):
            target = clock[0]
    else:
        pins = [token.split()[2] for token in re.findall(r"\( %s \S+ \)" % re.escape(moved), "".join(nets))]
        pins = [pin for pin in pins if pin not in OUTPUT_PINS]
        if not pins:
            raise SystemExit("spare_pool_faults: %s has no input on a net" % moved)
        index, pin = find_pin(nets, moved, pins[:1])
        target = clock[0]
    clocked = list(nets)
    clocked[index] = remove_connection(nets[index], moved, pin)
    clocked[target] = add_connection(clocked[target], moved, pin)
    yield "used_clock", "clock", components, clocked, used


def moved_copy(parts, used):
    """The first listed cell moved by one site along x."""
    components = list(parts["components"])
    names = [statement_name(s) for s in components]
    if not used or used[0] not in names:
        raise SystemExit("spare_pool_faults: no listed cell in the layout to move")
    index = names.index(used[0])
    place = re.compile(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))")
    if not place.search(components[index]):
        raise SystemExit("spare_pool_faults: %s has no place to move" % used[0])
    components[index] = place.sub(lambda m: m.group(1) + str(int(m.group(2)) + 54) + m.group(3),
                                  components[index], count=1)
    return "used_moved", "base", components, parts["nets"], used


def write_used(path, fault, names):
    with open(path, "w") as handle:
        handle.write("# Used spares for the %s fault\n" % fault)
        handle.writelines(name + "\n" for name in names)


def run_check(layout, plan, out_dir, extra):
    command = [sys.executable, CHECK, "--def", layout, "--plan", plan, "--out-dir", out_dir] + extra
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF with the spare pool")
    parser.add_argument("--plan", required=True, help="group plan given to the check")
    parser.add_argument("--out-dir", required=True, help="folder for the broken copies and logs")
    parser.add_argument("--group", type=int, default=37, help="group to break (default 37)")
    parser.add_argument("--cell", default="nand2_0", help="spare of that group to join or untie")
    parser.add_argument("--clock-prefix", default="clknet_", help="name prefix of the clock nets")
    parser.add_argument("--lef-dir", help="passed to the check")
    parser.add_argument("--used", help="spares used by a metal revision, passed to the check")
    parser.add_argument("--used-cell", help="listed spare whose output is opened (default the first listed)")
    parser.add_argument("--base", help="base layout, passed to the check")
    arguments = parser.parse_args()

    extra = ["--lef-dir", arguments.lef_dir] if arguments.lef_dir else []
    extra += ["--base", arguments.base] if arguments.base else []
    used = read_used(arguments.used) if arguments.used else None
    with_list = extra + (["--used", arguments.used] if arguments.used else [])
    os.makedirs(arguments.out_dir, exist_ok=True)
    misses = 0

    status, text = run_check(arguments.layout, arguments.plan, os.path.join(arguments.out_dir, "control"), with_list)
    with open(os.path.join(arguments.out_dir, "control.log"), "w") as handle:
        handle.write(text)
    if status != 0:
        print("miss  control       the unchanged layout fails the check (exit %d)" % status)
        misses += 1
    else:
        print("ok    control       the unchanged layout passes")

    parts = read_sections(arguments.layout)
    cases = [case + (None,) for case in faulty_copies(parts, arguments.group, arguments.cell, arguments.clock_prefix)]
    if used is not None:
        cases += list(used_copies(parts, used, arguments.group, arguments.cell, arguments.used_cell,
                                  arguments.clock_prefix))
        if arguments.base:
            cases.append(moved_copy(parts, used))
    for fault, category, components, nets, names in cases:
        layout = arguments.layout
        if components is not None:
            layout = os.path.join(arguments.out_dir, fault + ".def")
            write_copy(parts, layout, components, nets)
        options = with_list
        if names is not None:
            listing = os.path.join(arguments.out_dir, fault + "_used.txt")
            write_used(listing, fault, names)
            options = extra + ["--used", listing]
        status, text = run_check(layout, arguments.plan, os.path.join(arguments.out_dir, fault), options)
        with open(os.path.join(arguments.out_dir, fault + ".log"), "w") as handle:
            handle.write(text)
        lines = [l for l in text.splitlines() if l.startswith("FAIL") and l.split()[1:2] == [category]]
        total = sum(1 for l in text.splitlines() if l.startswith("FAIL "))
        if layout != arguments.layout:
            os.remove(layout)
        if status != 0 and lines:
            print("ok    %-13s caught, %d FAIL lines, first %s: %s"
                  % (fault, total, category, " ".join(lines[0].split()[2:])))
        else:
            print("miss  %-13s exit %d, no FAIL line of category %s" % (fault, status, category))
            misses += 1

    print("spare pool faults: %s, %d misses" % ("PASS" if misses == 0 else "FAIL", misses))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
