# Bayeux-TCE build

DESIGN    := bayeux_tce
BUILD     := build/flow
LIB_BUILD := build/lib
LOGS      := $(BUILD)/logs
STAMPS    := $(BUILD)/stamps
THREADS   ?= 8

include tools/tools.mk

FLOW_HOME  ?= /opt/orfs/flow
PLATFORM   := $(FLOW_HOME)/platforms/asap7
SETUP      := flow/$(DESIGN)/setup.tcl
FLOW_LIB   := $(sort $(wildcard flow/lib/*.tcl))
SRAMS      := fakeram7_256x32 fakeram_256x64
SRAM_LIBS  := $(SRAMS:%=$(LIB_BUILD)/%.lib)

# Design sources
RTL_FILES     ?= $(sort $(wildcard rtl/*.v))
RTL_INCLUDES  ?= rtl
DESIGN_PARAMS ?= LAGS=96

# Constraints by mode, of which the functional one drives synthesis and placement
MODES    := func shift mbist
sdc_for   = constraints/$(1).sdc
FLOW_SDC ?= $(call sdc_for,func)
SDC_FILES := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
SDC_READ_DIRS ?= /opt/signoff

export FLOW_HOME
export FLOW_SETUP   = $(SETUP)
export FLOW_BUILD   = $(BUILD)
export LIB_BUILD
export FLOW_SDC
export THREADS
export PNR_HOOKS
export DESIGN_PARAMS
export RTL_INCLUDES
export SDC_READ_DIRS
export SYNTH_EFFORT

.PHONY: flow synth floorplan place picture report check_floorplan clean FORCE
.DELETE_ON_ERROR:

flow: place report check_floorplan picture

synth: $(BUILD)/1_synth/$(DESIGN).v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/6_legal_place.odb
picture: $(BUILD)/picture.png
report: $(MODES:%=$(BUILD)/reports/6_legal_place.%.timing.rpt)

# Stage stamps hold the hashes of a stage's inputs and settings, and change
# only when that content does, so a stage is redone for content, not dates.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*) | cut -c1-64; echo '$(SETTINGS_$*) $(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$*: inputs changed"; fi

# Run a stage with its time, $(1) name and $(2) command
define stage
	@mkdir -p $(LOGS)
	@echo "$(1): running"
	@start=$$(date +%s); \
	if $(2); then \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo "$$(( $$(date +%s) - start ))" > $(LOGS)/$(1).seconds; \
	else \
	  echo "$(1): failed, see $(LOGS)/$(1).log"; exit 1; \
	fi
endef

# Strip power from the SRAM views
$(LIB_BUILD)/%.lib: $(PLATFORM)/lib/NLDM/%.lib scripts/strip_sram_lib.tcl
	tclsh scripts/strip_sram_lib.tcl $(LIB_BUILD) $<

# Synthesis
INPUTS_synth = $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(SETUP) $(SRAM_LIBS)
SETTINGS_synth = $(SYNTH_CMD) $(DESIGN_PARAMS) $(SYNTH_EFFORT)
$(STAMPS)/synth.sha: $(INPUTS_synth)
$(BUILD)/1_synth/$(DESIGN).v: $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	$(call stage,synth,SYNTH_OUT=$(@D) SYNTH_SDC=$(FLOW_SDC) RTL_FILES="$(RTL_FILES)" $(call run_synth,$(LOGS)/synth.log))
	@grep -h "FLOW-040" $(LOGS)/synth.log || true

# Floorplan, scan swap, global placement, scan stitch and legal placement
SETTINGS_floorplan = $(PNR_CMD) $(PNR_OPTIONS)
SETTINGS_scan_swap = $(SETTINGS_floorplan)
SETTINGS_global_place = $(SETTINGS_floorplan)
SETTINGS_scan_stitch = $(SETTINGS_floorplan)
SETTINGS_legal_place = $(SETTINGS_floorplan)
INPUTS_floorplan = $(BUILD)/1_synth/$(DESIGN).v flow/stages/floorplan.tcl flow/$(DESIGN)/floorplan.tcl \
                   $(SETUP) $(FLOW_LIB) $(SDC_FILES) $(PNR_HOOKS) $(SRAM_LIBS)
INPUTS_scan_swap = $(BUILD)/2_floorplan.odb flow/stages/scan_swap.tcl $(SETUP) $(FLOW_LIB) $(SDC_FILES) $(PNR_HOOKS)
INPUTS_global_place = $(BUILD)/3_scan_swap.odb flow/stages/global_place.tcl $(SETUP) $(FLOW_LIB) $(SDC_FILES) $(PNR_HOOKS)
INPUTS_scan_stitch = $(BUILD)/4_global_place.odb flow/stages/scan_stitch.tcl $(SETUP) $(FLOW_LIB) $(SDC_FILES) $(PNR_HOOKS)
INPUTS_legal_place = $(BUILD)/5_scan_stitch.odb flow/stages/legal_place.tcl $(SETUP) $(FLOW_LIB) $(SDC_FILES) $(PNR_HOOKS)

$(STAMPS)/floorplan.sha: $(INPUTS_floorplan)
$(STAMPS)/scan_swap.sha: $(INPUTS_scan_swap)
$(STAMPS)/global_place.sha: $(INPUTS_global_place)
$(STAMPS)/scan_stitch.sha: $(INPUTS_scan_stitch)
$(STAMPS)/legal_place.sha: $(INPUTS_legal_place)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call stage,floorplan,NETLIST=$(BUILD)/1_synth/$(DESIGN).v $(call run_pnr,flow/stages/floorplan.tcl,$(LOGS)/floorplan.log))
$(BUILD)/3_scan_swap.odb: $(STAMPS)/scan_swap.sha
	$(call stage,scan_swap,$(call run_pnr,flow/stages/scan_swap.tcl,$(LOGS)/scan_swap.log))
$(BUILD)/4_global_place.odb: $(STAMPS)/global_place.sha
	$(call stage,global_place,$(call run_pnr,flow/stages/global_place.tcl,$(LOGS)/global_place.log))
$(BUILD)/5_scan_stitch.odb: $(STAMPS)/scan_stitch.sha
	$(call stage,scan_stitch,$(call run_pnr,flow/stages/scan_stitch.tcl,$(LOGS)/scan_stitch.log))
$(BUILD)/6_legal_place.odb: $(STAMPS)/legal_place.sha
	$(call stage,legal_place,$(call run_pnr,flow/stages/legal_place.tcl,$(LOGS)/legal_place.log))

# Timing of the legal placement in each mode
define mode_report
SETTINGS_report_$(1) = $$(SETTINGS_floorplan)
INPUTS_report_$(1) = $(BUILD)/6_legal_place.odb flow/stages/report.tcl $(SETUP) $(FLOW_LIB) $(SDC_FILES) $(call sdc_for,$(1)) $(PNR_HOOKS)
$(STAMPS)/report_$(1).sha: $$(INPUTS_report_$(1))
$(BUILD)/reports/6_legal_place.$(1).timing.rpt: $(STAMPS)/report_$(1).sha
	$$(call stage,report_$(1),REPORT_STAGE=6_legal_place REPORT_MODE=$(1) REPORT_SDC=$(call sdc_for,$(1)) $$(call run_pnr,flow/stages/report.tcl,$(LOGS)/report_$(1).log))
	@grep -h "^clock" $$@
endef
$(foreach mode,$(MODES),$(eval $(call mode_report,$(mode))))

# Floorplan and scan targets on the legal placement
check_floorplan: $(BUILD)/6_legal_place.odb
	CHECK_DEF=$(BUILD)/6_legal_place.def openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

# Layout picture
$(BUILD)/picture.png: $(BUILD)/6_legal_place.odb flow/stages/picture.tcl
	PICTURE_DEF=$(BUILD)/6_legal_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/stages/picture.tcl > $(LOGS)/picture.log 2>&1

clean:
	rm -rf $(BUILD) $(LIB_BUILD)

FORCE:

include mk/test.mk
