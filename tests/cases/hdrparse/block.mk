HDRPARSE_HOME    := tests/cases/hdrparse
HDRPARSE_CONFIG  ?= full
HDRPARSE_BUILD   := build/hdrparse/$(HDRPARSE_CONFIG)
HDRPARSE_CHANGES := $(sort $(wildcard $(HDRPARSE_HOME)/changes/*.patch))
HDRPARSE_RTL     := $(sort $(wildcard $(HDRPARSE_HOME)/rtl/*.sv))
HDRPARSE_CORES   ?= 4

HDRPARSE_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(HDRPARSE_HOME)/flow/config.mk)

# ORFS folders of one run, all under the run's own build folder
hdrparse_dirs = WORK_HOME=$(abspath $1) RESULTS_DIR=$(abspath $1)/results LOG_DIR=$(abspath $1)/logs \
  REPORTS_DIR=$(abspath $1)/reports OBJECTS_DIR=$(abspath $1)/objects

.PHONY: hdrparse-bench hdrparse-bench-revised hdrparse-synth hdrparse-revised hdrparse-revised-bench hdrparse-start

# BENCH
hdrparse-bench:
	sh $(HDRPARSE_HOME)/tb/run_bench.sh $(HDRPARSE_HOME)/rtl build/hdrparse/bench $(HDRPARSE_CORES)

# The runs of bench.revised, each key's own tree patched as in the change set below: all for the
# combined drop, NN for one change alone.
hdrparse-bench-revised:
	@rm -rf build/hdrparse/bench-revised
	@mkdir -p build/hdrparse/bench-revised
	@keys=$$(python3 -c "import json; print(' '.join(json.load(open('$(HDRPARSE_HOME)/design.json'))['bench'].get('revised', {})))"); \
	[ -n "$$keys" ] || echo "FAIL no bench.revised runs in $(HDRPARSE_HOME)/design.json"; \
	for key in $$keys; do \
	  out=build/hdrparse/bench-revised/$$key; \
	  mkdir -p $$out/src/$(HDRPARSE_HOME); \
	  cp -r $(HDRPARSE_HOME)/rtl $$out/src/$(HDRPARSE_HOME)/; \
	  if [ $$key = all ]; then patches="$(HDRPARSE_CHANGES)"; else patches=$$(ls $(HDRPARSE_HOME)/changes/$${key}_*.patch 2>/dev/null); fi; \
	  [ -n "$$patches" ] || { echo "FAIL $$key no such change"; continue; }; \
	  for patch in $$patches; do patch -d $$out/src -p1 -s < $$patch || { echo "FAIL $$key $$patch does not apply"; continue 2; }; done; \
	  sh $(HDRPARSE_HOME)/tb/run_bench.sh $$out/src/$(HDRPARSE_HOME)/rtl $$out $(HDRPARSE_CORES) $$key; \
	done | tee build/hdrparse/bench-revised/summary.txt
	@passed=$$(grep -c '^pass' build/hdrparse/bench-revised/summary.txt); failed=$$(grep -c '^FAIL' build/hdrparse/bench-revised/summary.txt); \
	  echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# SYNTHESIS
hdrparse-synth $(HDRPARSE_BUILD)/results/1_2_yosys.v:
	$(HDRPARSE_ORFS) NUM_CORES=$(HDRPARSE_CORES) HDRPARSE_CONFIG=$(HDRPARSE_CONFIG) $(call hdrparse_dirs,$(HDRPARSE_BUILD)) synth
	python3 $(HDRPARSE_HOME)/flow/count_cells.py $(HDRPARSE_BUILD)/reports/synth_stat.txt | tee $(HDRPARSE_BUILD)/cells.txt

# CHANGE SET
# Folder NN holds change NN alone, and folder all the combined drop. Each is synthesised with the
# start's settings, one core apiece, so run this target with -j4. Source references are left out
# when the netlists are compared, since they name the folder of the changed RTL.
HDRPARSE_NUMBERS  := $(foreach patch,$(HDRPARSE_CHANGES),$(firstword $(subst _, ,$(notdir $(patch))))) all
HDRPARSE_REVISED  := $(foreach number,$(HDRPARSE_NUMBERS),$(HDRPARSE_BUILD)/revised/$(number)/cells.txt)
hdrparse_patches   = $(if $(filter all,$1),$(HDRPARSE_CHANGES),$(wildcard $(HDRPARSE_HOME)/changes/$1_*.patch))

hdrparse-revised: $(HDRPARSE_REVISED)
	@for number in $(HDRPARSE_NUMBERS); do echo "$$number $$(tr '\n' ' ' < $(HDRPARSE_BUILD)/revised/$$number/cells.txt)"; done

$(HDRPARSE_BUILD)/revised/%/cells.txt: $(HDRPARSE_BUILD)/results/1_2_yosys.v $(HDRPARSE_CHANGES) $(HDRPARSE_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)/src/$(HDRPARSE_HOME)
	cp -r $(HDRPARSE_HOME)/rtl $(@D)/src/$(HDRPARSE_HOME)/
	for patch in $(call hdrparse_patches,$*); do patch -d $(@D)/src -p1 -s < $$patch || exit 1; done
	$(HDRPARSE_ORFS) NUM_CORES=1 HDRPARSE_CONFIG=$(HDRPARSE_CONFIG) HDRPARSE_RTL=$(abspath $(@D)/src/$(HDRPARSE_HOME)/rtl) \
	  $(call hdrparse_dirs,$(@D)) synth >$(@D)/synth.log 2>&1 || (tail -n 20 $(@D)/synth.log; exit 1)
	python3 $(HDRPARSE_HOME)/flow/count_cells.py $(@D)/reports/synth_stat.txt >$(@D)/cells.tmp
	grep -v '(\* src = ' $(HDRPARSE_BUILD)/results/1_2_yosys.v >$(@D)/start.nosrc.v
	grep -v '(\* src = ' $(@D)/results/1_2_yosys.v >$(@D)/revised.nosrc.v
	if cmp -s $(@D)/start.nosrc.v $(@D)/revised.nosrc.v; then echo "$(@D): netlist equals the start's"; exit 1; fi
	mv $(@D)/cells.tmp $@

# The bench on each changed RTL. Only changes meant to keep behaviour must pass.
hdrparse-revised-bench: $(HDRPARSE_REVISED)
	@for number in $(HDRPARSE_NUMBERS); do \
	  sh $(HDRPARSE_HOME)/tb/run_bench.sh $(HDRPARSE_BUILD)/revised/$$number/src/$(HDRPARSE_HOME)/rtl \
	    $(HDRPARSE_BUILD)/revised/$$number/bench $(HDRPARSE_CORES) >$(HDRPARSE_BUILD)/revised/$$number/bench.txt; \
	  echo "$$number $$(grep -c '^pass' $(HDRPARSE_BUILD)/revised/$$number/bench.txt) passed," \
	    "$$(grep -c '^FAIL' $(HDRPARSE_BUILD)/revised/$$number/bench.txt) failed"; \
	done

# FULL-SIZE FLOW
hdrparse-start:
	mkdir -p build/hdrparse/full
	$(HDRPARSE_ORFS) NUM_CORES=$(HDRPARSE_CORES) HDRPARSE_CONFIG=full $(call hdrparse_dirs,build/hdrparse/full) \
	  finish 2>&1 | tee build/hdrparse/full/flow.log
