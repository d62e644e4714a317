# ----------------------------------------------------------------------
# Makefile  Build, layout and sign-off of the search engine
# ----------------------------------------------------------------------

include flow/config.mk
-include tools/tools.mk
-include tools/scan_shift.mk
-include tools/gate_activity.mk
-include tools/random_starts.mk
-include tools/gate_bench.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -ec
.DELETE_ON_ERROR:

RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
STAGE_LOG     = $(PNR_DIR)/logs/$(basename $(notdir $@)).log

# Each stage runs the router on one script and logs it.
define run_stage
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk is missing"; exit 1; }
	@mkdir -p $(PNR_DIR)/logs
	@echo "stage $(notdir $@)"
	@start=$$(date +%s); \
	$(PNR) $(1) > $(STAGE_LOG) 2>&1 || { tail -n 30 $(STAGE_LOG); exit 1; }; \
	echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(PNR_DIR)/logs/times.txt
endef

# A stamp holds the checksums of a stage's files and the values of its
# settings. It is rewritten only when they change, so make redoes a
# stage on a change of content and never on a date alone. Each make
# writes its own temporary file, since the two halves of make ci check
# the patched copy's stamp at the same time.
define stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); \
	{ md5sum $(1); $(foreach v,$(2),echo '$(v)=$($(v))';) } > $$new; \
	cmp -s $$new $@ && rm $$new || mv $$new $@
endef

.PHONY: all synth floorplan place cts route finish eco gds picture views \
        signoff own-checks loop-report port-report clock-report scan-enable-report ci-flow ci check early clean FORCE
FORCE:

all: finish

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(sort constraints/func.sdc $(FUNC_SDC)) $(DESIGN_JSON)
	@test -n "$(SYNTH)" || { echo "SYNTH is not set: tools/tools.mk is missing"; exit 1; }
	@mkdir -p $(@D)
	$(SYNTH)

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

COMMON      := flow/setup.tcl $(SDC_FILE) $(sort constraints/func.sdc $(FUNC_SDC))
COMMON_VARS := PLATFORM_DIR VT_TAGS THREADS SIGNAL_LAYERS CLOCK_LAYERS

FLOORPLAN_VARS := OUTLINE_HEIGHT CORE_MARGIN SITE
MACRO_VARS     := MACRO_CHANNEL MACRO_FRONT MACRO_ROW_HALO
PIN_VARS       := PIN_LAYER_HOR PIN_LAYER_VER PIN_SOURCE
GRID_VARS      := GRID_M7_PITCH GRID_TOP_PITCH
SCAN_VARS      := SCAN_CHAINS SCAN_BALANCE
PLACE_VARS     := PLACE_DENSITY SETUP_MARGIN HOLD_MARGIN MAX_UTILIZATION
CTS_VARS       := SRAM_CLOCK_GATE CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_ARGS SETUP_MARGIN HOLD_MARGIN MAX_UTILIZATION
ROUTE_VARS     := GRT_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN MAX_UTILIZATION FILL_CELLS

$(PNR_DIR)/1_1_floorplan.md5: $(NETLIST) FORCE
	$(call stamp,$(COMMON) flow/floorplan.tcl $(NETLIST),$(COMMON_VARS) $(FLOORPLAN_VARS))
$(PNR_DIR)/1_2_macros.md5: $(PNR_DIR)/1_1_floorplan.odb FORCE
	$(call stamp,$(COMMON) flow/macros.tcl $(PNR_DIR)/1_1_floorplan.odb,$(COMMON_VARS) $(MACRO_VARS))
$(PNR_DIR)/1_3_pins.md5: $(PNR_DIR)/1_2_macros.odb FORCE
	$(call stamp,$(COMMON) flow/pins.tcl $(PNR_DIR)/1_2_macros.odb $(PIN_SOURCE),$(COMMON_VARS) $(PIN_VARS))
$(PNR_DIR)/1_4_pdn.md5: $(PNR_DIR)/1_3_pins.odb FORCE
	$(call stamp,$(COMMON) flow/pdn.tcl $(PNR_DIR)/1_3_pins.odb,$(COMMON_VARS) $(GRID_VARS))
