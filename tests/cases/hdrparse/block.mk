HDRPARSE_HOME    := tests/cases/hdrparse
HDRPARSE_CONFIG  ?= full
HDRPARSE_BUILD   := build/hdrparse/$(HDRPARSE_CONFIG)
HDRPARSE_CHANGES := $(sort $(wildcard $(HDRPARSE_HOME)/changes/*.patch))
HDRPARSE_CORES   ?= 4

HDRPARSE_ORFS = $(MAKE) -C $(FLOW_HOME) NUM_CORES=$(HDRPARSE_CORES) \
  DESIGN_CONFIG=$(abspath $(HDRPARSE_HOME)/flow/config.mk) HDRPARSE_CONFIG=$(HDRPARSE_CONFIG)

# ORFS folders of one run, all under the run's own build folder
hdrparse_dirs = WORK_HOME=$(abspath $1) RESULTS_DIR=$(abspath $1)/results LOG_DIR=$(abspath $1)/logs \
  REPORTS_DIR=$(abspath $1)/reports OBJECTS_DIR=$(abspath $1)/objects

.PHONY: hdrparse-bench hdrparse-synth hdrparse-revised hdrparse-start

# BENCH
HDRPARSE_BENCH_DIR := build/hdrparse/bench
HDRPARSE_RUNS = $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("$(HDRPARSE_HOME)/design.json"))["bench"]["plusargs"]))')

hdrparse-bench:
	verilator --binary --timing -Wno-fatal -O2 --top-module hdrparse_tb -Mdir $(HDRPARSE_BENCH_DIR)/obj --build-jobs $(HDRPARSE_CORES) \
	  -o hdrparse_tb $(sort $(wildcard $(HDRPARSE_HOME)/rtl/*.sv)) $(HDRPARSE_HOME)/tb/hdrparse_tb.sv >$(HDRPARSE_BENCH_DIR).log 2>&1 \
	  || (tail -20 $(HDRPARSE_BENCH_DIR).log; exit 1)
	@status=0; for run in $(HDRPARSE_RUNS); do \
	  log=$(HDRPARSE_BENCH_DIR)/$$(echo $$run | tr -d '+' | tr '=,' '-_').log; \
	  timeout 60 $(HDRPARSE_BENCH_DIR)/obj/hdrparse_tb $$(echo $$run | tr ',' ' ') >$$log 2>&1; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then echo "pass $$run"; \
	  else echo "FAIL $$run ($$log)"; status=1; fi; \
	done; exit $$status

# SYNTHESIS
hdrparse-synth:
	$(HDRPARSE_ORFS) $(call hdrparse_dirs,$(HDRPARSE_BUILD)) synth
	python3 $(HDRPARSE_HOME)/flow/count_cells.py $(HDRPARSE_BUILD)/reports/synth_stat.txt | tee $(HDRPARSE_BUILD)/cells.txt
