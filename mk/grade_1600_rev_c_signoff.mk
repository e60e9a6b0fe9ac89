# 1.6 GHz grade on revision C, sign-off, checks and hand-off

GRADE_C_SIGNOFF_CONFIG := signoff/$(DESIGN)_1600_rev_c.toml
GRADE_C_SIGNOFF_RUN    ?= build/signoff/$(DESIGN)_1600-rev_c
GRADE_C_HANDOFF        ?= build/handoff_1600_rev_c
GRADE_C_DESIGN         := $(GRADE_C_BUILD)/design.json
GRADE_C_VERIF          := $(GRADE_C_BUILD)/verif
GRADE_C_BENCH_CHECKS   ?= lock,design,bench,mutants

ifneq ($(abspath $(BUILD)),$(abspath $(GRADE_C_BUILD)))

.PHONY: judge_1600_rev_c handoff_1600_rev_c handoff_views_1600_rev_c checks_1600_rev_c netlist_checks_1600_rev_c
.PHONY: model_test_1600_rev_c bench_1600_rev_c idle_rules_1600_rev_c signoff_bench_1600_rev_c early_1600_rev_c
.PHONY: equivalence_1600_rev_c scan_shift_1600_rev_c reset_x_1600_rev_c reset_x_netlist_1600_rev_c
.PHONY: layout_checks_1600_rev_c check_floorplan_1600_rev_c spare_bad_1600_rev_c hops_1600_rev_c ir_hotspots_1600_rev_c
.PHONY: ci-1600_rev_c_function test_1600_rev_c

