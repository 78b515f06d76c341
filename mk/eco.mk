ECO_CONFIG   ?= full
ECO_CHANGES  ?= $(PKTBUF_NUMBERS)
ECO_ROUTES   ?= 3
ECO_BUILD     = build/eco/pktbuf/$(ECO_CONFIG)
ECO_SETUP     = tests/cases/pktbuf/setup_$(ECO_CONFIG).tcl
ECO_START     = $(PKTBUF_BUILD)/$(ECO_CONFIG)/results/ihp-sg13g2/pktbuf/base
ECO_REVISED   = $(PKTBUF_BUILD)/$(ECO_CONFIG)/revised
ECO_CASES     = $(ECO_CHANGES) combined
ECO_ENGINE   ?= build/cmake/src/engine/penknife-engine
ECO_PENKNIFE  = env PKTBUF_BUILD=$(PKTBUF_BUILD) PKTBUF_START_SIGNOFF=$(ECO_BUILD)/start-signoff \
                PENKNIFE_ENGINE=$(abspath $(ECO_ENGINE)) bin/penknife
ECO_SIGNOFF   = signoff run signoff/pktbuf-eco.toml -j 4 -D config=$(ECO_CONFIG) \
                -D block=$(PKTBUF_BUILD)/$(ECO_CONFIG) -D work=$(ECO_BUILD)
ECO_CHECKS    = timing,placement,routing,antenna,drc

.PHONY: pktbuf-eco-start pktbuf-rerun pktbuf-eco pktbuf-baseline pktbuf-judge pktbuf-correlate
.PRECIOUS: $(PKTBUF_BUILD)/%/done $(ECO_BUILD)/%/run/time.tsv $(ECO_BUILD)/%/route/routed.odb \
  $(ECO_BUILD)/baseline/%/apply/applied.odb $(ECO_BUILD)/baseline/%/route/routed.odb

# START
# Its own sign-off gives the SPEF that every export reads and the DRC and
# antenna counts that bar 4 compares against.
pktbuf-eco-start: $(ECO_BUILD)/start-signoff/report.json

$(ECO_BUILD)/start-signoff/report.json: $(ECO_START)/6_final.odb
	mkdir -p $(ECO_BUILD)
	$(ECO_SIGNOFF) -D change=start -D synth=$(ECO_START)/1_2_yosys.v -D layout=$(ECO_START)/6_final \
	  --only $(ECO_CHECKS) --out $(@D) > $(ECO_BUILD)/start-signoff.log 2>&1 || grep -qs '"verdict"' $@

$(ECO_START)/6_final.odb:
	@echo "$@ is missing: make the stock-flow start of $(ECO_CONFIG) first"; exit 1

# Routes without an export of their own (the rerun and the baseline) take
# their guarded nets from this one.
$(ECO_BUILD)/export/design.tsv: $(ECO_BUILD)/start-signoff/report.json
	$(ECO_PENKNIFE) export -setup $(ECO_SETUP) -out $(@D) > $(ECO_BUILD)/export.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/export.log; exit 1; }

# NO-EDIT RERUN
pktbuf-rerun: $(ECO_BUILD)/rerun/signoff/report.json

$(ECO_BUILD)/rerun/empty.tcl:
	mkdir -p $(@D)
	printf 'package require penknife\npk::begin pktbuf\npk::end\n' > $@

$(ECO_BUILD)/rerun/route/routed.odb: $(ECO_BUILD)/rerun/empty.tcl $(ECO_BUILD)/export/design.tsv
	$(ECO_PENKNIFE) apply -setup $(ECO_SETUP) -changes $< -out $(ECO_BUILD)/rerun/apply \
	  > $(ECO_BUILD)/rerun/apply.log 2>&1 || { tail -20 $(ECO_BUILD)/rerun/apply.log; exit 1; }
	$(ECO_PENKNIFE) route -setup $(ECO_SETUP) -db $(ECO_BUILD)/rerun/apply/applied.odb -changes $< \
	  -export $(ECO_BUILD)/export -out $(@D) \
	  > $(ECO_BUILD)/rerun/route.log 2>&1 || { tail -20 $(ECO_BUILD)/rerun/route.log; exit 1; }

$(ECO_BUILD)/rerun/signoff/report.json: $(ECO_BUILD)/rerun/route/routed.odb
	$(ECO_SIGNOFF) -D change=rerun -D synth=$(ECO_START)/1_2_yosys.v \
	  --only $(ECO_CHECKS) --out $(@D) > $(ECO_BUILD)/rerun/signoff.log 2>&1 || grep -qs '"verdict"' $@

# TOOL
# Runs take a lock so that their times are not shared with another run. A lock path
# with % in it, replaced by the case, lets runs go side by side and share the time.
# ECO_PLAN_OPTIONS passes plan options, for example -timing_advisory, and
# ECO_ROUTE_OPTIONS route options, for example -no_guard.
ECO_PLAN_OPTIONS  ?=
ECO_ROUTE_OPTIONS ?=
ECO_RUN_LOCK      ?= $(ECO_BUILD)/run.lock
# Routes and sign-off runs go side by side, up to ECO_ROUTES at once.
pktbuf-eco:
	$(MAKE) --no-print-directory -k -j $(ECO_ROUTES) $(foreach case,$(ECO_CASES),\
	  $(ECO_BUILD)/$(case)/count.txt $(ECO_BUILD)/$(case)/signoff/report.json)

