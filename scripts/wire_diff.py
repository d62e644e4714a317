#!/usr/bin/env python3
# ----------------------------------------------------------------------
# wire_diff.py  Cells and start nets that a metal change moved
# ----------------------------------------------------------------------

import argparse
import re
import sys


def read_nets(path, section):
    """Every net statement of a DEF section, by name, spaces evened out."""
    nets = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(section + " "):
                inside = True
                continue
            if inside and line.startswith("END " + section):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
                nets[current] = [stripped]
            elif current is not None:
                nets[current].append(stripped)
    if not inside:
        raise SystemExit(f"wire diff: FAIL, {path} has no {section} section")
    return {name: re.sub(r"\s+", " ", " ".join(text)) for name, text in nets.items()}


def main():
    parser = argparse.ArgumentParser(description="start nets whose wiring changed")
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--nets", required=True, help="nets that the change routes, one a line")
    args = parser.parse_args()

    with open(args.nets) as handle:
        listed = {line.strip() for line in handle if line.strip()}
    misses = []
    counts = {}
    for section in ("NETS", "SPECIALNETS"):
        start = read_nets(args.start, section)
        final = read_nets(args.final, section)
        kept = 0
        for name, text in start.items():
            if name in listed:
                continue
            if final.get(name) != text:
                misses.append(f"{section} {name}: " + ("removed" if name not in final else "wiring or pins differ"))
            else:
                kept += 1
        for name in final:
            if name not in start and name not in listed:
                misses.append(f"{section} {name}: new net not among the routed ones")
        counts[section] = kept
    # every component keeps its name, master, status, place and orientation
    start_cells = read_nets(args.start, "COMPONENTS")
    final_cells = read_nets(args.final, "COMPONENTS")
    for name in sorted(set(start_cells) | set(final_cells)):
        if start_cells.get(name) != final_cells.get(name):
            kind = "added" if name not in start_cells else "removed" if name not in final_cells else "changed"
            misses.append(f"COMPONENTS {name}: {kind}")
    counts["COMPONENTS"] = len(start_cells)
    for line in misses[:50]:
        print(f"FAIL  {line}")
    print(f"wire diff: {counts['COMPONENTS']} components, {counts['NETS']} start nets and "
          f"{counts['SPECIALNETS']} special nets checked, "
          f"{len(listed)} nets routed by the change")
    if misses:
        print(f"wire diff: FAIL, {len(misses)} components or start nets changed")
        sys.exit(1)
    print("wire diff: PASS")


if __name__ == "__main__":
    main()
