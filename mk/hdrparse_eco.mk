HDR_ECO_CONFIG   ?= full
HDR_ECO_CHANGES  ?= $(filter-out all,$(HDRPARSE_NUMBERS))
HDR_ECO_ROUTES   ?= 3
HDR_ECO_BUILD     = build/eco/hdrparse/$(HDR_ECO_CONFIG)
HDR_ECO_SETUP     = tests/cases/hdrparse/setup_$(HDR_ECO_CONFIG).tcl
HDR_ECO_START     = build/hdrparse/$(HDR_ECO_CONFIG)/results
HDR_ECO_REVISED   = build/hdrparse/$(HDR_ECO_CONFIG)/revised
HDR_ECO_CASES     = $(HDR_ECO_CHANGES) combined
# The change-set folder of the combined drop is named all.
hdr_revised       = $(HDR_ECO_REVISED)/$(if $(filter combined,$1),all,$1)
HDR_ECO_ENGINE   ?= build/cmake/src/engine/penknife-engine
HDR_ECO_PENKNIFE  = env HDRPARSE_BUILD=build/hdrparse HDRPARSE_START_SIGNOFF=$(HDR_ECO_BUILD)/start-signoff \
                PENKNIFE_ENGINE=$(abspath $(HDR_ECO_ENGINE)) bin/penknife
HDR_ECO_SIGNOFF   = signoff run signoff/hdrparse-eco.toml -j 4 -D config=$(HDR_ECO_CONFIG) \
                -D block=build/hdrparse/$(HDR_ECO_CONFIG) -D work=$(HDR_ECO_BUILD)
HDR_ECO_CHECKS    = timing,placement,routing,antenna,drc

.PHONY: hdrparse-eco-start hdrparse-rerun hdrparse-eco hdrparse-baseline hdrparse-judge hdrparse-correlate
.SECONDEXPANSION:
.PRECIOUS: $(HDR_ECO_BUILD)/%/run/time.tsv $(HDR_ECO_BUILD)/%/route/routed.odb \
  $(HDR_ECO_BUILD)/baseline/%/apply/applied.odb $(HDR_ECO_BUILD)/baseline/%/route/routed.odb

# START
# Its own sign-off gives the SPEF that every export reads and the DRC and
# antenna counts that bar 4 compares against.
hdrparse-eco-start: $(HDR_ECO_BUILD)/start-signoff/report.json

$(HDR_ECO_BUILD)/start-signoff/report.json: $(HDR_ECO_START)/6_final.odb
	mkdir -p $(HDR_ECO_BUILD)
	$(HDR_ECO_SIGNOFF) -D change=start -D synth=$(HDR_ECO_START)/1_2_yosys.v -D layout=$(HDR_ECO_START)/6_final \
	  --only $(HDR_ECO_CHECKS) --out $(@D) > $(HDR_ECO_BUILD)/start-signoff.log 2>&1 || grep -qs '"verdict"' $@

$(HDR_ECO_START)/6_final.odb:
	@echo "$@ is missing: make the stock-flow start of $(HDR_ECO_CONFIG) first"; exit 1

# Routes without an export of their own (the rerun and the baseline) take
# their guarded nets from this one.
$(HDR_ECO_BUILD)/export/design.tsv: $(HDR_ECO_BUILD)/start-signoff/report.json
	$(HDR_ECO_PENKNIFE) export -setup $(HDR_ECO_SETUP) -out $(@D) > $(HDR_ECO_BUILD)/export.log 2>&1 \
	  || { tail -20 $(HDR_ECO_BUILD)/export.log; exit 1; }

# NO-EDIT RERUN
hdrparse-rerun: $(HDR_ECO_BUILD)/rerun/signoff/report.json

$(HDR_ECO_BUILD)/rerun/empty.tcl:
	mkdir -p $(@D)
	printf 'package require penknife\npk::begin hdrparse\npk::end\n' > $@

$(HDR_ECO_BUILD)/rerun/route/routed.odb: $(HDR_ECO_BUILD)/rerun/empty.tcl $(HDR_ECO_BUILD)/export/design.tsv
	$(HDR_ECO_PENKNIFE) apply -setup $(HDR_ECO_SETUP) -changes $< -out $(HDR_ECO_BUILD)/rerun/apply \
	  > $(HDR_ECO_BUILD)/rerun/apply.log 2>&1 || { tail -20 $(HDR_ECO_BUILD)/rerun/apply.log; exit 1; }
	$(HDR_ECO_PENKNIFE) route -setup $(HDR_ECO_SETUP) -db $(HDR_ECO_BUILD)/rerun/apply/applied.odb -changes $< \
	  -export $(HDR_ECO_BUILD)/export -out $(@D) \
	  > $(HDR_ECO_BUILD)/rerun/route.log 2>&1 || { tail -20 $(HDR_ECO_BUILD)/rerun/route.log; exit 1; }