$(PNR_DIR)/1_5_scan_swap.md5: $(PNR_DIR)/1_4_pdn.odb FORCE
	$(call stamp,$(COMMON) flow/scan_swap.tcl $(PNR_DIR)/1_4_pdn.odb,$(COMMON_VARS))
$(PNR_DIR)/2_1_scan_stitch.md5: $(PNR_DIR)/1_5_scan_swap.odb FORCE
	$(call stamp,$(COMMON) flow/scan_stitch.tcl $(PNR_DIR)/1_5_scan_swap.odb,$(COMMON_VARS) $(SCAN_VARS) PLACE_DENSITY)
$(PNR_DIR)/2_2_place.md5: $(PNR_DIR)/2_1_scan_stitch.odb FORCE
	$(call stamp,$(COMMON) flow/place.tcl $(PNR_DIR)/2_1_scan_stitch.odb,$(COMMON_VARS) $(PLACE_VARS))
$(PNR_DIR)/3_cts.md5: $(PNR_DIR)/2_2_place.odb FORCE
	$(call stamp,$(COMMON) flow/cts.tcl $(PNR_DIR)/2_2_place.odb,$(COMMON_VARS) $(CTS_VARS))
$(PNR_DIR)/4_1_global_route.md5: $(PNR_DIR)/3_cts.odb FORCE
	$(call stamp,$(COMMON) flow/global_route.tcl $(PNR_DIR)/3_cts.odb,$(COMMON_VARS) $(ROUTE_VARS))
$(PNR_DIR)/4_2_route.md5: $(PNR_DIR)/4_1_global_route.odb FORCE
	$(call stamp,$(COMMON) flow/route.tcl $(PNR_DIR)/4_1_global_route.odb,$(COMMON_VARS) $(ROUTE_VARS))
$(PNR_DIR)/5_finish.md5: $(PNR_DIR)/4_2_route.odb FORCE
	$(call stamp,$(COMMON) flow/finish.tcl $(PNR_DIR)/4_2_route.odb,$(COMMON_VARS))
$(PNR_DIR)/6_final.md5: $(PNR_DIR)/5_finish.odb FORCE
	$(call stamp,$(COMMON) flow/eco.tcl flow/finish.tcl $(PNR_DIR)/5_finish.odb,$(COMMON_VARS) $(ROUTE_VARS) CTS_BUFFERS CLOCK_TRIM_SPREAD CLOCK_TRIM_BUFFER)

$(PNR_DIR)/1_1_floorplan.odb: $(PNR_DIR)/1_1_floorplan.md5
	$(call run_stage,flow/floorplan.tcl)
$(PNR_DIR)/1_2_macros.odb: $(PNR_DIR)/1_2_macros.md5
	$(call run_stage,flow/macros.tcl)
$(PNR_DIR)/1_3_pins.odb: $(PNR_DIR)/1_3_pins.md5
	$(call run_stage,flow/pins.tcl)
$(PNR_DIR)/1_4_pdn.odb: $(PNR_DIR)/1_4_pdn.md5
	$(call run_stage,flow/pdn.tcl)
$(PNR_DIR)/1_5_scan_swap.odb: $(PNR_DIR)/1_5_scan_swap.md5
	$(call run_stage,flow/scan_swap.tcl)
$(PNR_DIR)/2_1_scan_stitch.odb: $(PNR_DIR)/2_1_scan_stitch.md5
	$(call run_stage,flow/scan_stitch.tcl)
$(PNR_DIR)/2_2_place.odb: $(PNR_DIR)/2_2_place.md5
	$(call run_stage,flow/place.tcl)
$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/3_cts.md5
	$(call run_stage,flow/cts.tcl)
$(PNR_DIR)/4_1_global_route.odb: $(PNR_DIR)/4_1_global_route.md5
	$(call run_stage,flow/global_route.tcl)
$(PNR_DIR)/4_2_route.odb: $(PNR_DIR)/4_2_route.md5
	$(call run_stage,flow/route.tcl)
$(PNR_DIR)/5_finish.odb: $(PNR_DIR)/5_finish.md5
	$(call run_stage,flow/finish.tcl)
$(PNR_DIR)/6_final.odb: $(PNR_DIR)/6_final.md5
	$(call run_stage,flow/eco.tcl)