# Sources, bench and cases of the grade's copy, run at the grade's clock
GRADE_C_RTL_FILES = $(GRADE_C_SRC)/rtl/*.v $(GRADE_C_SRC)/tb/macros/*.v
GRADE_C_BENCH_ENV = BENCH_TB=$(GRADE_C_SRC)/tb/bayeux_tce_tb.sv BENCH_DESIGN=$(GRADE_C_DESIGN) BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) \
                    CASE_ROOT=$(GRADE_C_SRC) RTL_FILES="$(GRADE_C_RTL_FILES)"
GRADE_C_MODELS_ENV = SCAN_SHIFT_MODELS=$(GRADE_C_VERIF)/models SCAN_SHIFT_MACROS=$(GRADE_C_SRC)/tb/macros

# Settings of a synthesis that the equivalence check may run again
GRADE_C_SYNTH_ENV = $(GRADE_SYNTH_ENV) REVISION=c_1600

# Project checks, sign-off, IR hot spots and hand-off of the built grade
judge_1600_rev_c:
	$(MAKE) checks_1600_rev_c
	$(SIGNOFF) run $(GRADE_C_SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) ir_hotspots_1600_rev_c
	$(MAKE) handoff_1600_rev_c

# Project checks of the grade's copy and layout, the lag cell's own test included
checks_1600_rev_c: model_test_1600_rev_c bench_1600_rev_c idle_rules_1600_rev_c netlist_checks_1600_rev_c \
                   layout_checks_1600_rev_c hops_1600_rev_c gate_paths_1600_rev_c $(GRADE_C_DESIGN) \
                   lag_cell_test lag_cell_test_bad spare_bad_1600_rev_c
netlist_checks_1600_rev_c: equivalence_1600_rev_c scan_shift_1600_rev_c reset_x_1600_rev_c reset_x_netlist_1600_rev_c

# Design description for sign-off, with the grade's sample clock
$(GRADE_C_DESIGN): $(GRADE_C_BUILD)/src.sha256 scripts/patched_design.py mk/grade_1600_rev_c_signoff.mk
	$(PYTHON) scripts/patched_design.py $(GRADE_C_SRC) --define 'CASE_ROOT="$(GRADE_C_SRC)/tests/cases/"' \
	  --period-ns $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC_DIR)/func.sdc --out $@

# Reference model self-checks of the copy
model_test_1600_rev_c: $(GRADE_C_BUILD)/src.sha256
	cd $(GRADE_C_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# Testbench on the grade's RTL, every run at 625 ps
bench_1600_rev_c: $(GRADE_C_DESIGN)
	BENCH_BUILD=$(GRADE_C_BUILD)/tb $(GRADE_C_BENCH_ENV) scripts/run_bench.sh

# Idle rules at 625 ps
idle_rules_1600_rev_c: $(GRADE_C_DESIGN)
	BENCH_BUILD=$(GRADE_C_BUILD)/tb_idle BENCH_EXTRA=$(GRADE_C_SRC)/tests/idle_rules/tce_idle_rules.sv $(GRADE_C_BENCH_ENV) \
	  scripts/run_bench.sh
	@grep -h "idle rules" $(GRADE_C_BUILD)/tb_idle/logs/*.log | sed 's/^- /    /'

# Sign-off's lock, design, bench and mutant checks on the copy
signoff_bench_1600_rev_c: $(GRADE_C_DESIGN)
	$(SIGNOFF) run $(GRADE_C_SIGNOFF_CONFIG) --only $(GRADE_C_BENCH_CHECKS) --out build/signoff_bench_1600_rev_c

# Sign-off's early checks on the grade's legal placement
early_1600_rev_c: $(GRADE_C_DESIGN)
	$(SIGNOFF) run $(GRADE_C_SIGNOFF_CONFIG) --early $(GRADE_C_BUILD)/6_legal_place.def --out build/signoff_early_1600_rev_c

# Equivalence of the grade's routed netlist with its RTL, scan held off
equivalence_1600_rev_c: $(GRADE_C_BUILD)/src.sha256
	$(GRADE_C_SYNTH_ENV) EQUIVALENCE_BUILD=$(GRADE_C_VERIF)/equivalence scripts/equivalence.sh \
	  --netlist $(GRADE_C_BUILD)/final.v --rtl $(GRADE_C_SRC)/rtl --flow-build $(GRADE_C_BUILD)

# Scan shift through every chain, spares included, against the stitch report
scan_shift_1600_rev_c: $(GRADE_C_BUILD)/src.sha256
	SCAN_SHIFT_BUILD=$(GRADE_C_VERIF)/scan_shift $(GRADE_C_MODELS_ENV) scripts/scan_shift.sh --netlist $(GRADE_C_BUILD)/final.v \
	  --bench $(GRADE_C_SRC)/tests/scan_shift/scan_shift_tb.sv --report $(GRADE_C_BUILD)/logs/scan_stitch.log

# Four-state reset simulation of the grade's RTL and routed netlist
reset_x_1600_rev_c: $(GRADE_C_BUILD)/src.sha256
	RESET_X_BUILD=$(GRADE_C_VERIF)/reset_x scripts/reset_x.sh --rtl $(GRADE_C_SRC)/rtl \
	  --bench $(GRADE_C_SRC)/tests/reset_x/reset_x_tb.sv --macros $(GRADE_C_SRC)/tb/macros

reset_x_netlist_1600_rev_c: $(GRADE_C_BUILD)/src.sha256
	RESET_X_BUILD=$(GRADE_C_VERIF)/reset_x_netlist SCAN_SHIFT_BUILD=$(GRADE_C_VERIF)/scan_shift $(GRADE_C_MODELS_ENV) \
	  scripts/reset_x.sh --netlist $(GRADE_C_BUILD)/final.v --bench $(GRADE_C_SRC)/tests/reset_x/reset_x_tb.sv

# Routed, floorplan and clock checks with the grade's settings, spare report included
# The floorplan check reads the placed scan netlist, where utilization is measured.
layout_checks_1600_rev_c: check_floorplan_1600_rev_c
	$(GRADE_C_MAKE) check_routed clock_report

check_floorplan_1600_rev_c: grade_src_1600_rev_c
	$(GRADE_C_MAKE) check_floorplan

# The spare report seen failing on placed layouts with a spare cluster, or
# one version tie, removed
GRADE_C_BAD = $(GRADE_C_BUILD)/bad_layouts
define spare_bad_case_1600_rev_c
	@mkdir -p $(GRADE_C_BAD)/$(1)
	cp $(GRADE_C_BUILD)/spare_plan.tsv $(GRADE_C_BAD)/$(1)/
	FLOW_SETUP=$(SETUP) SPEED_GRADE=1600 REVISION=c_1600 REMOVE_FROM=$(GRADE_C_BUILD)/6_legal_place.def \
	  REMOVE_TO=$(GRADE_C_BAD)/$(1)/placed.def REMOVE_CELLS='$(2)' \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/remove_cells.tcl \
	  > $(GRADE_C_BAD)/$(1)/remove.log 2>&1 || { tail -3 $(GRADE_C_BAD)/$(1)/remove.log; exit 1; }
	@if FLOW_SETUP=$(SETUP) SPEED_GRADE=1600 REVISION=c_1600 CHECK_DEF=$(GRADE_C_BAD)/$(1)/placed.def \
	     openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl > $(GRADE_C_BAD)/$(1)/check.log 2>&1; then \
	  echo "spare_bad_1600_rev_c: FAIL, the floorplan check passed a layout without $(2)"; exit 1; \
	fi
	@grep -h "^FAIL" $(GRADE_C_BAD)/$(1)/check.log | sed 's/^/spare_bad_1600_rev_c: $(1): /'
endef
spare_bad_1600_rev_c: grade_src_1600_rev_c
	$(call spare_bad_case_1600_rev_c,cluster,spare_05_*)
	$(call spare_bad_case_1600_rev_c,version_tie,u_regs.u_version.g_bit*0*.u_bit.u_low)
	@echo "spare_bad_1600_rev_c: the floorplan check failed on both bad layouts"

# Failing endpoints of the first placed layout by release 1.3's classes, before any change
.PHONY: classes_placed_1600_rev_c
classes_placed_1600_rev_c: grade_src_1600_rev_c
	$(call grade_timing,$(GRADE_C_BUILD)/6_legal_place.def,placement,$(GRADE_C_BUILD)/paths_placed)

# Failing endpoints by unit and the timing-error hops of the routed layout at 625 ps
hops_1600_rev_c: grade_src_1600_rev_c
	$(call grade_timing,$(GRADE_C_BUILD)/final.def,$(GRADE_C_BUILD)/final.spef,$(GRADE_C_BUILD)/paths)

# Hot spots of the grade from its sign-off run, by the plan's rule
ir_hotspots_1600_rev_c: grade_src_1600_rev_c
	$(MAKE) ir_hotspots IR_DEF=$(GRADE_C_BUILD)/final.def IR_SIGNOFF=$(GRADE_C_SIGNOFF_RUN) \
	  IR_SOURCES=$(GRADE_C_BUILD)/power_sources.toml HOTSPOT_OUT=$(GRADE_C_BUILD)/ir_hotspots

# Hand-off views of the grade, with mk/handoff.mk run on $(GRADE_C_BUILD)
# The virus activity comes from the copy's testbench at 625 ps, and the IR
# maps from the grade's own sign-off run. The spare list goes with the views.
# The views' own bad case and the timing models against the flat layout
# follow each hand-off.
GRADE_C_VIRUS_INPUTS = $(GRADE_C_BUILD)/final.v scripts/virus_activity.sh scripts/scan_shift.sh $(GRADE_C_SRC)/tb/bayeux_tce_tb.sv \
                       $(sort $(wildcard $(GRADE_C_SRC)/tb/macros/*.v $(GRADE_C_SRC)/tests/cases/virus/*)) \
                       $(sort $(wildcard tools/activity*)) tools/saif_window.py
GRADE_C_HANDOFF_ENV = VIRUS_BENCH=$(GRADE_C_SRC)/tb/bayeux_tce_tb.sv VIRUS_MACROS=$(GRADE_C_SRC)/tb/macros VIRUS_CASE_ROOT=$(GRADE_C_SRC) \
                      $(GRADE_C_MODELS_ENV) SCAN_SHIFT_BUILD=$(GRADE_C_VERIF)/scan_shift
GRADE_C_HANDOFF_MAKE = $(GRADE_C_HANDOFF_ENV) $(GRADE_C_MAKE) HANDOFF=$(GRADE_C_HANDOFF) SIGNOFF_CONFIG=$(GRADE_C_SIGNOFF_CONFIG) \
                       HANDOFF_SPARES=1 VIRUS_PERIOD_NS=$(GRADE_PERIOD_NS) INPUTS_handoff_virus='$(GRADE_C_VIRUS_INPUTS)'
handoff_1600_rev_c: $(GRADE_C_DESIGN)
	@test -d $(GRADE_C_SRC)/tests/cases/virus || { echo "handoff_1600_rev_c: no $(GRADE_C_SRC)/tests/cases/virus, run make flow_1600_rev_c"; exit 1; }
	$(GRADE_C_HANDOFF_MAKE) IR_AFTER_RUN=$(GRADE_C_SIGNOFF_RUN) HANDOFF_IR_RUNS=after \
	  HANDOFF_IR_CHECK="--ir-after $(GRADE_C_SIGNOFF_RUN) --ir-after-only" handoff
	$(GRADE_C_HANDOFF_MAKE) handoff_check_bad
	$(MAKE) model_check_1600_rev_c

# Hand-off views that need no sign-off run
handoff_views_1600_rev_c: $(GRADE_C_DESIGN)
	$(GRADE_C_HANDOFF_MAKE) handoff_views
	$(GRADE_C_HANDOFF_MAKE) handoff_check_bad
	$(MAKE) model_check_1600_rev_c

# The grade's RTL checks at 625 ps
ci-1600_rev_c_function: model_test_1600_rev_c bench_1600_rev_c idle_rules_1600_rev_c reset_x_1600_rev_c

# The grade's whole test, outside CI: its function checks, sign-off's lock,
# design and bench checks, its flow and the layout checks
test_1600_rev_c: ci-1600_rev_c_function
	$(MAKE) signoff_bench_1600_rev_c GRADE_C_BENCH_CHECKS=lock,design,bench
	$(MAKE) flow_1600_rev_c
	$(MAKE) early_1600_rev_c layout_checks_1600_rev_c hops_1600_rev_c gate_paths_1600_rev_c \
	  equivalence_1600_rev_c scan_shift_1600_rev_c reset_x_netlist_1600_rev_c

clean_1600_rev_c_signoff:
	rm -rf $(GRADE_C_HANDOFF) $(GRADE_C_SIGNOFF_RUN) build/signoff_bench_1600_rev_c build/signoff_early_1600_rev_c \
	  build/model_check_1600_rev_c

endif
