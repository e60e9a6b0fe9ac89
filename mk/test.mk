# Tests and checks

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: test test_released check_lags model_test cases_check bench signoff_bench early
.PHONY: netlist_checks equivalence scan_shift reset_x reset_x_netlist coverage

# Everything that CI runs: the RTL checks of the base and of both shipping
# copies, the directed tests of the bus answers and scan rules, and revision
# C, the 1.4 GHz layout that ships
# The patched sources, their design descriptions and the SRAM views are made
# first, so that no two makes write them at once. The checks then run as make
# jobs side by side, each after the layout that it reads. The grade's layout
# on revision C (make test_1600_rev_c) is left out, and make signoff builds
# it. The layouts and copies of releases 1.2 to 1.6 (make test_released,
# test_rev_b, test_1600 and ci-ted_mute) are outside CI since release 1.9.
CI_JOBS ?= 6
test:
	$(MAKE) lock_irq_src ted_mute_src rev_c_src grade_src_1600_rev_c $(SRAM_LIBS) $(REV_C_DESIGN) $(GRADE_C_DESIGN)
	$(MAKE) -j$(CI_JOBS) --output-sync=target ci-function ci-layout
	@echo "test: all passed"

# The RTL's own checks, then those of revision C's and the grade's copies,
# one after another, the grade's at 625 ps, then the directed tests, each of
# which must also fail on release 1.6's RTL
.PHONY: ci-function ci-layout ci-directed
ci-function:
	$(MAKE) -j1 check_lags model_test cases_check bench idle_rules signoff_bench coverage
	$(MAKE) -j1 ci-rev_c_function
	$(MAKE) -j1 ci-1600_rev_c_function
	$(MAKE) -j1 ci-directed
ci-directed: bist_access bist_access_bad scan_rules scan_rules_bad

# Revision C's flow, then its checks, each a job after what it reads
# The routed check and the clock report write the parasitics that the hops
# read, the routed check the spare list of the hand-off, and the scan shift
# the cell models that the reset simulation and the virus run read. The
# hand-off views, their bad case and the chip-level check of the timing
# models follow.
CI_LAYOUT_JOBS = ci-rev_c_early ci-rev_c_hops ci-rev_c_equivalence ci-rev_c_spares ci-rev_c_views
.PHONY: ci-rev_c_flow ci-rev_c_routed ci-rev_c_netlist $(CI_LAYOUT_JOBS)
ci-layout: $(CI_LAYOUT_JOBS)
ci-rev_c_flow:
	$(MAKE) flow_rev_c
ci-rev_c_early: ci-rev_c_flow
	$(MAKE) early_rev_c
ci-rev_c_routed: ci-rev_c_flow
	$(MAKE) -j1 layout_checks_rev_c
ci-rev_c_hops: ci-rev_c_routed
	$(MAKE) hops_rev_c
ci-rev_c_netlist: ci-rev_c_flow
	$(MAKE) scan_shift_rev_c
	$(MAKE) reset_x_netlist_rev_c
ci-rev_c_equivalence: ci-rev_c_flow
	$(MAKE) equivalence_rev_c
ci-rev_c_spares: ci-rev_c_flow
	$(MAKE) spare_bad_rev_c
ci-rev_c_views: ci-rev_c_routed ci-rev_c_netlist
	$(MAKE) handoff_views_rev_c

# Revision B's flow and checks, the mute's layout on it and the
# trunk-spacing change on that, outside CI
# The mask comparison writes the list of masks, and the hand-off views, their
# bad case and the model check are made for the trunk-spacing change.
REV_B_LAYOUT_JOBS = ci-rev_b_early ci-rev_b_hops ci-rev_b_netlist ci-rev_b_equivalence \
                    ci-ted_mute_wiring ci-ted_mute_equivalence ci-ted_mute_netlist ci-ted_mute_frozen \
                    ci-trunk_fix_views ci-trunk_fix_wiring ci-trunk_fix_equivalence ci-trunk_fix_frozen
.PHONY: ci-rev_b_flow ci-rev_b_routed ci-ted_mute_build ci-trunk_fix_build ci-trunk_fix_routed ci-trunk_fix_netlist
.PHONY: $(REV_B_LAYOUT_JOBS) test_rev_b
test_rev_b:
	$(MAKE) lock_irq_src ted_mute_src $(SRAM_LIBS) $(REV_B_DESIGN) $(TED_MUTE_DESIGN)
	$(MAKE) -j$(CI_JOBS) --output-sync=target ci-rev_b_function ci-ted_mute_function $(REV_B_LAYOUT_JOBS)
	@echo "test_rev_b: all passed"
ci-rev_b_flow:
	$(MAKE) flow_rev_b
ci-rev_b_early: ci-rev_b_flow
	$(MAKE) early_rev_b
