# Bayeux-TCE build

DESIGN    := bayeux_tce
BUILD     ?= build/flow
LIB_BUILD := build/lib
LOGS      := $(BUILD)/logs
STAMPS    := $(BUILD)/stamps
THREADS   ?= 8

# IR fixes of the grid and clock tree, IR_FIXES=0 for the layout from before them
IR_FIXES  ?= 1

# Free sites on each side of a clock buffer, 0 for none
CLOCK_PADDING ?= 2

include tools/tools.mk

FLOW_HOME  ?= /opt/orfs/flow
PLATFORM   := $(FLOW_HOME)/platforms/asap7
SETUP      := flow/$(DESIGN)/setup.tcl
FLOW_LIB   := $(sort $(wildcard flow/lib/*.tcl))

# Speed grade, empty for the 1.4 GHz grade, whose settings and mode SDC
# stand apart (mk/grade_1600.mk)
SPEED_GRADE  ?=
SDC_MODE_DIR ?= constraints
ifneq ($(SPEED_GRADE),)
FLOW_LIB += flow/$(DESIGN)/grade_$(SPEED_GRADE).tcl
endif

# Layout revision, empty for the released layouts, whose settings stand apart
# (mk/rev_b.mk)
REVISION ?=
ifneq ($(REVISION),)
FLOW_LIB += flow/$(DESIGN)/rev_$(REVISION).tcl
endif
SRAMS      := fakeram7_256x32 fakeram_256x64
SRAM_LIBS  := $(SRAMS:%=$(LIB_BUILD)/%.lib)

# Design sources
RTL_FILES     ?= $(sort $(wildcard rtl/*.v))
RTL_INCLUDES  ?= rtl
DESIGN_PARAMS ?= LAGS=96

# Constraints by mode, of which the functional one drives synthesis and placement
MODES    := func shift mbist
sdc_for   = $(SDC_MODE_DIR)/$(1).sdc
FLOW_SDC ?= $(call sdc_for,func)
SDC_FILES := $(sort $(wildcard constraints/*.sdc constraints/*.tcl $(SDC_MODE_DIR)/*.sdc))
SDC_READ_DIRS ?= /opt/signoff

# Keep Python's byte code out of the source folders, whose content the
# copies' stamps hash while checks run side by side
export PYTHONDONTWRITEBYTECODE = 1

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
export IR_FIXES
export CLOCK_PADDING
export SPEED_GRADE
export REVISION

.PHONY: flow synth floorplan place picture report check_floorplan clean FORCE
.PHONY: cts global_route detail_route route eco gds route_report check_routed clock_report signoff signoff_base ci-flow
.DELETE_ON_ERROR:

flow: place report check_floorplan picture

synth: $(BUILD)/1_synth/$(DESIGN).v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/6_legal_place.odb
picture: $(BUILD)/picture.png
report: $(MODES:%=$(BUILD)/reports/6_legal_place.%.timing.rpt)

# The final views come from the ECO on the routed database, since routed hold
# at the fast corner comes within 1 ps of zero without it. ECO=0 takes them
# from the filled route instead.
ifeq ($(ECO),0)
FINAL_FROM := 10_fill
else
FINAL_FROM := eco
endif
ROUTE_STAGES = 7_cts 8_global_route 9_detail_route $(FINAL_FROM)

cts: $(BUILD)/7_cts.odb
global_route: $(BUILD)/8_global_route.odb
detail_route: $(BUILD)/9_detail_route.odb
route: $(BUILD)/final.gds route_report
eco: $(BUILD)/final.gds route_report
gds: $(BUILD)/final.gds
route_report: $(foreach stage,$(ROUTE_STAGES),$(MODES:%=$(BUILD)/reports/$(stage).%.timing.rpt))


# Stage stamps hold the hashes of a stage's inputs and settings, and change
# only when that content does, so a stage is redone for content, not dates.
# Each make writes its own temporary file, because makes that run side by
# side compute the same stamps.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(INPUTS_$*) | cut -c1-64; echo '$(SETTINGS_$*) $(TOOL_VERSIONS)'; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$*: inputs changed"; fi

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
INPUTS_synth = $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(SETUP) $(SRAM_LIBS) $(filter flow/$(DESIGN)/grade_% flow/$(DESIGN)/rev_%,$(FLOW_LIB))
SETTINGS_synth = $(SYNTH_CMD) $(DESIGN_PARAMS) $(SYNTH_EFFORT) $(FLOW_SDC) grade=$(SPEED_GRADE)$(if $(REVISION), revision=$(REVISION))
$(STAMPS)/synth.sha: $(INPUTS_synth)
$(BUILD)/1_synth/$(DESIGN).v: $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	$(call stage,synth,SYNTH_OUT=$(@D) SYNTH_SDC=$(FLOW_SDC) RTL_FILES="$(RTL_FILES)" $(call run_synth,$(LOGS)/synth.log))
	@grep -h "FLOW-040" $(LOGS)/synth.log || true

# Floorplan, scan swap, global placement, scan stitch and legal placement
SETTINGS_floorplan = $(PNR_CMD) $(PNR_OPTIONS) ir_fixes=$(IR_FIXES) clock_padding=$(CLOCK_PADDING) grade=$(SPEED_GRADE)$(if $(REVISION), revision=$(REVISION))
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

# Clock trees and repair, global and detailed route, fill
SETTINGS_cts = $(SETTINGS_floorplan)
SETTINGS_global_route = $(SETTINGS_floorplan)
SETTINGS_detail_route = $(SETTINGS_floorplan)
SETTINGS_fill = $(SETTINGS_floorplan)
SETTINGS_eco = $(SETTINGS_floorplan)
SETTINGS_final = $(SETTINGS_floorplan) $(FINAL_FROM)
INPUTS_cts = $(BUILD)/6_legal_place.odb flow/stages/cts.tcl flow/$(DESIGN)/clock.tcl flow/$(DESIGN)/repair.tcl \
             $(SETUP) $(FLOW_LIB) $(SDC_FILES) $(PNR_HOOKS)
INPUTS_global_route = $(BUILD)/7_cts.odb flow/stages/global_route.tcl $(SETUP) $(FLOW_LIB) $(SDC_FILES) $(PNR_HOOKS)
INPUTS_detail_route = $(BUILD)/8_global_route.odb flow/stages/detail_route.tcl $(SETUP) $(FLOW_LIB) $(SDC_FILES) $(PNR_HOOKS)
INPUTS_fill = $(BUILD)/9_detail_route.odb flow/stages/fill.tcl $(SETUP) $(FLOW_LIB) $(SDC_FILES) $(PNR_HOOKS)
INPUTS_eco = $(BUILD)/10_fill.odb flow/stages/eco.tcl $(SETUP) $(FLOW_LIB) $(SDC_FILES) $(PNR_HOOKS)
INPUTS_final = $(BUILD)/$(FINAL_FROM).odb flow/stages/final.tcl $(SETUP) $(FLOW_LIB) $(PNR_HOOKS)

$(STAMPS)/cts.sha: $(INPUTS_cts)
$(STAMPS)/global_route.sha: $(INPUTS_global_route)
$(STAMPS)/detail_route.sha: $(INPUTS_detail_route)
$(STAMPS)/fill.sha: $(INPUTS_fill)
$(STAMPS)/eco.sha: $(INPUTS_eco)
$(STAMPS)/final.sha: $(INPUTS_final)

$(BUILD)/7_cts.odb: $(STAMPS)/cts.sha
	$(call stage,cts,$(call run_pnr,flow/stages/cts.tcl,$(LOGS)/cts.log))
$(BUILD)/8_global_route.odb: $(STAMPS)/global_route.sha
	$(call stage,global_route,$(call run_pnr,flow/stages/global_route.tcl,$(LOGS)/global_route.log))
$(BUILD)/9_detail_route.odb: $(STAMPS)/detail_route.sha
	$(call stage,detail_route,$(call run_pnr,flow/stages/detail_route.tcl,$(LOGS)/detail_route.log))
$(BUILD)/10_fill.odb: $(STAMPS)/fill.sha
	$(call stage,fill,$(call run_pnr,flow/stages/fill.tcl,$(LOGS)/fill.log))
$(BUILD)/eco.odb: $(STAMPS)/eco.sha
	$(call stage,eco,$(call run_pnr,flow/stages/eco.tcl,$(LOGS)/eco.log))

# Final database, DEF and netlist, then the GDS merged from the cells' own
# Each view is written before any extraction.
$(BUILD)/final.def: $(STAMPS)/final.sha
	$(call stage,final,FINAL_FROM=$(FINAL_FROM) $(call run_pnr,flow/stages/final.tcl,$(LOGS)/final.log))
$(BUILD)/final.odb $(BUILD)/final.v: $(BUILD)/final.def
$(BUILD)/final.gds: $(BUILD)/final.def flow/stages/gds.py
	$(call stage,gds,klayout -zz -rd def=$(BUILD)/final.def -rd gds=$@ -r flow/stages/gds.py > $(LOGS)/gds.log 2>&1)

# Timing of each stage in each mode
define mode_report
SETTINGS_report_$(1)_$(2) = $$(SETTINGS_floorplan)
INPUTS_report_$(1)_$(2) = $(BUILD)/$(1).odb flow/stages/report.tcl $(SETUP) $(FLOW_LIB) $(SDC_FILES) $(call sdc_for,$(2)) $(PNR_HOOKS)
$(STAMPS)/report_$(1)_$(2).sha: $$(INPUTS_report_$(1)_$(2))
$(BUILD)/reports/$(1).$(2).timing.rpt: $(STAMPS)/report_$(1)_$(2).sha
	$$(call stage,report_$(1)_$(2),REPORT_STAGE=$(1) REPORT_MODE=$(2) REPORT_SDC=$(call sdc_for,$(2)) $$(call run_pnr,flow/stages/report.tcl,$(LOGS)/report_$(1)_$(2).log))
	@grep -h "^clock" $$@
endef
$(foreach stage,6_legal_place $(ROUTE_STAGES),$(foreach mode,$(MODES),$(eval $(call mode_report,$(stage),$(mode)))))

# Floorplan and scan targets on the legal placement
check_floorplan: $(BUILD)/6_legal_place.odb
	CHECK_DEF=$(BUILD)/6_legal_place.def openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

# Routed checks, on the ECO's layout where it ran
check_routed: $(BUILD)/final.def
	CHECK_DEF=$(BUILD)/final.def CHECK_DRC=$(BUILD)/reports/$(FINAL_FROM).drc.rpt SIGNOFF_PENDING=signoff/pending \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_routed.tcl 2>&1 \
	  | tee $(LOGS)/check_routed.log | grep -v "^\\[INFO\\|^\\[WARN"
	@tail -1 $(LOGS)/check_routed.log | grep -q "all passed"

# Clock skew and insertion at every corner
clock_report: $(BUILD)/final.def
	@mkdir -p $(BUILD)/reports
	CLOCK_DEF=$(BUILD)/final.def openroad -no_init -no_splash -exit -threads $(THREADS) scripts/clock_report.tcl \
	  > $(LOGS)/clock_report.log 2>&1 || { tail -5 $(LOGS)/clock_report.log; exit 1; }
	@sed -n '/^clock report/,$$p' $(LOGS)/clock_report.log | tee $(BUILD)/reports/clock_report.txt

# Commands and Python modules of the sign-off and the hand-off
# They are looked up before the first stage, so that a missing one stops the
# run in seconds and not after an hour.
SIGNOFF_COMMANDS = make git tclsh bc gzip sha256sum patch verilator openroad klayout $(SIGNOFF) $(TEAM_TOOL_COMMANDS)
SIGNOFF_MODULES = numpy matplotlib PIL
CHECK_FOR ?= $(or $(MAKECMDGOALS),check_tools)
.PHONY: check_tools
check_tools:
	@scripts/check_tools.sh --target "$(CHECK_FOR)" --python $(PYTHON) \
	  --commands "$(SIGNOFF_COMMANDS)" --modules "$(SIGNOFF_MODULES)"

# Whole sign-off of the release from a clean build, outside CI
# Layout revision C and the 1.6 GHz grade on it, the two layouts that ship,
# are rebuilt side by side, their DEFs must equal the released ones, and each
# is judged with its project checks, the IR hot spots of its sign-off run and
# its hand-off with the chip-level check of its timing models
# (mk/rev_c_signoff.mk, mk/grade_1600_rev_c_signoff.mk).
# The layouts of releases 1.0 to 1.6 and their ECOs keep their own targets,
# outside this sign-off since release 1.9.
signoff:
	$(MAKE) check_tools CHECK_FOR=signoff
	$(MAKE) clean clean_rev_c clean_1600_rev_c clean_1600_rev_c_signoff
	$(MAKE) rev_c_src grade_src_1600_rev_c $(SRAM_LIBS)
	$(MAKE) -j2 --output-sync=target flow_rev_c flow_1600_rev_c
	$(MAKE) released_def
	$(MAKE) judge_rev_c
	$(MAKE) judge_1600_rev_c

# Whole sign-off of the base layout from a clean build, with the project's own
# checks, the IR hot spots at sign-off's corner and the hand-off views
signoff_base:
	$(MAKE) check_tools CHECK_FOR=signoff_base
	$(MAKE) clean
	$(MAKE) eco check_routed check_floorplan clock_report netlist_checks idle_rules
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) ir_hotspots IR_SIGNOFF=build/signoff/$(DESIGN)
	$(MAKE) handoff IR_AFTER_RUN=build/signoff/$(DESIGN)

# CI's flow at full size through detailed routing, with the layout checks
ci-flow: check_routed check_floorplan early

# Layout pictures, placed and routed
$(BUILD)/picture.png: $(BUILD)/6_legal_place.odb flow/stages/picture.tcl
	PICTURE_DEF=$(BUILD)/6_legal_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/stages/picture.tcl > $(LOGS)/picture.log 2>&1

.PHONY: routed_picture
routed_picture: $(BUILD)/routed.png
$(BUILD)/routed.png: $(BUILD)/final.def flow/stages/picture.tcl
	PICTURE_DEF=$(BUILD)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/stages/picture.tcl > $(LOGS)/routed_picture.log 2>&1

clean:
	rm -rf $(BUILD) $(LIB_BUILD)

FORCE:

include mk/test.mk
include mk/handoff.mk
include mk/ir.mk
include mk/lock_irq.mk
include mk/lock_irq_signoff.mk
include mk/grade_1600.mk
include mk/grade_1600_signoff.mk
include mk/rev_b.mk
include mk/rev_b_signoff.mk
include mk/bist_entry.mk
include mk/ted_mute.mk
include mk/reset_sweep.mk
include mk/trunk_fix.mk
include mk/model_check.mk
include mk/rev_c.mk
include mk/rev_c_signoff.mk
include mk/grade_1600_rev_c.mk
include mk/grade_1600_rev_c_signoff.mk
include mk/lag_cell.mk
include mk/virus_candidates.mk
include mk/power_kinds.mk
include mk/bist_access.mk
include mk/scan_rules.mk
