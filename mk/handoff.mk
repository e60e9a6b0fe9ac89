# Hand-off views

HANDOFF ?= build/handoff
HANDOFF_WORK := $(BUILD)/handoff
PYTHON ?= python3

HANDOFF_FROM := $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds
HANDOFF_CORNERS := slow fast
HANDOFF_CORNER_slow := ss
HANDOFF_CORNER_fast := ff

# Timing model of each mode and corner, the functional ones under their released names
handoff_model = $(if $(filter func,$(1)),$(2),$(1)_$(2))
HANDOFF_MODELS := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model,$(mode),$(corner))))

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef .v .odb .def _virus.saif _virus.txt \
                   $(HANDOFF_MODELS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) $(MODES:%=_%.sdc))

# Spare-cell list of a layout with spares, which its routed check writes
HANDOFF_SPARES ?=
ifneq ($(HANDOFF_SPARES),)
HANDOFF_VIEWS += $(HANDOFF)/$(DESIGN)_spares.tsv
endif

# GDS layers that a metal change altered, the masks to cut again
HANDOFF_MASKS ?=
ifneq ($(HANDOFF_MASKS),)
HANDOFF_VIEWS += $(HANDOFF)/$(DESIGN)_masks.tsv
endif

# IR maps and voltage tables of both rails, before and after the hot-spot fixes
IR_BEFORE_RUN ?= build/ir_before
IR_AFTER_RUN ?= build/ir_after
IR_BEFORE_BUILD ?= build/flow_before
HANDOFF_IR_RUNS ?= before after
HANDOFF_IR_CHECK ?= --ir-before $(IR_BEFORE_RUN) --ir-after $(IR_AFTER_RUN)
HANDOFF_IR_RUN_before = $(IR_BEFORE_RUN)
HANDOFF_IR_RUN_after = $(IR_AFTER_RUN)
HANDOFF_IR_VIEWS := $(foreach run,$(HANDOFF_IR_RUNS),$(foreach rail,VDD VSS,\
                      $(HANDOFF)/$(DESIGN)_ir_$(run)_$(rail).png $(HANDOFF)/$(DESIGN)_ir_$(run)_$(rail).voltage.csv.gz))

HANDOFF_CHECK_OPTIONS = $(DESIGN) --build $(BUILD) $(if $(HANDOFF_SPARES),--spares) $(if $(HANDOFF_MASKS),--masks)
HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py $(HANDOFF) $(HANDOFF_CHECK_OPTIONS)
HANDOFF_RUN_INFO = $(PYTHON) scripts/check_handoff.py --run-info

.PHONY: handoff handoff_views handoff_routed handoff_check_bad

# Every view, with the IR maps from two sign-off power and IR runs
handoff: check_tools $(HANDOFF_VIEWS) $(HANDOFF_IR_VIEWS)
	$(call handoff_manifest,$(HANDOFF_VIEWS) $(HANDOFF_IR_VIEWS))
	$(HANDOFF_CHECK) $(HANDOFF_IR_CHECK)

# The views that need no sign-off run, as CI builds them
handoff_views: $(HANDOFF_VIEWS)
	$(call handoff_manifest,$(HANDOFF_VIEWS))
	$(HANDOFF_CHECK) --without-ir

