# Timing-error mute of release 1.5, function and tests

TED_MUTE_BUILD   ?= build/ted_mute
TED_MUTE_PATCHES ?= eco/ted_mute
TED_MUTE_SRC     := $(TED_MUTE_BUILD)/src
TED_MUTE_LOGS    := $(TED_MUTE_BUILD)/logs
TED_MUTE_STAMPS  := $(TED_MUTE_BUILD)/stamps
TED_MUTE_DESIGN  := $(TED_MUTE_BUILD)/design.json
TED_MUTE_SIGNOFF_CONFIG := signoff/$(DESIGN)_ted_mute.toml
TED_MUTE_BENCH_CHECKS   ?= lock,design,bench,mutants
TED_MUTE_SIGNOFF_ARGS   ?=

# The change's layout will be built by a make of its own with
# BUILD=$(TED_MUTE_BUILD), which reads this file too, so the rules below stand
# only in the make of the base.
ifneq ($(abspath $(BUILD)),$(abspath $(TED_MUTE_BUILD)))

.PHONY: ted_mute_src model_test_ted_mute bench_ted_mute idle_rules_ted_mute reset_x_ted_mute
.PHONY: signoff_bench_ted_mute bench_before_ted_mute clean_ted_mute

# Patches in the order that they apply, after the lock_irq and rev_b patches
TED_MUTE_PATCH_ORDER := rtl model tb idle_rules design
TED_MUTE_PATCH_FILES = $(wildcard $(TED_MUTE_PATCH_ORDER:%=$(TED_MUTE_PATCHES)/%.patch))

# Copy revision B's sources, apply the change's patches and generate the cases again
# The copy's model gives the cases, since mute changes the expected east
# stream. The copy's file list and hashes are the stage's output.
TED_MUTE_INPUTS_src = $(REV_B_BUILD)/src.sha256 $(TED_MUTE_PATCH_FILES) mk/ted_mute.mk
$(TED_MUTE_STAMPS)/src.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(TED_MUTE_INPUTS_src) | cut -c1-64; echo '$(TED_MUTE_PATCH_FILES)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "ted_mute src: inputs changed"; fi
$(TED_MUTE_STAMPS)/src.sha: $(TED_MUTE_INPUTS_src)

$(TED_MUTE_BUILD)/src.sha256: $(TED_MUTE_STAMPS)/src.sha
	@mkdir -p $(TED_MUTE_LOGS)
	@test -n "$(filter %/rtl.patch,$(TED_MUTE_PATCH_FILES))" || { echo "ted_mute src: no $(TED_MUTE_PATCHES)/rtl.patch"; exit 1; }
	rm -rf $(TED_MUTE_SRC) $(TED_MUTE_LOGS)/src.log
	cp -a $(REV_B_SRC) $(TED_MUTE_SRC)
	@for patch in $(abspath $(TED_MUTE_PATCH_FILES)); do \
	  echo "ted_mute src: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(TED_MUTE_SRC) -i $$patch \
	    >> $(TED_MUTE_LOGS)/src.log 2>&1 || { echo "ted_mute src: $$patch does not apply, see $(TED_MUTE_LOGS)/src.log"; exit 1; }; \
	done
	rm -rf $(TED_MUTE_SRC)/tests/cases
	@echo "ted_mute src: generating the cases"
	@cd $(TED_MUTE_SRC) && $(PYTHON) model/gen_cases.py --out tests/cases > $(abspath $(TED_MUTE_LOGS))/cases.log 2>&1 \
	  || { tail -3 $(TED_MUTE_LOGS)/cases.log; echo "ted_mute src: cases failed, see $(TED_MUTE_LOGS)/cases.log"; exit 1; }
	@tail -1 $(TED_MUTE_LOGS)/cases.log | sed 's/^/ted_mute src: /'
	cd $(TED_MUTE_SRC) && find . -type f | LC_ALL=C sort | xargs sha256sum > $(abspath $@).new
	@mv -f $@.new $@
	@echo "ted_mute src: $$(wc -l < $@) files in $(TED_MUTE_SRC)"

ted_mute_src: $(TED_MUTE_BUILD)/src.sha256

# Design description for sign-off, paths from the project's root
$(TED_MUTE_DESIGN): $(TED_MUTE_BUILD)/src.sha256 scripts/patched_design.py mk/ted_mute.mk
	$(PYTHON) scripts/patched_design.py $(TED_MUTE_SRC) --define 'CASE_ROOT="$(TED_MUTE_SRC)/tests/cases/"' --out $@

