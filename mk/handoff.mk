# Hand-off views

HANDOFF ?= build/handoff
HANDOFF_WORK := $(BUILD)/handoff
PYTHON ?= python3

HANDOFF_FROM := $(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final.gds
HANDOFF_CORNERS := slow fast
HANDOFF_CORNER_slow := ss
HANDOFF_CORNER_fast := ff
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef .v \
                   $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) $(MODES:%=_%.sdc))

.PHONY: handoff handoff_routed

handoff: $(HANDOFF_VIEWS)
	$(PYTHON) scripts/check_handoff.py $(HANDOFF) $(DESIGN)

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

# Layout and netlist
INPUTS_handoff_gds = $(BUILD)/final.gds
INPUTS_handoff_netlist = $(BUILD)/final.v
$(eval $(call handoff_stamp,handoff_gds))
$(eval $(call handoff_stamp,handoff_netlist))

$(HANDOFF)/$(DESIGN).gds: $(STAMPS)/handoff_gds.sha
	@mkdir -p $(@D)
	cp $(BUILD)/final.gds $@
$(HANDOFF)/$(DESIGN).v: $(STAMPS)/handoff_netlist.sha
	@mkdir -p $(@D)
	cp $(BUILD)/final.v $@

# Abstract
INPUTS_handoff_lef = $(BUILD)/final.odb flow/stages/handoff_lef.tcl $(SETUP) $(FLOW_LIB) $(PNR_HOOKS) $(SRAM_LIBS)
$(eval $(call handoff_stamp,handoff_lef))

$(HANDOFF)/$(DESIGN).lef: $(STAMPS)/handoff_lef.sha
	@mkdir -p $(@D)
	$(call stage,handoff_lef,HANDOFF_OUT=$@ $(call run_pnr,flow/stages/handoff_lef.tcl,$(LOGS)/handoff_lef.log))

# Constraints of each mode
define handoff_sdc
INPUTS_handoff_sdc_$(1) = $(BUILD)/final.odb flow/stages/handoff_sdc.tcl $(SETUP) $(FLOW_LIB) $(SDC_FILES) $(PNR_HOOKS) $(SRAM_LIBS)
$$(eval $$(call handoff_stamp,handoff_sdc_$(1)))
$(HANDOFF)/$(DESIGN)_$(1).sdc: $(STAMPS)/handoff_sdc_$(1).sha
	@mkdir -p $$(@D)
	$$(call stage,handoff_sdc_$(1),HANDOFF_MODE=$(1) HANDOFF_SDC=$(call sdc_for,$(1)) HANDOFF_OUT=$$@ $$(call run_pnr,flow/stages/handoff_sdc.tcl,$(LOGS)/handoff_sdc_$(1).log))
endef
$(foreach mode,$(MODES),$(eval $(call handoff_sdc,$(mode))))

# Functional constraints of the timing models, without input drivers
# A driving cell would be counted into the model's arcs, where the chip's own
# driver belongs.
$(HANDOFF_WORK)/$(DESIGN)_func_model.sdc: $(HANDOFF)/$(DESIGN)_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Parasitics and timing model of each corner
define handoff_corner
INPUTS_handoff_spef_$(1) = $(BUILD)/final.odb flow/stages/handoff_spef.tcl $(PLATFORM)/rcx_patterns.rules \
                           $(SETUP) $(FLOW_LIB) $(PNR_HOOKS) $(SRAM_LIBS)
INPUTS_handoff_lib_$(1) = $(BUILD)/final.odb flow/stages/handoff_lib.tcl $(HANDOFF)/$(DESIGN)_$(1).spef \
                          $(HANDOFF_WORK)/$(DESIGN)_func_model.sdc $(SETUP) $(FLOW_LIB) $(PNR_HOOKS) $(SRAM_LIBS)
$$(eval $$(call handoff_stamp,handoff_spef_$(1)))
$$(eval $$(call handoff_stamp,handoff_lib_$(1)))
$(HANDOFF)/$(DESIGN)_$(1).spef: $(STAMPS)/handoff_spef_$(1).sha
	@mkdir -p $$(@D)
	$$(call stage,handoff_spef_$(1),HANDOFF_CORNER=$(HANDOFF_CORNER_$(1)) HANDOFF_OUT=$$@ $$(call run_pnr,flow/stages/handoff_spef.tcl,$(LOGS)/handoff_spef_$(1).log))
handoff_lib_env_$(1) = HANDOFF_CORNER=$(HANDOFF_CORNER_$(1)) HANDOFF_VIEW=$(1) HANDOFF_SPEF=$(HANDOFF)/$(DESIGN)_$(1).spef \
                       HANDOFF_SDC=$(HANDOFF_WORK)/$(DESIGN)_func_model.sdc
$(HANDOFF)/$(DESIGN)_$(1).lib: $(STAMPS)/handoff_lib_$(1).sha
	$$(call stage,handoff_lib_$(1),$$(handoff_lib_env_$(1)) HANDOFF_OUT=$$@ $$(call run_pnr,flow/stages/handoff_lib.tcl,$(LOGS)/handoff_lib_$(1).log))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))
