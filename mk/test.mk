# Tests and checks

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: test test_rev_b test_released check_lags model_test cases_check bench signoff_bench early
.PHONY: netlist_checks equivalence scan_shift reset_x reset_x_netlist coverage

# Everything that CI runs: revision B, the 1.4 GHz layout, then the mute of
# release 1.5 as a metal change on it, which ships, and beside them the
# mute's function checks and the 1.6 GHz grade's RTL checks
# Every make reads the patched sources and the SRAM views, which are made
# first so that two makes never write them at once. The background log is
# printed once both have ended. The grade's layout (make test_1600) and
# release 1.2's base and ECO layouts (make test_released) are left out, since
# a third full flow beside revision B's took CI to about an hour; make signoff
# rebuilds all three for the checksum comparison.
test:
	$(MAKE) lock_irq_src ted_mute_src grade_src_1600 $(SRAM_LIBS)
	@mkdir -p build
	@{ $(MAKE) ci-ted_mute_function && $(MAKE) ci-1600_function; } > build/ci-function.log 2>&1 & function=$$!; \
	  $(MAKE) test_rev_b && $(MAKE) ci-ted_mute_layout; revision=$$?; \
	  wait $$function; status=$$?; \
	  sed 's/^/ci-function: /' build/ci-function.log; \
	  echo "test: revision B and release 1.5 exit status $$revision, mute and grade function exit status $$status"; \
	  test $$revision -eq 0 -a $$status -eq 0

# The RTL's own checks, then revision B's flow and checks (mk/rev_b_signoff.mk)
test_rev_b: check_lags model_test cases_check bench idle_rules signoff_bench coverage ci-rev_b handoff_views_rev_b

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
