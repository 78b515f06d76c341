PKTBUF_DIR     := tests/cases/pktbuf
PKTBUF_BUILD   := build/pktbuf
PKTBUF_DESIGN  := $(CURDIR)/$(PKTBUF_DIR)/flow/config.mk
PKTBUF_FLOW     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PKTBUF_DESIGN)
PKTBUF_SRAM     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PKTBUF_CHANGES := $(sort $(wildcard $(PKTBUF_DIR)/changes/[0-9][0-9]_*.patch))
PKTBUF_NUMBERS := $(foreach patch,$(PKTBUF_CHANGES),$(firstword $(subst _, ,$(notdir $(patch)))))
PKTBUF_CORES   ?= 10

.PHONY: pktbuf-bench pktbuf-reduced-start pktbuf-start pktbuf-signoff-start pktbuf-revised

# BENCH
# Every run that design.json lists, with the first clock's period added last as signoff does.
pktbuf-bench:
	rm -rf $(PKTBUF_BUILD)/bench
	mkdir -p $(PKTBUF_BUILD)/bench
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 \
	  --top-module pktbuf_tb --Mdir $(PKTBUF_BUILD)/bench/obj -o pktbuf_tb \
	  $(shell python3 -c 'import json; d = json.load(open("$(PKTBUF_DIR)/design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
	  $(PKTBUF_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v $(PKTBUF_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v > $(PKTBUF_BUILD)/bench/build.log 2>&1
	python3 -c 'import json; d = json.load(open("$(PKTBUF_DIR)/design.json")); \
	  [print(p + " +period_ns=%g" % d["clocks"][0]["period_ns"]) for p in d["bench"]["plusargs"]]' > $(PKTBUF_BUILD)/bench/runs.txt
	passed=0; failed=0; n=0; \
	while read -r args; do \
	  n=$$((n + 1)); log=$(PKTBUF_BUILD)/bench/run.$$n.log; \
	  timeout 60 $(PKTBUF_BUILD)/bench/obj/pktbuf_tb $$args > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$args"; \
	  else failed=$$((failed + 1)); echo "FAIL  $$args (see $$log)"; fi; \
	done < $(PKTBUF_BUILD)/bench/runs.txt; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$n -gt 0 ]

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
