# ----------------------------------------------------------------------
# metal1.mk  Release 1.3.1, eviction flag in metal on release 1.3
# ----------------------------------------------------------------------

# Release 1.3.1 is metal revision 1 of base release 1.3: a metal-only
# change on a copy of release 1.3's routed layout (build/spares/pnr). Its
# patches in eco/ are applied to a copy of release 1.3's source.
METAL1_DIR      := build/metal1
METAL1_SRC      := $(METAL1_DIR)/src
METAL1_PNR_DIR  := $(METAL1_DIR)/pnr
METAL1_NETLIST  := $(METAL1_DIR)/synth/coltsfoot.v
METAL1_PATCHES  := eco/metal1_rtl.patch $(wildcard eco/metal1_model.patch eco/metal1_tb.patch)
METAL1_JSON     := design_metal1.json
METAL1_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL1_JSON)"))["files"]))')

.PHONY: metal1-source metal1-synth metal1-stage metal1-wires metal1-timing metal1-bounds metal1-gds metal1-checks metal1-views \
        metal1-views-commit metal1-picture metal1-pool-check metal1-pool-faults ci-metal1 metal1-signoff metal1-timer-compare metal1-masks

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

$(METAL1_SRC)/sources.md5: $(SPARES_SRC)/applied FORCE
	$(call stamp,$(METAL1_PATCHES) $(SPARES_SRC)/sources.md5,)

