# ----------------------------------------------------------------------
# gate_bench.mk  The testbench's runs on a routed netlist (poppy)
# ----------------------------------------------------------------------

# Every run that the design file lists, on the routed netlist in place of
# the RTL, with the kit's cell models and without specify blocks, so that
# every cell is zero-delay. A metal revision changes the netlist without
# a new synthesis, so its netlist runs the bench as its RTL does.
GATE_BENCH_NETLIST ?= $(PNR_DIR)/6_final.v
GATE_BENCH_DIR     ?= build/gate_bench
GATE_BENCH_TESTS   ?=
GATE_BENCH_CELLS    = $(filter-out %/dff.v,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v))
GATE_BENCH_SIM      = poppy sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) --timescale 1ns/1ps \
                      -nospecify --cache $(GATE_BENCH_DIR)/cache -I$(BENCH_DIR) --top $(BENCH_TOP)
GATE_BENCH_RUNS     = $(GATE_BENCH_DIR)/runs.txt

.PHONY: gate-bench

# A run passes with BENCH PASS and a zero exit; every run goes before
# the verdict. GATE_BENCH_TESTS picks runs by their test name.
# The netlist is no prerequisite, so that a call on a layout of another
# release never starts the grade's stages.
gate-bench:
	@test -f $(GATE_BENCH_NETLIST) || { echo "gate bench: FAIL, $(GATE_BENCH_NETLIST) is missing"; exit 1; }
	@mkdir -p $(GATE_BENCH_DIR)
	python3 scripts/flavour_wrappers.py --netlist $(GATE_BENCH_NETLIST) --cell-models $(GATE_BENCH_CELLS) \
	  --macro-models $(MACRO_MODELS) --out $(GATE_BENCH_DIR)/flavours.v
	python3 -c 'import json, sys; [print(p) for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' \
	  > $(GATE_BENCH_RUNS)
	@failed=0; runs=0; \
	while read -r args; do \
	  test=$$(echo "$$args" | sed -nE 's/.*\+test=([A-Za-z0-9_]+).*/\1/p'); \
	  if [ -n "$(GATE_BENCH_TESTS)" ] && ! echo " $(GATE_BENCH_TESTS) " | grep -q " $$test "; then continue; fi; \
	  runs=$$((runs + 1)); log=$(GATE_BENCH_DIR)/run_$$runs.log; start=$$(date +%s); \
	  $(GATE_BENCH_SIM) --seed $(BENCH_SEED) $(addprefix -v ,$(GATE_BENCH_CELLS) $(GATE_BENCH_DIR)/flavours.v) \
	    $(GATE_BENCH_NETLIST) $(MACRO_MODELS) $(BENCH_DIR)/coltsfoot_tb.sv $$args < /dev/null > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "gate bench: pass $$args ($$seconds s)"; \
	  else \
	    echo "gate bench: FAIL $$args ($$seconds s, exit $$status, $$log)"; grep -m 5 -h 'FAIL\|rror' $$log; failed=1; \
	  fi; \
	done < $(GATE_BENCH_RUNS); \
	if [ $$runs -eq 0 ]; then echo "gate bench: FAIL, no run"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then echo "gate bench: FAIL"; exit 1; fi; \
	echo "gate bench: PASS, $$runs runs on $(GATE_BENCH_NETLIST)"
