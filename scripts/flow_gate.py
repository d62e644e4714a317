#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flow_gate.py  Router violations and slack against the pending list
# ----------------------------------------------------------------------
"""Fails on a router violation or a negative slack of the routed layout
that signoff/pending does not list as open."""

import argparse
import re
import sys

# ======================================================================
# Inputs
# ======================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="log of the finish stage")
parser.add_argument("--stage", default="5_finish", help="stage name in its figures lines")
parser.add_argument("--drc", required=True, help="router checker report")
parser.add_argument("--pending", required=True, help="pending list")
parser.add_argument("--name", default="coltsfoot", help="configuration name in the pending keys")
parser.add_argument("--slack-by-signoff", action="store_true",
                    help="print the stage's slack, and leave its judgement to the sign-off slack check that follows")
arguments = parser.parse_args()

pending = set()
with open(arguments.pending) as handle:
    for line in handle:
        line = line.strip()
        if line and not line.startswith("#"):
            pending.add(line.split()[0])

figures = {}
pattern = re.compile(r"^figures " + re.escape(arguments.stage) + r": (.*)$")
with open(arguments.log) as handle:
    for line in handle:
        match = pattern.match(line.strip())
        if match:
            words = match.group(1).split()
            for name, value in zip(words[0::2], words[1::2]):
                figures[name] = float(value)

with open(arguments.drc) as handle:
    violations = sum(1 for line in handle if line.startswith("violation type"))

# ======================================================================
# Judgement
# ======================================================================

misses = []
for name in ("setup_wns_ss", "hold_wns_ff"):
    if name not in figures:
        misses.append(f"{name} missing from the figures of {arguments.stage}")
    elif figures[name] < 0 and arguments.slack_by_signoff:
        print(f"note: {name} {figures[name]} ps at the stage is left to the sign-off slack check")
    elif figures[name] < 0 and f"{arguments.name}:slack" not in pending:
        misses.append(f"{name} {figures[name]} ps is negative and {arguments.name}:slack is not pending")

if violations and f"{arguments.name}:routing" not in pending:
    misses.append(f"{violations} router violations and {arguments.name}:routing is not pending")

for name in ("setup_wns_ss", "setup_tns_ss", "hold_wns_ff"):
    if name in figures:
        print(f"{name:16s} {figures[name]:.1f}")
print(f"{'router_violations':16s} {violations}")

for miss in misses:
    print("FAIL", miss)
if misses:
    sys.exit(1)
print("PASS")
