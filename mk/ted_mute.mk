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
	@new=$@.$$$$.new; { sha256sum $(TED_MUTE_INPUTS_src) | cut -c1-64; echo '$(TED_MUTE_PATCH_FILES)'; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "ted_mute src: inputs changed"; fi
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

# The change's synthesis is sign-off's reference for equivalence, so it is
# built with the layout.
ted_mute: $(TED_MUTE_BUILD)/final.gds ted_mute_reports $(TED_MUTE_NETLIST) $(TED_MUTE_BUILD)/eco_spares.tsv $(TED_MUTE_DESIGN) \
          $(TED_MUTE_BUILD)/power_sources.toml

# Stamps by content, as the base's stamps are
$(TED_MUTE_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(TED_MUTE_INPUTS_$*) | cut -c1-64; echo '$(TED_MUTE_SETTINGS_$*) $(TOOL_VERSIONS)'; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "ted_mute $*: inputs changed"; fi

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

# Free spares of a routed layout, $(1) DEF, which the next change reads
# The routed check writes the same list among its results in minutes. This
# one takes seconds and has no other writer, so the routed check can run
# beside the change.
define eco_spares
	@mkdir -p $(dir $(1))logs
	FLOW_SETUP=$(SETUP) FLOW_BUILD=$(dir $(1)) REVISION=b SPARE_DEF=$(1) SPARE_LIST=$@ \
	  openroad -no_init -no_splash -exit -threads 1 scripts/spare_list.tcl > $(dir $(1))logs/eco_spares.log 2>&1 \
	  || { tail -5 $(dir $(1))logs/eco_spares.log; exit 1; }
	@grep -e '^ok ' -e '^FAIL' -e '^spare_list:' $(dir $(1))logs/eco_spares.log | tail -3
endef

# Revision B's free spares
$(REV_B_BUILD)/eco_spares.tsv: $(REV_B_BUILD)/final.def scripts/spare_list.tcl scripts/spare_report.tcl
	$(call eco_spares,$(REV_B_BUILD)/final.def)

# The change's free spares, for a change after it
$(TED_MUTE_BUILD)/eco_spares.tsv: $(TED_MUTE_BUILD)/final.def scripts/spare_list.tcl scripts/spare_report.tcl
	$(call eco_spares,$(TED_MUTE_BUILD)/final.def)

# Rewire the spares and the version tie on a copy of revision B's database
TED_MUTE_INPUTS_eco = $(REV_B_BUILD)/final.odb $(REV_B_BUILD)/final.def $(REV_B_BUILD)/eco_spares.tsv $(TED_MUTE_SCRIPT) \
                      $(SETUP) $(FLOW_LIB) flow/$(DESIGN)/rev_b.tcl $(PNR_HOOKS)
TED_MUTE_SETTINGS_eco = $(PNR_CMD) $(PNR_OPTIONS)
$(TED_MUTE_STAMPS)/eco.sha: $(TED_MUTE_INPUTS_eco)
$(TED_MUTE_BUILD)/eco_patched.def: $(TED_MUTE_STAMPS)/eco.sha | ted_mute_base
	@mkdir -p $(TED_MUTE_REPORTS)
	cp $(REV_B_BUILD)/final.odb $(TED_MUTE_BUILD)/base.odb
	cp $(REV_B_BUILD)/spare_plan.tsv $(TED_MUTE_BUILD)/spare_plan.tsv
	$(call ted_mute_stage,eco,$(TED_MUTE_PNR_ENV) ECO_SPARES=$(REV_B_BUILD)/eco_spares.tsv \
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

# Sign-off, project checks and hand-off of the change's layout
TED_MUTE_SIGNOFF_RUN ?= build/signoff/$(DESIGN)-ted_mute
TED_MUTE_HANDOFF     ?= build/handoff_ted_mute
TED_MUTE_VERIF       := $(TED_MUTE_BUILD)/verif
TED_MUTE_MODELS_ENV   = SCAN_SHIFT_MODELS=$(TED_MUTE_VERIF)/models SCAN_SHIFT_MACROS=$(TED_MUTE_SRC)/tb/macros
TED_MUTE_METAL_LAYERS = M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
TED_MUTE_LAYER_MAP    = $(PLATFORM)/KLayout/asap7.lyt

.PHONY: signoff_ted_mute judge_ted_mute checks_ted_mute netlist_checks_ted_mute layout_checks_ted_mute
.PHONY: equivalence_ted_mute scan_shift_ted_mute reset_x_netlist_ted_mute frozen_ted_mute
.PHONY: check_routed_ted_mute check_floorplan_ted_mute clock_report_ted_mute clock_wiring_ted_mute
.PHONY: clock_wiring_bad_ted_mute masks_ted_mute masks_bad_ted_mute eco_paths_ted_mute
.PHONY: ir_hotspots_ted_mute handoff_ted_mute handoff_views_ted_mute ci-ted_mute

# Whole sign-off of the change from revision B's rebuilt database
signoff_ted_mute:
	$(MAKE) check_tools CHECK_FOR=signoff_ted_mute
	$(MAKE) clean_ted_mute
	$(MAKE) flow_rev_b
	$(MAKE) ted_mute
	$(MAKE) judge_ted_mute

# Project checks, sign-off, IR hot spots and hand-off of the built change
judge_ted_mute:
	$(MAKE) checks_ted_mute
	$(SIGNOFF) run $(TED_MUTE_SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) ir_hotspots_ted_mute
	$(MAKE) handoff_ted_mute

checks_ted_mute: model_test_ted_mute bench_ted_mute idle_rules_ted_mute bench_before_ted_mute reset_x_ted_mute \
                 netlist_checks_ted_mute layout_checks_ted_mute clock_wiring_bad_ted_mute masks_bad_ted_mute $(TED_MUTE_DESIGN)
netlist_checks_ted_mute: equivalence_ted_mute scan_shift_ted_mute reset_x_netlist_ted_mute
layout_checks_ted_mute: check_routed_ted_mute check_floorplan_ted_mute clock_report_ted_mute clock_wiring_ted_mute \
                        masks_ted_mute eco_paths_ted_mute

# Sign-off's frozen table and goals on the change's layout
frozen_ted_mute: $(TED_MUTE_DESIGN) $(TED_MUTE_BUILD)/final.def
	$(SIGNOFF) run $(TED_MUTE_SIGNOFF_CONFIG) --only frozen --out build/signoff_frozen_ted_mute

# Equivalence of the change's routed netlist with its RTL, scan held off
equivalence_ted_mute: $(TED_MUTE_BUILD)/final.def
	REVISION=b EQUIVALENCE_BUILD=$(TED_MUTE_VERIF)/equivalence scripts/equivalence.sh \
	  --netlist $(TED_MUTE_BUILD)/final.v --rtl $(TED_MUTE_SRC)/rtl --flow-build $(TED_MUTE_BUILD) \
	  --names $(TED_MUTE_BUILD)/register_names.tsv

# Scan shift through every chain, whose lengths and order are revision B's
scan_shift_ted_mute: $(TED_MUTE_BUILD)/final.def
	SCAN_SHIFT_BUILD=$(TED_MUTE_VERIF)/scan_shift $(TED_MUTE_MODELS_ENV) scripts/scan_shift.sh \
	  --netlist $(TED_MUTE_BUILD)/final.v --bench $(TED_MUTE_SRC)/tests/scan_shift/scan_shift_tb.sv \
	  --report $(REV_B_BUILD)/logs/scan_stitch.log

# Four-state reset simulation of the change's routed netlist
reset_x_netlist_ted_mute: $(TED_MUTE_BUILD)/final.def
	RESET_X_BUILD=$(TED_MUTE_VERIF)/reset_x_netlist SCAN_SHIFT_BUILD=$(TED_MUTE_VERIF)/scan_shift $(TED_MUTE_MODELS_ENV) \
	  scripts/reset_x.sh --netlist $(TED_MUTE_BUILD)/final.v --bench $(TED_MUTE_SRC)/tests/reset_x/reset_x_tb.sv

# Routed checks with the spare report, which reads the spares that the change took
check_routed_ted_mute: $(TED_MUTE_BUILD)/final.def
	@mkdir -p $(TED_MUTE_LOGS)
	REVISION=b CHECK_DEF=$(TED_MUTE_BUILD)/final.def CHECK_DRC=$(TED_MUTE_REPORTS)/eco_route.drc.rpt SIGNOFF_PENDING=signoff/pending \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_routed.tcl 2>&1 \
	  | tee $(TED_MUTE_LOGS)/check_routed.log | grep -v "^\\[INFO\\|^\\[WARN"
	@tail -1 $(TED_MUTE_LOGS)/check_routed.log | grep -q "all passed"

# Floorplan and scan targets on the change's layout, which has no placed
# stage of its own, with utilization on revision B's placed design, whose cells
# the change keeps
check_floorplan_ted_mute: $(TED_MUTE_BUILD)/final.def
	REVISION=b CHECK_DEF=$(TED_MUTE_BUILD)/final.def CHECK_PLACED_DEF=$(REV_B_BUILD)/6_legal_place.def openroad -no_init -no_splash -exit -threads $(THREADS) \
	  scripts/check_floorplan.tcl

# Clock skew, insertion and the port-register rule of the change's layout
clock_report_ted_mute: $(TED_MUTE_BUILD)/final.def
	@mkdir -p $(TED_MUTE_LOGS) $(TED_MUTE_REPORTS)
	REVISION=b CLOCK_DEF=$(TED_MUTE_BUILD)/final.def openroad -no_init -no_splash -exit -threads $(THREADS) \
	  scripts/clock_report.tcl > $(TED_MUTE_LOGS)/clock_report.log 2>&1 || { tail -5 $(TED_MUTE_LOGS)/clock_report.log; exit 1; }
	@sed -n '/^clock report/,$$p' $(TED_MUTE_LOGS)/clock_report.log | tee $(TED_MUTE_REPORTS)/clock_report.txt

# Every clock net's wiring as in revision B, and no net changed but the change's own
clock_wiring_ted_mute: $(TED_MUTE_BUILD)/final.def
	$(PYTHON) scripts/compare_wiring.py --before $(REV_B_BUILD)/final.def --after $(TED_MUTE_BUILD)/final.def --clock \
	  > $(TED_MUTE_REPORTS)/clock_wiring.txt; status=$$?; cat $(TED_MUTE_REPORTS)/clock_wiring.txt; exit $$status
	$(PYTHON) scripts/compare_wiring.py --before $(REV_B_BUILD)/final.def --after $(TED_MUTE_BUILD)/final.def \
	  --count-changed --nets $(TED_MUTE_BUILD)/eco_rewired.txt --list $(TED_MUTE_REPORTS)/changed_nets.txt \
	  > $(TED_MUTE_REPORTS)/changed_nets.summary; status=$$?; cat $(TED_MUTE_REPORTS)/changed_nets.summary; exit $$status

# The clock comparison seen failing on a layout with one clock leaf of
# clk_sample routed again by the same held routing
TED_MUTE_BAD = $(TED_MUTE_BUILD)/bad_layouts
clock_wiring_bad_ted_mute: $(TED_MUTE_BUILD)/final.def
	@mkdir -p $(TED_MUTE_BAD)/clock
	grep -m1 -o 'clknet_leaf_[0-9]*_clk_sample' $(TED_MUTE_BUILD)/final.def > $(TED_MUTE_BAD)/clock/nets.txt
	$(TED_MUTE_PNR_ENV) FLOW_BUILD=$(TED_MUTE_BAD)/clock ECO_HELD_DEF=$(TED_MUTE_BUILD)/final.def \
	  ECO_NETS=$(TED_MUTE_BAD)/clock/nets.txt ECO_ROUTED_DEF=$(TED_MUTE_BAD)/clock/scratch.def \
	  ECO_REPORT=$(TED_MUTE_BAD)/clock/route.rpt $(call run_pnr,flow/stages/eco_route_held.tcl,$(TED_MUTE_BAD)/clock/route.log) \
	  || { tail -3 $(TED_MUTE_BAD)/clock/route.rpt; exit 1; }
	$(PYTHON) scripts/splice_def.py --base $(TED_MUTE_BUILD)/final.def --routed $(TED_MUTE_BAD)/clock/scratch.def \
	  --nets $(TED_MUTE_BAD)/clock/nets.txt --out $(TED_MUTE_BAD)/clock/final.def > $(TED_MUTE_BAD)/clock/splice.log
	@if $(PYTHON) scripts/compare_wiring.py --before $(REV_B_BUILD)/final.def --after $(TED_MUTE_BAD)/clock/final.def \
	     --clock > $(TED_MUTE_BAD)/clock/compare.log 2>&1; then \
	  echo "clock_wiring_bad_ted_mute: FAIL, the comparison passed a layout with $$(cat $(TED_MUTE_BAD)/clock/nets.txt) rerouted"; \
	  exit 1; \
	fi
	@grep -v '^compare_wiring: read' $(TED_MUTE_BAD)/clock/compare.log | sed 's/^/clock_wiring_bad_ted_mute: /'

# GDS layers that differ from revision B's, which must all be metal and via layers of M1 to M7
masks_ted_mute: $(TED_MUTE_BUILD)/final.gds
	$(PYTHON) scripts/gds_layers_changed.py --before $(REV_B_BUILD)/final.gds --after $(TED_MUTE_BUILD)/final.gds \
	  --tech $(TED_MUTE_LAYER_MAP) --allowed "$(TED_MUTE_METAL_LAYERS)" --out $(TED_MUTE_REPORTS)/masks.tsv \
	  | grep -v ' same, '

# The mask comparison seen failing on the change's GDS with one cell moved by one site
masks_bad_ted_mute: $(TED_MUTE_BUILD)/final.gds scripts/move_one_cell.py
	@mkdir -p $(TED_MUTE_BAD)/masks
	$(PYTHON) scripts/move_one_cell.py --in $(TED_MUTE_BUILD)/final.gds --out $(TED_MUTE_BAD)/masks/final.gds
	@if $(PYTHON) scripts/gds_layers_changed.py --before $(REV_B_BUILD)/final.gds --after $(TED_MUTE_BAD)/masks/final.gds \
	     --tech $(TED_MUTE_LAYER_MAP) --allowed "$(TED_MUTE_METAL_LAYERS)" --out $(TED_MUTE_BAD)/masks/masks.tsv \
	     > $(TED_MUTE_BAD)/masks/compare.log 2>&1; then \
	  echo "masks_bad_ted_mute: FAIL, the comparison passed a GDS with a cell moved"; exit 1; \
	fi
	@grep -e ' layers changed:' -e FAIL $(TED_MUTE_BAD)/masks/compare.log | sed 's/^/masks_bad_ted_mute: /'

# Spacing of the change's wires to the clock trunks by the trunks' non-default rule
# The held routing saw the trunks as special wiring and spaced the new wires by
# the layer rules alone. Both targets read the layout as it stands, so they name
# final.def in the recipe only and never start its rebuild.
TED_MUTE_TECH_LEF = $(PLATFORM)/lef/$(notdir $(shell sed -n 's/^set flow(tech_lef) //p' $(SETUP)))
TED_MUTE_SPACING  = $(PYTHON) scripts/check_trunk_spacing.py --lef $(TED_MUTE_TECH_LEF) \
                    --nets $(TED_MUTE_BUILD)/eco_nets.txt --nets $(TED_MUTE_BUILD)/eco_rewired.txt
.PHONY: trunk_spacing_ted_mute trunk_spacing_bad_ted_mute
trunk_spacing_ted_mute: scripts/check_trunk_spacing.py
	@mkdir -p $(TED_MUTE_REPORTS)
	$(TED_MUTE_SPACING) --def $(TED_MUTE_BUILD)/final.def > $(TED_MUTE_REPORTS)/trunk_spacing.txt 2>&1; \
	  status=$$?; cat $(TED_MUTE_REPORTS)/trunk_spacing.txt; exit $$status

# The spacing check seen failing on a copy with one segment of a change net
# moved beside a trunk wire at the layer's own spacing
trunk_spacing_bad_ted_mute: scripts/check_trunk_spacing.py scripts/move_wire_to_trunk.py
	@mkdir -p $(TED_MUTE_BAD)/trunk
	$(PYTHON) scripts/move_wire_to_trunk.py --def $(TED_MUTE_BUILD)/final.def --lef $(TED_MUTE_TECH_LEF) \
	  --nets $(TED_MUTE_BUILD)/eco_nets.txt --out $(TED_MUTE_BAD)/trunk/final.def --expect $(TED_MUTE_BAD)/trunk/expected.txt
	@if $(TED_MUTE_SPACING) --def $(TED_MUTE_BAD)/trunk/final.def > $(TED_MUTE_BAD)/trunk/check.log 2>&1; then \
	  echo "trunk_spacing_bad_ted_mute: FAIL, the check passed a layout with a wire moved beside a trunk"; exit 1; \
	fi
	@grep -q -F -f $(TED_MUTE_BAD)/trunk/expected.txt $(TED_MUTE_BAD)/trunk/check.log \
	  || { echo "trunk_spacing_bad_ted_mute: FAIL, the check did not name the moved pair"; tail -3 $(TED_MUTE_BAD)/trunk/check.log; exit 1; }
	@grep -e ' FAIL ' -F -f $(TED_MUTE_BAD)/trunk/expected.txt $(TED_MUTE_BAD)/trunk/check.log | sed 's/^/trunk_spacing_bad_ted_mute: /'
	@echo "trunk_spacing_bad_ted_mute: the check fails on the copy and names the moved pair"

# Worst paths through the spares that the change took
eco_paths_ted_mute: check_routed_ted_mute
	FLOW_SETUP=$(SETUP) ECO_DEF=$(TED_MUTE_BUILD)/final.def ECO_SPEF=$(TED_MUTE_BUILD)/final.spef ECO_SDC=$(call sdc_for,func) \
	  ECO_CELLS="$$(tail -n +2 $(TED_MUTE_BUILD)/spare_used.tsv | cut -f1 | tr '\n' ' ')" \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/eco_paths.tcl \
	  > $(TED_MUTE_LOGS)/eco_paths.log 2>&1 || { tail -5 $(TED_MUTE_LOGS)/eco_paths.log; exit 1; }
	@grep '^eco_paths:' $(TED_MUTE_LOGS)/eco_paths.log | tee $(TED_MUTE_REPORTS)/eco_paths.txt

# Held routing, splice and both wiring comparisons on revision B's own
# layout: 20 nets rerouted alone, then one clock leaf, and bad inputs
.PHONY: eco_route_selftest
eco_route_selftest: $(REV_B_BUILD)/final.def
	PNR_CMD=$(PNR_CMD) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) REVISION=b \
	  scripts/eco_route_selftest.sh $(REV_B_BUILD)/final.def $(TED_MUTE_BUILD)/selftest

# Picture of the change's wires and the spares that it took
.PHONY: eco_picture_ted_mute
eco_picture_ted_mute: $(TED_MUTE_BUILD)/final.def scripts/eco_wiring_picture.py
	$(PYTHON) scripts/eco_wiring_picture.py $(TED_MUTE_BUILD)/final.def --nets $(TED_MUTE_BUILD)/eco_nets.txt \
	  --spares $(TED_MUTE_BUILD)/spare_used.tsv --title "Release 1.5: wires of the metal-only mute on revision B" \
	  --out $(TED_MUTE_REPORTS)/eco_wiring.png --lengths $(TED_MUTE_REPORTS)/eco_wire_lengths.tsv

# Power sources of the change's layout, whose grid is revision B's
$(TED_MUTE_BUILD)/power_sources.toml: $(REV_B_BUILD)/power_sources.toml
	@mkdir -p $(@D)
	cp $< $@

# Hot spots of the change's layout from its sign-off run, by the plan's rule
ir_hotspots_ted_mute: $(TED_MUTE_BUILD)/power_sources.toml
	$(MAKE) ir_hotspots IR_DEF=$(TED_MUTE_BUILD)/final.def IR_SIGNOFF=$(TED_MUTE_SIGNOFF_RUN) \
	  IR_SOURCES=$(TED_MUTE_BUILD)/power_sources.toml HOTSPOT_OUT=$(TED_MUTE_BUILD)/ir_hotspots

# Hand-off views of the change's layout, with its free spares and the masks to cut again
TED_MUTE_VIRUS_INPUTS = $(TED_MUTE_BUILD)/final.v scripts/virus_activity.sh scripts/scan_shift.sh $(TED_MUTE_SRC)/tb/bayeux_tce_tb.sv \
                        $(sort $(wildcard $(TED_MUTE_SRC)/tb/macros/*.v $(TED_MUTE_SRC)/tests/cases/virus/*)) \
                        $(sort $(wildcard tools/activity*)) tools/saif_window.py
TED_MUTE_HANDOFF_ENV = VIRUS_BENCH=$(TED_MUTE_SRC)/tb/bayeux_tce_tb.sv VIRUS_MACROS=$(TED_MUTE_SRC)/tb/macros \
                       VIRUS_CASE_ROOT=$(TED_MUTE_SRC) $(TED_MUTE_MODELS_ENV) SCAN_SHIFT_BUILD=$(TED_MUTE_VERIF)/scan_shift \
                       HANDOFF_START_DEF=$(REV_B_BUILD)/final.def
TED_MUTE_HANDOFF_MAKE = $(TED_MUTE_HANDOFF_ENV) $(MAKE) --no-print-directory BUILD=$(TED_MUTE_BUILD) REVISION=b THREADS=$(THREADS) \
                        HANDOFF=$(TED_MUTE_HANDOFF) SIGNOFF_CONFIG=$(TED_MUTE_SIGNOFF_CONFIG) HANDOFF_SPARES=1 HANDOFF_MASKS=1 \
                        INPUTS_handoff_virus='$(TED_MUTE_VIRUS_INPUTS)'
handoff_ted_mute: $(TED_MUTE_DESIGN) $(TED_MUTE_BUILD)/power_sources.toml
	$(TED_MUTE_HANDOFF_MAKE) IR_AFTER_RUN=$(TED_MUTE_SIGNOFF_RUN) HANDOFF_IR_RUNS=after \
	  HANDOFF_IR_CHECK="--ir-after $(TED_MUTE_SIGNOFF_RUN) --ir-after-only" handoff

handoff_views_ted_mute: $(TED_MUTE_DESIGN)
	$(TED_MUTE_HANDOFF_MAKE) handoff_views

# The change's checks that CI runs: its function on the patched copy, and
# its layout on the revision B that CI builds
.PHONY: ci-ted_mute_function ci-ted_mute_layout
ci-ted_mute: ci-ted_mute_function ci-ted_mute_layout
ci-ted_mute_function: model_test_ted_mute bench_ted_mute idle_rules_ted_mute reset_x_ted_mute
	$(MAKE) signoff_bench_ted_mute TED_MUTE_BENCH_CHECKS=lock,design,bench
ci-ted_mute_layout:
	$(MAKE) ted_mute
	$(MAKE) check_routed_ted_mute clock_wiring_ted_mute masks_ted_mute equivalence_ted_mute scan_shift_ted_mute \
	  reset_x_netlist_ted_mute frozen_ted_mute

clean_ted_mute:
	rm -rf $(TED_MUTE_BUILD) $(TED_MUTE_HANDOFF) $(TED_MUTE_SIGNOFF_RUN) build/signoff_bench_ted_mute build/signoff_frozen_ted_mute

endif
