#!/usr/bin/env python3
# ----------------------------------------------------------------------
# address_map.py  Sequence store and profile address check
# ----------------------------------------------------------------------

import argparse
import math
import sys

import coltsfoot_model as model


# ----------------------------------------------------------------------
# Maps under test
# ----------------------------------------------------------------------

def sequence_map(lanes, pass_index, lane, k, plan_rows):
    if plan_rows:
        return lane // 2, pass_index * model.TONES + k, lane % 2
    return model.sequence_location(lanes, pass_index * lanes + lane, k)


def profile_map(lanes, running_pass, lane, delay, pass_rows):
    if pass_rows:
        pass_index = running_pass % model.passes_per_comb(lanes)
        return lane // 4, pass_index * model.BINS + delay, lane % 4
    return model.profile_location(running_pass, lane, delay)


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def check_passes(lanes):
    errors = []
    passes = model.passes_per_comb(lanes)
    if passes != math.ceil(30 / lanes):
        errors.append("pass count %d, expected %d" % (passes, math.ceil(30 / lanes)))
    groups = sum((model.pass_groups(lanes, pass_index) for pass_index in range(passes)), [])
    if groups != list(range(model.GROUPS)):
        errors.append("passes cover groups %s" % groups)
    for pass_index in range(passes):
        if not 0 < len(model.pass_groups(lanes, pass_index)) <= lanes:
            errors.append("pass %d holds %d groups" % (pass_index, len(model.pass_groups(lanes, pass_index))))
    return errors


def check_sequence(lanes, plan_rows):
    errors = []
    owner = {}
    for pass_index in range(model.passes_per_comb(lanes)):
        groups = model.pass_groups(lanes, pass_index)
        for k in range(model.TONES):
            readers = {}
            for lane, group in enumerate(groups):
                macro, row, half = sequence_map(lanes, pass_index, lane, k, plan_rows)
                where = "pass %d group %d k %d -> macro %d row %d half %d" % (pass_index, group, k, macro, row, half)
                if not 0 <= macro < model.SEQUENCE_MACROS:
                    errors.append("sequence %s: no such macro" % where)
                if not 0 <= row < model.MACRO_ROWS:
                    errors.append("sequence %s: row above %d" % (where, model.MACRO_ROWS - 1))
                if (macro, row, half) in owner:
                    errors.append("sequence %s: collides with %s" % (where, owner[(macro, row, half)]))
                owner[(macro, row, half)] = where

                # one read a macro a cycle, shared only by the two lanes of a word
                if macro in readers and readers[macro][0] != row:
                    errors.append("sequence %s: macro read twice in one cycle (also %s)" % (where, readers[macro][1]))
                readers.setdefault(macro, (row, where))
    return errors


def check_profile(lanes, pass_rows):
    errors = []
    passes = model.passes_per_comb(lanes)
    running_passes = model.COMBS * passes
    if lanes > 4 * model.PROFILE_MACROS:
        errors.append("profile needs %d lanes in %d macros" % (lanes, model.PROFILE_MACROS))

    # A pass is written while the one before it is swept, so the two must
    # never share a row.
    for running_pass in range(running_passes):
        owner = {}
        for live in (running_pass - 1, running_pass):
            if live < 0:
                continue
            for lane in range(lanes):
                for delay in range(model.BINS):
                    macro, row, slot = profile_map(lanes, live, lane, delay, pass_rows)
                    where = ("running pass %d lane %d bin %d -> macro %d row %d slot %d"
                             % (live, lane, delay, macro, row, slot))
                    if not 0 <= macro < model.PROFILE_MACROS:
                        errors.append("profile %s: no such macro" % where)
                    if not 0 <= row < model.MACRO_ROWS:
                        errors.append("profile %s: row above %d" % (where, model.MACRO_ROWS - 1))
                    if (macro, row % model.MACRO_ROWS, slot) in owner:
                        errors.append("profile %s: collides with %s" % (where, owner[(macro, row % model.MACRO_ROWS, slot)]))
                    owner[(macro, row % model.MACRO_ROWS, slot)] = where
    return sorted(set(errors), key=errors.index)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", default=[6, 8, 10, 11, 12, 13, 14, 15])
    parser.add_argument("--pass-profile-rows", action="store_true",
                        help="use profile row pass*120 + d instead of the pass parity")
    parser.add_argument("--plan-sequence-rows", action="store_true",
                        help="use sequence macro lane/2, row pass*120 + k at every lane count")
    arguments = parser.parse_args()

    failed = False
    for lanes in arguments.lanes:
        if not model.MIN_LANES <= lanes <= model.MAX_LANES:
            print("LANES %d outside %d to %d" % (lanes, model.MIN_LANES, model.MAX_LANES))
            failed = True
            continue
        errors = (check_passes(lanes)
                  + check_sequence(lanes, arguments.plan_sequence_rows)
                  + check_profile(lanes, arguments.pass_profile_rows))
        status = "FAIL" if errors else "PASS"
        print("LANES %2d  passes %d  %s  (%d errors)" % (lanes, model.passes_per_comb(lanes), status, len(errors)))
        for error in errors[:3]:
            print("    " + error)
        failed = failed or bool(errors)

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