# The check seen failing on the views with a shift model at SS that lacks the
# setup arc of scan_in[0]
# The copy links every other view and lists the changed model's own checksum
# in its manifest, so that the arc check alone must fail.
HANDOFF_BAD := $(HANDOFF_WORK)/bad_models
HANDOFF_BAD_MODEL := $(DESIGN)_shift_slow.lib
handoff_check_bad: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	ln -s $(abspath $(filter-out %/$(HANDOFF_BAD_MODEL),$(HANDOFF_VIEWS))) $(HANDOFF_BAD)/
	awk 'inside && group == "" && /^ *timing\(\) \{/ { group = $$0; level = 1; next } \
	  group != "" { group = group "\n" $$0; level += gsub(/\{/, "{") - gsub(/\}/, "}"); \
	    if (level == 0) { if (!dropped && group ~ /timing_type : setup_rising;/) dropped = 1; else print group; group = "" } next } \
	  inside { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) inside = 0 } \
	  /pin\("scan_in\[0\]"\) \{/ { inside = 1; depth = 1 } \
	  { print } \
	  END { exit !dropped }' $(HANDOFF)/$(HANDOFF_BAD_MODEL) > $(HANDOFF_BAD)/$(HANDOFF_BAD_MODEL)
	awk -F'\t' -v OFS='\t' -v sum=$$(sha256sum < $(HANDOFF_BAD)/$(HANDOFF_BAD_MODEL) | cut -c1-64) \
	  '$$1 == "$(HANDOFF_BAD_MODEL)" { $$2 = sum } { print }' $(HANDOFF)/MANIFEST.tsv > $(HANDOFF_BAD)/MANIFEST.tsv
	@if $(PYTHON) scripts/check_handoff.py $(HANDOFF_BAD) $(HANDOFF_CHECK_OPTIONS) --without-ir > $(HANDOFF_BAD)/check.log 2>&1; then \
	  echo "handoff_check_bad: FAIL, the check passed a shift model without the setup arc of scan_in[0]"; exit 1; \
	fi
	@grep -e '^FAIL' -e 'cannot run' $(HANDOFF_BAD)/check.log | sed 's/^/handoff_check_bad: /'
	@test "$$(grep -c -e '^FAIL' -e 'cannot run' $(HANDOFF_BAD)/check.log)" = 1 \
	  && grep -q '^FAIL shift slow model: setup and hold on every scan_in .* (not scan_in\[0\])$$' $(HANDOFF_BAD)/check.log \
	  || { echo "handoff_check_bad: FAIL, the scan_in check was not the one failure, see $(HANDOFF_BAD)/check.log"; exit 1; }
	@echo "handoff_check_bad: the check fails a shift model without the setup arc of scan_in[0]"

# Stop early when the block has not been routed
handoff_routed:
	@for file in $(HANDOFF_FROM); do \
	  test -s $$file || { echo "handoff: $$file missing, route the block first (make route or make eco)"; exit 1; }; \
	done

# Hash a view's inputs with the stage stamps
# The routed files are hashed but are no prerequisites, so a hand-off never
# reruns the flow. The flow's own stamps also hold the thread count and the
# ECO choice, and a different value of either would redo every stage.
define handoff_stamp
SETTINGS_$(1) = $$(PNR_CMD)
$(STAMPS)/$(1).sha: $(filter-out $(HANDOFF_FROM),$(INPUTS_$(1))) | handoff_routed
endef

# Commit, work tree and run of each view, which the manifest lists
# A view without a record is made again, so that every listed view has one.
HANDOFF_RECORDS := $(HANDOFF_WORK)/records/$(subst /,_,$(HANDOFF))
handoff_unrecorded = $(if $(wildcard $(HANDOFF_RECORDS)/$(1)),,FORCE)

# Note the commit and run of a view, $(1) view and $(2) run
handoff_record = mkdir -p $(HANDOFF_RECORDS) && printf '%s\t%s\t%s\n' "$$(git rev-parse --short=12 HEAD)" \
  "$$(test -z "$$(git status --porcelain)" && echo clean || echo modified)" \
  "make $(or $(MAKECMDGOALS),handoff): $(2)" > $(HANDOFF_RECORDS)/$(notdir $(1))

# Write the manifest of the views $(1)
define handoff_manifest
	@{ echo "# Hand-off of $(DESIGN), written by make $@ (mk/handoff.mk)"; \
	  printf 'view\tsha256\tcommit\ttree\trun\n'; \
	  for view in $(notdir $(1)); do \
	    test -s $(HANDOFF_RECORDS)/$$view || { echo "handoff: no record of $$view in $(HANDOFF_RECORDS)" >&2; exit 1; }; \
	    printf '%s\t%s\t%s\n' $$view "$$(sha256sum < $(HANDOFF)/$$view | cut -c1-64)" "$$(cat $(HANDOFF_RECORDS)/$$view)"; \
	  done; } > $(HANDOFF)/MANIFEST.tsv.new
	@mv -f $(HANDOFF)/MANIFEST.tsv.new $(HANDOFF)/MANIFEST.tsv
	@echo "handoff: $(HANDOFF)/MANIFEST.tsv lists $(words $(1)) views"
endef

# Layout, routed database and netlist
INPUTS_handoff_gds = $(BUILD)/final.gds
INPUTS_handoff_odb = $(BUILD)/final.odb
INPUTS_handoff_def = $(BUILD)/final.def
INPUTS_handoff_netlist = $(BUILD)/final.v
$(eval $(call handoff_stamp,handoff_gds))
$(eval $(call handoff_stamp,handoff_odb))
$(eval $(call handoff_stamp,handoff_def))
$(eval $(call handoff_stamp,handoff_netlist))