$(HDR_ECO_BUILD)/rerun/signoff/report.json: $(HDR_ECO_BUILD)/rerun/route/routed.odb
	$(HDR_ECO_SIGNOFF) -D change=rerun -D synth=$(HDR_ECO_START)/1_2_yosys.v -D layout=$(HDR_ECO_BUILD)/rerun/route/routed \
	  --only $(HDR_ECO_CHECKS) --out $(@D) > $(HDR_ECO_BUILD)/rerun/signoff.log 2>&1 || grep -qs '"verdict"' $@

# TOOL
# Runs take a lock so that their times are not shared with another run.
# HDR_ECO_PLAN_OPTIONS passes plan options, for example -timing_advisory.
HDR_ECO_PLAN_OPTIONS ?=
# Routes and sign-off runs go side by side, up to HDR_ECO_ROUTES at once.
hdrparse-eco:
	$(MAKE) --no-print-directory -k -j $(HDR_ECO_ROUTES) $(foreach case,$(HDR_ECO_CASES),\
	  $(HDR_ECO_BUILD)/$(case)/count.txt $(HDR_ECO_BUILD)/$(case)/signoff/report.json)

$(HDR_ECO_BUILD)/%/run/time.tsv: $$(call hdr_revised,$$*)/cells.txt $(HDR_ECO_BUILD)/start-signoff/report.json
	mkdir -p $(HDR_ECO_BUILD)/$*
	flock $(HDR_ECO_BUILD)/run.lock $(HDR_ECO_PENKNIFE) run -setup $(HDR_ECO_SETUP) -revised $(call hdr_revised,$*)/results/1_2_yosys.v \
	  $(HDR_ECO_PLAN_OPTIONS) -out $(HDR_ECO_BUILD)/$*/run > $(HDR_ECO_BUILD)/$*/run.log 2>&1 || { tail -20 $(HDR_ECO_BUILD)/$*/run.log; exit 1; }

$(HDR_ECO_BUILD)/%/route/routed.odb: $(HDR_ECO_BUILD)/%/run/time.tsv
	$(HDR_ECO_PENKNIFE) route -setup $(HDR_ECO_SETUP) -db $(HDR_ECO_BUILD)/$*/run/apply/applied.odb \
	  -changes $(HDR_ECO_BUILD)/$*/run/plan/changes.tcl -export $(HDR_ECO_BUILD)/$*/run/export \
	  -out $(@D) > $(HDR_ECO_BUILD)/$*/route.log 2>&1 \
	  || { tail -20 $(HDR_ECO_BUILD)/$*/route.log; exit 1; }

$(HDR_ECO_BUILD)/%/count.txt: $(HDR_ECO_BUILD)/%/run/time.tsv
	$(HDR_ECO_PENKNIFE) count -start $(HDR_ECO_START)/6_final.odb -patched $(HDR_ECO_BUILD)/$*/run/apply/applied.odb -out $@

$(HDR_ECO_BUILD)/%/signoff/report.json: $(HDR_ECO_BUILD)/%/route/routed.odb
	$(HDR_ECO_SIGNOFF) -D change=$* -D synth=$(call hdr_revised,$*)/results/1_2_yosys.v --only equiv,$(HDR_ECO_CHECKS) --out $(@D) \
	  > $(HDR_ECO_BUILD)/$*/signoff.log 2>&1 || grep -qs '"verdict"' $@

# BASELINE
# Every change is applied, counted and proved. Only the combined drop is routed.
hdrparse-baseline:
	$(MAKE) --no-print-directory -k -j $(HDR_ECO_ROUTES) $(foreach case,$(HDR_ECO_CASES),\
	  $(HDR_ECO_BUILD)/baseline/$(case)/count.txt $(HDR_ECO_BUILD)/baseline/$(case)/equiv/report.json) \
	  $(HDR_ECO_BUILD)/baseline/combined/signoff/report.json

