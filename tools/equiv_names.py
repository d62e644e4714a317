#!/usr/bin/env python3
# ----------------------------------------------------------------------
# equiv_names.py  Names spare flip-flops of a metal revision as the RTL's
#                 registers, in the equivalence checker's copy of a netlist
# ----------------------------------------------------------------------
#
# eqcheck pairs the registers of the two designs by name before it pairs
# them by behaviour. A spare flip-flop that a metal revision turns into a
# new register keeps its spare name in the layout, and the checker found
# no partner for it (release 1.3.1: INCONCLUSIVE after 908 s, 7,740
# registers without a partner). This script gives such a flip-flop, in the
# checker's copy of the netlist only, the name that synthesis gives the
# RTL register, read from the synthesis stages' ladder.txt. A name is no
# part of the logic, so the proof of the copy is a proof of the netlist.
#
# The map file holds one line a register: the layout instance and the
# RTL register, as 'spare_30_dff_0 registers.occasion_evicted'. Any line
# that cannot be used stops the script: an unknown instance or register,
# an instance that is not a flip-flop, a name that the netlist already
# holds, a duplicate.

import argparse
import re
import sys


def fail(text):
    print(f"equiv_names: FAIL: {text}")
    sys.exit(1)


def read_map(path):
    pairs = []
    seen_instances = set()
    seen_registers = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if len(words) != 2:
                fail(f"{path}:{number}: want 'INSTANCE RTL_REGISTER', got '{text}'")
            instance, register = words
            if instance in seen_instances or register in seen_registers:
                fail(f"{path}:{number}: {instance} or {register} named twice")
            seen_instances.add(instance)
            seen_registers.add(register)
            pairs.append((number, instance, register))
    if not pairs:
        fail(f"{path}: no pair")
    return pairs


def read_ladder(path):
    names = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3 and fields[1] == "kept":
                names[fields[0]] = fields[2]
    if not names:
        fail(f"{path}: no kept register")
    return names


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist to copy")
    parser.add_argument("--map", required=True, help="instance and RTL register, one pair a line")
    parser.add_argument("--ladder", required=True, help="ladder.txt of the reference synthesis's stages")
    parser.add_argument("--out", required=True, help="copy with the flip-flops renamed")
    arguments = parser.parse_args()

    pairs = read_map(arguments.map)
    ladder = read_ladder(arguments.ladder)
    text = open(arguments.netlist).read()
    declared = set(re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, re.M))
    declared = {name.lstrip("\\") for name in declared}

    for number, instance, register in pairs:
        if register not in ladder:
            fail(f"line {number}: {register} is no kept register of the reference synthesis")
        new_name = ladder[register]
        if new_name in declared:
            fail(f"line {number}: the netlist already holds an instance {new_name}")
        pattern = re.compile(r"^(\s*)(\w+)(\s+)" + re.escape(escaped(instance).rstrip()) + r"(\s*\()", re.M)
        found = pattern.findall(text)
        if len(found) != 1:
            fail(f"line {number}: instance {instance} found {len(found)} times, want once")
        master = found[0][1]
        if not re.match(r"^(DFF|SDF)", master):
            fail(f"line {number}: {instance} is a {master}, not a flip-flop")
        text = pattern.sub(lambda m: m.group(1) + m.group(2) + m.group(3) + escaped(new_name).rstrip()
                           + " " + m.group(4).lstrip(), text, count=1)
        declared.add(new_name)
        print(f"equiv_names: {instance} ({master}) named {new_name}")

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"equiv_names: PASS, {len(pairs)} flip-flops named in {arguments.out}")


if __name__ == "__main__":
    main()