$(ECO_BUILD)/%/run/time.tsv: $(ECO_REVISED)/%/done $(ECO_BUILD)/start-signoff/report.json
	mkdir -p $(ECO_BUILD)/$*
	flock $(subst %,$*,$(ECO_RUN_LOCK)) $(ECO_PENKNIFE) run -setup $(ECO_SETUP) -revised $(ECO_REVISED)/$*/pktbuf.v \
	  $(ECO_PLAN_OPTIONS) -out $(ECO_BUILD)/$*/run > $(ECO_BUILD)/$*/run.log 2>&1 || { tail -20 $(ECO_BUILD)/$*/run.log; exit 1; }

$(ECO_BUILD)/%/route/routed.odb: $(ECO_BUILD)/%/run/time.tsv
	$(ECO_PENKNIFE) route -setup $(ECO_SETUP) -db $(ECO_BUILD)/$*/run/apply/applied.odb \
	  -changes $(ECO_BUILD)/$*/run/plan/changes.tcl -export $(ECO_BUILD)/$*/run/export $(ECO_ROUTE_OPTIONS) \
	  -out $(@D) > $(ECO_BUILD)/$*/route.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/$*/route.log; exit 1; }

$(ECO_BUILD)/%/count.txt: $(ECO_BUILD)/%/run/time.tsv
	$(ECO_PENKNIFE) count -start $(ECO_START)/6_final.odb -patched $(ECO_BUILD)/$*/run/apply/applied.odb -out $@

$(ECO_BUILD)/%/signoff/report.json: $(ECO_BUILD)/%/route/routed.odb
	$(ECO_SIGNOFF) -D change=$* --only equiv,$(ECO_CHECKS) --out $(@D) \
	  > $(ECO_BUILD)/$*/signoff.log 2>&1 || grep -qs '"verdict"' $@

# BASELINE
# Every change is applied, counted and proved. Only the combined drop is routed.
pktbuf-baseline:
	$(MAKE) --no-print-directory -k -j $(ECO_ROUTES) $(foreach case,$(ECO_CASES),\
	  $(ECO_BUILD)/baseline/$(case)/count.txt $(ECO_BUILD)/baseline/$(case)/equiv/report.json) \
	  $(ECO_BUILD)/baseline/combined/signoff/report.json

$(ECO_BUILD)/baseline/%/apply/applied.odb: $(ECO_REVISED)/%/done $(ECO_BUILD)/start-signoff/report.json
	mkdir -p $(ECO_BUILD)/baseline/$*
	$(ECO_PENKNIFE) baseline -setup $(ECO_SETUP) -start_synth $(ECO_START)/1_2_yosys.v \
	  -revised $(ECO_REVISED)/$*/pktbuf.v -out $(ECO_BUILD)/baseline/$*/plan \
	  > $(ECO_BUILD)/baseline/$*/baseline.log 2>&1 || { tail -20 $(ECO_BUILD)/baseline/$*/baseline.log; exit 1; }
	$(ECO_PENKNIFE) apply -setup $(ECO_SETUP) -changes $(ECO_BUILD)/baseline/$*/plan/changes.tcl -out $(@D) \
	  > $(ECO_BUILD)/baseline/$*/apply.log 2>&1 || { tail -20 $(ECO_BUILD)/baseline/$*/apply.log; exit 1; }

$(ECO_BUILD)/baseline/%/count.txt: $(ECO_BUILD)/baseline/%/apply/applied.odb
	$(ECO_PENKNIFE) count -start $(ECO_START)/6_final.odb -patched $< -out $@

$(ECO_BUILD)/baseline/%/equiv/report.json: $(ECO_BUILD)/baseline/%/apply/applied.odb
	$(ECO_SIGNOFF) -D change=$* -D layout=$(ECO_BUILD)/baseline/$*/apply/applied --only equiv --out $(@D) \
	  > $(ECO_BUILD)/baseline/$*/equiv.log 2>&1 || grep -qs '"verdict"' $@

$(ECO_BUILD)/baseline/%/route/routed.odb: $(ECO_BUILD)/baseline/%/apply/applied.odb $(ECO_BUILD)/export/design.tsv
	$(ECO_PENKNIFE) route -setup $(ECO_SETUP) -db $< -changes $(ECO_BUILD)/baseline/$*/plan/changes.tcl \
	  -export $(ECO_BUILD)/export -out $(@D) > $(ECO_BUILD)/baseline/$*/route.log 2>&1 || { tail -20 $(ECO_BUILD)/baseline/$*/route.log; exit 1; }

$(ECO_BUILD)/baseline/%/signoff/report.json: $(ECO_BUILD)/baseline/%/route/routed.odb
	$(ECO_SIGNOFF) -D change=$* -D layout=$(ECO_BUILD)/baseline/$*/route/routed --only equiv,$(ECO_CHECKS) \
	  --out $(@D) > $(ECO_BUILD)/baseline/$*/signoff.log 2>&1 || grep -qs '"verdict"' $@

# CORRELATION
# Every case is run again each time, so that a case outside its margins keeps
# failing the target. A case without its signed-off timing fails too.
CORRELATE_CASES ?= $(ECO_CASES)

pktbuf-correlate:
	@failed=0; for case in $(CORRELATE_CASES); do \
	  tclsh flow/correlate.tcl -rerun $(ECO_BUILD)/rerun/signoff $(ECO_BUILD)/$$case/run/plan \
	    $(ECO_BUILD)/$$case/signoff $(ECO_BUILD)/$$case/correlation.tsv > $(ECO_BUILD)/$$case/correlation.txt 2>&1; \
	  code=$$?; echo "$$case: code $$code, $$(tail -1 $(ECO_BUILD)/$$case/correlation.txt)"; \
	  [ $$code -eq 0 ] || failed=1; \
	done; exit $$failed

# BARS
pktbuf-judge:
	tclsh flow/judge.tcl -eco $(ECO_BUILD) -changes "$(ECO_CHANGES)" | tee $(ECO_BUILD)/judge.txt; exit $${PIPESTATUS[0]}
