# ----------------------------------------------------------------------
# gate_activity.mk  Clock-gate activity check in the simulator (poppy)
# ----------------------------------------------------------------------

GATE_DIR      ?= build/gate_activity
GATE_TESTS    ?= workload framing resets
GATE_REPLACE  ?=

# A file named in GATE_REPLACE stands in for the RTL file of the same
# name, so that a changed copy runs without touching rtl/.
GATE_RTL       = $(foreach file,$(RTL_FILES),$(or $(filter %/$(notdir $(file)),$(GATE_REPLACE)),$(file)))
GATE_SIM       = $(SIM_RUN) --cache $(GATE_DIR)/cache --seed $(BENCH_SEED) -I$(BENCH_DIR) --top gate_activity_tb

.PHONY: gate-activity

# Each test runs the unchanged testbench under the check. A run passes
# with BENCH PASS, GATE CHECK PASS and a zero exit, and every test runs
# before the verdict.
gate-activity:
	@mkdir -p $(GATE_DIR)
	@failed=0; \
	for test in $(GATE_TESTS); do \
	  log=$(GATE_DIR)/$$test.log; \
	  start=$$(date +%s); \
	  $(GATE_SIM) $(addprefix -v ,$(CELL_MODELS)) $(GATE_RTL) $(MACRO_MODELS) \
	    $(BENCH_DIR)/coltsfoot_tb.sv $(BENCH_DIR)/gate_activity_tb.sv +test=$$test $(BENCH_PLUSARGS) > $$log 2>&1 && status=0 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -h '^GATE' $$log | grep -v ' pass$$' || true; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log \
	     && grep -q '^GATE CHECK PASS' $$log; then \
	    echo "gate-activity $$test: pass in $$seconds s, table in $$log"; \
	  else \
	    echo "gate-activity $$test: FAIL in $$seconds s (exit $$status, $$(grep -h -m1 '^BENCH' $$log || echo 'no bench verdict')), table in $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "GATE ACTIVITY PASS"; else echo "GATE ACTIVITY FAIL  $$failed of $(words $(GATE_TESTS)) tests"; exit 1; fi
