# ----------------------------------------------------------------------
# random_starts.mk  Bench and reset check from random start states
# ----------------------------------------------------------------------

# CELL_MODELS and MACRO_MODELS come from tools.mk, RTL_FILES from the
# Makefile.
RANDOM_SEEDS   ?= 1 2 3 4 5 6 7 8
RANDOM_TESTS   ?= random_start workload
RANDOM_DIR     ?= build/random_starts
RANDOM_THREADS ?= 4
RANDOM_BENCH    = $(RANDOM_DIR)/verilator/bench
RANDOM_SUMMARY  = $(RANDOM_DIR)/summary.txt

# The simulator runs the design in two states from a random start, while
# the benches stay in four states.
RANDOM_SIM = poppy sim --threads $(RANDOM_THREADS) --build-threads $(RANDOM_THREADS) --timescale 1ns/1ps \
               --cache $(RANDOM_DIR)/cache --two-state-module coltsfoot \
               $(addprefix -v ,$(CELL_MODELS)) $(RTL_FILES) $(MACRO_MODELS)

# A run passes when it exits with 0, prints its pass line and reports no
# failed assertion or error.
define random_verdict
	if [ $$status -eq 0 ] && grep -q '^$(2) PASS' $$log && ! grep -qiE 'assertion failed|%Error|^ERROR' $$log; \
	then verdict=PASS; else verdict=FAIL; fi; \
	printf '%-10s %-13s seed %-3s %s  %s\n' $(1) $$verdict "$$log" >> $(RANDOM_SUMMARY)
endef

.PHONY: random-starts

# Verilator build of the bench
$(RANDOM_BENCH): $(RTL_FILES) $(MACRO_MODELS) $(BENCH_DIR)/coltsfoot_tb.sv
	@mkdir -p $(RANDOM_DIR)/verilator/obj
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -I$(BENCH_DIR) \
	  --x-initial unique --x-assign unique --top-module coltsfoot_tb -j $(RANDOM_THREADS) \
	  --output-groups $(RANDOM_THREADS) --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(RANDOM_DIR)/verilator/obj -o ../bench \
	  $(addprefix -v ,$(CELL_MODELS)) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_DIR)/coltsfoot_tb.sv \
	  > $(RANDOM_DIR)/verilator/build.log 2>&1 || { tail -n 20 $(RANDOM_DIR)/verilator/build.log; exit 1; }

# Each seed runs every test in both simulators, then the reset check.
random-starts: $(RANDOM_BENCH)
	@mkdir -p $(RANDOM_DIR)/poppy
	@rm -f $(RANDOM_SUMMARY)
	@for seed in $(RANDOM_SEEDS); do \
	  for test in $(RANDOM_TESTS); do \
	    log=$(RANDOM_DIR)/verilator/$$test.$$seed.log; status=0; \
	    $(RANDOM_BENCH) +test=$$test +seed=$$seed $(BENCH_PLUSARGS) +verilator+rand+reset+2 +verilator+seed+$$seed \
	      > $$log 2>&1 || status=$$?; \
	    $(call random_verdict,verilator $$test $$seed,BENCH); \
	    log=$(RANDOM_DIR)/poppy/$$test.$$seed.log; status=0; \
	    $(RANDOM_SIM) --seed $$seed --two-state=random:$$seed -I$(BENCH_DIR) --top coltsfoot_tb $(BENCH_DIR)/coltsfoot_tb.sv \
	      +test=$$test +seed=$$seed $(BENCH_PLUSARGS) > $$log 2>&1 || status=$$?; \
	    $(call random_verdict,poppy $$test $$seed,BENCH); \
	  done; \
	  log=$(RANDOM_DIR)/poppy/xcheck.$$seed.log; status=0; \
	  $(RANDOM_SIM) --seed $$seed --two-state=random:$$seed --top reset_xcheck_tb $(BENCH_DIR)/reset_xcheck_tb.sv \
	    > $$log 2>&1 || status=$$?; \
	  $(call random_verdict,poppy xcheck $$seed,XCHECK); \
	done
	@cat $(RANDOM_SUMMARY)
	@! grep -q ' FAIL ' $(RANDOM_SUMMARY)
