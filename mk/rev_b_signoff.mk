# Layout revision B sign-off, checks and hand-off

REV_B_SIGNOFF_CONFIG := signoff/$(DESIGN)_rev_b.toml
REV_B_SIGNOFF_RUN    ?= build/signoff/$(DESIGN)-rev_b
REV_B_HANDOFF        ?= build/handoff_rev_b
REV_B_DESIGN         := $(REV_B_BUILD)/design.json
REV_B_VERIF          := $(REV_B_BUILD)/verif
REV_B_BENCH_CHECKS   ?= lock,design,bench,mutants

ifneq ($(abspath $(BUILD)),$(abspath $(REV_B_BUILD)))

.PHONY: signoff_rev_b judge_rev_b handoff_rev_b handoff_views_rev_b checks_rev_b netlist_checks_rev_b ci-rev_b
.PHONY: model_test_rev_b bench_rev_b idle_rules_rev_b signoff_bench_rev_b early_rev_b
.PHONY: equivalence_rev_b scan_shift_rev_b reset_x_rev_b reset_x_netlist_rev_b
.PHONY: layout_checks_rev_b check_floorplan_rev_b spare_bad_rev_b hops_rev_b hops_lock_irq ir_hotspots_rev_b

# Sources, bench and cases of revision B's copy
REV_B_RTL_FILES = $(REV_B_SRC)/rtl/*.v $(REV_B_SRC)/tb/macros/*.v
REV_B_BENCH_ENV = BENCH_TB=$(REV_B_SRC)/tb/bayeux_tce_tb.sv BENCH_DESIGN=$(REV_B_DESIGN) \
                  CASE_ROOT=$(REV_B_SRC) RTL_FILES="$(REV_B_RTL_FILES)"
REV_B_MODELS_ENV = SCAN_SHIFT_MODELS=$(REV_B_VERIF)/models SCAN_SHIFT_MACROS=$(REV_B_SRC)/tb/macros

# Settings of a synthesis that the equivalence check may run again
REV_B_SYNTH_ENV = REVISION=b

# Whole sign-off of revision B from a clean build of it
signoff_rev_b:
	$(MAKE) check_tools CHECK_FOR=signoff_rev_b
	$(MAKE) clean_rev_b
	$(MAKE) flow_rev_b
	$(MAKE) judge_rev_b

# Project checks, sign-off, IR hot spots and hand-off of the built revision
judge_rev_b:
	$(MAKE) checks_rev_b
	$(SIGNOFF) run $(REV_B_SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) ir_hotspots_rev_b
	$(MAKE) handoff_rev_b

# Project checks of revision B's copy and layout
checks_rev_b: model_test_rev_b bench_rev_b idle_rules_rev_b netlist_checks_rev_b layout_checks_rev_b hops_rev_b $(REV_B_DESIGN)
netlist_checks_rev_b: equivalence_rev_b scan_shift_rev_b reset_x_rev_b reset_x_netlist_rev_b

# Design description for sign-off, paths from the project's root
$(REV_B_DESIGN): $(REV_B_BUILD)/src.sha256 scripts/patched_design.py mk/rev_b_signoff.mk
	$(PYTHON) scripts/patched_design.py $(REV_B_SRC) --define 'CASE_ROOT="$(REV_B_SRC)/tests/cases/"' --out $@

# Reference model self-checks of the copy
model_test_rev_b: $(REV_B_BUILD)/src.sha256
	cd $(REV_B_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# Testbench on revision B's RTL, every run
bench_rev_b: $(REV_B_DESIGN)
	BENCH_BUILD=$(REV_B_BUILD)/tb $(REV_B_BENCH_ENV) scripts/run_bench.sh

# Idle rules on revision B's RTL
idle_rules_rev_b: $(REV_B_DESIGN)
	BENCH_BUILD=$(REV_B_BUILD)/tb_idle BENCH_EXTRA=$(REV_B_SRC)/tests/idle_rules/tce_idle_rules.sv $(REV_B_BENCH_ENV) \
	  scripts/run_bench.sh
	@grep -h "idle rules" $(REV_B_BUILD)/tb_idle/logs/*.log | sed 's/^- /    /'

# Sign-off's lock, design, bench and mutant checks on the copy
signoff_bench_rev_b: $(REV_B_DESIGN)
	$(SIGNOFF) run $(REV_B_SIGNOFF_CONFIG) --only $(REV_B_BENCH_CHECKS) --out build/signoff_bench_rev_b

# Sign-off's early checks on revision B's legal placement
early_rev_b: $(REV_B_DESIGN)
	$(SIGNOFF) run $(REV_B_SIGNOFF_CONFIG) --early $(REV_B_BUILD)/6_legal_place.def --out build/signoff_early_rev_b

# Equivalence of revision B's routed netlist with its RTL, scan held off
equivalence_rev_b: $(REV_B_BUILD)/src.sha256
	$(REV_B_SYNTH_ENV) EQUIVALENCE_BUILD=$(REV_B_VERIF)/equivalence scripts/equivalence.sh \
	  --netlist $(REV_B_BUILD)/final.v --rtl $(REV_B_SRC)/rtl --flow-build $(REV_B_BUILD)

# Scan shift through every chain, spares included, against the stitch report
scan_shift_rev_b: $(REV_B_BUILD)/src.sha256
	SCAN_SHIFT_BUILD=$(REV_B_VERIF)/scan_shift $(REV_B_MODELS_ENV) scripts/scan_shift.sh --netlist $(REV_B_BUILD)/final.v \
	  --bench $(REV_B_SRC)/tests/scan_shift/scan_shift_tb.sv --report $(REV_B_BUILD)/logs/scan_stitch.log

# Four-state reset simulation of revision B's RTL and routed netlist
reset_x_rev_b: $(REV_B_BUILD)/src.sha256
	RESET_X_BUILD=$(REV_B_VERIF)/reset_x scripts/reset_x.sh --rtl $(REV_B_SRC)/rtl \
	  --bench $(REV_B_SRC)/tests/reset_x/reset_x_tb.sv --macros $(REV_B_SRC)/tb/macros

reset_x_netlist_rev_b: $(REV_B_BUILD)/src.sha256
	RESET_X_BUILD=$(REV_B_VERIF)/reset_x_netlist SCAN_SHIFT_BUILD=$(REV_B_VERIF)/scan_shift $(REV_B_MODELS_ENV) \
	  scripts/reset_x.sh --netlist $(REV_B_BUILD)/final.v --bench $(REV_B_SRC)/tests/reset_x/reset_x_tb.sv

# Routed, floorplan and clock checks with revision B's settings, spare report included
# The floorplan check reads the placed scan netlist, where utilization is measured.
layout_checks_rev_b: check_floorplan_rev_b
	$(REV_B_MAKE) check_routed clock_report

check_floorplan_rev_b: rev_b_src
	$(REV_B_MAKE) check_floorplan

# The spare report seen failing on placed layouts with a spare cluster, or
# one version tie, removed
REV_B_BAD = $(REV_B_BUILD)/bad_layouts
define spare_bad_case
	@mkdir -p $(REV_B_BAD)/$(1)
	cp $(REV_B_BUILD)/spare_plan.tsv $(REV_B_BAD)/$(1)/
	FLOW_SETUP=$(SETUP) REVISION=b REMOVE_FROM=$(REV_B_BUILD)/6_legal_place.def REMOVE_TO=$(REV_B_BAD)/$(1)/placed.def \
	  REMOVE_CELLS='$(2)' openroad -no_init -no_splash -exit -threads $(THREADS) scripts/remove_cells.tcl \
	  > $(REV_B_BAD)/$(1)/remove.log 2>&1 || { tail -3 $(REV_B_BAD)/$(1)/remove.log; exit 1; }
	@if FLOW_SETUP=$(SETUP) REVISION=b CHECK_DEF=$(REV_B_BAD)/$(1)/placed.def openroad -no_init -no_splash -exit \
	     -threads $(THREADS) scripts/check_floorplan.tcl > $(REV_B_BAD)/$(1)/check.log 2>&1; then \
	  echo "spare_bad_rev_b: FAIL, the floorplan check passed a layout without $(2)"; exit 1; \
	fi
	@grep -h "^FAIL" $(REV_B_BAD)/$(1)/check.log | sed 's/^/spare_bad_rev_b: $(1): /'
endef
spare_bad_rev_b: rev_b_src
	$(call spare_bad_case,cluster,spare_05_*)
	$(call spare_bad_case,version_tie,u_regs.u_version.g_bit*0*.u_bit.u_low)
	@echo "spare_bad_rev_b: the floorplan check failed on both bad layouts"

# Failing endpoints by unit and cause and the timing-error hops of a routed
# layout at 714 ps in every mode, $(1) DEF, $(2) parasitics and $(3) folder
# The three modes are timed side by side, each in a session of its own.
define layout_timing
	@test -s $(2) || { echo "layout_timing: no parasitics $(2)"; exit 1; }
	@mkdir -p $(3)
	@pids=; for mode in $(MODES); do \
	  FLOW_SETUP=$(SETUP) GRADE_DEF=$(1) GRADE_SPEF=$(2) GRADE_SDC=$(call sdc_for,$$mode) GRADE_MODE=$$mode \
	    GRADE_OUT=$(3) openroad -no_init -no_splash -exit -threads $(THREADS) scripts/grade_timing.tcl \
	    > $(3)/$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for mode in $(MODES); do \
	  grep '^grade_timing: [a-z]* [a-z]* at' $(3)/$$mode.log \
	    || { tail -5 $(3)/$$mode.log; failed=1; }; \
	done; \
	test $$failed -eq 0
	$(PYTHON) scripts/grade_classes.py $(3)
endef

# Revision B's routed layout, with the parasitics of its routed check
hops_rev_b: rev_b_src
	$(call layout_timing,$(REV_B_BUILD)/final.def,$(REV_B_BUILD)/final.spef,$(REV_B_BUILD)/paths)

# Release 1.2's routed layout, for the hops before revision B
hops_lock_irq: $(LOCK_BUILD)/final.def
	$(call layout_timing,$(LOCK_BUILD)/final.def,$(LOCK_BUILD)/final.spef,build/lock_irq_paths)

# Hot spots of revision B from its sign-off run, by the plan's rule
ir_hotspots_rev_b: rev_b_src
	$(MAKE) ir_hotspots IR_DEF=$(REV_B_BUILD)/final.def IR_SIGNOFF=$(REV_B_SIGNOFF_RUN) \
	  IR_SOURCES=$(REV_B_BUILD)/power_sources.toml HOTSPOT_OUT=$(REV_B_BUILD)/ir_hotspots

# Hand-off views of revision B, with mk/handoff.mk run on $(REV_B_BUILD)
# The virus activity comes from the copy's testbench. Revision B keeps
# release 1.2's grid and clock spreading, so its maps come from its own
# sign-off run alone. The spare list goes with the views.
REV_B_VIRUS_INPUTS = $(REV_B_BUILD)/final.v scripts/virus_activity.sh scripts/scan_shift.sh $(REV_B_SRC)/tb/bayeux_tce_tb.sv \
                     $(sort $(wildcard $(REV_B_SRC)/tb/macros/*.v $(REV_B_SRC)/tests/cases/virus/*)) \
                     $(sort $(wildcard tools/activity*)) tools/saif_window.py
REV_B_HANDOFF_ENV = VIRUS_BENCH=$(REV_B_SRC)/tb/bayeux_tce_tb.sv VIRUS_MACROS=$(REV_B_SRC)/tb/macros VIRUS_CASE_ROOT=$(REV_B_SRC) \
                    $(REV_B_MODELS_ENV) SCAN_SHIFT_BUILD=$(REV_B_VERIF)/scan_shift
handoff_rev_b: $(REV_B_DESIGN)
	@test -d $(REV_B_SRC)/tests/cases/virus || { echo "handoff_rev_b: no $(REV_B_SRC)/tests/cases/virus, run make flow_rev_b"; exit 1; }
	$(REV_B_HANDOFF_ENV) $(REV_B_MAKE) HANDOFF=$(REV_B_HANDOFF) SIGNOFF_CONFIG=$(REV_B_SIGNOFF_CONFIG) \
	  IR_AFTER_RUN=$(REV_B_SIGNOFF_RUN) HANDOFF_IR_RUNS=after HANDOFF_IR_CHECK="--ir-after $(REV_B_SIGNOFF_RUN) --ir-after-only" \
	  HANDOFF_SPARES=1 INPUTS_handoff_virus='$(REV_B_VIRUS_INPUTS)' handoff

# Hand-off views that need no sign-off run, as CI builds them
handoff_views_rev_b: $(REV_B_DESIGN)
	$(REV_B_HANDOFF_ENV) $(REV_B_MAKE) HANDOFF=$(REV_B_HANDOFF) SIGNOFF_CONFIG=$(REV_B_SIGNOFF_CONFIG) \
	  HANDOFF_SPARES=1 INPUTS_handoff_virus='$(REV_B_VIRUS_INPUTS)' handoff_views

# Revision B's RTL checks
.PHONY: ci-rev_b_function
ci-rev_b_function: model_test_rev_b bench_rev_b idle_rules_rev_b reset_x_rev_b
	$(MAKE) signoff_bench_rev_b REV_B_BENCH_CHECKS=lock,design,bench

# Revision B's checks, one after another
# Sign-off's mutants take about 3 minutes and are left to the sign-off, so
# that CI stays near 30 minutes.
ci-rev_b: ci-rev_b_function
	$(MAKE) flow_rev_b
	$(MAKE) early_rev_b layout_checks_rev_b hops_rev_b equivalence_rev_b scan_shift_rev_b reset_x_netlist_rev_b

clean_rev_b:
	rm -rf $(REV_B_BUILD) $(REV_B_HANDOFF) $(REV_B_SIGNOFF_RUN) build/signoff_bench_rev_b build/signoff_early_rev_b

endif
