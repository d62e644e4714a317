#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flavour_wrappers.py  Models for a routed netlist's cells in simulation
# ----------------------------------------------------------------------
#
# The kit's Verilog models cover one threshold flavour. This writes a
# wrapper for each cell of the netlist whose flavour has none, as the
# scan shift simulation does (scripts/scan_shift.py), and fails if any
# cell is still without a model.

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="flavour wrappers for a routed netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="coltsfoot")
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in arguments.cell_models + arguments.macro_models + [arguments.netlist]:
        if not os.path.isfile(path):
            print(f"flavour_wrappers: FAIL: missing file {path}")
            return 1
    ports, outputs = scan_shift.read_models(arguments.cell_models + arguments.macro_models)
    netlist = scan_shift.Netlist(arguments.netlist, arguments.top)
    masters = {master for master, _ in netlist.instances.values() if master != "assign"}
    made = scan_shift.flavour_wrappers(masters, ports, outputs, arguments.out)
    missing = sorted(master for master in masters if master not in ports)
    if missing:
        print(f"flavour_wrappers: FAIL: no model for {len(missing)} cells: {', '.join(missing[:8])}")
        return 1
    print(f"flavour_wrappers: {len(masters)} cell types, {made} wrappers in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