floorplan: $(PNR_DIR)/1_5_scan_swap.odb
place:     $(PNR_DIR)/2_2_place.odb
cts:       $(PNR_DIR)/3_cts.odb
route:     $(PNR_DIR)/4_2_route.odb
finish:    $(PNR_DIR)/5_finish.odb
eco:       $(PNR_DIR)/6_final.odb

# ----------------------------------------------------------------------
# GDS, picture and hand-off views
# ----------------------------------------------------------------------

gds: $(PNR_DIR)/6_final.gds

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb scripts/def_to_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/def_to_gds.py \
	  -rd def_file=$(PNR_DIR)/6_final.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd vts="$(VT_TAGS)" > $(PNR_DIR)/logs/6_final_gds.log 2>&1

PICTURE ?= runs/layout.png

picture: $(PICTURE)

$(PICTURE): $(PNR_DIR)/6_final.odb scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py \
	  -rd def_file=$(PNR_DIR)/6_final.def -rd out=$@ -rd width=1200 > $(PNR_DIR)/logs/picture.log 2>&1

-include flow/views.mk
-include flow/eco.mk
-include flow/grade.mk
-include flow/spares.mk
-include flow/metal1.mk

# ----------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------

FLOORPLAN_START ?= $(PNR_DIR)/1_5_scan_swap.def
FLOORPLAN_CHECK  = python3 scripts/floorplan_check.py --start $(FLOORPLAN_START)

# The reports and own checks read the layout in PNR_DIR. The release 1.1
# ECO runs them on its own layout with FINAL_DB empty, so that make does
# not rebuild that layout by the release's stages.
FINAL_DB       ?= $(PNR_DIR)/6_final.odb
SIGNOFF_CONFIG ?= signoff/coltsfoot.toml

check: $(PNR_DIR)/2_2_place.odb
	$(FLOORPLAN_CHECK) --placed $(PNR_DIR)/2_2_place.def

early: $(PNR_DIR)/2_2_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/2_2_place.def

# The loop report and the clock report read the routed database with the
# functional constraints, one corner a session.
loop-report: $(FINAL_DB)
	LOOP_SDC=$(FUNC_SDC) $(PNR) scripts/loop_report.tcl

# Worst setup slack of each clk port group at SS, with the delay inside
# the block, on the routed database
port-report: $(FINAL_DB)
	PORT_SDC=$(FUNC_SDC) $(PNR) scripts/port_report.tcl > $(PNR_DIR)/logs/port_report.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/port_report.log; exit 1; }
	grep '^port report' $(PNR_DIR)/logs/port_report.log

clock-report: $(FINAL_DB)
	for corner in ss ff; do \
	  SDC_FILE=$(FUNC_SDC) REPORT_CORNER=$$corner $(PNR) scripts/clock_report.tcl \
	    > $(PNR_DIR)/logs/clock_report_$$corner.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/clock_report_$$corner.log; exit 1; }; \
	  head -n 8 $(PNR_DIR)/clock_report_$$corner.txt; \
	done

# The scan-enable tree in the shift mode, with scan_en free, one corner a
# session.
scan-enable-report: $(FINAL_DB)
	for corner in ss ff; do \
	  SDC_FILE=constraints/shift.sdc REPORT_CORNER=$$corner $(PNR) scripts/scan_enable_report.tcl \
	    > $(PNR_DIR)/logs/scan_enable_report_$$corner.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/scan_enable_report_$$corner.log; exit 1; }; \
	  cat $(PNR_DIR)/scan_enable_report_$$corner.txt; \
	done

# The project's own checks of the targets that sign-off does not
# measure. A check that misses stops the run unless signoff/pending
# lists its key (a key without a colon).
define own_check
	@echo "== $(1)"
	@$(2) || { grep -q '^$(1) ' signoff/pending && echo "$(1): miss listed in signoff/pending"; }
endef

own-checks: $(FINAL_DB)
	$(call own_check,floorplan,$(FLOORPLAN_CHECK) --placed $(PNR_DIR)/6_final.def)
	$(call own_check,cells,python3 scripts/count_cells.py $(PNR_DIR)/6_final.v --max-slvt 0.25 --min-gated $(MIN_GATED_SHARE))
	$(call own_check,clocks,$(MAKE) -s clock-report)
	$(call own_check,scan_enable,$(MAKE) -s scan-enable-report)
	$(call own_check,loops,$(MAKE) -s loop-report)
	$(call own_check,ports,$(MAKE) -s port-report)
	$(call own_check,scan,$(MAKE) -s scan-shift)
	$(call own_check,xcheck,$(MAKE) -s xcheck)
	$(call own_check,gates,$(MAKE) -s gate-activity)
	$(call own_check,random_starts,$(MAKE) -s random-starts)
	$(call own_check,bumps,python3 scripts/bump_sources.py --def $(PNR_DIR)/6_final.def --config $(SIGNOFF_CONFIG) --check)