ci-rev_b_routed: ci-rev_b_flow
	$(MAKE) -j1 layout_checks_rev_b
ci-rev_b_hops: ci-rev_b_routed
	$(MAKE) hops_rev_b
ci-rev_b_netlist: ci-rev_b_flow
	$(MAKE) scan_shift_rev_b
	$(MAKE) reset_x_netlist_rev_b
ci-rev_b_equivalence: ci-rev_b_flow
	$(MAKE) equivalence_rev_b
ci-ted_mute_build: ci-rev_b_flow
	$(MAKE) ted_mute
ci-ted_mute_wiring: ci-ted_mute_build
	$(MAKE) clock_wiring_ted_mute masks_ted_mute trunk_spacing_bad_ted_mute
ci-ted_mute_equivalence: ci-ted_mute_build
	$(MAKE) equivalence_ted_mute
ci-ted_mute_netlist: ci-ted_mute_build
	$(MAKE) scan_shift_ted_mute
	$(MAKE) reset_x_netlist_ted_mute
ci-ted_mute_frozen: ci-ted_mute_build
	$(MAKE) frozen_ted_mute
ci-trunk_fix_build: ci-ted_mute_build
	$(MAKE) trunk_fix
ci-trunk_fix_routed: ci-trunk_fix_build
	$(MAKE) check_routed_trunk_fix check_floorplan_trunk_fix
ci-trunk_fix_netlist: ci-trunk_fix_build
	$(MAKE) scan_shift_trunk_fix
	$(MAKE) reset_x_netlist_trunk_fix
ci-trunk_fix_views: ci-trunk_fix_routed ci-trunk_fix_netlist ci-trunk_fix_wiring
	$(MAKE) handoff_views_trunk_fix
ci-trunk_fix_wiring: ci-trunk_fix_build
	$(MAKE) clock_wiring_trunk_fix masks_trunk_fix trunk_spacing_trunk_fix trunk_spacing_bad_trunk_fix
ci-trunk_fix_equivalence: ci-trunk_fix_build
	$(MAKE) equivalence_trunk_fix
ci-trunk_fix_frozen: ci-trunk_fix_build
	$(MAKE) frozen_trunk_fix

# Release 1.2's base and lock-loss ECO layouts with their checks, outside CI
test_released: flow early ci-flow netlist_checks gds handoff_views ci-lock_irq

# Parameter rule before synthesis
check_lags:
	$(PYTHON) scripts/check_lags.py $(DESIGN_PARAMS)
$(BUILD)/1_synth/$(DESIGN).v: | check_lags

# Reference model self-checks
model_test:
	$(PYTHON) -m pytest -q model/test_model.py

# Committed cases equal a fresh generation
cases_check:
	rm -rf build/cases_check
	$(PYTHON) model/gen_cases.py --out build/cases_check
	diff -r -q tests/cases build/cases_check
	@echo "cases_check: committed cases equal a fresh generation"

# Testbench on the RTL, all runs
bench:
	scripts/run_bench.sh

# Sign-off's lock, design, bench and mutant checks
signoff_bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff_bench

# Sign-off's early checks on the legal placement
early: $(BUILD)/6_legal_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/6_legal_place.def --out build/signoff_early

# Early static IR estimate on the legal placement
.PHONY: ir_early
ir_early: $(BUILD)/6_legal_place.odb scripts/ir_estimate.tcl
	@mkdir -p build/ir
	FLOW_SETUP=$(SETUP) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS) \
	  scripts/ir_estimate.tcl 2>&1 | tee build/ir/ir_estimate.log | grep "^ir:"
	@grep -q "^ir: within" build/ir/ir_estimate.log

# Checks of the final netlist: equivalence with scan held off, a pattern
# through every chain, and no unknown output after reset
netlist_checks: equivalence scan_shift reset_x reset_x_netlist

equivalence: $(BUILD)/final.def
	scripts/equivalence.sh --netlist $(BUILD)/final.v

scan_shift: $(BUILD)/final.def
	scripts/scan_shift.sh --netlist $(BUILD)/final.v

reset_x:
	RESET_X_BUILD=build/verif/reset_x scripts/reset_x.sh

reset_x_netlist: $(BUILD)/final.def
	RESET_X_BUILD=build/verif/reset_x_netlist scripts/reset_x.sh --netlist $(BUILD)/final.v

# Sign-off's line and branch coverage over every bench run
coverage:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only coverage --out build/signoff_coverage

# Idle rules of the plan that only internal signals show, on the RTL
.PHONY: idle_rules
idle_rules:
	BENCH_BUILD=build/tb_idle BENCH_EXTRA=tests/idle_rules/tce_idle_rules.sv scripts/run_bench.sh
	@grep -h "idle rules" build/tb_idle/logs/*.log | sed 's/^- /    /'
