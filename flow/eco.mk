# ----------------------------------------------------------------------
# eco.mk  Release 1.1 functional ECO on the release 1.0 layout
# ----------------------------------------------------------------------

# Release 1.0 keeps rtl/, model/, tb/ and its layout stages. The patches
# in eco/ are applied to a copy under ECO_DIR, which is synthesized for
# the equivalence checks, and the ECO stage edits release 1.0's routed
# database into ECO_PNR_DIR.
ECO_DIR        := build/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_PNR_DIR    := $(ECO_DIR)/pnr
ECO_NETLIST    := $(ECO_DIR)/synth/coltsfoot.v
ECO_PATCHES    := eco/rtl.patch eco/model.patch eco/tb.patch
RELEASE_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_SOURCES    := $(RELEASE_RTL) $(wildcard model/*.py) $(wildcard tb/*.sv tb/*.svh)
ECO_RTL_FILES  := $(addprefix $(ECO_SRC)/,$(RELEASE_RTL))
ECO_SIGNOFF    := build/signoff/coltsfoot_eco

.PHONY: eco-source eco-synth eco-bounds eco-stage eco-gds eco-views eco-views-commit eco-signoff eco-checks ci-eco

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

# The copy is remade when a patch or a source changes its content.
$(ECO_SRC)/sources.md5: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_SOURCES),)

$(ECO_SRC)/applied: $(ECO_SRC)/sources.md5
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

eco-source: $(ECO_SRC)/applied

# ----------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------

# The release's synthesis rule runs on the copy in a make of its own.
ifneq ($(NETLIST),$(ECO_NETLIST))
$(ECO_NETLIST): $(ECO_SRC)/applied tools/synth.tcl constraints/func.sdc design.json
	$(MAKE) -s synth NETLIST=$(ECO_NETLIST) RTL_FILES="$(ECO_RTL_FILES)"
endif

eco-synth: $(ECO_NETLIST)

# The change bounds of the ECO's sign-off follow from the patch's gate
# count, taken before the ECO stage runs.
eco-bounds: $(NETLIST) $(ECO_NETLIST)
	python3 scripts/eco_bounds.py --release $(NETLIST) --patched $(ECO_NETLIST) \
	  --out signoff/coltsfoot_eco.goals.toml

# ----------------------------------------------------------------------
# ECO stage on release 1.0's routed database
# ----------------------------------------------------------------------

# Fill and decap cells within this many um of a new cell's start point
# are taken out for the legalizer and put back after it.
export ECO_FILL_WINDOW = 3.0

ECO_START      := build/pnr/6_final
ECO_VARS       := $(COMMON_VARS) $(ROUTE_VARS) ECO_FILL_WINDOW

# A make of its own on the ECO layout (PNR_DIR set to it) takes the
# layout as it stands.
ifneq ($(PNR_DIR),$(ECO_PNR_DIR))

$(ECO_PNR_DIR)/eco_evict.md5: $(ECO_START).odb FORCE
	$(call stamp,$(COMMON) flow/eco_evict.tcl flow/finish.tcl $(ECO_START).odb $(ECO_START).spef,$(ECO_VARS))

$(ECO_PNR_DIR)/6_final.odb: $(ECO_PNR_DIR)/eco_evict.md5
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk is missing"; exit 1; }
	@mkdir -p $(ECO_PNR_DIR)/logs
	@echo "stage eco_evict"
	@start=$$(date +%s); \
	PNR_DIR=$(ECO_PNR_DIR) ECO_START=$(ECO_START) $(PNR) flow/eco_evict.tcl > $(ECO_PNR_DIR)/logs/6_final.log 2>&1 \
	  || { tail -n 30 $(ECO_PNR_DIR)/logs/6_final.log; exit 1; }; \
	echo "6_final.odb $$(( $$(date +%s) - start )) s" >> $(ECO_PNR_DIR)/logs/times.txt

eco-stage: $(ECO_PNR_DIR)/6_final.odb

eco-gds: $(ECO_PNR_DIR)/6_final.gds

$(ECO_PNR_DIR)/6_final.gds: $(ECO_PNR_DIR)/6_final.odb scripts/def_to_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/def_to_gds.py \
	  -rd def_file=$(ECO_PNR_DIR)/6_final.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd vts="$(VT_TAGS)" > $(ECO_PNR_DIR)/logs/6_final_gds.log 2>&1

endif

# ----------------------------------------------------------------------
# Reports, own checks and views on the ECO layout
# ----------------------------------------------------------------------

# The same targets as release 1.0's, run on the ECO layout, the patched
# copy and its testbench, each into a folder of its own.
ECO_ON_LAYOUT = $(MAKE) -s PNR_DIR=$(ECO_PNR_DIR) FINAL_DB= FLOORPLAN_START=$(ECO_START:6_final=1_5_scan_swap).def \
                  SIGNOFF_CONFIG=signoff/coltsfoot_eco.toml RTL_FILES="$(ECO_RTL_FILES)" BENCH_DIR=$(ECO_SRC)/tb \
                  GATE_DIR=$(ECO_DIR)/gate_activity SCAN_DIR=$(ECO_DIR)/scan_shift \
                  XCHECK_LOG=$(ECO_DIR)/xcheck/xcheck.log RANDOM_DIR=$(ECO_DIR)/random_starts

eco-checks: $(ECO_PNR_DIR)/6_final.odb $(ECO_SRC)/applied
	$(ECO_ON_LAYOUT) own-checks

eco-views: $(ECO_PNR_DIR)/6_final.odb $(ECO_PNR_DIR)/6_final.gds
	$(ECO_ON_LAYOUT) views

# The abstract stays release 1.0's, so only the timing models are renewed.
eco-views-commit:
	@mkdir -p views/release_1_1
	cp $(ECO_PNR_DIR)/views/coltsfoot_ss.lib $(ECO_PNR_DIR)/views/coltsfoot_ff.lib views/release_1_1/

# ----------------------------------------------------------------------
# Continuous integration and sign-off of the ECO
# ----------------------------------------------------------------------

# The ECO stage at full size with its router and slack gate, the
# function checks of the ECO's configuration, and equivalence of the ECO
# netlist with the patched RTL
ci-eco: $(ECO_PNR_DIR)/6_final.odb $(ECO_NETLIST)
	$(FLOORPLAN_CHECK) --placed $(ECO_PNR_DIR)/6_final.def
	python3 scripts/flow_gate.py --log $(ECO_PNR_DIR)/logs/6_final.log --stage 6_final \
	  --drc $(ECO_PNR_DIR)/6_final.drc.rpt --pending signoff/pending --name coltsfoot_eco
	signoff run signoff/coltsfoot_eco.toml --only design,bench,coverage,mutants -j 8 --out $(CI_SIGNOFF)/eco_function
	$(MAKE) equiv NETLIST=$(ECO_NETLIST) RTL_FILES="$(ECO_RTL_FILES)" EQUIV_NETLIST=$(ECO_PNR_DIR)/6_final.v

eco-signoff: $(ECO_PNR_DIR)/6_final.gds $(ECO_NETLIST) eco-views
	signoff run signoff/coltsfoot_eco.toml $(SIGNOFF_ARGS)
	$(MAKE) eco-checks
