# Layout revision C sign-off, checks and hand-off

REV_C_SIGNOFF_CONFIG := signoff/$(DESIGN)_rev_c.toml
REV_C_SIGNOFF_RUN    ?= build/signoff/$(DESIGN)-rev_c
REV_C_HANDOFF        ?= build/handoff_rev_c
REV_C_DESIGN         := $(REV_C_BUILD)/design.json
REV_C_VERIF          := $(REV_C_BUILD)/verif
REV_C_BENCH_CHECKS   ?= lock,design,bench,mutants

ifneq ($(abspath $(BUILD)),$(abspath $(REV_C_BUILD)))

.PHONY: signoff_rev_c judge_rev_c handoff_rev_c handoff_views_rev_c checks_rev_c netlist_checks_rev_c
.PHONY: model_test_rev_c bench_rev_c idle_rules_rev_c signoff_bench_rev_c early_rev_c
.PHONY: equivalence_rev_c scan_shift_rev_c reset_x_rev_c reset_x_netlist_rev_c
.PHONY: layout_checks_rev_c check_floorplan_rev_c spare_bad_rev_c hops_rev_c ir_hotspots_rev_c

# Sources, bench and cases of revision C's copy
REV_C_RTL_FILES = $(REV_C_SRC)/rtl/*.v $(REV_C_SRC)/tb/macros/*.v
REV_C_BENCH_ENV = BENCH_TB=$(REV_C_SRC)/tb/bayeux_tce_tb.sv BENCH_DESIGN=$(REV_C_DESIGN) \
                  CASE_ROOT=$(REV_C_SRC) RTL_FILES="$(REV_C_RTL_FILES)"
REV_C_MODELS_ENV = SCAN_SHIFT_MODELS=$(REV_C_VERIF)/models SCAN_SHIFT_MACROS=$(REV_C_SRC)/tb/macros

# Settings of a synthesis that the equivalence check may run again
REV_C_SYNTH_ENV = REVISION=c

# Whole sign-off of revision C from a clean build of it
signoff_rev_c:
	$(MAKE) check_tools CHECK_FOR=signoff_rev_c
	$(MAKE) clean_rev_c
	$(MAKE) flow_rev_c
	$(MAKE) judge_rev_c

# Project checks, sign-off, IR hot spots and hand-off of the built revision
judge_rev_c:
	$(MAKE) checks_rev_c
	$(SIGNOFF) run $(REV_C_SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) ir_hotspots_rev_c
	$(MAKE) handoff_rev_c

# Project checks of revision C's copy and layout, the lag cell's own test and
# the directed tests of the bus answers and scan rules included
checks_rev_c: model_test_rev_c bench_rev_c idle_rules_rev_c netlist_checks_rev_c layout_checks_rev_c hops_rev_c $(REV_C_DESIGN) \
              lag_cell_test lag_cell_test_bad spare_bad_rev_c ci-directed
netlist_checks_rev_c: equivalence_rev_c scan_shift_rev_c reset_x_rev_c reset_x_netlist_rev_c

# Design description for sign-off, paths from the project's root
$(REV_C_DESIGN): $(REV_C_BUILD)/src.sha256 scripts/patched_design.py mk/rev_c_signoff.mk
	$(PYTHON) scripts/patched_design.py $(REV_C_SRC) --define 'CASE_ROOT="$(REV_C_SRC)/tests/cases/"' --out $@

# Reference model self-checks of the copy
model_test_rev_c: $(REV_C_BUILD)/src.sha256
	cd $(REV_C_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# Testbench on revision C's RTL, every run
bench_rev_c: $(REV_C_DESIGN)
	BENCH_BUILD=$(REV_C_BUILD)/tb $(REV_C_BENCH_ENV) scripts/run_bench.sh

# Idle rules on revision C's RTL
idle_rules_rev_c: $(REV_C_DESIGN)
	BENCH_BUILD=$(REV_C_BUILD)/tb_idle BENCH_EXTRA=$(REV_C_SRC)/tests/idle_rules/tce_idle_rules.sv $(REV_C_BENCH_ENV) \
	  scripts/run_bench.sh
	@grep -h "idle rules" $(REV_C_BUILD)/tb_idle/logs/*.log | sed 's/^- /    /'

# Sign-off's lock, design, bench and mutant checks on the copy
signoff_bench_rev_c: $(REV_C_DESIGN)
	$(SIGNOFF) run $(REV_C_SIGNOFF_CONFIG) --only $(REV_C_BENCH_CHECKS) --out build/signoff_bench_rev_c

# Sign-off's early checks on revision C's legal placement
early_rev_c: $(REV_C_DESIGN)
	$(SIGNOFF) run $(REV_C_SIGNOFF_CONFIG) --early $(REV_C_BUILD)/6_legal_place.def --out build/signoff_early_rev_c

# Equivalence of revision C's routed netlist with its RTL, scan held off
equivalence_rev_c: $(REV_C_BUILD)/src.sha256
	$(REV_C_SYNTH_ENV) EQUIVALENCE_BUILD=$(REV_C_VERIF)/equivalence scripts/equivalence.sh \
	  --netlist $(REV_C_BUILD)/final.v --rtl $(REV_C_SRC)/rtl --flow-build $(REV_C_BUILD)

# Scan shift through every chain, spares included, against the stitch report
scan_shift_rev_c: $(REV_C_BUILD)/src.sha256
	SCAN_SHIFT_BUILD=$(REV_C_VERIF)/scan_shift $(REV_C_MODELS_ENV) scripts/scan_shift.sh --netlist $(REV_C_BUILD)/final.v \
	  --bench $(REV_C_SRC)/tests/scan_shift/scan_shift_tb.sv --report $(REV_C_BUILD)/logs/scan_stitch.log

# Four-state reset simulation of revision C's RTL and routed netlist
reset_x_rev_c: $(REV_C_BUILD)/src.sha256
	RESET_X_BUILD=$(REV_C_VERIF)/reset_x scripts/reset_x.sh --rtl $(REV_C_SRC)/rtl \
	  --bench $(REV_C_SRC)/tests/reset_x/reset_x_tb.sv --macros $(REV_C_SRC)/tb/macros

reset_x_netlist_rev_c: $(REV_C_BUILD)/src.sha256
	RESET_X_BUILD=$(REV_C_VERIF)/reset_x_netlist SCAN_SHIFT_BUILD=$(REV_C_VERIF)/scan_shift $(REV_C_MODELS_ENV) \
	  scripts/reset_x.sh --netlist $(REV_C_BUILD)/final.v --bench $(REV_C_SRC)/tests/reset_x/reset_x_tb.sv

# Routed, floorplan and clock checks with revision C's settings, spare report included
# The floorplan check reads the placed scan netlist, where utilization is measured.
layout_checks_rev_c: check_floorplan_rev_c
	$(REV_C_MAKE) check_routed clock_report

check_floorplan_rev_c: rev_c_src
	$(REV_C_MAKE) check_floorplan

# The spare report seen failing on placed layouts with a spare cluster, or
# one version tie, removed
REV_C_BAD = $(REV_C_BUILD)/bad_layouts
define spare_bad_case_rev_c
	@mkdir -p $(REV_C_BAD)/$(1)
	cp $(REV_C_BUILD)/spare_plan.tsv $(REV_C_BAD)/$(1)/
	FLOW_SETUP=$(SETUP) REVISION=c REMOVE_FROM=$(REV_C_BUILD)/6_legal_place.def REMOVE_TO=$(REV_C_BAD)/$(1)/placed.def \
	  REMOVE_CELLS='$(2)' openroad -no_init -no_splash -exit -threads $(THREADS) scripts/remove_cells.tcl \
	  > $(REV_C_BAD)/$(1)/remove.log 2>&1 || { tail -3 $(REV_C_BAD)/$(1)/remove.log; exit 1; }
	@if FLOW_SETUP=$(SETUP) REVISION=c CHECK_DEF=$(REV_C_BAD)/$(1)/placed.def openroad -no_init -no_splash -exit \
	     -threads $(THREADS) scripts/check_floorplan.tcl > $(REV_C_BAD)/$(1)/check.log 2>&1; then \
	  echo "spare_bad_rev_c: FAIL, the floorplan check passed a layout without $(2)"; exit 1; \
	fi
	@grep -h "^FAIL" $(REV_C_BAD)/$(1)/check.log | sed 's/^/spare_bad_rev_c: $(1): /'
endef
spare_bad_rev_c: rev_c_src
	$(call spare_bad_case_rev_c,cluster,spare_05_*)
	$(call spare_bad_case_rev_c,version_tie,u_regs.u_version.g_bit*0*.u_bit.u_low)
	@echo "spare_bad_rev_c: the floorplan check failed on both bad layouts"

# Revision C's routed layout, with the parasitics of its routed check
hops_rev_c: rev_c_src
	$(call layout_timing,$(REV_C_BUILD)/final.def,$(REV_C_BUILD)/final.spef,$(REV_C_BUILD)/paths)

# Hot spots of revision C from its sign-off run, by the plan's rule
ir_hotspots_rev_c: rev_c_src
	$(MAKE) ir_hotspots IR_DEF=$(REV_C_BUILD)/final.def IR_SIGNOFF=$(REV_C_SIGNOFF_RUN) \
	  IR_SOURCES=$(REV_C_BUILD)/power_sources.toml HOTSPOT_OUT=$(REV_C_BUILD)/ir_hotspots

# Hand-off views of revision C, with mk/handoff.mk run on $(REV_C_BUILD)
# The virus activity comes from the copy's testbench, and the IR maps from
# revision C's own sign-off run, since its grid is revision B's. The spare
# list goes with the views. The views' own bad case and the timing models
# against the flat layout follow each hand-off.
REV_C_VIRUS_INPUTS = $(REV_C_BUILD)/final.v scripts/virus_activity.sh scripts/scan_shift.sh $(REV_C_SRC)/tb/bayeux_tce_tb.sv \
                     $(sort $(wildcard $(REV_C_SRC)/tb/macros/*.v $(REV_C_SRC)/tests/cases/virus/*)) \
                     $(sort $(wildcard tools/activity*)) tools/saif_window.py
REV_C_HANDOFF_ENV = VIRUS_BENCH=$(REV_C_SRC)/tb/bayeux_tce_tb.sv VIRUS_MACROS=$(REV_C_SRC)/tb/macros VIRUS_CASE_ROOT=$(REV_C_SRC) \
                    $(REV_C_MODELS_ENV) SCAN_SHIFT_BUILD=$(REV_C_VERIF)/scan_shift
handoff_rev_c: $(REV_C_DESIGN)
	@test -d $(REV_C_SRC)/tests/cases/virus || { echo "handoff_rev_c: no $(REV_C_SRC)/tests/cases/virus, run make flow_rev_c"; exit 1; }
	$(REV_C_HANDOFF_ENV) $(REV_C_MAKE) HANDOFF=$(REV_C_HANDOFF) SIGNOFF_CONFIG=$(REV_C_SIGNOFF_CONFIG) \
	  IR_AFTER_RUN=$(REV_C_SIGNOFF_RUN) HANDOFF_IR_RUNS=after HANDOFF_IR_CHECK="--ir-after $(REV_C_SIGNOFF_RUN) --ir-after-only" \
	  HANDOFF_SPARES=1 INPUTS_handoff_virus='$(REV_C_VIRUS_INPUTS)' handoff
	$(REV_C_HANDOFF_ENV) $(REV_C_MAKE) HANDOFF=$(REV_C_HANDOFF) SIGNOFF_CONFIG=$(REV_C_SIGNOFF_CONFIG) \
	  HANDOFF_SPARES=1 INPUTS_handoff_virus='$(REV_C_VIRUS_INPUTS)' handoff_check_bad
	$(MAKE) model_check_rev_c

# Hand-off views that need no sign-off run, as CI builds them
handoff_views_rev_c: $(REV_C_DESIGN)
	$(REV_C_HANDOFF_ENV) $(REV_C_MAKE) HANDOFF=$(REV_C_HANDOFF) SIGNOFF_CONFIG=$(REV_C_SIGNOFF_CONFIG) \
	  HANDOFF_SPARES=1 INPUTS_handoff_virus='$(REV_C_VIRUS_INPUTS)' handoff_views
	$(REV_C_HANDOFF_ENV) $(REV_C_MAKE) HANDOFF=$(REV_C_HANDOFF) SIGNOFF_CONFIG=$(REV_C_SIGNOFF_CONFIG) \
	  HANDOFF_SPARES=1 INPUTS_handoff_virus='$(REV_C_VIRUS_INPUTS)' handoff_check_bad
	$(MAKE) model_check_rev_c

# Revision C's RTL checks, with the lag cell's own test
.PHONY: ci-rev_c_function
ci-rev_c_function: model_test_rev_c bench_rev_c idle_rules_rev_c reset_x_rev_c lag_cell_test lag_cell_test_bad
	$(MAKE) signoff_bench_rev_c REV_C_BENCH_CHECKS=lock,design,bench

clean_rev_c:
	rm -rf $(REV_C_BUILD) $(REV_C_HANDOFF) $(REV_C_SIGNOFF_RUN) build/signoff_bench_rev_c build/signoff_early_rev_c \
	  build/model_check_rev_c

endif
