# Layout revision B of the 1.4 GHz grade, with spare cells

REV_B_BUILD   ?= build/rev_b
REV_B_PATCHES ?= rev_b
REV_B_SRC     := $(REV_B_BUILD)/src
REV_B_LOGS    := $(REV_B_BUILD)/logs
REV_B_STAMPS  := $(REV_B_BUILD)/stamps

# Revision B's layout is built by a make of its own with BUILD=$(REV_B_BUILD),
# which reads this file too, so the rules below stand only in the make of the
# base.
ifneq ($(abspath $(BUILD)),$(abspath $(REV_B_BUILD)))

.PHONY: flow_rev_b rev_b_src synth_rev_b place_rev_b global_route_rev_b

# Make of revision B's layout, on its copy of the sources
REV_B_MAKE = $(MAKE) --no-print-directory BUILD=$(REV_B_BUILD) REVISION=b THREADS=$(THREADS) \
             RTL_FILES='$$(sort $$(wildcard $(REV_B_SRC)/rtl/*.v))' RTL_INCLUDES=$(REV_B_SRC)/rtl

# Copy the ECO's patched sources and apply revision B's patches after them
# The model is the ECO's, so the copy keeps its cases. The copy's file list
# and hashes are the stage's output, as for the ECO.
REV_B_PATCH_FILES = $(sort $(wildcard $(REV_B_PATCHES)/*.patch))
REV_B_INPUTS_src = $(LOCK_BUILD)/src.sha256 $(REV_B_PATCH_FILES) mk/rev_b.mk
$(REV_B_STAMPS)/src.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(REV_B_INPUTS_src) | cut -c1-64; echo '$(REV_B_PATCH_FILES)'; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "rev_b src: inputs changed"; fi
$(REV_B_STAMPS)/src.sha: $(REV_B_INPUTS_src)

$(REV_B_BUILD)/src.sha256: $(REV_B_STAMPS)/src.sha
	@mkdir -p $(REV_B_LOGS)
	rm -rf $(REV_B_SRC)
	cp -a $(LOCK_SRC) $(REV_B_SRC)
	@for patch in $(abspath $(REV_B_PATCH_FILES)); do \
	  echo "rev_b src: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(REV_B_SRC) -i $$patch \
	    >> $(REV_B_LOGS)/src.log 2>&1 || { echo "rev_b src: $$patch does not apply, see $(REV_B_LOGS)/src.log"; exit 1; }; \
	done
	cd $(REV_B_SRC) && find . -type f | LC_ALL=C sort | xargs sha256sum > $(abspath $@).new
	@mv -f $@.new $@
	@echo "rev_b src: $$(wc -l < $@) files in $(REV_B_SRC)"

rev_b_src: $(REV_B_BUILD)/src.sha256

# Layout of revision B, by stage
synth_rev_b: rev_b_src
	$(REV_B_MAKE) synth
place_rev_b: rev_b_src
	$(REV_B_MAKE) place report check_floorplan picture
global_route_rev_b: rev_b_src
	$(REV_B_MAKE) global_route $(MODES:%=$(REV_B_BUILD)/reports/8_global_route.%.timing.rpt)
flow_rev_b: rev_b_src
	$(REV_B_MAKE) eco route_report check_floorplan

endif
