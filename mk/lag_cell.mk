# Lag cell test of layout revision C

LAG_CELL_BUILD   ?= build/lag_cell
LAG_CELL_RTL     ?= rev_c/rtl/tce_lag_cell.v
LAG_CELL_BENCH   := tests/lag_cell/lag_cell_tb.sv
LAG_CELL_VECTORS := $(LAG_CELL_BUILD)/lag_cell_vectors.txt
LAG_CELL_SEED    ?= 1
PYTHON           ?= python3

# Load constants of the bad copies, each of which must fail
# The copies are made from LAG_CELL_BAD_RTL, which must hold the load constant.
# Point it at revision C's cell where the cell under test has none.
LAG_CELL_BAD_RTL    ?= $(LAG_CELL_RTL)
LAG_CELL_LOAD_WIDTH := 11
LAG_CELL_GOOD_LOAD  := 600
LAG_CELL_BAD_LOADS  ?= 601 400

.PHONY: lag_cell_vectors lag_cell_test lag_cell_test_bad

# Write the vectors and expected sums from the reference model
lag_cell_vectors:
	@mkdir -p $(LAG_CELL_BUILD)
	$(PYTHON) tests/lag_cell/lag_cell_vectors.py --seed $(LAG_CELL_SEED) --out $(LAG_CELL_VECTORS)

# Run the testbench on a cell, $(1) cell source and $(2) work folder
# The status is left in $(2)/status, so that the caller judges the run.
define lag_cell_run
	@mkdir -p $(2)
	@{ echo $(1); echo rtl/tce_clock_gate.v; echo tb/macros/icg_cell.v; echo $(LAG_CELL_BENCH); } > $(2)/files.f
	@echo "lag_cell: simulating $(1), log $(2)/sim.log"
	@start=$$(date +%s); status=0; \
	  $(MAKE) -s --no-print-directory -f tools/sim.mk sim-rtl SIM_FILELIST=$(2)/files.f SIM_TOP=lag_cell_tb \
	    SIM_SEED=$(LAG_CELL_SEED) SIM_LOG=$(2)/sim.log SIM_CACHE=$(2)/cache SIM_PLUSARGS=+vectors=$(LAG_CELL_VECTORS) \
	    2> $(2)/make.log || status=$$?; \
	  echo $$status > $(2)/status; \
	  echo "lag_cell: simulator finished in $$(( $$(date +%s) - start )) s with status $$status"
endef

# Test the cell, revision C's unless LAG_CELL_RTL names another
lag_cell_test: lag_cell_vectors
	$(call lag_cell_run,$(LAG_CELL_RTL),$(LAG_CELL_BUILD)/good)
	@test -f $(LAG_CELL_BUILD)/good/sim.log || { echo "lag_cell_test: FAIL, the simulator wrote no log"; exit 1; }
	@grep '^lag_cell: ' $(LAG_CELL_BUILD)/good/sim.log
	@if [ "$$(cat $(LAG_CELL_BUILD)/good/status)" != 0 ] || ! grep -q '^LAG_CELL PASS$$' $(LAG_CELL_BUILD)/good/sim.log; then \
	  grep -q '^LAG_CELL ' $(LAG_CELL_BUILD)/good/sim.log || tail -n 5 $(LAG_CELL_BUILD)/good/sim.log; \
	  echo "lag_cell_test: FAIL, see $(LAG_CELL_BUILD)/good/sim.log"; exit 1; \
	fi
	@echo "lag_cell_test: PASS"

# Copy the cell with another load constant and see the test fail on it
# A bad copy passes this target only by failing on a mismatch, because a
# copy that does not build or run would fail for any testbench. The run's
# closing count is restated, so that no failed count stands in this target's
# output. The copy is made again on every run, so that it always follows
# LAG_CELL_BAD_RTL.
define lag_cell_bad
.PHONY: lag_cell_test_bad_$(1)
lag_cell_test_bad_$(1): lag_cell_vectors
	@mkdir -p $(LAG_CELL_BUILD)/bad_$(1)
	@grep -q "$(LAG_CELL_LOAD_WIDTH)'h$(LAG_CELL_GOOD_LOAD)" $(LAG_CELL_BAD_RTL) || { echo "lag_cell_test_bad: FAIL, no $(LAG_CELL_LOAD_WIDTH)'h$(LAG_CELL_GOOD_LOAD) in $(LAG_CELL_BAD_RTL), set LAG_CELL_BAD_RTL to a cell that loads it"; exit 1; }
	sed "s/$(LAG_CELL_LOAD_WIDTH)'h$(LAG_CELL_GOOD_LOAD)/$(LAG_CELL_LOAD_WIDTH)'h$(1)/" $(LAG_CELL_BAD_RTL) > $(LAG_CELL_BUILD)/bad_$(1)/tce_lag_cell.v.new
	@grep -q "$(LAG_CELL_LOAD_WIDTH)'h$(1)" $(LAG_CELL_BUILD)/bad_$(1)/tce_lag_cell.v.new || { echo "lag_cell_test_bad: FAIL, the copy has no $(LAG_CELL_LOAD_WIDTH)'h$(1)"; exit 1; }
	@mv -f $(LAG_CELL_BUILD)/bad_$(1)/tce_lag_cell.v.new $(LAG_CELL_BUILD)/bad_$(1)/tce_lag_cell.v
	$$(call lag_cell_run,$(LAG_CELL_BUILD)/bad_$(1)/tce_lag_cell.v,$(LAG_CELL_BUILD)/bad_$(1))
	@log=$(LAG_CELL_BUILD)/bad_$(1)/sim.log; \
	  if [ "$$$$(cat $(LAG_CELL_BUILD)/bad_$(1)/status)" = 0 ] || grep -q '^LAG_CELL PASS$$$$' $$$$log; then \
	    echo "lag_cell_test_bad: FAIL, the test passed the cell loaded with $(LAG_CELL_LOAD_WIDTH)'h$(1)"; exit 1; \
	  fi; \
	  if ! grep -q 'lag_cell: mismatch' $$$$log; then \
	    tail -n 5 $$$$log; echo "lag_cell_test_bad: FAIL, the cell loaded with $(LAG_CELL_LOAD_WIDTH)'h$(1) failed without a mismatch"; exit 1; \
	  fi; \
	  grep -o 'lag_cell: mismatch.*' $$$$log | head -n 3 | sed 's/^lag_cell:/lag_cell_test_bad:/'; \
	  failed=$$$$(sed -n 's/^lag_cell: [0-9]* passed, \([0-9]*\) failed$$$$/\1/p' $$$$log); \
	  echo "lag_cell_test_bad: the test fails on the cell loaded with $(LAG_CELL_LOAD_WIDTH)'h$(1), $$$${failed:-?} of its items with mismatches"
endef
$(foreach load,$(LAG_CELL_BAD_LOADS),$(eval $(call lag_cell_bad,$(load))))

lag_cell_test_bad: $(LAG_CELL_BAD_LOADS:%=lag_cell_test_bad_%)
