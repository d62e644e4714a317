# ----------------------------------------------------------------------
# scan_shift.mk  Scan shift simulation of the routed netlist (poppy)
# ----------------------------------------------------------------------

SCAN_NETLIST     ?= $(PNR_DIR)/6_final.v
SCAN_DIR         ?= build/scan_shift
SCAN_THREADS     ?= 4
SCAN_TIMEOUT     ?= 900
SCAN_CELL_DIR    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELL_MODELS ?= $(filter-out %/dff.v,$(wildcard $(SCAN_CELL_DIR)/*.v))
SCAN_MACROS      ?= sim/fakeram7_256x32.v sim/fakeram_256x64.v

# The script fills in {files}, {top} and {out}. Specify blocks are off,
# so every cell is zero-delay and the bench samples away from the edges.
SCAN_SIMULATOR   ?= poppy sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
                    -nospecify --top {top} -f {files}

.PHONY: scan-shift

scan-shift:
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --out $(SCAN_DIR) \
	  --chains $(SCAN_CHAINS) --cell-models $(SCAN_CELL_MODELS) --macro-models $(SCAN_MACROS) \
	  --timeout $(SCAN_TIMEOUT) --simulator-command '$(SCAN_SIMULATOR)'
