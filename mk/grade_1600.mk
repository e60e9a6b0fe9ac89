# 1.6 GHz speed grade

GRADE_BUILD   ?= build/1600
GRADE_PATCHES ?= speed_grade/1600
GRADE_SRC     := $(GRADE_BUILD)/src
GRADE_LOGS    := $(GRADE_BUILD)/logs
GRADE_STAMPS  := $(GRADE_BUILD)/stamps
GRADE_SDC_DIR := constraints/1600

# The grade's layout is built by a make of its own with BUILD=$(GRADE_BUILD),
# which reads this file too, so the rules below stand only in the make of the
# base.
ifneq ($(abspath $(BUILD)),$(abspath $(GRADE_BUILD)))

.PHONY: flow_1600 grade_src_1600 synth_1600 place_1600 global_route_1600 reports_1600 clean_1600

# Make of the grade's layout, on its copy of the sources
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) SPEED_GRADE=1600 SDC_MODE_DIR=$(GRADE_SDC_DIR) \
             SDC_READ_DIRS="$(SDC_READ_DIRS) $(abspath constraints)" FLOW_SDC=$(GRADE_SDC_DIR)/func.sdc SYNTH_EFFORT=$(SYNTH_EFFORT_1600) \
             THREADS=$(THREADS) RTL_FILES='$$(sort $$(wildcard $(GRADE_SRC)/rtl/*.v))' RTL_INCLUDES=$(GRADE_SRC)/rtl

# Copy the ECO's patched sources, apply the grade's patches after them and
# generate the cases again from the grade's model
# The copy's file list and hashes are the stage's output, as for the ECO.
GRADE_PATCH_FILES = $(sort $(wildcard $(GRADE_PATCHES)/*.patch))
GRADE_INPUTS_src = $(LOCK_BUILD)/src.sha256 $(GRADE_PATCH_FILES) mk/grade_1600.mk
$(GRADE_STAMPS)/src.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(GRADE_INPUTS_src) | cut -c1-64; echo '$(GRADE_PATCH_FILES)'; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "1600 src: inputs changed"; fi
$(GRADE_STAMPS)/src.sha: $(GRADE_INPUTS_src)

$(GRADE_BUILD)/src.sha256: $(GRADE_STAMPS)/src.sha
	@mkdir -p $(GRADE_LOGS)
	rm -rf $(GRADE_SRC)
	cp -a $(LOCK_SRC) $(GRADE_SRC)
	@for patch in $(abspath $(GRADE_PATCH_FILES)); do \
	  echo "1600 src: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(GRADE_SRC) -i $$patch \
	    >> $(GRADE_LOGS)/src.log 2>&1 || { echo "1600 src: $$patch does not apply, see $(GRADE_LOGS)/src.log"; exit 1; }; \
	done
	@echo "1600 src: generating the cases from the grade's model"
	rm -rf $(GRADE_SRC)/tests/cases
	(cd $(GRADE_SRC) && $(PYTHON) model/gen_cases.py --out tests/cases) > $(GRADE_LOGS)/cases.log 2>&1 \
	  || { tail -5 $(GRADE_LOGS)/cases.log; echo "1600 src: case generation failed"; exit 1; }
	cd $(GRADE_SRC) && find . -type f | LC_ALL=C sort | xargs sha256sum > $(abspath $@).new
	@mv -f $@.new $@
	@echo "1600 src: $$(wc -l < $@) files in $(GRADE_SRC)"

grade_src_1600: $(GRADE_BUILD)/src.sha256

# Layout of the grade, by stage
synth_1600: grade_src_1600
	$(GRADE_MAKE) synth
place_1600: grade_src_1600
	$(GRADE_MAKE) place report check_floorplan picture
global_route_1600: grade_src_1600
	$(GRADE_MAKE) global_route $(MODES:%=$(GRADE_BUILD)/reports/8_global_route.%.timing.rpt)
flow_1600: grade_src_1600
	$(GRADE_MAKE) eco route_report check_floorplan

clean_1600:
	rm -rf $(GRADE_BUILD) $(GRADE_HANDOFF) $(GRADE_SIGNOFF_RUN) build/signoff_bench_1600 build/signoff_early_1600

endif