# Sources, bench and cases of the copy
TED_MUTE_RTL_FILES = $(TED_MUTE_SRC)/rtl/*.v $(TED_MUTE_SRC)/tb/macros/*.v
TED_MUTE_CASE_ENV = BENCH_TB=$(TED_MUTE_SRC)/tb/bayeux_tce_tb.sv BENCH_DESIGN=$(TED_MUTE_DESIGN) CASE_ROOT=$(TED_MUTE_SRC)
TED_MUTE_BENCH_ENV = $(TED_MUTE_CASE_ENV) RTL_FILES="$(TED_MUTE_RTL_FILES)"

# Reference model self-checks of the copy
model_test_ted_mute: $(TED_MUTE_BUILD)/src.sha256
	cd $(TED_MUTE_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# Testbench on the change's RTL, every run
bench_ted_mute: $(TED_MUTE_DESIGN)
	BENCH_BUILD=$(TED_MUTE_BUILD)/tb $(TED_MUTE_BENCH_ENV) scripts/run_bench.sh
	@grep -h "mute changes" $(TED_MUTE_BUILD)/tb/logs/*.log | grep -v "^bench: 0 mute" | sed 's/^bench: /bench_ted_mute: /'

# Idle rules on the change's RTL, with the rule that times the east pins from the mute register
idle_rules_ted_mute: $(TED_MUTE_DESIGN)
	BENCH_BUILD=$(TED_MUTE_BUILD)/tb_idle BENCH_EXTRA=$(TED_MUTE_SRC)/tests/idle_rules/tce_idle_rules.sv $(TED_MUTE_BENCH_ENV) \
	  scripts/run_bench.sh
	@grep -h "idle rules" $(TED_MUTE_BUILD)/tb_idle/logs/*.log | sed 's/^- /    /'

# Four-state reset simulation of the change's RTL
reset_x_ted_mute: $(TED_MUTE_BUILD)/src.sha256
	RESET_X_BUILD=$(TED_MUTE_BUILD)/verif/reset_x scripts/reset_x.sh --rtl $(TED_MUTE_SRC)/rtl \
	  --bench $(TED_MUTE_SRC)/tests/reset_x/reset_x_tb.sv --macros $(TED_MUTE_SRC)/tb/macros

# Sign-off's lock, design, bench and mutant checks on the copy
# The layout does not exist yet, so its configuration has no frozen table or goals.
signoff_bench_ted_mute: $(TED_MUTE_DESIGN)
	$(SIGNOFF) run $(TED_MUTE_SIGNOFF_CONFIG) --only $(TED_MUTE_BENCH_CHECKS) $(TED_MUTE_SIGNOFF_ARGS) --out build/signoff_bench_ted_mute

# The change's bench and cases seen failing on revision B's RTL
# Only the runs that write mute or read ID must fail there, so the target
# passes when exactly those fail and every other run passes.
TED_MUTE_FAILING_RUNS = test=regs test=resets,phase_ps=0,verilator+rand+reset+2,verilator+seed+1 \
                        test=resets,phase_ps=667,verilator+rand+reset+2,verilator+seed+2 \
                        test=resets,phase_ps=1333,verilator+rand+reset+2,verilator+seed+3 test=bist
bench_before_ted_mute: $(TED_MUTE_DESIGN)
	@mkdir -p $(TED_MUTE_BUILD)/tb_before
	-BENCH_BUILD=$(TED_MUTE_BUILD)/tb_before $(TED_MUTE_CASE_ENV) RTL_FILES="$(REV_B_SRC)/rtl/*.v $(REV_B_SRC)/tb/macros/*.v" \
	  scripts/run_bench.sh > $(TED_MUTE_BUILD)/tb_before/run_bench.log 2>&1
	@grep -e '^run_bench: test=' -e 'passed, ' $(TED_MUTE_BUILD)/tb_before/run_bench.log
	@failed=$$(sed -n 's/^run_bench: \([^ ]*\) *FAIL .*/\1/p' $(TED_MUTE_BUILD)/tb_before/run_bench.log | sort | tr '\n' ' '); \
	  wanted=$$(echo $(TED_MUTE_FAILING_RUNS) | tr ' ' '\n' | sort | tr '\n' ' '); \
	  if [ "$$failed" != "$$wanted" ]; then \
	    echo "bench_before_ted_mute: FAIL, revision B's RTL failed '$$failed', expected '$$wanted'"; exit 1; \
	  fi
	@for log in $(TED_MUTE_BUILD)/tb_before/logs/*.log; do \
	  echo "bench_before_ted_mute: $$(basename $$log .log): $$(sed -n 's/^BENCH FAIL: //p' $$log)," \
	    "$$(sed -n 's/.*, \([0-9]*\) ted lines differ$$/\1/p' $$log) east-pin lines differ," \
	    "$$(grep -c 'hrdata 0x5443450' $$log) ID reads and $$(grep -c "R 0x0058" $$log) TED_CTRL reads fail"; \
	done | grep -v ': ,'
	@echo "bench_before_ted_mute: the change's runs fail on revision B's RTL and every other run passes"

# Layout of the change, metal only, on revision B's routed database
TED_MUTE_SCRIPT  := flow/$(DESIGN)/eco_ted_mute.tcl
TED_MUTE_NETLIST := $(TED_MUTE_BUILD)/1_synth/$(DESIGN).v
TED_MUTE_REPORTS := $(TED_MUTE_BUILD)/reports
TED_MUTE_PNR_ENV  = FLOW_BUILD=$(TED_MUTE_BUILD) REVISION=b

.PHONY: ted_mute ted_mute_synth ted_mute_reports ted_mute_base

ted_mute: $(TED_MUTE_BUILD)/final.gds ted_mute_reports

# Stamps by content, as the base's stamps are
$(TED_MUTE_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(TED_MUTE_INPUTS_$*) | cut -c1-64; echo '$(TED_MUTE_SETTINGS_$*) $(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "ted_mute $*: inputs changed"; fi

# Run a stage with its time, $(1) name and $(2) command
define ted_mute_stage
	@mkdir -p $(TED_MUTE_LOGS)
	@echo "ted_mute $(1): running"
	@start=$$(date +%s); \
	if $(2); then \
	  echo "ted_mute $(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo "$$(( $$(date +%s) - start ))" > $(TED_MUTE_LOGS)/$(1).seconds; \
	else \
	  echo "ted_mute $(1): failed, see $(TED_MUTE_LOGS)/$(1).log"; exit 1; \
	fi
endef

# Synthesize the change's RTL with revision B's rule and settings, for
# sign-off's equivalence with the RTL
ted_mute_synth: $(TED_MUTE_NETLIST)
$(TED_MUTE_NETLIST): $(TED_MUTE_BUILD)/src.sha256 FORCE
	@$(MAKE) --no-print-directory BUILD=$(TED_MUTE_BUILD) REVISION=b THREADS=$(THREADS) \
	  RTL_FILES='$$(sort $$(wildcard $(TED_MUTE_SRC)/rtl/*.v))' RTL_INCLUDES=$(TED_MUTE_SRC)/rtl $(TED_MUTE_NETLIST)

# Match revision B's rebuilt database with its released checksum first
# A change made against any other base would not fit the taped-out masks.
ted_mute_base: $(REV_B_BUILD)/final.def
	@grep ' $(REV_B_BUILD)/final.def$$' signoff/released_def.sha256 | sha256sum -c --quiet \
	  || { echo "ted_mute: $(REV_B_BUILD)/final.def differs from revision B's released checksum"; exit 1; }
	@echo "ted_mute: $(REV_B_BUILD)/final.def matches revision B's released checksum"

# Rewire the spares and the version tie on a copy of revision B's database
TED_MUTE_INPUTS_eco = $(REV_B_BUILD)/final.odb $(REV_B_BUILD)/final.def $(REV_B_BUILD)/spare_list.tsv $(TED_MUTE_SCRIPT) \
                      $(SETUP) $(FLOW_LIB) flow/$(DESIGN)/rev_b.tcl $(PNR_HOOKS)
TED_MUTE_SETTINGS_eco = $(PNR_CMD) $(PNR_OPTIONS)
$(TED_MUTE_STAMPS)/eco.sha: $(TED_MUTE_INPUTS_eco)
$(TED_MUTE_BUILD)/eco_patched.def: $(TED_MUTE_STAMPS)/eco.sha | ted_mute_base
	@mkdir -p $(TED_MUTE_REPORTS)
	cp $(REV_B_BUILD)/final.odb $(TED_MUTE_BUILD)/base.odb
	cp $(REV_B_BUILD)/spare_plan.tsv $(TED_MUTE_BUILD)/spare_plan.tsv
	$(call ted_mute_stage,eco,$(TED_MUTE_PNR_ENV) ECO_SPARES=$(REV_B_BUILD)/spare_list.tsv \
	  $(call run_pnr,$(TED_MUTE_SCRIPT),$(TED_MUTE_LOGS)/eco.log))
	@sed -n '/^eco: spares chosen/,/^eco: version/p' $(TED_MUTE_REPORTS)/eco_ted_mute.rpt
$(TED_MUTE_BUILD)/eco_nets.txt $(TED_MUTE_BUILD)/spare_used.tsv: $(TED_MUTE_BUILD)/eco_patched.def

# Route the changed nets alone, every other net held as it was
TED_MUTE_INPUTS_route = $(TED_MUTE_BUILD)/eco_patched.def $(TED_MUTE_BUILD)/eco_nets.txt flow/stages/eco_route_held.tcl \
                        $(SETUP) $(FLOW_LIB) flow/$(DESIGN)/rev_b.tcl $(PNR_HOOKS)
TED_MUTE_SETTINGS_route = $(TED_MUTE_SETTINGS_eco)
$(TED_MUTE_STAMPS)/route.sha: $(TED_MUTE_INPUTS_route)
$(TED_MUTE_BUILD)/eco_routed.def: $(TED_MUTE_STAMPS)/route.sha
	$(call ted_mute_stage,route,$(TED_MUTE_PNR_ENV) ECO_HELD_DEF=$(TED_MUTE_BUILD)/eco_patched.def \
	  ECO_NETS=$(TED_MUTE_BUILD)/eco_nets.txt ECO_ROUTED_DEF=$(TED_MUTE_BUILD)/eco_scratch.def \
	  ECO_REPORT=$(TED_MUTE_REPORTS)/eco_route.rpt $(call run_pnr,flow/stages/eco_route_held.tcl,$(TED_MUTE_LOGS)/route.log))
	$(PYTHON) scripts/splice_def.py --base $(TED_MUTE_BUILD)/eco_patched.def --routed $(TED_MUTE_BUILD)/eco_scratch.def \
	  --nets $(TED_MUTE_BUILD)/eco_nets.txt --out $@.new
	@mv -f $@.new $@

# Read the spliced layout into a database, then write the final views as the base does
TED_MUTE_INPUTS_import = $(TED_MUTE_BUILD)/eco_routed.def flow/stages/eco_import.tcl $(SETUP) $(FLOW_LIB) $(PNR_HOOKS)
TED_MUTE_SETTINGS_import = $(TED_MUTE_SETTINGS_eco)
$(TED_MUTE_STAMPS)/import.sha: $(TED_MUTE_INPUTS_import)
$(TED_MUTE_BUILD)/eco.odb: $(TED_MUTE_STAMPS)/import.sha
	$(call ted_mute_stage,import,$(TED_MUTE_PNR_ENV) ECO_DEF=$(TED_MUTE_BUILD)/eco_routed.def \
	  $(call run_pnr,flow/stages/eco_import.tcl,$(TED_MUTE_LOGS)/import.log))

TED_MUTE_INPUTS_final = $(TED_MUTE_BUILD)/eco.odb flow/stages/final.tcl $(SETUP) $(FLOW_LIB) $(PNR_HOOKS)
TED_MUTE_SETTINGS_final = $(TED_MUTE_SETTINGS_eco) eco
$(TED_MUTE_STAMPS)/final.sha: $(TED_MUTE_INPUTS_final)
$(TED_MUTE_BUILD)/final.def: $(TED_MUTE_STAMPS)/final.sha
	$(call ted_mute_stage,final,$(TED_MUTE_PNR_ENV) FINAL_FROM=eco $(call run_pnr,flow/stages/final.tcl,$(TED_MUTE_LOGS)/final.log))
$(TED_MUTE_BUILD)/final.odb $(TED_MUTE_BUILD)/final.v: $(TED_MUTE_BUILD)/final.def
$(TED_MUTE_BUILD)/final.gds: $(TED_MUTE_BUILD)/final.def flow/stages/gds.py
	$(call ted_mute_stage,gds,klayout -zz -rd def=$(TED_MUTE_BUILD)/final.def -rd gds=$@ -r flow/stages/gds.py \
	  > $(TED_MUTE_LOGS)/gds.log 2>&1)

# Timing of the final database in each mode
define ted_mute_report
TED_MUTE_INPUTS_report_$(1) = $(TED_MUTE_BUILD)/final.odb flow/stages/report.tcl $(SETUP) $(FLOW_LIB) $(SDC_FILES) $(call sdc_for,$(1)) $(PNR_HOOKS)
TED_MUTE_SETTINGS_report_$(1) = $$(TED_MUTE_SETTINGS_eco)
$(TED_MUTE_STAMPS)/report_$(1).sha: $$(TED_MUTE_INPUTS_report_$(1))
$(TED_MUTE_REPORTS)/final.$(1).timing.rpt: $(TED_MUTE_STAMPS)/report_$(1).sha
	$$(call ted_mute_stage,report_$(1),$(TED_MUTE_PNR_ENV) REPORT_STAGE=final REPORT_MODE=$(1) REPORT_SDC=$(call sdc_for,$(1)) \
	  $$(call run_pnr,flow/stages/report.tcl,$(TED_MUTE_LOGS)/report_$(1).log))
	@grep -h "^clock" $$@
endef
$(foreach mode,$(MODES),$(eval $(call ted_mute_report,$(mode))))
ted_mute_reports: $(MODES:%=$(TED_MUTE_REPORTS)/final.%.timing.rpt)

clean_ted_mute:
	rm -rf $(TED_MUTE_BUILD) build/signoff_bench_ted_mute

endif