$(HANDOFF)/$(DESIGN).gds: $(STAMPS)/handoff_gds.sha $(call handoff_unrecorded,$(DESIGN).gds)
	@mkdir -p $(@D)
	cp $(BUILD)/final.gds $@
	@$(call handoff_record,$@,copy of $(BUILD)/final.gds)
$(HANDOFF)/$(DESIGN).odb: $(STAMPS)/handoff_odb.sha $(call handoff_unrecorded,$(DESIGN).odb)
	@mkdir -p $(@D)
	cp $(BUILD)/final.odb $@
	@$(call handoff_record,$@,copy of $(BUILD)/final.odb)
$(HANDOFF)/$(DESIGN).def: $(STAMPS)/handoff_def.sha $(call handoff_unrecorded,$(DESIGN).def)
	@mkdir -p $(@D)
	cp $(BUILD)/final.def $@
	@$(call handoff_record,$@,copy of $(BUILD)/final.def)
$(HANDOFF)/$(DESIGN).v: $(STAMPS)/handoff_netlist.sha $(call handoff_unrecorded,$(DESIGN).v)
	@mkdir -p $(@D)
	cp $(BUILD)/final.v $@
	@$(call handoff_record,$@,copy of $(BUILD)/final.v)

# Spare-cell list
$(HANDOFF)/$(DESIGN)_spares.tsv: $(BUILD)/spare_list.tsv $(call handoff_unrecorded,$(DESIGN)_spares.tsv)
	@mkdir -p $(@D)
	cp $< $@
	@$(call handoff_record,$@,copy of $< from the routed check)

# Masks to cut again
$(HANDOFF)/$(DESIGN)_masks.tsv: $(BUILD)/reports/masks.tsv $(call handoff_unrecorded,$(DESIGN)_masks.tsv)
	@mkdir -p $(@D)
	cp $< $@
	@$(call handoff_record,$@,copy of $< from the mask comparison)

# Abstract
INPUTS_handoff_lef = $(BUILD)/final.odb flow/stages/handoff_lef.tcl $(SETUP) $(FLOW_LIB) $(PNR_HOOKS) $(SRAM_LIBS)
$(eval $(call handoff_stamp,handoff_lef))

$(HANDOFF)/$(DESIGN).lef: $(STAMPS)/handoff_lef.sha $(call handoff_unrecorded,$(DESIGN).lef)
	@mkdir -p $(@D)
	$(call stage,handoff_lef,HANDOFF_OUT=$@ $(call run_pnr,flow/stages/handoff_lef.tcl,$(LOGS)/handoff_lef.log))
	@$(call handoff_record,$@,flow/stages/handoff_lef.tcl on $(BUILD)/final.odb)

# Constraints of each mode
define handoff_sdc
INPUTS_handoff_sdc_$(1) = $(BUILD)/final.odb flow/stages/handoff_sdc.tcl $(SETUP) $(FLOW_LIB) $(SDC_FILES) $(PNR_HOOKS) $(SRAM_LIBS)
$$(eval $$(call handoff_stamp,handoff_sdc_$(1)))
$(HANDOFF)/$(DESIGN)_$(1).sdc: $(STAMPS)/handoff_sdc_$(1).sha $(call handoff_unrecorded,$(DESIGN)_$(1).sdc)
	@mkdir -p $$(@D)
	$$(call stage,handoff_sdc_$(1),HANDOFF_MODE=$(1) HANDOFF_SDC=$(call sdc_for,$(1)) HANDOFF_OUT=$$@ $$(call run_pnr,flow/stages/handoff_sdc.tcl,$(LOGS)/handoff_sdc_$(1).log))
	@$$(call handoff_record,$$@,flow/stages/handoff_sdc.tcl of $(call sdc_for,$(1)) on $(BUILD)/final.odb)
endef
$(foreach mode,$(MODES),$(eval $(call handoff_sdc,$(mode))))

# Constraints of each mode's timing models, without input drivers
# A driving cell would be counted into the model's arcs, where the chip's own
# driver belongs.
$(MODES:%=$(HANDOFF_WORK)/$(DESIGN)_%_model.sdc): $(HANDOFF_WORK)/$(DESIGN)_%_model.sdc: $(HANDOFF)/$(DESIGN)_%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Parasitics of each corner
define handoff_corner
INPUTS_handoff_spef_$(1) = $(BUILD)/final.odb flow/stages/handoff_spef.tcl $(PLATFORM)/rcx_patterns.rules \
                           $(SETUP) $(FLOW_LIB) $(PNR_HOOKS) $(SRAM_LIBS)
