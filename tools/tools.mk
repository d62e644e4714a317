# ----------------------------------------------------------------------
# tools.mk  Command lines of the four design tools
# ----------------------------------------------------------------------

SIGNOFF_DIR    ?= /opt/signoff
TOOL_LIB_DIR   ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOOL_THREADS   ?= 4

# ======================================================================
# Synthesis (gatesyn)
# ======================================================================

SYNTH_DIR      := $(patsubst %/,%,$(dir $(NETLIST)))

SYNTH = gatesyn tools/synth.tcl $(SYNTH_DIR) $(TOOL_THREADS) $(SIGNOFF_DIR) $(RTL_FILES) \
          2>&1 | tee $(SYNTH_DIR)/synth.log

$(NETLIST): tools/synth.tcl constraints/func.sdc $(FUNC_SDC)

# ======================================================================
# Place and route (laypnr, OpenROAD's command line)
# ======================================================================

PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit

# The tree builder spends skew on timing unless it is bounded. 30 ps is
# the sign-off bound on port registers against the mean arrival.
# A recursive make inherits the exported value, so the bound is added once.
ifeq ($(filter -max_skew,$(CTS_ARGS)),)
CTS_ARGS += -max_skew 30
endif

# ======================================================================
# Simulation (poppy)
# ======================================================================

# The release 1.1 ECO runs the same targets on its patched copy.
BENCH_DIR      ?= tb
BENCH_TOP      ?= coltsfoot_tb
BENCH_TEST     ?= workload
BENCH_SEED     ?= 1
# Plusargs added to every bench run; a speed grade gives its period here.
BENCH_PLUSARGS ?=
MACRO_MODELS   := sim/fakeram7_256x32.v sim/fakeram_256x64.v
CELL_MODELS    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

XCHECK_LOG     ?= build/xcheck/xcheck.log

# Files without a timescale take 1ns/1ps, as in the sign-off build. The
# simulator's own default of 1ns/1ns rounds the bench's 339 ps half
# period to 0, and the clock then toggles at time 0 without end.
SIM_RUN = poppy sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) --timescale 1ns/1ps
SIM     = $(SIM_RUN) --seed $(BENCH_SEED) -I$(BENCH_DIR) --top $(BENCH_TOP)

.PHONY: bench xcheck equiv

BENCH_LOG      ?= build/bench/bench.log

# The bench ends with BENCH PASS or BENCH FAIL and exits normally either
# way, so the verdict is read from its last line.
bench:
	@mkdir -p $(dir $(BENCH_LOG))
	$(SIM) $(addprefix -v ,$(CELL_MODELS)) $(RTL_FILES) $(MACRO_MODELS) $(BENCH_DIR)/coltsfoot_tb.sv +test=$(BENCH_TEST) $(BENCH_PLUSARGS) \
	  2>&1 | tee $(BENCH_LOG)
	@grep -q '^BENCH PASS' $(BENCH_LOG)

# Four-state run from an unknown state, no random start
xcheck:
	@mkdir -p $(dir $(XCHECK_LOG))
	$(SIM_RUN) --top reset_xcheck_tb $(addprefix -v ,$(CELL_MODELS)) $(RTL_FILES) $(MACRO_MODELS) \
	  $(BENCH_DIR)/reset_xcheck_tb.sv 2>&1 | tee $(XCHECK_LOG)

# ======================================================================
# Equivalence (eqcheck)
# ======================================================================

# The check runs in the real folder behind the build link, with its
# inputs one folder below, since eqcheck refuses paths through links and
# inputs in its working folder.
EQUIV_NETLIST  ?= $(NETLIST)
# A metal revision's spare flip-flops take the names of the RTL's
# registers in the checker's copy (tools/equiv_names.py), since the
# checker pairs registers by name first.
EQUIV_NAMES    ?=
EQUIV_DIR       = $(SYNTH_DIR)/equiv
EQUIV_LIBS     := $(foreach vt,LVT RVT SLVT,SIMPLE_$(vt) INVBUF_$(vt) AO_$(vt) OA_$(vt) SEQ_$(vt))
EQUIV_LIB_FILES = $(foreach group,$(EQUIV_LIBS),$(wildcard $(TOOL_LIB_DIR)/asap7sc7p5t_$(group)_SS_nldm_*.lib*)) \
                  $(TOOL_LIB_DIR)/fakeram7_256x32.lib $(TOOL_LIB_DIR)/fakeram_256x64.lib

equiv: $(EQUIV_NETLIST)
	@mkdir -p $(EQUIV_DIR)
	gatesyn ref --top coltsfoot --threads $(TOOL_THREADS) \
	  $(addprefix --lib ,$(EQUIV_LIB_FILES)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/coltsfoot_ref.v $(RTL_FILES)
	perl -0pe 's/(module\s+coltsfoot\s*\(.*?\);)/($$h = $$1) =~ s{\bscan_out\s*,\s*|,\s*scan_out\b(?=\s*\))}{}; $$h/se;' \
	  -e 's/\boutput\s+(\[15:0\]\s*)?scan_out\s*;/wire $$1scan_out;/' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/coltsfoot_net.v
	$(if $(EQUIV_NAMES),python3 tools/equiv_names.py --netlist $(EQUIV_DIR)/coltsfoot_net.v --map $(EQUIV_NAMES) \
	  --ladder $(SYNTH_DIR)/stages/ladder.txt --out $(EQUIV_DIR)/coltsfoot_named.v \
	  && mv $(EQUIV_DIR)/coltsfoot_named.v $(EQUIV_DIR)/coltsfoot_net.v)
	sed 's|$${LIBS}|[$(subst $(space),$(comma) ,$(strip $(EQUIV_LIB_FILES)))]|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(SYNTH_DIR)) && \
	  /usr/bin/time -f 'equivalence took %e s' eqcheck --config equiv/job.yaml 2>&1 | tee equiv/eqcheck.log

space := $(subst ,, )
comma := ,

# The targets above must not become the default goal.
.DEFAULT_GOAL := all

# ======================================================================
# Routing around held wiring (OpenROAD)
# ======================================================================

# The release 1.3 ECO routes its new nets around the start wiring, held
# as special nets. laypnr's detailed_route stops there after its first
# pass with shorts against the held wiring (tools/logs/route_held.txt),
# so OpenROAD's router runs this one step.
HELD_ROUTER = openroad -no_init -no_splash -threads $(THREADS) -exit

# ======================================================================
# One module alone (gatesyn), for the gate count of a patch
# ======================================================================

# Built for area with no clock, so that the count follows the logic.
MODULE_LIBS = $(foreach group,SIMPLE_LVT INVBUF_LVT AO_LVT OA_LVT SIMPLE_RVT,\
                --lib $(wildcard $(TOOL_LIB_DIR)/asap7sc7p5t_$(group)_SS_nldm_*.lib.gz)) \
              --lib $(TOOL_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
              --lib $(TOOL_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MODULE_SYNTH = gatesyn --top $(1) $(MODULE_LIBS) --threads $(TOOL_THREADS) --same-polarity -o $(2) $(3) \
                 > $(2:.v=.log) 2>&1 || { tail -n 20 $(2:.v=.log); exit 1; }
