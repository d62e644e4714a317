# ----------------------------------------------------------------------
# config_1536.mk  Settings of the 1,536 MHz speed grade
# ----------------------------------------------------------------------

# Read by flow/config.mk under make GRADE=1536, after the settings of
# the 1,474.56 MHz grade. Only what differs stands here: the grade has
# release 1.1's function (the patched copy that make eco-source writes),
# its own constraints, folders and sign-off configuration, and the same
# outline, macros, pins, grid and scan plan.

# ----------------------------------------------------------------------
# Design, constraints and folders
# ----------------------------------------------------------------------

GRADE_DIR       = build/g1536
NETLIST         = $(GRADE_DIR)/synth/coltsfoot.v
PNR_DIR         = $(GRADE_DIR)/pnr
SDC_FILE        = constraints/flow_1536.sdc
FUNC_SDC        = constraints/func_1536.sdc
DESIGN_JSON     = design_1536.json
SIGNOFF_CONFIG  = signoff/coltsfoot_1536.toml

# the patched copy's testbench and the simulations' own folders
BENCH_DIR       = build/eco/src/tb
BENCH_LOG       = $(GRADE_DIR)/bench/bench.log
GATE_DIR        = $(GRADE_DIR)/gate_activity
SCAN_DIR        = $(GRADE_DIR)/scan_shift
XCHECK_LOG      = $(GRADE_DIR)/xcheck/xcheck.log
RANDOM_DIR      = $(GRADE_DIR)/random_starts
# every bench-based simulation at the grade's clock
BENCH_PLUSARGS  = +period_ns=0.651042

# The abstract is release 1.0's file, so only the timing models are
# committed, under the release's own folder.
VIEW_COMMIT_DIR   = views/release_1_2
VIEW_COMMIT_FILES = coltsfoot_ss.lib coltsfoot_ff.lib
VIEW_GRADE_NOTE   = Release 1.2, the 1,536 MHz grade: clk at 651.042 ps.
PICTURE           = runs/layout_1_2.png

# ----------------------------------------------------------------------
# Layout settings that differ from the 1,474.56 MHz grade
# ----------------------------------------------------------------------

# The pins are release 1.0's, taken from its committed abstract, since
# the pin placer orders the left edge by the netlist's connections.
PIN_SOURCE      = views/coltsfoot.lef
