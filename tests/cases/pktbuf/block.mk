PKTBUF_DIR     := tests/cases/pktbuf
PKTBUF_BUILD   := build/pktbuf
PKTBUF_DESIGN  := $(CURDIR)/$(PKTBUF_DIR)/flow/config.mk
PKTBUF_FLOW     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PKTBUF_DESIGN)
PKTBUF_SRAM     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PKTBUF_CHANGES := $(sort $(wildcard $(PKTBUF_DIR)/changes/[0-9][0-9]_*.patch))
PKTBUF_NUMBERS := $(foreach patch,$(PKTBUF_CHANGES),$(firstword $(subst _, ,$(notdir $(patch)))))
PKTBUF_CORES   ?= 10

.PHONY: pktbuf-bench pktbuf-bench-revised pktbuf-bench-xstate pktbuf-reduced-start pktbuf-start pktbuf-signoff-start pktbuf-revised

# BENCH
# Every run that design.json lists, with the first clock's period added last as signoff does. The
# bound checks are compiled here and not in design.json, since a bench that signoff runs must not
# reach inside the design.
PKTBUF_BENCH_JOBS ?= 3
PKTBUF_CHECKS  := $(PKTBUF_DIR)/tb/pktbuf_checks.sv
PKTBUF_MODELS   = $(PKTBUF_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v $(PKTBUF_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
PKTBUF_VERILATE = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j $(PKTBUF_BENCH_JOBS) \
                  --top-module pktbuf_tb -o pktbuf_tb
pktbuf_json     = python3 -c 'import json, sys; d = json.load(open("$(PKTBUF_DIR)/design.json")); $1'

pktbuf-bench:
	rm -rf $(PKTBUF_BUILD)/bench
	mkdir -p $(PKTBUF_BUILD)/bench
	$(PKTBUF_VERILATE) --Mdir $(PKTBUF_BUILD)/bench/obj \
	  $(shell $(call pktbuf_json,print(" ".join(d["files"] + d["bench"]["files"])))) $(PKTBUF_CHECKS) $(PKTBUF_MODELS) \
	  > $(PKTBUF_BUILD)/bench/build.log 2>&1 || { tail -20 $(PKTBUF_BUILD)/bench/build.log; exit 1; }
	$(call pktbuf_json,[print(p + " +period_ns=%g" % d["clocks"][0]["period_ns"]) for p in d["bench"]["plusargs"]]) \
	  > $(PKTBUF_BUILD)/bench/runs.txt
	sh $(PKTBUF_DIR)/tb/run_bench.sh $(PKTBUF_BUILD)/bench/obj/pktbuf_tb $(PKTBUF_BUILD)/bench/runs.txt $(PKTBUF_BUILD)/bench/run

# BENCH ON CHANGED RTL
# Each key of the bench's "revised" object names a tree: combined is the combined drop, NN change
# NN alone, patched as pktbuf-revised patches them. Every tree is built and run before the target
# fails, and a key with no runs fails it.
PKTBUF_REVISED_KEYS := $(shell $(call pktbuf_json,print(" ".join(d["bench"].get("revised", {})))))

pktbuf-bench-revised:
	rm -rf $(PKTBUF_BUILD)/bench-revised
	mkdir -p $(PKTBUF_BUILD)/bench-revised
	[ -n "$(PKTBUF_REVISED_KEYS)" ] || { echo "no revised runs in $(PKTBUF_DIR)/design.json"; exit 1; }
	for key in $(PKTBUF_REVISED_KEYS); do \
	  dir=$(PKTBUF_BUILD)/bench-revised/$$key; \
	  mkdir -p $$dir/tree/$(PKTBUF_DIR); \
	  cp -r $(PKTBUF_DIR)/rtl $$dir/tree/$(PKTBUF_DIR)/; \
	  echo "$$key"; \
	  ( patches="$$(if [ $$key = combined ]; then echo $(PKTBUF_CHANGES); else ls $(PKTBUF_DIR)/changes/$${key}_*.patch 2>/dev/null; fi)"; \
	    [ -n "$$patches" ] || { echo "FAIL  no change $$key"; exit; }; \
	    for patch in $$patches; do patch -s -p1 -d $$dir/tree < $$patch || { echo "FAIL  $$patch does not apply"; exit; }; done; \
	    $(PKTBUF_VERILATE) --Mdir $$dir/obj \
	      $$($(call pktbuf_json,print(" ".join([sys.argv[1] + "/" + f for f in d["files"]] + d["bench"]["files"]))) $$dir/tree) \
	      $(PKTBUF_CHECKS) $(PKTBUF_MODELS) > $$dir/build.log 2>&1 || { echo "FAIL  bench build, see $$dir/build.log"; exit; }; \
	    $(call pktbuf_json,[print(p + " +period_ns=%g" % d["clocks"][0]["period_ns"]) for p in d["bench"]["revised"][sys.argv[1]]]) $$key \
	      > $$dir/runs.txt; \
	    sh $(PKTBUF_DIR)/tb/run_bench.sh $$dir/obj/pktbuf_tb $$dir/runs.txt $$dir/run ) > $$dir/results.txt 2>&1; \
	  cat $$dir/results.txt; \
	done
	@passed=$$(cat $(PKTBUF_BUILD)/bench-revised/*/results.txt | grep -c '^pass'); \
	failed=$$(cat $(PKTBUF_BUILD)/bench-revised/*/results.txt | grep -c '^FAIL'); \
	empty=$$(grep -l '^0 passed, 0 failed' $(PKTBUF_BUILD)/bench-revised/*/results.txt | wc -l); \
	echo "total: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$empty -eq 0 ] && [ $$passed -gt 0 ]

# FOUR-STATE RUN
# The start and the combined drop in Icarus, from unknown state, every run made before the target
# fails: at the clock table's periods, and with a power-up reset of four cycles of the slowest clock
# where clk_reg is slowest and where the domain clocks run at half its rate.
PKTBUF_XSTATE_SLOW_REG  := +in_ns=3 +eg_a_ns=4 +eg_b_ns=5 +reg_ns=70 +reset_ns=280
PKTBUF_XSTATE_SLOW_DOMS := +in_ns=14 +eg_a_ns=14 +eg_b_ns=14 +reg_ns=7 +reset_ns=56

pktbuf-bench-xstate:
	rm -rf $(PKTBUF_BUILD)/bench-xstate
	mkdir -p $(PKTBUF_BUILD)/bench-xstate/combined/tree/$(PKTBUF_DIR)
	cp -r $(PKTBUF_DIR)/rtl $(PKTBUF_BUILD)/bench-xstate/combined/tree/$(PKTBUF_DIR)/
	for patch in $(PKTBUF_CHANGES); do patch -s -p1 -d $(PKTBUF_BUILD)/bench-xstate/combined/tree < $$patch || exit 1; done
	status=0; \
	for tree in start combined; do \
	  if [ $$tree = start ]; then rtl=$(PKTBUF_DIR)/rtl; else rtl=$(PKTBUF_BUILD)/bench-xstate/combined/tree/$(PKTBUF_DIR)/rtl; fi; \
	  sh $(PKTBUF_DIR)/tb/run_xstate.sh $$rtl $(PKTBUF_BUILD)/bench-xstate/$$tree/run $$tree || status=1; \
	  sh $(PKTBUF_DIR)/tb/run_xstate.sh $$rtl $(PKTBUF_BUILD)/bench-xstate/$$tree/slow_reg "$$tree, slow clk_reg" \
	    "$(PKTBUF_XSTATE_SLOW_REG)" || status=1; \
	  sh $(PKTBUF_DIR)/tb/run_xstate.sh $$rtl $(PKTBUF_BUILD)/bench-xstate/$$tree/slow_domains "$$tree, slow domains" \
	    "$(PKTBUF_XSTATE_SLOW_DOMS)" || status=1; \
	done; \
	exit $$status

# STOCK FLOW
# Both start from an empty work folder, so that nothing stale survives a change of sources.
pktbuf-reduced-start:
	rm -rf $(PKTBUF_BUILD)/reduced
	mkdir -p $(PKTBUF_BUILD)/reduced
	$(PKTBUF_FLOW) WORK_HOME=$(CURDIR)/$(PKTBUF_BUILD)/reduced PKTBUF_CONFIG=reduced NUM_CORES=4 \
	  > $(PKTBUF_BUILD)/reduced/flow.log 2>&1 || { tail -20 $(PKTBUF_BUILD)/reduced/flow.log; exit 1; }

pktbuf-start:
	rm -rf $(PKTBUF_BUILD)/full
	mkdir -p $(PKTBUF_BUILD)/full
	$(PKTBUF_FLOW) WORK_HOME=$(CURDIR)/$(PKTBUF_BUILD)/full PKTBUF_CONFIG=full NUM_CORES=$(PKTBUF_CORES) \
	  > $(PKTBUF_BUILD)/full/flow.log 2>&1 || { tail -20 $(PKTBUF_BUILD)/full/flow.log; exit 1; }

# SIGN-OFF OF THE START
pktbuf-signoff-start:
	signoff run signoff/pktbuf.toml --only logic,timing,layout,decks --out build/signoff/pktbuf-start

# REVISED NETLISTS
# Each change, and all of them together as the combined drop, synthesised with the start's settings.
PKTBUF_REVISED := $(foreach config,full reduced,$(foreach change,$(PKTBUF_NUMBERS) combined,$(PKTBUF_BUILD)/$(config)/revised/$(change)/done))

pktbuf-revised: $(PKTBUF_REVISED)

$(PKTBUF_BUILD)/%/done: $(PKTBUF_CHANGES) $(wildcard $(PKTBUF_DIR)/rtl/*.sv) $(PKTBUF_DESIGN) \
                       $(PKTBUF_DIR)/constraints/pktbuf.sdc
	$(eval config := $(word 1,$(subst /, ,$*)))
	$(eval change := $(word 3,$(subst /, ,$*)))
	rm -rf $(@D)
	mkdir -p $(@D)/tree/$(PKTBUF_DIR)
	cp -r $(PKTBUF_DIR)/rtl $(@D)/tree/$(PKTBUF_DIR)/
	for patch in $(if $(filter combined,$(change)),$(PKTBUF_CHANGES),$(wildcard $(PKTBUF_DIR)/changes/$(change)_*.patch)); do \
	  patch -s -p1 -d $(@D)/tree < $$patch || exit 1; done
	$(PKTBUF_FLOW) WORK_HOME=$(CURDIR)/$(@D) PKTBUF_CONFIG=$(config) PKTBUF_RTL=$(CURDIR)/$(@D)/tree/$(PKTBUF_DIR)/rtl NUM_CORES=4 \
	  synth > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cp $(@D)/results/ihp-sg13g2/pktbuf/base/1_2_yosys.v $(@D)/pktbuf.v
	touch $@
