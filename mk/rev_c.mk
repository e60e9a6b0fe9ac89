# Layout revision C of the 1.4 GHz grade, release 1.6's function in whole files

REV_C_BUILD  ?= build/rev_c
REV_C_SRC    := $(REV_C_BUILD)/src
REV_C_LOGS   := $(REV_C_BUILD)/logs
REV_C_STAMPS := $(REV_C_BUILD)/stamps

# Revision C's layout is built by a make of its own with BUILD=$(REV_C_BUILD),
# which reads this file too, so the rules below stand only in the other makes.
ifneq ($(abspath $(BUILD)),$(abspath $(REV_C_BUILD)))

.PHONY: flow_rev_c rev_c_src synth_rev_c place_rev_c cts_rev_c global_route_rev_c fold_equivalence_rev_c

# Make of revision C's layout, on its copy of the sources
REV_C_MAKE = $(MAKE) --no-print-directory BUILD=$(REV_C_BUILD) REVISION=c THREADS=$(THREADS) \
             RTL_FILES='$$(sort $$(wildcard $(REV_C_SRC)/rtl/*.v))' RTL_INCLUDES=$(REV_C_SRC)/rtl

# Units that revision C writes again, and its patches of the model and cases
# The model's patches change the ID value with the expectations that read it,
# and the virus stimulus, nothing else.
REV_C_RTL := $(sort $(wildcard rev_c/rtl/*.v))
REV_C_PATCH_ORDER := id virus
REV_C_PATCH_FILES = $(wildcard $(REV_C_PATCH_ORDER:%=rev_c/%.patch))

# Copy the bench, model and tests of release 1.6, with rtl/ and revision C's units as its RTL
# The copy's model gives the cases again, and its file list and hashes are the
# stage's output.
REV_C_INPUTS_src = $(TED_MUTE_BUILD)/src.sha256 $(sort $(wildcard rtl/*.v)) $(REV_C_RTL) $(REV_C_PATCH_FILES) mk/rev_c.mk
$(REV_C_STAMPS)/src.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(REV_C_INPUTS_src) | cut -c1-64; echo '$(REV_C_PATCH_FILES) $(REV_C_RTL)'; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "rev_c src: inputs changed"; fi
$(REV_C_STAMPS)/src.sha: $(REV_C_INPUTS_src)

$(REV_C_BUILD)/src.sha256: $(REV_C_STAMPS)/src.sha
	@mkdir -p $(REV_C_LOGS)
	rm -rf $(REV_C_SRC) $(REV_C_LOGS)/src.log
	cp -a $(TED_MUTE_SRC) $(REV_C_SRC)
	rm -f $(REV_C_SRC)/rtl/*.v
	cp rtl/*.v $(REV_C_SRC)/rtl/
	cp $(REV_C_RTL) $(REV_C_SRC)/rtl/
	@for patch in $(abspath $(REV_C_PATCH_FILES)); do \
	  echo "rev_c src: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(REV_C_SRC) -i $$patch \
	    >> $(REV_C_LOGS)/src.log 2>&1 || { echo "rev_c src: $$patch does not apply, see $(REV_C_LOGS)/src.log"; exit 1; }; \
	done
	@cd $(REV_C_SRC) && ls rtl/*.v | LC_ALL=C sort > $(abspath $(REV_C_LOGS))/rtl_files.txt
	@$(PYTHON) -c 'import json, sys; listed = sorted(json.load(open(sys.argv[1]))["files"]); found = open(sys.argv[2]).read().split(); \
	  sys.exit(0 if listed == found else "rev_c src: design.json lists %s, the copy holds %s" % (listed, found))' \
	  $(REV_C_SRC)/design.json $(REV_C_LOGS)/rtl_files.txt
	rm -rf $(REV_C_SRC)/tests/cases
	@echo "rev_c src: generating the cases"
	@cd $(REV_C_SRC) && $(PYTHON) model/gen_cases.py --out tests/cases > $(abspath $(REV_C_LOGS))/cases.log 2>&1 \
	  || { tail -3 $(REV_C_LOGS)/cases.log; echo "rev_c src: cases failed, see $(REV_C_LOGS)/cases.log"; exit 1; }
	@tail -1 $(REV_C_LOGS)/cases.log | sed 's/^/rev_c src: /'
	cd $(REV_C_SRC) && find . -type f | LC_ALL=C sort | xargs sha256sum > $(abspath $@).new
	@mv -f $@.new $@
	@echo "rev_c src: $$(wc -l < $@) files in $(REV_C_SRC)"

rev_c_src: $(REV_C_BUILD)/src.sha256

# Layout of revision C, by stage
synth_rev_c: rev_c_src
	$(REV_C_MAKE) synth
place_rev_c: rev_c_src
	$(REV_C_MAKE) place report check_floorplan picture
cts_rev_c: rev_c_src
	$(REV_C_MAKE) cts $(MODES:%=$(REV_C_BUILD)/reports/7_cts.%.timing.rpt)
global_route_rev_c: rev_c_src
	$(REV_C_MAKE) global_route $(MODES:%=$(REV_C_BUILD)/reports/8_global_route.%.timing.rpt)
flow_rev_c: rev_c_src
	$(REV_C_MAKE) eco route_report check_floorplan

# Worst paths into the lag cells' upper clock gates, after the clock tree and
# after routing, with propagated clocks
.PHONY: gate_paths_rev_c
gate_paths_rev_c:
	@mkdir -p $(REV_C_BUILD)/reports
	@for stage in 7_cts eco; do \
	  FLOW_BUILD=$(REV_C_BUILD) REVISION=c GATE_STAGE=$$stage GATE_SDC=$(call sdc_for,func) \
	    $(call run_pnr,scripts/gate_paths.tcl,$(REV_C_BUILD)/logs/gate_paths_$$stage.log) \
	    || { grep -h "gate_paths:\|ERROR" $(REV_C_BUILD)/logs/gate_paths_$$stage.log | tail -3; exit 1; }; \
	  grep -h "^gate_paths:" $(REV_C_BUILD)/logs/gate_paths_$$stage.log | sed "s/^gate_paths:/gate_paths: $$stage/"; \
	done | tee $(REV_C_BUILD)/reports/gate_paths.txt
	@! grep -q "FAIL" $(REV_C_BUILD)/reports/gate_paths.txt

# Equivalence of the folded units with release 1.6's patched RTL, outside
# the build and CI since release 1.9, whose units differ from release 1.6
# The proof copy takes rtl/ and the folded units, without the power change,
# and sets the version field back to 3, the one line in which the fold and
# release 1.6 may differ, so that every register and port is compared.
REV_C_FOLD       := $(REV_C_BUILD)/fold
REV_C_FOLD_UNITS := bayeux_tce.v tce_ahb_regs.v tce_ingress.v tce_version.v tce_version_bit.v
fold_equivalence_rev_c: ted_mute_src $(SRAM_LIBS)
	rm -rf $(REV_C_FOLD)/rtl
	@mkdir -p $(REV_C_FOLD)/rtl
	cp rtl/*.v $(REV_C_FOLD)/rtl/
	cp $(REV_C_FOLD_UNITS:%=rev_c/rtl/%) $(REV_C_FOLD)/rtl/
	sed -i "s/tce_version #(.VALUE(8'h04))/tce_version #(.VALUE(8'h03))/" $(REV_C_FOLD)/rtl/tce_ahb_regs.v
	@changed=$$(diff rev_c/rtl/tce_ahb_regs.v $(REV_C_FOLD)/rtl/tce_ahb_regs.v | grep -c '^[<>]'); \
	  test "$$changed" = 2 || { echo "fold_equivalence_rev_c: FAIL, the proof copy differs from the fold in $$changed lines, not one"; exit 1; }
	@cd $(REV_C_FOLD)/rtl && ls *.v | LC_ALL=C sort > ../fold_files.txt
	@cd $(TED_MUTE_SRC)/rtl && ls *.v | LC_ALL=C sort | cmp -s - $(abspath $(REV_C_FOLD))/fold_files.txt \
	  || { echo "fold_equivalence_rev_c: FAIL, the fold and release 1.6 hold different files"; exit 1; }
	$(MAKE) --no-print-directory BUILD=$(REV_C_FOLD)/flow REVISION=c THREADS=$(THREADS) \
	  RTL_FILES='$$(sort $$(wildcard $(REV_C_FOLD)/rtl/*.v))' RTL_INCLUDES=$(REV_C_FOLD)/rtl synth
	REVISION=c EQUIVALENCE_BUILD=$(REV_C_FOLD)/equivalence scripts/equivalence.sh \
	  --netlist $(REV_C_FOLD)/flow/1_synth/$(DESIGN).v --rtl $(TED_MUTE_SRC)/rtl --flow-build $(REV_C_FOLD)/flow

endif