# SIGNOFF_ARGS passes options such as --record or --release.
SIGNOFF_ARGS ?=

# Release 1.0, then the release 1.1 ECO on its routed database, then
# the 1,536 MHz grade (release 1.2) from its own synthesis, then the
# release 1.3 ECO on the grade's routed database, then release 1.3.1's
# metal stage on release 1.3's routed database. Each runs its
# configuration and the project's own checks on its layout.
signoff: gds views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) own-checks
ifeq ($(GRADE),)
	$(MAKE) eco-signoff
	$(MAKE) g1536-signoff
	$(MAKE) spares-signoff
	$(MAKE) metal1-signoff
endif

ci-flow: $(PNR_DIR)/6_final.odb
	$(FLOORPLAN_CHECK) --placed $(PNR_DIR)/6_final.def
	python3 scripts/flow_gate.py --log $(PNR_DIR)/logs/6_final.log --stage 6_final \
	  --drc $(PNR_DIR)/6_final.drc.rpt --pending signoff/pending

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The function checks, the four-state reset check, the flow at full
# size through detailed routing and the ECO stage, the scan shift
# simulation of the routed netlist, the early sign-off on the placed
# design, equivalence of the routed netlist with the RTL, and the
# release 1.1 ECO on that layout; beside them the 1,536 MHz grade's flow
# and checks, the release 1.3 ECO on the grade's layout and release
# 1.3.1's metal stage on release 1.3's layout, the last two side by
# side. Each step
# stops the run on a failure, and the summary counts the steps that ran.
CI_SIGNOFF      := build/signoff/ci
CI_STEPS        := build/ci_steps
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

define ci_step
	$(2)
	@mkdir -p $(CI_STEPS) && touch $(CI_STEPS)/$(1)
endef

.PHONY: ci-release ci-levels

ci-release:
	$(call ci_step,model,python3 model/test_model.py)
	$(call ci_step,address_map,python3 model/address_map.py)
	$(call ci_step,function,signoff run signoff/coltsfoot.toml --only $(FUNCTION_CHECKS) -j 6 --out $(CI_SIGNOFF)/function)
	$(call ci_step,xcheck,$(MAKE) xcheck)
	$(call ci_step,gate_activity,$(MAKE) gate-activity)
	$(call ci_step,flow,$(MAKE) ci-flow)
	$(call ci_step,scan_shift,$(MAKE) scan-shift)
	$(call ci_step,early,signoff run signoff/coltsfoot.toml --early $(PNR_DIR)/2_2_place.def -j 6 --out $(CI_SIGNOFF)/early)
	$(call ci_step,equiv,$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/6_final.v)
	$(call ci_step,release_1_1,$(MAKE) ci-eco)

# Release 1.3's checks and release 1.3.1's metal stage both start from
# release 1.3's layout, so once it is built they run side by side.
ci-levels:
	$(call ci_step,release_1_2,$(MAKE) g1536-ci-grade)
	$(MAKE) $(SPARES_PNR_DIR)/6_final.odb $(SPARES_NETLIST)
	$(MAKE) -j 2 ci-level-spares ci-level-metal1

.PHONY: ci-level-spares ci-level-metal1

ci-level-spares:
	$(call ci_step,release_1_3,$(MAKE) ci-spares)

ci-level-metal1:
	$(call ci_step,release_1_3_1,$(MAKE) ci-metal1)

# The patched copies are made first, since both halves read them.
ci:
	rm -rf $(CI_STEPS)
	$(MAKE) eco-source spares-source metal1-source
	$(MAKE) -j 2 ci-release ci-levels
	@echo "$$(ls $(CI_STEPS) | wc -l) steps passed: $$(ls $(CI_STEPS) | paste -sd ' ')"

clean:
	rm -rf $(PNR_DIR) build/synth