$$(eval $$(call handoff_stamp,handoff_spef_$(1)))
$(HANDOFF)/$(DESIGN)_$(1).spef: $(STAMPS)/handoff_spef_$(1).sha $(call handoff_unrecorded,$(DESIGN)_$(1).spef)
	@mkdir -p $$(@D)
	$$(call stage,handoff_spef_$(1),HANDOFF_CORNER=$(HANDOFF_CORNER_$(1)) HANDOFF_OUT=$$@ $$(call run_pnr,flow/stages/handoff_spef.tcl,$(LOGS)/handoff_spef_$(1).log))
	@$$(call handoff_record,$$@,flow/stages/handoff_spef.tcl at $(HANDOFF_CORNER_$(1)) on $(BUILD)/final.odb)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# Timing model of a mode at a corner, $(1) mode, $(2) corner and $(3) view
define handoff_lib
INPUTS_handoff_lib_$(3) = $(BUILD)/final.odb flow/stages/handoff_lib.tcl $(HANDOFF)/$(DESIGN)_$(2).spef \
                          $(HANDOFF_WORK)/$(DESIGN)_$(1)_model.sdc $(SETUP) $(FLOW_LIB) $(PNR_HOOKS) $(SRAM_LIBS)
$$(eval $$(call handoff_stamp,handoff_lib_$(3)))
handoff_lib_env_$(3) = HANDOFF_CORNER=$(HANDOFF_CORNER_$(2)) HANDOFF_VIEW=$(3) HANDOFF_SPEF=$(HANDOFF)/$(DESIGN)_$(2).spef \
                       HANDOFF_SDC=$(HANDOFF_WORK)/$(DESIGN)_$(1)_model.sdc
$(HANDOFF)/$(DESIGN)_$(3).lib: $(STAMPS)/handoff_lib_$(3).sha $(call handoff_unrecorded,$(DESIGN)_$(3).lib)
	$$(call stage,handoff_lib_$(3),$$(handoff_lib_env_$(3)) HANDOFF_OUT=$$@ $$(call run_pnr,flow/stages/handoff_lib.tcl,$(LOGS)/handoff_lib_$(3).log))
	@$$(call handoff_record,$$@,flow/stages/handoff_lib.tcl on the $(1) constraints at $(HANDOFF_CORNER_$(2)) on $(BUILD)/final.odb)
endef
$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_lib,$(mode),$(corner),$(call handoff_model,$(mode),$(corner))))))

