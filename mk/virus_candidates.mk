# Virus candidates on each layout, each through sign-off's power and IR checks

VIRUS_FOLDER     ?= build/virus
VIRUS_CANDIDATES ?= flip random alternate borrow borrow_flip alternate411 carry calibration
VIRUS_REVISIONS  ?= rev_c trunk_fix
VIRUS_JOBS       ?= 4

# Source copy of each revision
# Revision B ships as release 1.6, so its candidates run on that layout. Its
# copy takes revision C's virus patch, which adds stimuli and changes nothing
# else.
VIRUS_SRC_rev_c     = $(REV_C_SRC)
VIRUS_SRC_trunk_fix = $(TED_MUTE_SRC)
VIRUS_PATCH_rev_c     =
VIRUS_PATCH_trunk_fix = rev_c/virus.patch
VIRUS_STAMP_rev_c     = $(REV_C_BUILD)/src.sha256
VIRUS_STAMP_trunk_fix = $(TED_MUTE_BUILD)/src.sha256

# The 1.6 GHz grade's layouts, release 1.3's and the one on revision C, at 625 ps
# Release 1.3's copy takes revision C's virus patch as revision B's does.
VIRUS_SRC_1600        = $(GRADE_SRC)
VIRUS_SRC_1600_rev_c  = $(GRADE_C_SRC)
VIRUS_PATCH_1600      = rev_c/virus.patch
VIRUS_PATCH_1600_rev_c =
VIRUS_STAMP_1600      = $(GRADE_BUILD)/src.sha256
VIRUS_STAMP_1600_rev_c = $(GRADE_C_BUILD)/src.sha256
VIRUS_DESIGN_1600      = --period-ns $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC_DIR)/func.sdc
VIRUS_DESIGN_1600_rev_c = $(VIRUS_DESIGN_1600)
VIRUS_LIMITS_1600      = signoff/$(DESIGN)_1600.limits.toml
VIRUS_LIMITS_1600_rev_c = $(VIRUS_LIMITS_1600)

.PHONY: virus_candidates virus_table

# Candidate $(2) on revision $(1)
define virus_candidate
$(VIRUS_FOLDER)/$(1)/$(2)/design.json: $(VIRUS_STAMP_$(1)) $(VIRUS_PATCH_$(1)) scripts/patched_design.py mk/virus_candidates.mk
	rm -rf $(VIRUS_FOLDER)/$(1)/$(2)/src
	@mkdir -p $(VIRUS_FOLDER)/$(1)/$(2)
	cp -a $(VIRUS_SRC_$(1)) $(VIRUS_FOLDER)/$(1)/$(2)/src
	$(if $(VIRUS_PATCH_$(1)),patch -p1 --batch --forward --no-backup-if-mismatch -d $(VIRUS_FOLDER)/$(1)/$(2)/src \
	  -i $(abspath $(VIRUS_PATCH_$(1))) > $(VIRUS_FOLDER)/$(1)/$(2)/patch.log)
	rm -rf $(VIRUS_FOLDER)/$(1)/$(2)/src/tests/cases/virus
	cd $(VIRUS_FOLDER)/$(1)/$(2)/src && $(PYTHON) model/gen_cases.py virus --virus $(2) --out tests/cases
	$(PYTHON) scripts/patched_design.py $(VIRUS_FOLDER)/$(1)/$(2)/src \
	  --define 'CASE_ROOT="$(VIRUS_FOLDER)/$(1)/$(2)/src/tests/cases/"' $(VIRUS_DESIGN_$(1)) --out $$@

$(VIRUS_FOLDER)/$(1)/$(2)/run/report.json: $(VIRUS_FOLDER)/$(1)/$(2)/design.json $(VIRUS_FOLDER)/$(1)/$(2)/signoff.toml
	$(SIGNOFF) run $(VIRUS_FOLDER)/$(1)/$(2)/signoff.toml --only power,ir \
	  --out $(VIRUS_FOLDER)/$(1)/$(2)/run > $(VIRUS_FOLDER)/$(1)/$(2)/run.log 2>&1; \
	  tail -1 $(VIRUS_FOLDER)/$(1)/$(2)/run.log | sed 's|^|virus $(1) $(2): |'
	@test -s $$@

# The candidate's configuration names its own description and SRAM models,
# so that a rebuild of the revision's sources during the run changes nothing.
$(VIRUS_FOLDER)/$(1)/$(2)/signoff.toml: signoff/$(DESIGN)_$(1).toml $(VIRUS_FOLDER)/$(1)/$(2)/design.json mk/virus_candidates.mk
	sed -e 's|^design = ".*"$$$$|design = "$(VIRUS_FOLDER)/$(1)/$(2)/design.json"|' \
	  -e '/^\[vars\]$$$$/,/^\[/{/^design = /d}' \
	  -e 's|$(VIRUS_SRC_$(1))/tb/macros/|$(VIRUS_FOLDER)/$(1)/$(2)/src/tb/macros/|' $$< > $$@.new
	@grep -q '^design = "$(VIRUS_FOLDER)/$(1)/$(2)/design.json"$$$$' $$@.new \
	  || { echo "virus: $$< has no design line to set"; exit 1; }
	@test "$$$$(grep -c '$(VIRUS_FOLDER)/$(1)/$(2)/src/tb/macros/' $$@.new)" = 2 \
	  || { echo "virus: $$< does not name the two SRAM models in $(VIRUS_SRC_$(1))"; exit 1; }
	@mv -f $$@.new $$@

$(VIRUS_FOLDER)/$(1)/$(2)/units/unit_power.txt: $(VIRUS_FOLDER)/$(1)/$(2)/run/report.json scripts/unit_power.py
	$(PYTHON) scripts/unit_power.py $(VIRUS_FOLDER)/$(1)/$(2)/run --out $(VIRUS_FOLDER)/$(1)/$(2)/units \
	  --limits $(or $(VIRUS_LIMITS_$(1)),signoff/$(DESIGN).limits.toml) \
	  > $(VIRUS_FOLDER)/$(1)/$(2)/units.log 2>&1 || { tail -3 $(VIRUS_FOLDER)/$(1)/$(2)/units.log; exit 1; }
endef
$(foreach revision,$(VIRUS_REVISIONS),$(foreach stimulus,$(VIRUS_CANDIDATES),\
  $(eval $(call virus_candidate,$(revision),$(stimulus)))))

VIRUS_UNITS = $(foreach revision,$(VIRUS_REVISIONS),$(foreach stimulus,$(VIRUS_CANDIDATES),\
                $(VIRUS_FOLDER)/$(revision)/$(stimulus)/units/unit_power.txt))

# Every candidate on every revision, a few runs side by side
virus_candidates:
	$(MAKE) $(foreach revision,$(VIRUS_REVISIONS),$(VIRUS_STAMP_$(revision)))
	$(MAKE) -j$(VIRUS_JOBS) --output-sync=target $(VIRUS_UNITS)
	$(MAKE) virus_table

virus_table: scripts/virus_table.py
	$(PYTHON) scripts/virus_table.py --folder $(VIRUS_FOLDER) --revisions $(VIRUS_REVISIONS) --stimuli $(VIRUS_CANDIDATES) \
	  --out $(VIRUS_FOLDER)/virus_table
