# ----------------------------------------------------------------------
# spares.mk  Release 1.3, spare cells and REVISION on release 1.2
# ----------------------------------------------------------------------

# Release 1.3 is an ECO on the routed layout of release 1.2 (the
# 1,536 MHz grade under build/g1536). The REVISION patches in eco/ are
# applied to a copy of release 1.2's source, which is release 1.1's
# patched copy.
SPARES_DIR      := build/spares
SPARES_SRC      := $(SPARES_DIR)/src
SPARES_PNR_DIR  := $(SPARES_DIR)/pnr
SPARES_NETLIST  := $(SPARES_DIR)/synth/coltsfoot.v
SPARES_PATCHES  := eco/revision_rtl.patch $(wildcard eco/revision_model.patch eco/revision_tb.patch)
SPARES_JSON     := design_spares.json
SPARES_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SPARES_JSON)"))["files"]))')
SPARES_SIGNOFF  := build/signoff/coltsfoot_spares

.PHONY: spares-source spares-synth spares-stage spares-bounds spares-gds spares-checks spares-views \
        spares-views-commit spares-picture spare-pool-check spare-pool-faults ci-spares spares-signoff spares-trial

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

$(SPARES_SRC)/sources.md5: $(ECO_SRC)/applied FORCE
	$(call stamp,$(SPARES_PATCHES) $(ECO_SRC)/sources.md5,)