# Switching activity of the final netlist over the virus window
VIRUS_THREADS ?= 4
VIRUS_PERIOD_NS ?= 0.714
INPUTS_handoff_virus = $(BUILD)/final.v scripts/virus_activity.sh scripts/scan_shift.sh tb/bayeux_tce_tb.sv \
                       $(sort $(wildcard tb/macros/*.v tests/cases/virus/*)) $(sort $(wildcard tools/activity*)) tools/saif_window.py
$(eval $(call handoff_stamp,handoff_virus))
SETTINGS_handoff_virus = +test=virus +period_ns=$(VIRUS_PERIOD_NS)

$(HANDOFF)/$(DESIGN)_virus.saif: $(STAMPS)/handoff_virus.sha $(call handoff_unrecorded,$(DESIGN)_virus.saif)
	VIRUS_BUILD=$(HANDOFF_WORK)/virus scripts/virus_activity.sh --netlist $(BUILD)/final.v --out $@ --threads $(VIRUS_THREADS) \
	  --period-ns $(VIRUS_PERIOD_NS)
	@$(call handoff_record,$@,scripts/virus_activity.sh on $(BUILD)/final.v)
	@$(call handoff_record,$(@:.saif=.txt),scripts/virus_activity.sh on $(BUILD)/final.v)
$(HANDOFF)/$(DESIGN)_virus.txt: $(HANDOFF)/$(DESIGN)_virus.saif

# Sign-off power and IR on the current layout
# The run is made again when its report names another DEF than the current one.
$(IR_AFTER_RUN)/report.json: FORCE | handoff_routed
	@if [ -s $@ ] && [ "$$($(HANDOFF_RUN_INFO) $(IR_AFTER_RUN) def_sha256)" = "$$(sha256sum < $(BUILD)/final.def | cut -c1-64)" ]; then \
	  echo "handoff: $(IR_AFTER_RUN) is of the current $(BUILD)/final.def"; \
	else \
	  echo "handoff: sign-off power and IR of $(BUILD) into $(IR_AFTER_RUN)"; \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG) --only power,ir -D layout=$(BUILD) --out $(IR_AFTER_RUN); \
	  test -s $(IR_AFTER_RUN)/ir/VDD.voltage.csv -a -s $(IR_AFTER_RUN)/ir/VSS.voltage.csv \
	    || { echo "handoff: no voltage tables in $(IR_AFTER_RUN)/ir"; exit 1; }; \
	fi

# Layout from before the fixes and its sign-off power and IR, made only when missing
# The flow build takes about 5 minutes on 8 threads and the sign-off run about
# 11. A failed IR check is kept, since the drop before the fixes may be over
# the limit.
ifneq ($(IR_BEFORE_RUN),$(IR_AFTER_RUN))
$(IR_BEFORE_RUN)/report.json: | handoff_routed
	$(MAKE) BUILD=$(IR_BEFORE_BUILD) IR_FIXES=0 eco
	-$(SIGNOFF) run $(SIGNOFF_CONFIG) --only power,ir -D layout=$(IR_BEFORE_BUILD) --out $(IR_BEFORE_RUN)
	@test -s $@ -a -s $(IR_BEFORE_RUN)/ir/VDD.voltage.csv -a -s $(IR_BEFORE_RUN)/ir/VSS.voltage.csv \
	  || { echo "handoff: no report or voltage tables in $(IR_BEFORE_RUN)"; exit 1; }
endif

# Map command, $(1) voltage table, $(2) rail, $(3) title, $(4) DEF, $(5) power sources and $(6) PNG
# Both runs share one scale, whose top of 21 mV lies above 3% of the supply at every corner.
HANDOFF_IR_SCALE_MV ?= 0 21
HANDOFF_IR_PICTURE = $(PYTHON) scripts/ir_picture.py $(1) --rail $(2) --scale-mv $(HANDOFF_IR_SCALE_MV) \
  --title "$(3)" --def $(4) --sources $(5) --out $(6)
HANDOFF_IR_TITLE_before = before the hot-spot fixes ($(IR_BEFORE_RUN))
HANDOFF_IR_TITLE_after = after the hot-spot fixes ($(IR_AFTER_RUN))

# Voltage table and map of each rail of a run
# The stamp holds the run's folder and report, so that another run or a new
# one redraws the maps. The after maps take their outlines and pads from the
# hand-off's own layout, which the check holds the after run to, and the
# before maps from the layout that the before run read.
define handoff_ir
INPUTS_handoff_ir_$(1) = $(HANDOFF_IR_RUN_$(1))/report.json
$$(eval $$(call handoff_stamp,handoff_ir_$(1)))
SETTINGS_handoff_ir_$(1) = $(HANDOFF_IR_RUN_$(1))
$(HANDOFF)/$(DESIGN)_ir_$(1)_%.voltage.csv.gz: $(STAMPS)/handoff_ir_$(1).sha
	@mkdir -p $$(@D)
	gzip -n -c $(HANDOFF_IR_RUN_$(1))/ir/$$*.voltage.csv > $$@
	@verdict="$$$$($(HANDOFF_RUN_INFO) $(HANDOFF_IR_RUN_$(1)) verdict)" && \
	  $$(call handoff_record,$$@,$(HANDOFF_IR_RUN_$(1))/ir/$$*.voltage.csv of sign-off $(HANDOFF_IR_RUN_$(1)) $$$$verdict)
$(HANDOFF)/$(DESIGN)_ir_$(1)_%.png: $(STAMPS)/handoff_ir_$(1).sha scripts/ir_picture.py
	@mkdir -p $$(@D)
	layout_def=$(if $(filter after,$(1)),$(BUILD)/final.def,$$$$($(HANDOFF_RUN_INFO) $(HANDOFF_IR_RUN_$(1)) def)) && \
	  $$(call HANDOFF_IR_PICTURE,$(HANDOFF_IR_RUN_$(1))/ir/$$*.voltage.csv,$$*,$(HANDOFF_IR_TITLE_$(1)),$$$$layout_def,$$$$(dirname $$$$layout_def)/power_sources.toml,$$@)
	@verdict="$$$$($(HANDOFF_RUN_INFO) $(HANDOFF_IR_RUN_$(1)) verdict)" && \
	  $$(call handoff_record,$$@,scripts/ir_picture.py of sign-off $(HANDOFF_IR_RUN_$(1)) $$$$verdict)
endef
$(foreach run,$(HANDOFF_IR_RUNS),$(eval $(call handoff_ir,$(run))))
