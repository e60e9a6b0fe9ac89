# 1.6 GHz grade on revision C's source

GRADE_C_BUILD   ?= build/1600_rev_c
GRADE_C_SRC     := $(GRADE_C_BUILD)/src
GRADE_C_LOGS    := $(GRADE_C_BUILD)/logs
GRADE_C_STAMPS  := $(GRADE_C_BUILD)/stamps
GRADE_C_PATCHES ?= speed_grade/1600_rev_c

# The grade's layout is built by a make of its own with BUILD=$(GRADE_C_BUILD),
# which reads this file too, so the rules below stand only in the other makes.
ifneq ($(abspath $(BUILD)),$(abspath $(GRADE_C_BUILD)))

.PHONY: flow_1600_rev_c grade_src_1600_rev_c synth_1600_rev_c place_1600_rev_c cts_1600_rev_c global_route_1600_rev_c

# Make of the grade's layout, on its copy of the sources
GRADE_C_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_C_BUILD) SPEED_GRADE=1600 REVISION=c_1600 \
               SDC_MODE_DIR=$(GRADE_SDC_DIR) SDC_READ_DIRS="$(SDC_READ_DIRS) $(abspath constraints)" \
               FLOW_SDC=$(GRADE_SDC_DIR)/func.sdc SYNTH_EFFORT=$(SYNTH_EFFORT_1600) THREADS=$(THREADS) \
               RTL_FILES='$$(sort $$(wildcard $(GRADE_C_SRC)/rtl/*.v))' RTL_INCLUDES=$(GRADE_C_SRC)/rtl

# Copy revision C's assembled source, then apply release 1.3's grade patches
# and the grade's own after them
# The cases are generated again from the grade's model, and the copy's file
# list and hashes are the stage's output.
GRADE_C_PATCH_FILES = $(GRADE_PATCH_FILES) $(sort $(wildcard $(GRADE_C_PATCHES)/*.patch))
GRADE_C_INPUTS_src = $(REV_C_BUILD)/src.sha256 $(GRADE_C_PATCH_FILES) mk/grade_1600_rev_c.mk
$(GRADE_C_STAMPS)/src.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(GRADE_C_INPUTS_src) | cut -c1-64; echo '$(GRADE_C_PATCH_FILES)'; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "1600_rev_c src: inputs changed"; fi
$(GRADE_C_STAMPS)/src.sha: $(GRADE_C_INPUTS_src)

$(GRADE_C_BUILD)/src.sha256: $(GRADE_C_STAMPS)/src.sha
	@mkdir -p $(GRADE_C_LOGS)
	rm -rf $(GRADE_C_SRC) $(GRADE_C_LOGS)/src.log
	cp -a $(REV_C_SRC) $(GRADE_C_SRC)
	@for patch in $(abspath $(GRADE_C_PATCH_FILES)); do \
	  echo "1600_rev_c src: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(GRADE_C_SRC) -i $$patch \
	    >> $(GRADE_C_LOGS)/src.log 2>&1 || { echo "1600_rev_c src: $$patch does not apply, see $(GRADE_C_LOGS)/src.log"; exit 1; }; \
	done
	@cd $(GRADE_C_SRC) && ls rtl/*.v | LC_ALL=C sort > $(abspath $(GRADE_C_LOGS))/rtl_files.txt
	@$(PYTHON) -c 'import json, sys; listed = sorted(json.load(open(sys.argv[1]))["files"]); found = open(sys.argv[2]).read().split(); \
	  sys.exit(0 if listed == found else "1600_rev_c src: design.json lists %s, the copy holds %s" % (listed, found))' \
	  $(GRADE_C_SRC)/design.json $(GRADE_C_LOGS)/rtl_files.txt
	rm -rf $(GRADE_C_SRC)/tests/cases
	@echo "1600_rev_c src: generating the cases from the grade's model"
	@cd $(GRADE_C_SRC) && $(PYTHON) model/gen_cases.py --out tests/cases > $(abspath $(GRADE_C_LOGS))/cases.log 2>&1 \
	  || { tail -3 $(GRADE_C_LOGS)/cases.log; echo "1600_rev_c src: cases failed, see $(GRADE_C_LOGS)/cases.log"; exit 1; }
	@tail -1 $(GRADE_C_LOGS)/cases.log | sed 's/^/1600_rev_c src: /'
	cd $(GRADE_C_SRC) && find . -type f | LC_ALL=C sort | xargs sha256sum > $(abspath $@).new
	@mv -f $@.new $@
	@echo "1600_rev_c src: $$(wc -l < $@) files in $(GRADE_C_SRC)"

grade_src_1600_rev_c: $(GRADE_C_BUILD)/src.sha256

# Layout of the grade, by stage
synth_1600_rev_c: grade_src_1600_rev_c
	$(GRADE_C_MAKE) synth
place_1600_rev_c: grade_src_1600_rev_c
	$(GRADE_C_MAKE) place report check_floorplan picture
cts_1600_rev_c: grade_src_1600_rev_c
	$(GRADE_C_MAKE) cts $(MODES:%=$(GRADE_C_BUILD)/reports/7_cts.%.timing.rpt)
global_route_1600_rev_c: grade_src_1600_rev_c
	$(GRADE_C_MAKE) global_route $(MODES:%=$(GRADE_C_BUILD)/reports/8_global_route.%.timing.rpt)
flow_1600_rev_c: grade_src_1600_rev_c
	$(GRADE_C_MAKE) eco route_report check_floorplan

# Worst paths into the lag cells' upper clock gates at 625 ps, after the clock
# tree and after routing, with propagated clocks
# GATE_STAGES=7_cts judges the clock tree alone, before any route.
GATE_STAGES ?= 7_cts eco
.PHONY: gate_paths_1600_rev_c
gate_paths_1600_rev_c:
	@mkdir -p $(GRADE_C_BUILD)/reports
	@for stage in $(GATE_STAGES); do \
	  test -s $(GRADE_C_BUILD)/$$stage.odb || { echo "gate_paths: FAIL, no $(GRADE_C_BUILD)/$$stage.odb"; exit 1; }; \
	  FLOW_BUILD=$(GRADE_C_BUILD) SPEED_GRADE=1600 REVISION=c_1600 GATE_STAGE=$$stage GATE_SDC=$(GRADE_SDC_DIR)/func.sdc \
	    $(call run_pnr,scripts/gate_paths.tcl,$(GRADE_C_BUILD)/logs/gate_paths_$$stage.log) \
	    || { grep -h "gate_paths:\|ERROR" $(GRADE_C_BUILD)/logs/gate_paths_$$stage.log | tail -3; exit 1; }; \
	  grep -h "^gate_paths:" $(GRADE_C_BUILD)/logs/gate_paths_$$stage.log | sed "s/^gate_paths:/gate_paths: $$stage/"; \
	done | tee $(GRADE_C_BUILD)/reports/gate_paths.txt
	@! grep -q "FAIL" $(GRADE_C_BUILD)/reports/gate_paths.txt

clean_1600_rev_c:
	rm -rf $(GRADE_C_BUILD)

endif