$(METAL1_SRC)/applied: $(METAL1_SRC)/sources.md5
	rm -rf $(METAL1_SRC)/rtl $(METAL1_SRC)/model $(METAL1_SRC)/tb
	mkdir -p $(METAL1_SRC)
	cp -r $(SPARES_SRC)/rtl $(SPARES_SRC)/model $(SPARES_SRC)/tb $(METAL1_SRC)/
	for patch in $(METAL1_PATCHES); do \
	  patch -d $(METAL1_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

metal1-source: $(METAL1_SRC)/applied

# ----------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------

# The reference of the equivalence checks. The layout is the metal
# stage's, never this netlist's.
ifneq ($(NETLIST),$(METAL1_NETLIST))
$(METAL1_NETLIST): $(METAL1_SRC)/applied tools/synth.tcl constraints/func.sdc constraints/func_1536.sdc $(METAL1_JSON)
	$(MAKE) -s GRADE=1536 synth NETLIST=$(METAL1_NETLIST) DESIGN_JSON=$(METAL1_JSON)
endif

metal1-synth: $(METAL1_NETLIST)

# ----------------------------------------------------------------------
# Metal stage on release 1.3's routed database
# ----------------------------------------------------------------------

METAL1_START  := $(SPARES_PNR_DIR)/6_final
METAL1_FOUND  := $(METAL1_PNR_DIR)/metal1_found.tcl
METAL1_STAGE   = @start=$$(date +%s); \
	$(2) $(PNR) $(1) > $(METAL1_PNR_DIR)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(METAL1_PNR_DIR)/logs/$(3).log; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> $(METAL1_PNR_DIR)/logs/times.txt

ifeq ($(GRADE),)
ifneq ($(PNR_DIR),$(METAL1_PNR_DIR))

$(METAL1_PNR_DIR)/start.md5: $(METAL1_START).odb FORCE
	$(call stamp,$(METAL1_START).v $(METAL1_START).def scripts/metal1_find.py,VT_TAGS)

# Cells and nets by query on release 1.3's netlist and DEF
$(METAL1_FOUND): $(METAL1_PNR_DIR)/start.md5
	@mkdir -p $(METAL1_PNR_DIR)/logs $(METAL1_PNR_DIR)/reports
	python3 scripts/metal1_find.py --netlist $(METAL1_START).v --def $(METAL1_START).def \
	  --lib-dir $(PLATFORM_DIR)/lib/NLDM --vts "$(VT_TAGS)" --out $@ > $(METAL1_PNR_DIR)/logs/metal1_find.log 2>&1 \
	  || { cat $(METAL1_PNR_DIR)/logs/metal1_find.log; rm -f $@; exit 1; }
	tail -n 1 $(METAL1_PNR_DIR)/logs/metal1_find.log

$(METAL1_PNR_DIR)/6_1_patched.md5: $(METAL1_FOUND) FORCE
	$(call stamp,flow/setup.tcl constraints/flow_1536.sdc constraints/func_1536.sdc constraints/func.sdc \
	  flow/metal1_stage.tcl $(METAL1_FOUND) $(METAL1_START).odb,$(COMMON_VARS) $(ROUTE_VARS))

$(METAL1_PNR_DIR)/6_1_patched.def: $(METAL1_PNR_DIR)/6_1_patched.md5
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk is missing"; exit 1; }
	@echo "stage metal1"
	@rm -f $(METAL1_PNR_DIR)/logs/times.txt
	$(call METAL1_STAGE,flow/metal1_stage.tcl,PNR_DIR=$(METAL1_PNR_DIR) METAL1_START=$(METAL1_START) \
	  METAL1_FOUND=$(METAL1_FOUND) SDC_FILE=constraints/flow_1536.sdc FUNC_SDC=constraints/func_1536.sdc,6_1_patched)

# The new and changed nets are routed with every other net held, as in
# release 1.3.
$(METAL1_PNR_DIR)/6_2_held.def: $(METAL1_PNR_DIR)/6_1_patched.def flow/hold_wires.tcl
	@echo "stage hold_wires"
	$(call METAL1_STAGE,flow/hold_wires.tcl,PNR_DIR=$(METAL1_PNR_DIR) ROUTE_DEF=$(METAL1_PNR_DIR)/6_1_patched.def \
	  ROUTE_NETS=$(METAL1_PNR_DIR)/6_1_route_nets.txt HOLD_OUT=$@,6_2_held)

$(METAL1_PNR_DIR)/6_2_routed.def: $(METAL1_PNR_DIR)/6_2_held.def flow/route_held.tcl
	@test -n "$(HELD_ROUTER)" || { echo "HELD_ROUTER is not set: tools/tools.mk is missing"; exit 1; }
	@echo "stage route_held"
	@start=$$(date +%s); \
	PNR_DIR=$(METAL1_PNR_DIR) ROUTE_DEF=$< ROUTE_NETS=$(METAL1_PNR_DIR)/6_1_route_nets.txt ROUTE_OUT=$@ \
	  $(HELD_ROUTER) flow/route_held.tcl > $(METAL1_PNR_DIR)/logs/6_2_routed.log 2>&1 \
	  || { tail -n 30 $(METAL1_PNR_DIR)/logs/6_2_routed.log; exit 1; }; \
	echo "6_2_routed $$(( $$(date +%s) - start )) s" >> $(METAL1_PNR_DIR)/logs/times.txt

$(METAL1_PNR_DIR)/6_2_repaired.def: $(METAL1_PNR_DIR)/6_2_routed.def flow/repair_held.tcl
	@echo "stage repair_held"
	$(call METAL1_STAGE,flow/repair_held.tcl,PNR_DIR=$(METAL1_PNR_DIR) ROUTE_DEF=$< ROUTE_OUT=$@,6_2_repaired)

$(METAL1_PNR_DIR)/6_3_spliced.odb: $(METAL1_PNR_DIR)/6_2_repaired.def scripts/def_splice.py flow/spares_import.tcl
	python3 scripts/def_splice.py --patched $(METAL1_PNR_DIR)/6_1_patched.def --routed $< \
	  --nets $(METAL1_PNR_DIR)/6_1_route_nets.txt --out $(METAL1_PNR_DIR)/6_3_spliced.def
	$(call METAL1_STAGE,flow/spares_import.tcl,PNR_DIR=$(METAL1_PNR_DIR),6_3_spliced)

$(METAL1_PNR_DIR)/6_final.odb: $(METAL1_PNR_DIR)/6_3_spliced.odb flow/metal1_finish.tcl flow/finish.tcl
	@echo "stage metal1_finish"
	$(call METAL1_STAGE,flow/metal1_finish.tcl,PNR_DIR=$(METAL1_PNR_DIR) SDC_FILE=constraints/flow_1536.sdc \
	  FUNC_SDC=constraints/func_1536.sdc,6_final)

metal1-stage: $(METAL1_PNR_DIR)/6_final.odb

# Every start net keeps its wiring: only the nets of the change differ.
metal1-wires: $(METAL1_PNR_DIR)/6_final.odb
	python3 scripts/wire_diff.py --start $(METAL1_START).def --final $(METAL1_PNR_DIR)/6_final.def \
	  --nets $(METAL1_PNR_DIR)/6_1_route_nets.txt > $(METAL1_PNR_DIR)/logs/wire_diff.log 2>&1 \
	  || { cat $(METAL1_PNR_DIR)/logs/wire_diff.log; exit 1; }
	tail -n 2 $(METAL1_PNR_DIR)/logs/wire_diff.log

# The new paths in both modes, before the sign-off run
metal1-timing: $(METAL1_PNR_DIR)/6_final.odb flow/metal1_timing.tcl
	PNR_DIR=$(METAL1_PNR_DIR) METAL1_FOUND=$(METAL1_FOUND) SDC_FILE=constraints/flow_1536.sdc \
	  FUNC_SDC=constraints/func_1536.sdc $(PNR) flow/metal1_timing.tcl > $(METAL1_PNR_DIR)/reports/metal1_timing_func.rpt 2>&1
	PNR_DIR=$(METAL1_PNR_DIR) METAL1_FOUND=$(METAL1_FOUND) SDC_FILE=constraints/shift.sdc \
	  $(PNR) flow/metal1_timing.tcl > $(METAL1_PNR_DIR)/reports/metal1_timing_shift.rpt 2>&1
	grep -h "^figures\|^metal1 timing: constraints" $(METAL1_PNR_DIR)/reports/metal1_timing_*.rpt

# The stage's timer with the stage's and sign-off's parasitics, under the
# layout and the functional constraints. COMPARE_SPEF_SIGNOFF is sign-off's
# SS file from a run on this layout (its folder parasitics/SS.spef).
COMPARE_SPEF_SIGNOFF ?= $(CI_SIGNOFF)/metal1_function/parasitics/SS.spef
COMPARE_ENDPOINTS    := registers.acknowledge_read_data[2]$$_DFFE_PP_/D registers.acknowledge_read_data[0]$$_DFFE_PP_/D
# The AO332 on response bit 2's path has A2 and A3 on one net: the
# stage's timer adds a multi-input switching delay (both inputs rising
# or falling at once), and sign-off's timer does not (runs/runs.rst,
# section 32).
COMPARE_ARCS         := _080932_/A2 _080932_/Y _080932_/A3 _080932_/Y

metal1-timer-compare: $(METAL1_PNR_DIR)/6_final.odb flow/timer_compare.tcl
	@test -f $(COMPARE_SPEF_SIGNOFF) || { echo "metal1-timer-compare: $(COMPARE_SPEF_SIGNOFF) is missing"; exit 1; }
	@for sdc in constraints/flow_1536.sdc constraints/func_1536.sdc; do \
	  for spef in $(METAL1_PNR_DIR)/6_final.spef $(COMPARE_SPEF_SIGNOFF); do \
	    log=$(METAL1_PNR_DIR)/logs/timer_compare_$$(basename $$sdc .sdc)_$$(basename $$spef .spef).log; \
	    ff=$$(dirname $$spef)/FF.spef; test -f $$ff || ff=; \
	    PNR_DIR=$(METAL1_PNR_DIR) SDC_FILE=$$sdc FUNC_SDC=constraints/func_1536.sdc COMPARE_SPEF=$$spef COMPARE_SPEF_FF=$$ff \
	      COMPARE_ENDPOINTS='$(COMPARE_ENDPOINTS)' COMPARE_ARCS='$(COMPARE_ARCS)' $(PNR) flow/timer_compare.tcl \
	      > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	    grep '^timer compare' $$log; \
	  done; \
	done

# The masks that the revision costs: every GDS layer whose shapes differ
# from release 1.3's.
metal1-masks: $(METAL1_PNR_DIR)/6_final.gds $(SPARES_PNR_DIR)/6_final.gds scripts/mask_diff.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/mask_diff.py -rd base=$(SPARES_PNR_DIR)/6_final.gds \
	  -rd new=$(METAL1_PNR_DIR)/6_final.gds -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -rd out=$(METAL1_DIR)/mask_diff.txt > $(METAL1_PNR_DIR)/logs/mask_diff.log 2>&1 \
	  || { tail -n 5 $(METAL1_PNR_DIR)/logs/mask_diff.log; exit 1; }
	tail -n 1 $(METAL1_DIR)/mask_diff.txt

metal1-gds: $(METAL1_PNR_DIR)/6_final.gds

$(METAL1_PNR_DIR)/6_final.gds: $(METAL1_PNR_DIR)/6_final.odb scripts/def_to_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/def_to_gds.py \
	  -rd def_file=$(METAL1_PNR_DIR)/6_final.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd vts="$(VT_TAGS)" > $(METAL1_PNR_DIR)/logs/6_final_gds.log 2>&1

endif
endif

# ----------------------------------------------------------------------
# Change bounds
# ----------------------------------------------------------------------

# Every net whose set of pins the stage changes, removed pins included
metal1-bounds: $(METAL1_PNR_DIR)/6_1_patched.def
	python3 scripts/metal1_goals.py --start $(METAL1_START).def --patched $(METAL1_PNR_DIR)/6_1_patched.def \
	  --out signoff/coltsfoot_metal1.goals.toml

# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

# Release 1.3.1's cases come from its patched model, whose summary beats
# carry EVICTED, and its testbench reads them. The cases in tests/cases
# stay those of releases 1.0 to 1.3.
METAL1_CASES    := tests/cases_1_3_1

.PHONY: metal1-cases

metal1-cases: $(METAL1_SRC)/applied
	python3 $(METAL1_SRC)/model/test_model.py
	python3 $(METAL1_SRC)/model/gen_cases.py --folder $(METAL1_CASES)

# ----------------------------------------------------------------------
# Own checks, views and picture on the metal revision's layout
# ----------------------------------------------------------------------

# The grade's targets, run on the metal stage's layout, the patched copy
# and its testbench, each into a folder of its own.
METAL1_ON_LAYOUT = $(MAKE) -s GRADE=1536 PNR_DIR=$(METAL1_PNR_DIR) FINAL_DB= \
                     FLOORPLAN_START=build/g1536/pnr/1_5_scan_swap.def \
                     SIGNOFF_CONFIG=signoff/coltsfoot_metal1.toml DESIGN_JSON=$(METAL1_JSON) \
                     BENCH_DIR=$(METAL1_SRC)/tb GATE_DIR=$(METAL1_DIR)/gate_activity SCAN_DIR=$(METAL1_DIR)/scan_shift \
                     XCHECK_LOG=$(METAL1_DIR)/xcheck/xcheck.log RANDOM_DIR=$(METAL1_DIR)/random_starts \
                     VIEW_COMMIT_DIR=views/release_1_3_1 PICTURE=runs/layout_1_3_1.png \
                     VIEW_GRADE_NOTE="Release 1.3.1, metal revision 1 of release 1.3 (EVICTED in summary bit 60): clk at 651.042 ps."

# The spare cells that the revision uses, and the rest of the pool under
# the pool rules of release 1.3.
METAL1_USED      := eco/metal1_spares_used.txt
METAL1_USED_EXPR := ^($(shell grep -v '^\#' $(METAL1_USED) 2>/dev/null | grep . | paste -sd '|'))$$

metal1-pool-check: $(METAL1_PNR_DIR)/6_final.odb
	python3 scripts/spare_pool_check.py --def $(METAL1_PNR_DIR)/6_final.def --plan $(SPARES_PNR_DIR)/spare_plan.csv \
	  --used $(METAL1_USED) --base $(METAL1_START).def --out-dir $(METAL1_DIR)/pool_check > $(METAL1_PNR_DIR)/logs/spare_pool_check.log 2>&1 \
	  || { tail -n 30 $(METAL1_PNR_DIR)/logs/spare_pool_check.log; exit 1; }
	tail -n 1 $(METAL1_PNR_DIR)/logs/spare_pool_check.log

# The pool check with the used list on broken copies and lists: each
# must fail it, and the unchanged layout with its list must pass.
metal1-pool-faults: $(METAL1_PNR_DIR)/6_final.odb
	python3 scripts/spare_pool_faults.py --def $(METAL1_PNR_DIR)/6_final.def --plan $(SPARES_PNR_DIR)/spare_plan.csv \
	  --used $(METAL1_USED) --base $(METAL1_START).def --out-dir $(METAL1_DIR)/pool_faults > $(METAL1_PNR_DIR)/logs/spare_pool_faults.log 2>&1 \
	  || { cat $(METAL1_PNR_DIR)/logs/spare_pool_faults.log; exit 1; }
	cat $(METAL1_PNR_DIR)/logs/spare_pool_faults.log

metal1-checks: $(METAL1_PNR_DIR)/6_final.odb $(METAL1_SRC)/applied
	$(METAL1_ON_LAYOUT) own-checks
	$(call own_check,wires,$(MAKE) -s metal1-wires)
	$(call own_check,spares,$(MAKE) -s metal1-pool-check)
	$(call own_check,spare_faults,$(MAKE) -s metal1-pool-faults)
	$(call own_check,gate_bench,$(MAKE) -s metal1-gate-bench)
	$(call own_check,gate_bench_fault,$(MAKE) -s metal1-gate-bench-fault)
	$(call own_check,equiv_fault,$(MAKE) -s metal1-equiv-fault)

metal1-views: $(METAL1_PNR_DIR)/6_final.odb $(METAL1_PNR_DIR)/6_final.gds
	$(METAL1_ON_LAYOUT) views

metal1-views-commit:
	$(METAL1_ON_LAYOUT) views-commit

# The used spare cells are drawn in their own colour.
metal1-picture: $(METAL1_PNR_DIR)/6_final.odb scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py \
	  -rd def_file=$(METAL1_PNR_DIR)/6_final.def -rd out=runs/layout_1_3_1.png -rd width=1200 \
	  -rd highlight='$(METAL1_USED_EXPR)' > $(METAL1_PNR_DIR)/logs/picture.log 2>&1

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# The metal netlist against the patched RTL, with release 1.3.1's
# synthesis as reference and hints. The checker pairs registers by name
# first, and the spare flip-flop that holds EVICTED keeps its spare name
# in the layout: without the map, the check ended INCONCLUSIVE. The map
# names it as synthesis names the RTL's register, in the checker's copy
# only. The fault copy joins bit 60's summary term to the old data in
# place of the summary select, so that EVICTED never shows: the check
# must not pass on it.
METAL1_NAMES  := eco/metal1_equiv_names.txt
METAL1_FAULT  := $(METAL1_DIR)/equiv_fault
METAL1_EQUIV   = $(MAKE) -s equiv NETLIST=$(METAL1_NETLIST) RTL_FILES="$(METAL1_RTL)" \
                   EQUIV_NETLIST=$(METAL1_PNR_DIR)/6_final.v EQUIV_NAMES=$(METAL1_NAMES)

.PHONY: metal1-equiv metal1-equiv-fault

metal1-equiv: $(METAL1_PNR_DIR)/6_final.odb $(METAL1_NETLIST)
	$(METAL1_EQUIV)

# Only the top level makes the copy: in the grade's own make calls the
# metal layout would match the grade's stage rules.
ifeq ($(GRADE),)
$(METAL1_FAULT)/6_final.v: $(METAL1_PNR_DIR)/6_final.odb
	@mkdir -p $(@D)
	perl -0pe 's/(spare_05_ao22_0 \(.*?\.B1\()net4767\)/$${1}metal1_bit60_old)/s' $(METAL1_PNR_DIR)/6_final.v > $@
	@! cmp -s $(METAL1_PNR_DIR)/6_final.v $@ || { echo "metal1 fault copy: the fault was not made"; rm -f $@; exit 1; }
endif

# The check reads a copy of the fault netlist that no rule makes, so that
# the equivalence call, which names a NETLIST of its own, starts no stage.
metal1-equiv-fault: $(METAL1_FAULT)/6_final.v $(METAL1_NETLIST)
	@mkdir -p $(METAL1_FAULT)/synth $(METAL1_FAULT)/netlist
	cp -r $(METAL1_DIR)/synth/coltsfoot.v $(METAL1_DIR)/synth/stages $(METAL1_FAULT)/synth/
	cp $(METAL1_FAULT)/6_final.v $(METAL1_FAULT)/netlist/6_final.v
	@if $(MAKE) -s equiv NETLIST=$(METAL1_FAULT)/synth/coltsfoot.v RTL_FILES="$(METAL1_RTL)" \
	     EQUIV_NETLIST=$(METAL1_FAULT)/netlist/6_final.v EQUIV_NAMES=$(METAL1_NAMES) > $(METAL1_FAULT)/equiv.log 2>&1; then \
	  echo "metal1-equiv-fault: FAIL, the check passed on the fault copy"; exit 1; \
	else \
	  verdict=$$(grep -o 'Verdict: [A-Z]* (exit [0-9])' $(METAL1_FAULT)/synth/equiv/eqcheck.log 2>/dev/null); \
	  test -n "$$verdict" || { echo "metal1-equiv-fault: FAIL, the check did not run, see $(METAL1_FAULT)/equiv.log"; exit 1; }; \
	  echo "metal1-equiv-fault: caught, $$verdict"; \
	fi

# ----------------------------------------------------------------------
# Testbench on the metal netlist
# ----------------------------------------------------------------------

# The metal netlist has no synthesis of its own, so the bench's twelve
# runs go on it as on the RTL, zero-delay. The fault copy above must fail
# the EVICTED run.
.PHONY: metal1-gate-bench metal1-gate-bench-fault

metal1-gate-bench: $(METAL1_PNR_DIR)/6_final.odb $(METAL1_SRC)/applied
	$(METAL1_ON_LAYOUT) gate-bench GATE_BENCH_DIR=$(METAL1_DIR)/gate_bench

metal1-gate-bench-fault: $(METAL1_FAULT)/6_final.v $(METAL1_SRC)/applied
	@if $(METAL1_ON_LAYOUT) gate-bench GATE_BENCH_DIR=$(METAL1_FAULT)/gate_bench GATE_BENCH_NETLIST=$(METAL1_FAULT)/6_final.v \
	     GATE_BENCH_TESTS=evicted > $(METAL1_FAULT)/gate_bench.log 2>&1; then \
	  echo "metal1-gate-bench-fault: FAIL, the EVICTED run passed on the fault copy"; exit 1; \
	else \
	  echo "metal1-gate-bench-fault: caught, $$(grep -m 1 'gate bench: FAIL' $(METAL1_FAULT)/gate_bench.log)"; \
	fi

# ----------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------

# The metal stage at full size with its router gate and the comparison
# of every start net, the lock, design, testbench, frozen and slack
# checks of the release's configuration, the pool check with the used
# list and its fault copies, the EVICTED and REVISION runs of the bench
# on the metal netlist and on its fault copy, and equivalence of the
# metal netlist with the patched RTL. The equivalence fault copy ran
# INCONCLUSIVE for 863 s, so it stays with the own checks.
ci-metal1: $(METAL1_PNR_DIR)/6_final.odb $(METAL1_NETLIST)
	$(SPARES_FLOORPLAN_CHECK) --placed $(METAL1_PNR_DIR)/6_final.def
	python3 scripts/flow_gate.py --log $(METAL1_PNR_DIR)/logs/6_final.log --stage 6_final \
	  --drc $(METAL1_PNR_DIR)/6_final.drc.rpt --pending signoff/pending --name coltsfoot_metal1 --slack-by-signoff
	$(MAKE) -j 2 ci-metal1-signoff ci-metal1-own

# The two halves of the checks on the stage's layout, side by side.
.PHONY: ci-metal1-signoff ci-metal1-own

ci-metal1-signoff:
	$(MAKE) -s metal1-wires
	signoff run signoff/coltsfoot_metal1.toml --only lock,design,bench,frozen,slack -j 8 --out $(CI_SIGNOFF)/metal1_function

ci-metal1-own:
	$(MAKE) -s metal1-pool-check
	$(MAKE) -s metal1-pool-faults
	$(METAL1_ON_LAYOUT) gate-bench GATE_BENCH_DIR=$(METAL1_DIR)/gate_bench GATE_BENCH_TESTS="evicted revision"
	$(MAKE) -s metal1-gate-bench-fault
	$(METAL1_EQUIV)

metal1-signoff: $(METAL1_PNR_DIR)/6_final.gds $(METAL1_NETLIST) metal1-views
	signoff run signoff/coltsfoot_metal1.toml $(SIGNOFF_ARGS)
	$(MAKE) metal1-checks
