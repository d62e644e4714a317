#!/usr/bin/env python3
# ----------------------------------------------------------------------
# def_splice.py  Take routed nets into a patched DEF
# ----------------------------------------------------------------------

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def net_entries(lines):
    """Start and end line of each entry in the NETS section, by name."""
    entries = {}
    start = None
    inside = False
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END NETS"):
            if name is not None:
                entries[name] = (start, number)
            return entries, number
        match = ENTRY.match(line)
        if match:
            if name is not None:
                entries[name] = (start, number)
            name = match.group(1)
            start = number
    sys.exit("def_splice: no complete NETS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF with the listed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the router session")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        sys.exit("def_splice: no nets listed")
    with open(arguments.patched) as handle:
        patched = handle.readlines()
    with open(arguments.routed) as handle:
        routed = handle.readlines()

    patched_entries, _ = net_entries(patched)
    routed_entries, _ = net_entries(routed)

    # DEF escapes brackets and some other characters in names
    def escaped(name):
        return re.sub(r"(?<!\\)([\[\]/])", r"\\\1", name)

    replacements = {}
    for name in names:
        key = name if name in patched_entries else escaped(name)
        if key not in patched_entries:
            sys.exit(f"def_splice: net {name} is not in the patched DEF")
        if key not in routed_entries:
            sys.exit(f"def_splice: net {name} is not among the routed nets")
        start, end = routed_entries[key]
        entry = routed[start:end]
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"def_splice: net {name} has no wiring in the routed DEF")
        replacements[patched_entries[key][0]] = (patched_entries[key][1], entry)

    output = []
    number = 0
    while number < len(patched):
        if number in replacements:
            end, entry = replacements[number]
            output.extend(entry)
            number = end
        else:
            output.append(patched[number])
            number += 1
    with open(arguments.out, "w") as handle:
        handle.writelines(output)
    print(f"def_splice: {len(replacements)} nets taken from {arguments.routed}")


if __name__ == "__main__":
    main()
