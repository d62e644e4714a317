# ----------------------------------------------------------------------
# views.mk  Hand-off views of the routed block
# ----------------------------------------------------------------------

VIEW_DIR       := $(PNR_DIR)/views
VIEW_RAW       := $(VIEW_DIR)/raw
VIEW_THREADS   ?= 4
VIEW_TOP_LAYER := M9
VIEW_TECH_LEF   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEW_MACRO_LEF  = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
VIEW_COMMITTED := coltsfoot.lef coltsfoot_ss.lib coltsfoot_ff.lib
VIEW_BUILT     := coltsfoot.v coltsfoot.spef coltsfoot_func.sdc coltsfoot_shift.sdc coltsfoot.gds
VIEW_HEADER    := python3 scripts/view_header.py
# A speed grade names itself in its views' headers.
VIEW_GRADE_NOTE ?=
VIEW_SCRIPTS   := flow/views.tcl scripts/lef_outline.py scripts/lef_check.py scripts/view_header.py \
                  scripts/black_box_gds.py scripts/pin_table.py

# A layout copied without its stage stamps is taken as it stands, so
# that make does not rebuild it from synthesis. So is a layout named with
# FINAL_DB empty, as the release 1.1 ECO names its own. A 6_final.md5 left
# in the ECO's folder would otherwise send make through the release's
# stage rules, which rebuild release 1.0's layout over the ECO's.
FINAL_DB ?= $(PNR_DIR)/6_final.odb
ifneq ($(FINAL_DB),)
ifneq ($(wildcard $(PNR_DIR)/6_final.md5),)
views: $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.gds
endif
endif

# One router session for each corner and set of constraints. The
# parasitics are read ahead of the constraints, as sign-off reads them,
# so setup.tcl gets an empty file. The threads are set here and not in
# the stage stamps. The value is private to this target, so that the
# stamps of the stages that views waits for keep the stages' own.
views: private THREADS = $(VIEW_THREADS)

define view_session
	SDC_FILE=$(VIEW_RAW)/empty.sdc VIEW_SDC=$(3) VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_DIR=$(VIEW_DIR) \
	  THREADS=$(VIEW_THREADS) $(PNR) flow/views.tcl > $(PNR_DIR)/logs/views_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/views_$(1)_$(2).log; exit 1; }
endef

views: $(VIEW_SCRIPTS)
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk is missing"; exit 1; }
	@for file in odb def spef v gds; do \
	  test -f $(PNR_DIR)/6_final.$$file || { echo "views: $(PNR_DIR)/6_final.$$file is missing"; exit 1; }; \
	done
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_RAW) $(PNR_DIR)/logs
	: > $(VIEW_RAW)/empty.sdc

# The timing models take the functional constraints without their
# driving cells, which the model would otherwise count into every arc.
# A grade's own file sets its period and then reads the shared one.
	grep -hv -e '^set_driving_cell' -e '^source constraints/func.sdc' \
	  $(filter-out constraints/func.sdc,$(FUNC_SDC)) constraints/func.sdc > $(VIEW_RAW)/model.sdc
	$(call view_session,ss,model,$(VIEW_RAW)/model.sdc)
	$(call view_session,ff,model,$(VIEW_RAW)/model.sdc)
	$(call view_session,ss,func,$(FUNC_SDC))
	$(call view_session,ss,shift,constraints/shift.sdc)

# abstract
	python3 scripts/lef_outline.py --lef $(VIEW_RAW)/coltsfoot.lef --def $(PNR_DIR)/6_final.def \
	  --tech $(VIEW_TECH_LEF) --top-layer $(VIEW_TOP_LAYER) \
	  --generator "make views (flow/views.tcl, scripts/lef_outline.py)" --out $(VIEW_DIR)/coltsfoot.lef
	python3 scripts/lef_check.py --lef $(VIEW_DIR)/coltsfoot.lef --def $(PNR_DIR)/6_final.def

# timing models
	for corner in SS FF; do \
	  lower=$${corner,,}; \
	  $(VIEW_HEADER) --style liberty --generator "make views (flow/views.tcl)" \
	    --note "Timing model of coltsfoot at $$corner in the functional mode, ports without driving cells." \
	    $(if $(VIEW_GRADE_NOTE),--note "$(VIEW_GRADE_NOTE)") \
	    --note "The SRAM macros have typical views only. These arcs rest on them and are estimates:" \
	    --note-file $(VIEW_RAW)/estimates_$$lower.txt \
	    $(VIEW_RAW)/coltsfoot_$$lower.lib $(VIEW_DIR)/coltsfoot_$$lower.lib; \
	done

# constraints, netlist and parasitics
	for mode in func shift; do \
	  $(VIEW_HEADER) --style sdc --generator "make views (flow/views.tcl)" \
	    --note "Mode $$mode, written by the timer from $$(if [ $$mode = func ]; then echo $(FUNC_SDC); else echo constraints/$$mode.sdc; fi) on the routed layout." \
	    $(VIEW_RAW)/coltsfoot_$$mode.sdc $(VIEW_DIR)/coltsfoot_$$mode.sdc; \
	done
	$(VIEW_HEADER) --style verilog --generator "make views" \
	  --note "Routed netlist of coltsfoot, scan chains stitched." \
	  $(PNR_DIR)/6_final.v $(VIEW_DIR)/coltsfoot.v
	$(VIEW_HEADER) --style spef --generator "make views" \
	  --note "Parasitics of the routed layout. One set of RC rules serves SS and FF." \
	  $(PNR_DIR)/6_final.spef $(VIEW_DIR)/coltsfoot.spef

# layout with the SRAMs as black boxes, and the pin table
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/black_box_gds.py \
	  -rd gds=$(PNR_DIR)/6_final.gds -rd def_file=$(PNR_DIR)/6_final.def -rd out=$(VIEW_DIR)/coltsfoot.gds \
	  -rd macro_lefs="$(VIEW_MACRO_LEF)" \
	  -rd listing=$(VIEW_DIR)/black_boxes.txt > $(PNR_DIR)/logs/views_gds.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/views_gds.log; exit 1; }
	python3 scripts/pin_table.py $(PNR_DIR)/6_final.def > $(VIEW_DIR)/pins.rst

# no machine path in any view
	@if grep -a -l -E '(^|[[:space:]"({=:])/(work|var|tmp|opt|root|home)/' \
	    $(addprefix $(VIEW_DIR)/,$(VIEW_COMMITTED) $(VIEW_BUILT)); then \
	  echo "views: machine path in the files above"; exit 1; \
	fi
	@cd $(VIEW_DIR) && ls -l $(VIEW_COMMITTED) $(VIEW_BUILT)

# Renews the committed views from the last build, after a new layout. A
# grade names its own folder and files.
VIEW_COMMIT_DIR   ?= views
VIEW_COMMIT_FILES ?= $(VIEW_COMMITTED)

views-commit:
	@for file in $(VIEW_COMMIT_FILES); do \
	  test -f $(VIEW_DIR)/$$file || { echo "views-commit: $(VIEW_DIR)/$$file is missing, run make views"; exit 1; }; \
	done
	mkdir -p $(VIEW_COMMIT_DIR)
	cp $(addprefix $(VIEW_DIR)/,$(VIEW_COMMIT_FILES)) $(VIEW_COMMIT_DIR)/

.PHONY: views-commit
