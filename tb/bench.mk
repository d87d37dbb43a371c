# BENCH
# Each run is a plusargs entry with commas for spaces, as signoff names its runs.
BENCH_DIR := build/bench
BENCH_PERIOD_NS := 1.111
BENCH_RUNS := \
  test=workload \
  test=peak \
  test=latency \
  test=partial,seed=3 \
  test=slots,seed=4 \
  test=buffers \
  test=stress,round_trip=40,seed=5 \
  test=hazards \
  test=errors \
  test=control,cfg_phase_ps=7919 \
  test=resets,cfg_phase_ps=1234,seed=6 \
  test=random,seed=7

BENCH_JSON := designs/sopris_rf.json
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_JSON)"))["files"]))')
BENCH_TB = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_JSON)"))["bench"]["files"]))')
BENCH_MODELS := $(wildcard sim/*.sv)

$(BENCH_DIR)/sopris_rf_tb: $(BENCH_JSON) $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module sopris_rf_tb --Mdir $(BENCH_DIR)/obj -o ../sopris_rf_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)

# A run passes when the last line before Verilator's $finish report is BENCH PASS.
.PHONY: bench
bench: $(BENCH_DIR)/sopris_rf_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  $(BENCH_DIR)/sopris_rf_tb +verilator+seed+1 $$(echo "+$$run" | sed 's/,/ +/g') \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(sed '/^- .*Verilog \$$finish/,$$d' $$log | tail -n 1); \
	  printf '%-40s %s\n' "$$run" "$$last"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then failed=1; fi; \
	done; \
	exit $$failed