$(SPARES_SRC)/applied: $(SPARES_SRC)/sources.md5
	rm -rf $(SPARES_SRC)/rtl $(SPARES_SRC)/model $(SPARES_SRC)/tb
	mkdir -p $(SPARES_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(SPARES_SRC)/
	for patch in $(SPARES_PATCHES); do \
	  patch -d $(SPARES_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

spares-source: $(SPARES_SRC)/applied

# ----------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------

# The grade's synthesis rule on the copy. Its netlist is the reference
# of the equivalence checks and the base of the change bounds; the
# layout is the ECO stage's.
ifneq ($(NETLIST),$(SPARES_NETLIST))
$(SPARES_NETLIST): $(SPARES_SRC)/applied tools/synth.tcl constraints/func.sdc constraints/func_1536.sdc $(SPARES_JSON)
	$(MAKE) -s GRADE=1536 synth NETLIST=$(SPARES_NETLIST) DESIGN_JSON=$(SPARES_JSON)
endif

spares-synth: $(SPARES_NETLIST)

# ----------------------------------------------------------------------
# ECO stage on release 1.2's routed database
# ----------------------------------------------------------------------

# Groups on tiles of at most SPARE_PITCH um, planned to reach every row
# site within SPARE_REACH um, so that packing keeps the 20 um rule. New
# cells go where an M2 track at least SPARE_TRACK_INSET nm inside the row
# is free along them.
export SPARE_PITCH     = 20
export SPARE_REACH     = 18
export SPARE_TRACK_INSET = 60
export SPARE_TAKEN_TRACKS = 1
export SPARE_LIMIT = 20

SPARES_START   := build/g1536/pnr/6_final
SPARES_VARS    := $(COMMON_VARS) $(ROUTE_VARS) SPARE_PITCH SPARE_REACH SPARE_TRACK_INSET SPARE_TAKEN_TRACKS SPARE_LIMIT
SPARES_STAGE    = @start=$$(date +%s); \
	$(2) $(PNR) $(1) > $(SPARES_PNR_DIR)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(SPARES_PNR_DIR)/logs/$(3).log; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> $(SPARES_PNR_DIR)/logs/times.txt


ifeq ($(GRADE),)
ifneq ($(PNR_DIR),$(SPARES_PNR_DIR))

# Release 1.2's layout by its own stages. The call takes no variable
# from the command line of the make that asks for it (an equivalence
# call names NETLIST and RTL_FILES of its own), so MAKEFLAGS is emptied.
$(SPARES_START).odb: $(ECO_SRC)/applied FORCE
	MAKEFLAGS= $(MAKE) -s GRADE=1536 eco

$(SPARES_PNR_DIR)/6_1_patched.md5: $(SPARES_START).odb FORCE
	$(call stamp,flow/setup.tcl constraints/flow_1536.sdc constraints/func_1536.sdc constraints/func.sdc \
	  flow/eco_spares.tcl $(SPARES_START).odb $(SPARES_START).spef,$(SPARES_VARS))

$(SPARES_PNR_DIR)/6_1_patched.def: $(SPARES_PNR_DIR)/6_1_patched.md5
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk is missing"; exit 1; }
	@mkdir -p $(SPARES_PNR_DIR)/logs $(SPARES_PNR_DIR)/reports
	@echo "stage eco_spares"
	$(call SPARES_STAGE,flow/eco_spares.tcl,PNR_DIR=$(SPARES_PNR_DIR) SPARES_START=$(SPARES_START) \
	  SDC_FILE=constraints/flow_1536.sdc FUNC_SDC=constraints/func_1536.sdc SPARE_PLAN=$(SPARES_PNR_DIR)/spare_plan.csv,6_1_patched)

# Every other net's wiring becomes special wiring in a scratch copy, the
# new and changed nets are routed around it, and their wiring is spliced
# into the patched DEF, so that no start wire moves.
$(SPARES_PNR_DIR)/6_2_held.def: $(SPARES_PNR_DIR)/6_1_patched.def flow/hold_wires.tcl
	@echo "stage hold_wires"
	$(call SPARES_STAGE,flow/hold_wires.tcl,PNR_DIR=$(SPARES_PNR_DIR) ROUTE_DEF=$(SPARES_PNR_DIR)/6_1_patched.def \
	  ROUTE_NETS=$(SPARES_PNR_DIR)/6_1_route_nets.txt HOLD_OUT=$@,6_2_held)

$(SPARES_PNR_DIR)/6_2_routed.def: $(SPARES_PNR_DIR)/6_2_held.def flow/route_held.tcl
	@test -n "$(HELD_ROUTER)" || { echo "HELD_ROUTER is not set: tools/tools.mk is missing"; exit 1; }
	@echo "stage route_held"
	@start=$$(date +%s); \
	PNR_DIR=$(SPARES_PNR_DIR) ROUTE_DEF=$< ROUTE_NETS=$(SPARES_PNR_DIR)/6_1_route_nets.txt ROUTE_OUT=$@ \
	  $(HELD_ROUTER) flow/route_held.tcl > $(SPARES_PNR_DIR)/logs/6_2_routed.log 2>&1 \
	  || { tail -n 30 $(SPARES_PNR_DIR)/logs/6_2_routed.log; exit 1; }; \
	echo "6_2_routed $$(( $$(date +%s) - start )) s" >> $(SPARES_PNR_DIR)/logs/times.txt

$(SPARES_PNR_DIR)/6_3_spliced.odb: $(SPARES_PNR_DIR)/6_2_routed.def scripts/def_splice.py flow/spares_import.tcl
	python3 scripts/def_splice.py --patched $(SPARES_PNR_DIR)/6_1_patched.def --routed $< \
	  --nets $(SPARES_PNR_DIR)/6_1_route_nets.txt --out $(SPARES_PNR_DIR)/6_3_spliced.def
	$(call SPARES_STAGE,flow/spares_import.tcl,PNR_DIR=$(SPARES_PNR_DIR),6_3_spliced)

$(SPARES_PNR_DIR)/6_final.odb: $(SPARES_PNR_DIR)/6_3_spliced.odb flow/spares_finish.tcl flow/finish.tcl
	@echo "stage spares_finish"
	$(call SPARES_STAGE,flow/spares_finish.tcl,PNR_DIR=$(SPARES_PNR_DIR) SDC_FILE=constraints/flow_1536.sdc \
	  FUNC_SDC=constraints/func_1536.sdc,6_final)

spares-stage: $(SPARES_PNR_DIR)/6_final.odb

endif
endif

# ----------------------------------------------------------------------
# Change bounds
# ----------------------------------------------------------------------

# The patch's gate count comes from the register file synthesized alone
# before and after it, since a whole-block synthesis moves by more than
# the patch. The pool's size comes from the ECO stage's plan.
SPARES_PATCH_DIR := $(SPARES_DIR)/patch
PATCH_MODULE     := core_registers
PATCH_FILES      := clock_gate.sv sync_bit.sv core_registers.sv

$(SPARES_PATCH_DIR)/release.v: $(ECO_SRC)/applied
	@mkdir -p $(@D)
	$(call MODULE_SYNTH,$(PATCH_MODULE),$@,$(addprefix $(ECO_SRC)/rtl/,$(PATCH_FILES)))

$(SPARES_PATCH_DIR)/patched.v: $(SPARES_SRC)/applied
	@mkdir -p $(@D)
	$(call MODULE_SYNTH,$(PATCH_MODULE),$@,$(addprefix $(SPARES_SRC)/rtl/,metal_revision.sv $(PATCH_FILES)))

spares-bounds: $(SPARES_PATCH_DIR)/release.v $(SPARES_PATCH_DIR)/patched.v
	test -f $(SPARES_PNR_DIR)/spare_plan.csv || { echo "spares-bounds: run make spares-stage first"; exit 1; }
	python3 scripts/eco_bounds.py --release $(SPARES_PATCH_DIR)/release.v --patched $(SPARES_PATCH_DIR)/patched.v \
	  --plan $(SPARES_PNR_DIR)/spare_plan.csv --out signoff/coltsfoot_spares.goals.toml

# ----------------------------------------------------------------------
# GDS, reports, own checks and views on the ECO layout
# ----------------------------------------------------------------------

ifeq ($(GRADE),)
ifneq ($(PNR_DIR),$(SPARES_PNR_DIR))
spares-gds: $(SPARES_PNR_DIR)/6_final.gds

$(SPARES_PNR_DIR)/6_final.gds: $(SPARES_PNR_DIR)/6_final.odb scripts/def_to_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/def_to_gds.py \
	  -rd def_file=$(SPARES_PNR_DIR)/6_final.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd vts="$(VT_TAGS)" > $(SPARES_PNR_DIR)/logs/6_final_gds.log 2>&1
endif
endif

# The grade's targets, run on the ECO layout, the patched copy and its
# testbench, each into a folder of its own.
SPARES_ON_LAYOUT = $(MAKE) -s GRADE=1536 PNR_DIR=$(SPARES_PNR_DIR) FINAL_DB= \
                     FLOORPLAN_START=build/g1536/pnr/1_5_scan_swap.def \
                     SIGNOFF_CONFIG=signoff/coltsfoot_spares.toml DESIGN_JSON=$(SPARES_JSON) \
                     BENCH_DIR=$(SPARES_SRC)/tb GATE_DIR=$(SPARES_DIR)/gate_activity SCAN_DIR=$(SPARES_DIR)/scan_shift \
                     XCHECK_LOG=$(SPARES_DIR)/xcheck/xcheck.log RANDOM_DIR=$(SPARES_DIR)/random_starts \
                     VIEW_COMMIT_DIR=views/release_1_3 PICTURE=runs/layout_1_3.png \
                     VIEW_GRADE_NOTE="Release 1.3, the 1,536 MHz grade with spare cells and REVISION: clk at 651.042 ps."

SPARE_POOL_CHECK = python3 scripts/spare_pool_check.py --def $(SPARES_PNR_DIR)/6_final.def \
                     --plan $(SPARES_PNR_DIR)/spare_plan.csv --out-dir $(SPARES_DIR)/pool_check

spare-pool-check:
	$(SPARE_POOL_CHECK) > $(SPARES_PNR_DIR)/logs/spare_pool_check.log 2>&1 \
	  || { tail -n 30 $(SPARES_PNR_DIR)/logs/spare_pool_check.log; exit 1; }
	tail -n 1 $(SPARES_PNR_DIR)/logs/spare_pool_check.log

# The pool check on broken copies of the layout (a group deleted, a spare
# output joined to a signal net, a spare input untied, a spare flop on a
# clock net): each copy must fail it, and the unchanged layout must pass.
spare-pool-faults:
	python3 scripts/spare_pool_faults.py --def $(SPARES_PNR_DIR)/6_final.def \
	  --plan $(SPARES_PNR_DIR)/spare_plan.csv --out-dir $(SPARES_DIR)/pool_faults \
	  > $(SPARES_PNR_DIR)/logs/spare_pool_faults.log 2>&1 \
	  || { cat $(SPARES_PNR_DIR)/logs/spare_pool_faults.log; exit 1; }
	cat $(SPARES_PNR_DIR)/logs/spare_pool_faults.log

spares-checks: $(SPARES_PNR_DIR)/6_final.odb $(SPARES_SRC)/applied
	$(SPARES_ON_LAYOUT) own-checks
	$(call own_check,spares,$(MAKE) -s spare-pool-check)
	$(call own_check,spare_faults,$(MAKE) -s spare-pool-faults)

spares-views: $(SPARES_PNR_DIR)/6_final.odb $(SPARES_PNR_DIR)/6_final.gds
	$(SPARES_ON_LAYOUT) views

spares-views-commit:
	$(SPARES_ON_LAYOUT) views-commit

spares-picture: $(SPARES_PNR_DIR)/6_final.odb scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py \
	  -rd def_file=$(SPARES_PNR_DIR)/6_final.def -rd out=runs/layout_1_3.png -rd width=1200 \
	  -rd highlight=^spare_ > $(SPARES_PNR_DIR)/logs/picture.log 2>&1

# ----------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------

# The ECO stage at full size with its router gate, the lock, design,
# testbench and slack checks of the release's configuration, the pool
# check, and equivalence of the ECO netlist with the patched RTL. The
# stage's own timing reads about 6 ps below sign-off's on the spliced
# layout (-7.0 against +1.5 ps), so the slack gate is sign-off's check.
SPARES_FLOORPLAN_CHECK = python3 scripts/floorplan_check.py --start build/g1536/pnr/1_5_scan_swap.def

ci-spares: $(SPARES_PNR_DIR)/6_final.odb $(SPARES_NETLIST)
	$(SPARES_FLOORPLAN_CHECK) --placed $(SPARES_PNR_DIR)/6_final.def
	python3 scripts/flow_gate.py --log $(SPARES_PNR_DIR)/logs/6_final.log --stage 6_final \
	  --drc $(SPARES_PNR_DIR)/6_final.drc.rpt --pending signoff/pending --name coltsfoot_spares --slack-by-signoff
	signoff run signoff/coltsfoot_spares.toml --only lock,design,bench,slack -j 8 --out $(CI_SIGNOFF)/spares_function
	$(MAKE) -s spare-pool-check
	$(MAKE) -s spare-pool-faults
	$(MAKE) equiv NETLIST=$(SPARES_NETLIST) RTL_FILES="$(SPARES_RTL)" EQUIV_NETLIST=$(SPARES_PNR_DIR)/6_final.v

spares-signoff: $(SPARES_PNR_DIR)/6_final.gds $(SPARES_NETLIST) spares-views
	signoff run signoff/coltsfoot_spares.toml $(SIGNOFF_ARGS)
	$(MAKE) spares-checks

# ----------------------------------------------------------------------
# Metal-only trial
# ----------------------------------------------------------------------

# Metal revision bit TRIAL_BIT set to 1 on a copy of the release 1.3
# layout, by wiring alone, then judged for frozen (base layers kept),
# routing, drc and lvs. The trial is not a release.
TRIAL_DIR     := build/trial
TRIAL_PNR_DIR := $(TRIAL_DIR)/pnr
export TRIAL_BIT = 0

ifeq ($(GRADE),)
$(TRIAL_PNR_DIR)/6_1_patched.def: $(SPARES_PNR_DIR)/6_final.odb flow/metal_trial.tcl
	@mkdir -p $(TRIAL_PNR_DIR)/logs $(TRIAL_PNR_DIR)/reports
	@echo "stage metal_trial"
	PNR_DIR=$(TRIAL_PNR_DIR) TRIAL_START=$(SPARES_PNR_DIR)/6_final SDC_FILE=constraints/flow_1536.sdc \
	  $(PNR) flow/metal_trial.tcl > $(TRIAL_PNR_DIR)/logs/6_1_patched.log 2>&1 \
	  || { tail -n 30 $(TRIAL_PNR_DIR)/logs/6_1_patched.log; exit 1; }

$(TRIAL_PNR_DIR)/6_final.odb: $(TRIAL_PNR_DIR)/6_1_patched.def flow/hold_wires.tcl flow/route_held.tcl \
                              scripts/def_splice.py flow/spares_import.tcl flow/spares_finish.tcl
	PNR_DIR=$(TRIAL_PNR_DIR) ROUTE_DEF=$(TRIAL_PNR_DIR)/6_1_patched.def ROUTE_NETS=$(TRIAL_PNR_DIR)/6_1_route_nets.txt \
	  HOLD_OUT=$(TRIAL_PNR_DIR)/6_2_held.def $(PNR) flow/hold_wires.tcl > $(TRIAL_PNR_DIR)/logs/6_2_held.log 2>&1
	PNR_DIR=$(TRIAL_PNR_DIR) ROUTE_DEF=$(TRIAL_PNR_DIR)/6_2_held.def ROUTE_NETS=$(TRIAL_PNR_DIR)/6_1_route_nets.txt \
	  ROUTE_OUT=$(TRIAL_PNR_DIR)/6_2_routed.def $(HELD_ROUTER) flow/route_held.tcl > $(TRIAL_PNR_DIR)/logs/6_2_routed.log 2>&1
	python3 scripts/def_splice.py --patched $(TRIAL_PNR_DIR)/6_1_patched.def --routed $(TRIAL_PNR_DIR)/6_2_routed.def \
	  --nets $(TRIAL_PNR_DIR)/6_1_route_nets.txt --out $(TRIAL_PNR_DIR)/6_3_spliced.def
	PNR_DIR=$(TRIAL_PNR_DIR) $(PNR) flow/spares_import.tcl > $(TRIAL_PNR_DIR)/logs/6_3_spliced.log 2>&1
	PNR_DIR=$(TRIAL_PNR_DIR) SDC_FILE=constraints/flow_1536.sdc FUNC_SDC=constraints/func_1536.sdc \
	  $(PNR) flow/spares_finish.tcl > $(TRIAL_PNR_DIR)/logs/6_final.log 2>&1 \
	  || { tail -n 30 $(TRIAL_PNR_DIR)/logs/6_final.log; exit 1; }

$(TRIAL_PNR_DIR)/6_final.gds: $(TRIAL_PNR_DIR)/6_final.odb scripts/def_to_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/def_to_gds.py \
	  -rd def_file=$(TRIAL_PNR_DIR)/6_final.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd vts="$(VT_TAGS)" > $(TRIAL_PNR_DIR)/logs/6_final_gds.log 2>&1

spares-trial: $(TRIAL_PNR_DIR)/6_final.gds
	signoff run signoff/coltsfoot_trial.toml --only frozen,routing,drc,lvs -j 6 --out build/signoff/coltsfoot_trial
endif
