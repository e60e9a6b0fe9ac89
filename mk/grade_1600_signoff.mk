# 1.6 GHz grade sign-off, checks and hand-off

GRADE_SIGNOFF_CONFIG := signoff/$(DESIGN)_1600.toml
GRADE_SIGNOFF_RUN    ?= build/signoff/$(DESIGN)_1600
GRADE_HANDOFF        ?= build/handoff_1600
GRADE_DESIGN         := $(GRADE_BUILD)/design.json
GRADE_VERIF          := $(GRADE_BUILD)/verif
GRADE_PERIOD_NS      := 0.625
GRADE_BENCH_CHECKS   ?= lock,design,bench,mutants

ifneq ($(abspath $(BUILD)),$(abspath $(GRADE_BUILD)))

.PHONY: signoff_1600 judge_1600 handoff_1600 checks_1600 netlist_checks_1600 ci-1600_function test_1600
.PHONY: model_test_1600 bench_1600 idle_rules_1600 signoff_bench_1600 early_1600
.PHONY: equivalence_1600 scan_shift_1600 reset_x_1600 reset_x_netlist_1600
.PHONY: layout_checks_1600 check_floorplan_1600 hops_1600 ir_hotspots_1600 released_def retime_1600

# Sources, bench and cases of the grade's copy, run at the grade's clock
GRADE_RTL_FILES = $(GRADE_SRC)/rtl/*.v $(GRADE_SRC)/tb/macros/*.v
GRADE_BENCH_ENV = BENCH_TB=$(GRADE_SRC)/tb/bayeux_tce_tb.sv BENCH_DESIGN=$(GRADE_DESIGN) BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) \
                  CASE_ROOT=$(GRADE_SRC) RTL_FILES="$(GRADE_RTL_FILES)"
GRADE_MODELS_ENV = SCAN_SHIFT_MODELS=$(GRADE_VERIF)/models SCAN_SHIFT_MACROS=$(GRADE_SRC)/tb/macros

# Settings of a synthesis that the equivalence check may run again
GRADE_SYNTH_ENV = SPEED_GRADE=1600 SDC_MODE_DIR=$(GRADE_SDC_DIR) FLOW_SDC=$(GRADE_SDC_DIR)/func.sdc \
                  SYNTH_EFFORT=$(SYNTH_EFFORT_1600) SDC_READ_DIRS="$(SDC_READ_DIRS) $(abspath constraints)"

# Whole sign-off of release 1.3's grade layout from a clean build, outside
# make signoff since release 1.9
# Its DEF must equal the released one before it is judged.
signoff_1600:
	$(MAKE) check_tools CHECK_FOR=signoff_1600
	$(MAKE) clean_1600
	$(MAKE) lock_irq_src grade_src_1600 $(SRAM_LIBS)
	$(MAKE) flow_1600
	grep -F -e '$(GRADE_BUILD)/final.def' signoff/released_def.sha256 | sha256sum -c
	$(MAKE) judge_1600

# Project checks, sign-off, IR hot spots and hand-off of release 1.3's grade layout
judge_1600:
	$(MAKE) checks_1600
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) ir_hotspots_1600
	$(MAKE) handoff_1600

# Project checks of the grade's copy and layout
checks_1600: model_test_1600 bench_1600 idle_rules_1600 netlist_checks_1600 layout_checks_1600 hops_1600 $(GRADE_DESIGN)
netlist_checks_1600: equivalence_1600 scan_shift_1600 reset_x_1600 reset_x_netlist_1600

# Design description for sign-off, with the grade's sample clock
$(GRADE_DESIGN): $(GRADE_BUILD)/src.sha256 scripts/patched_design.py mk/grade_1600_signoff.mk
	$(PYTHON) scripts/patched_design.py $(GRADE_SRC) --define 'CASE_ROOT="$(GRADE_SRC)/tests/cases/"' \
	  --period-ns $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC_DIR)/func.sdc --out $@

# Reference model self-checks of the copy
model_test_1600: $(GRADE_BUILD)/src.sha256
	cd $(GRADE_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# Testbench on the grade's RTL, every run at 625 ps
bench_1600: $(GRADE_DESIGN)
	BENCH_BUILD=$(GRADE_BUILD)/tb $(GRADE_BENCH_ENV) scripts/run_bench.sh

# Idle rules at 625 ps
idle_rules_1600: $(GRADE_DESIGN)
	BENCH_BUILD=$(GRADE_BUILD)/tb_idle BENCH_EXTRA=$(GRADE_SRC)/tests/idle_rules/tce_idle_rules.sv $(GRADE_BENCH_ENV) \
	  scripts/run_bench.sh
	@grep -h "idle rules" $(GRADE_BUILD)/tb_idle/logs/*.log | sed 's/^- /    /'

# Sign-off's lock, design, bench and mutant checks on the copy
signoff_bench_1600: $(GRADE_DESIGN)
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) --only $(GRADE_BENCH_CHECKS) --out build/signoff_bench_1600

# Sign-off's early checks on the grade's legal placement
early_1600: $(GRADE_DESIGN)
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_BUILD)/6_legal_place.def --out build/signoff_early_1600

# Equivalence of the grade's routed netlist with its RTL, scan held off
equivalence_1600: $(GRADE_BUILD)/src.sha256
	$(GRADE_SYNTH_ENV) EQUIVALENCE_BUILD=$(GRADE_VERIF)/equivalence scripts/equivalence.sh \
	  --netlist $(GRADE_BUILD)/final.v --rtl $(GRADE_SRC)/rtl --flow-build $(GRADE_BUILD)

# Scan shift through every chain, against the grade's stitch report
scan_shift_1600: $(GRADE_BUILD)/src.sha256
	SCAN_SHIFT_BUILD=$(GRADE_VERIF)/scan_shift $(GRADE_MODELS_ENV) scripts/scan_shift.sh --netlist $(GRADE_BUILD)/final.v \
	  --bench $(GRADE_SRC)/tests/scan_shift/scan_shift_tb.sv --report $(GRADE_BUILD)/logs/scan_stitch.log

# Four-state reset simulation of the grade's RTL and routed netlist
reset_x_1600: $(GRADE_BUILD)/src.sha256
	RESET_X_BUILD=$(GRADE_VERIF)/reset_x scripts/reset_x.sh --rtl $(GRADE_SRC)/rtl \
	  --bench $(GRADE_SRC)/tests/reset_x/reset_x_tb.sv --macros $(GRADE_SRC)/tb/macros

reset_x_netlist_1600: $(GRADE_BUILD)/src.sha256
	RESET_X_BUILD=$(GRADE_VERIF)/reset_x_netlist SCAN_SHIFT_BUILD=$(GRADE_VERIF)/scan_shift $(GRADE_MODELS_ENV) \
	  scripts/reset_x.sh --netlist $(GRADE_BUILD)/final.v --bench $(GRADE_SRC)/tests/reset_x/reset_x_tb.sv

# Routed, floorplan and clock checks with the grade's settings
# The floorplan check reads the placed scan netlist, where utilization is measured.
layout_checks_1600: check_floorplan_1600
	$(GRADE_MAKE) check_routed clock_report

check_floorplan_1600: grade_src_1600
	$(GRADE_MAKE) check_floorplan

# Failing endpoints by unit and cause and the timing-error hops of a layout
# at 625 ps in every mode, $(1) DEF, $(2) parasitics, or placement for wires
# estimated from a placed layout, and $(3) folder
define grade_timing
	@test "$(2)" = placement -o -s "$(2)" || { echo "grade_timing: no parasitics $(2)"; exit 1; }
	@mkdir -p $(3)
	@for mode in $(MODES); do \
	  FLOW_SETUP=$(SETUP) GRADE_DEF=$(1) GRADE_SPEF=$(2) GRADE_SDC=$(GRADE_SDC_DIR)/$$mode.sdc GRADE_MODE=$$mode \
	    GRADE_OUT=$(3) openroad -no_init -no_splash -exit -threads $(THREADS) scripts/grade_timing.tcl \
	    > $(3)/$$mode.log 2>&1 || { tail -5 $(3)/$$mode.log; exit 1; }; \
	  grep '^grade_timing: [a-z]* [a-z]* at' $(3)/$$mode.log; \
	done
	$(PYTHON) scripts/grade_classes.py $(3)
endef

# Release 1.2's routed layout re-timed with the grade's constraints
# The parasitics are those that its routed check writes.
retime_1600: $(LOCK_BUILD)/final.def
	$(call grade_timing,$(LOCK_BUILD)/final.def,$(LOCK_BUILD)/final.spef,build/1600_start)

# The grade's routed layout, with the parasitics of its routed check
hops_1600: grade_src_1600
	$(call grade_timing,$(GRADE_BUILD)/final.def,$(GRADE_BUILD)/final.spef,$(GRADE_BUILD)/paths)

# Hot spots of the grade from its sign-off run, by the plan's rule
ir_hotspots_1600: grade_src_1600
	$(MAKE) ir_hotspots IR_DEF=$(GRADE_BUILD)/final.def IR_SIGNOFF=$(GRADE_SIGNOFF_RUN) \
	  IR_SOURCES=$(GRADE_BUILD)/power_sources.toml HOTSPOT_OUT=$(GRADE_BUILD)/ir_hotspots

# Hand-off views of the grade, with mk/handoff.mk run on $(GRADE_BUILD)
# The virus activity comes from the copy's testbench at 625 ps. The grade
# has no hot-spot fixes of its own, since its grid and clock spreading are
# the 1.4 GHz grade's, so its maps come from its own sign-off run alone.
GRADE_VIRUS_INPUTS = $(GRADE_BUILD)/final.v scripts/virus_activity.sh scripts/scan_shift.sh $(GRADE_SRC)/tb/bayeux_tce_tb.sv \
                     $(sort $(wildcard $(GRADE_SRC)/tb/macros/*.v $(GRADE_SRC)/tests/cases/virus/*)) \
                     $(sort $(wildcard tools/activity*)) tools/saif_window.py
GRADE_HANDOFF_ENV = VIRUS_BENCH=$(GRADE_SRC)/tb/bayeux_tce_tb.sv VIRUS_MACROS=$(GRADE_SRC)/tb/macros VIRUS_CASE_ROOT=$(GRADE_SRC) \
                    $(GRADE_MODELS_ENV) SCAN_SHIFT_BUILD=$(GRADE_VERIF)/scan_shift
handoff_1600: $(GRADE_DESIGN)
	@test -d $(GRADE_SRC)/tests/cases/virus || { echo "handoff_1600: no $(GRADE_SRC)/tests/cases/virus, run make flow_1600"; exit 1; }
	$(GRADE_HANDOFF_ENV) $(GRADE_MAKE) HANDOFF=$(GRADE_HANDOFF) SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) \
	  IR_AFTER_RUN=$(GRADE_SIGNOFF_RUN) HANDOFF_IR_RUNS=after HANDOFF_IR_CHECK="--ir-after $(GRADE_SIGNOFF_RUN) --ir-after-only" \
	  VIRUS_PERIOD_NS=$(GRADE_PERIOD_NS) INPUTS_handoff_virus='$(GRADE_VIRUS_INPUTS)' handoff

# The shipping layouts against their released checksums
# The file also keeps the checksums of the older layouts, which their own
# targets compare.
RELEASED_DEFS = $(REV_C_BUILD)/final.def $(GRADE_C_BUILD)/final.def
released_def:
	@rows=$$(grep -c -F $(RELEASED_DEFS:%=-e '%') signoff/released_def.sha256); \
	  test "$$rows" = 2 || { echo "released_def: $$rows rows for the two shipping layouts, not 2"; exit 1; }
	grep -F $(RELEASED_DEFS:%=-e '%') signoff/released_def.sha256 | sha256sum -c

# Grade checks of release 1.3's RTL, outside CI since release 1.8
ci-1600_function: model_test_1600 bench_1600 idle_rules_1600 reset_x_1600

# The grade's whole test, outside CI: its function checks, sign-off's lock,
# design and bench checks, and its flow with the layout checks
# Sign-off's mutants of the grade take about 3 minutes and are left to its
# sign-off.
test_1600: ci-1600_function
	$(MAKE) signoff_bench_1600 GRADE_BENCH_CHECKS=lock,design,bench
	$(MAKE) flow_1600
	$(MAKE) early_1600 layout_checks_1600 hops_1600 equivalence_1600 scan_shift_1600 reset_x_netlist_1600

endif