$(HDR_ECO_BUILD)/baseline/%/apply/applied.odb: $$(call hdr_revised,$$*)/cells.txt $(HDR_ECO_BUILD)/start-signoff/report.json
	mkdir -p $(HDR_ECO_BUILD)/baseline/$*
	$(HDR_ECO_PENKNIFE) baseline -setup $(HDR_ECO_SETUP) -start_synth $(HDR_ECO_START)/1_2_yosys.v \
	  -revised $(call hdr_revised,$*)/results/1_2_yosys.v -out $(HDR_ECO_BUILD)/baseline/$*/plan \
	  > $(HDR_ECO_BUILD)/baseline/$*/baseline.log 2>&1 || { tail -20 $(HDR_ECO_BUILD)/baseline/$*/baseline.log; exit 1; }
	$(HDR_ECO_PENKNIFE) apply -setup $(HDR_ECO_SETUP) -changes $(HDR_ECO_BUILD)/baseline/$*/plan/changes.tcl -out $(@D) \
	  > $(HDR_ECO_BUILD)/baseline/$*/apply.log 2>&1 || { tail -20 $(HDR_ECO_BUILD)/baseline/$*/apply.log; exit 1; }

$(HDR_ECO_BUILD)/baseline/%/count.txt: $(HDR_ECO_BUILD)/baseline/%/apply/applied.odb
	$(HDR_ECO_PENKNIFE) count -start $(HDR_ECO_START)/6_final.odb -patched $< -out $@

$(HDR_ECO_BUILD)/baseline/%/equiv/report.json: $(HDR_ECO_BUILD)/baseline/%/apply/applied.odb
	$(HDR_ECO_SIGNOFF) -D change=$* -D synth=$(call hdr_revised,$*)/results/1_2_yosys.v -D layout=$(HDR_ECO_BUILD)/baseline/$*/apply/applied --only equiv --out $(@D) \
	  > $(HDR_ECO_BUILD)/baseline/$*/equiv.log 2>&1 || grep -qs '"verdict"' $@

$(HDR_ECO_BUILD)/baseline/%/route/routed.odb: $(HDR_ECO_BUILD)/baseline/%/apply/applied.odb $(HDR_ECO_BUILD)/export/design.tsv
	$(HDR_ECO_PENKNIFE) route -setup $(HDR_ECO_SETUP) -db $< -changes $(HDR_ECO_BUILD)/baseline/$*/plan/changes.tcl \
	  -export $(HDR_ECO_BUILD)/export -out $(@D) > $(HDR_ECO_BUILD)/baseline/$*/route.log 2>&1 || { tail -20 $(HDR_ECO_BUILD)/baseline/$*/route.log; exit 1; }

$(HDR_ECO_BUILD)/baseline/%/signoff/report.json: $(HDR_ECO_BUILD)/baseline/%/route/routed.odb
	$(HDR_ECO_SIGNOFF) -D change=$* -D synth=$(call hdr_revised,$*)/results/1_2_yosys.v -D layout=$(HDR_ECO_BUILD)/baseline/$*/route/routed --only equiv,$(HDR_ECO_CHECKS) \
	  --out $(@D) > $(HDR_ECO_BUILD)/baseline/$*/signoff.log 2>&1 || grep -qs '"verdict"' $@

# CORRELATION
# Every case is run again each time, so that a case outside its margins keeps
# failing the target. A case without its signed-off timing fails too.
HDR_CORRELATE_CASES ?= $(HDR_ECO_CASES)

hdrparse-correlate:
	@failed=0; for case in $(HDR_CORRELATE_CASES); do \
	  tclsh flow/correlate.tcl -rerun $(HDR_ECO_BUILD)/rerun/signoff $(HDR_ECO_BUILD)/$$case/run/plan \
	    $(HDR_ECO_BUILD)/$$case/signoff $(HDR_ECO_BUILD)/$$case/correlation.tsv > $(HDR_ECO_BUILD)/$$case/correlation.txt 2>&1; \
	  code=$$?; echo "$$case: code $$code, $$(tail -1 $(HDR_ECO_BUILD)/$$case/correlation.txt)"; \
	  [ $$code -eq 0 ] || failed=1; \
	done; exit $$failed

# BARS
hdrparse-judge:
	tclsh flow/judge.tcl -eco $(HDR_ECO_BUILD) -changes "$(HDR_ECO_CHANGES)" | tee $(HDR_ECO_BUILD)/judge.txt; exit $${PIPESTATUS[0]}
