# Trunk spacing and east reset buffer, metal only, on release 1.5's layout

TRUNK_FIX_BUILD   ?= build/trunk_fix
TRUNK_FIX_LOGS    := $(TRUNK_FIX_BUILD)/logs
TRUNK_FIX_STAMPS  := $(TRUNK_FIX_BUILD)/stamps
TRUNK_FIX_REPORTS := $(TRUNK_FIX_BUILD)/reports
TRUNK_FIX_VERIF   := $(TRUNK_FIX_BUILD)/verif
TRUNK_FIX_SCRIPT  := flow/$(DESIGN)/eco_trunk_fix.tcl
TRUNK_FIX_RULE    ?= CTS_NDR_0
TRUNK_FIX_PNR_ENV  = FLOW_BUILD=$(TRUNK_FIX_BUILD) REVISION=b
TRUNK_FIX_SIGNOFF_CONFIG := signoff/$(DESIGN)_trunk_fix.toml
TRUNK_FIX_SIGNOFF_RUN    ?= build/signoff/$(DESIGN)-trunk_fix
TRUNK_FIX_HANDOFF        ?= build/handoff_trunk_fix

# The hand-off's make runs with BUILD=$(TRUNK_FIX_BUILD) and reads this file
# too, so the rules below stand only in the make of the base.
ifneq ($(abspath $(BUILD)),$(abspath $(TRUNK_FIX_BUILD)))

.PHONY: trunk_fix trunk_fix_base trunk_fix_reports checks_trunk_fix layout_checks_trunk_fix netlist_checks_trunk_fix
.PHONY: signoff_trunk_fix judge_trunk_fix frozen_trunk_fix check_routed_trunk_fix check_floorplan_trunk_fix
.PHONY: clock_report_trunk_fix clock_wiring_trunk_fix clock_wiring_bad_trunk_fix masks_trunk_fix masks_bad_trunk_fix
.PHONY: equivalence_trunk_fix scan_shift_trunk_fix reset_x_netlist_trunk_fix eco_paths_trunk_fix
.PHONY: trunk_spacing_trunk_fix trunk_spacing_bad_trunk_fix held_route_default_trunk_fix
.PHONY: ir_hotspots_trunk_fix handoff_trunk_fix handoff_views_trunk_fix ci-trunk_fix_layout clean_trunk_fix

# Release 1.5's layout and lists, which only make ted_mute builds
# They are hashed into the stamps but are no prerequisites, so that no target
# here starts release 1.5's flow.
TRUNK_FIX_START = $(TED_MUTE_BUILD)/final.def
TRUNK_FIX_START_FILES = $(TED_MUTE_BUILD)/final.odb $(TRUNK_FIX_START) $(TED_MUTE_BUILD)/eco_spares.tsv \
                        $(TED_MUTE_BUILD)/spare_used.tsv $(TED_MUTE_BUILD)/spare_plan.tsv \
                        $(TED_MUTE_BUILD)/eco_rewired.txt $(TED_MUTE_BUILD)/register_names.tsv

trunk_fix: $(TRUNK_FIX_BUILD)/final.gds trunk_fix_reports

# Stamps by content, the start's files by their hashes alone
$(TRUNK_FIX_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@for file in $(TRUNK_FIX_INPUTS_$*); do test -f $$file || { echo "trunk_fix $*: no $$file"; exit 1; }; done
	@for file in $(TRUNK_FIX_HASHED_$*); do test -s $$file || { echo "trunk_fix $*: no $$file"; exit 1; }; done
	@new=$@.$$$$.new; { sha256sum $(TRUNK_FIX_INPUTS_$*) $(TRUNK_FIX_HASHED_$*) | cut -c1-64; \
	  echo '$(TRUNK_FIX_SETTINGS_$*) $(TOOL_VERSIONS)'; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "trunk_fix $*: inputs changed"; fi

# Run a stage with its time, $(1) name and $(2) command
define trunk_fix_stage
	@mkdir -p $(TRUNK_FIX_LOGS)
	@echo "trunk_fix $(1): running"
	@start=$$(date +%s); \
	if $(2); then \
	  echo "trunk_fix $(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo "$$(( $$(date +%s) - start ))" > $(TRUNK_FIX_LOGS)/$(1).seconds; \
	else \
	  echo "trunk_fix $(1): failed, see $(TRUNK_FIX_LOGS)/$(1).log"; exit 1; \
	fi
endef

# Match release 1.5's rebuilt layout with its released checksum first
# A change made against any other base would not fit the shipped masks.
trunk_fix_base:
	@test -s $(TRUNK_FIX_START) || { echo "trunk_fix: no $(TRUNK_FIX_START), build it with make ted_mute"; exit 1; }
	@grep ' $(TRUNK_FIX_START)$$' signoff/released_def.sha256 | sha256sum -c --quiet \
	  || { echo "trunk_fix: $(TRUNK_FIX_START) differs from release 1.5's released checksum"; exit 1; }
	@echo "trunk_fix: $(TRUNK_FIX_START) matches release 1.5's released checksum"

# Spacing to the trunks by their rule, on the nets of the given lists
TRUNK_FIX_TECH_LEF = $(PLATFORM)/lef/$(notdir $(shell sed -n 's/^set flow(tech_lef) //p' $(SETUP)))
TRUNK_FIX_SPACING  = $(PYTHON) scripts/check_trunk_spacing.py --lef $(TRUNK_FIX_TECH_LEF) --rule $(TRUNK_FIX_RULE)

# Find the nets of release 1.5 that lie closer to a trunk than its rule
# The check fails on such a layout, so its failure is taken only with every
# pair listed and its closing count.
TRUNK_FIX_HASHED_flagged = $(TRUNK_FIX_START) $(TED_MUTE_BUILD)/eco_rewired.txt
TRUNK_FIX_INPUTS_flagged = scripts/check_trunk_spacing.py
TRUNK_FIX_SETTINGS_flagged = $(TRUNK_FIX_RULE)
$(TRUNK_FIX_STAMPS)/flagged.sha: $(TRUNK_FIX_INPUTS_flagged)
$(TRUNK_FIX_BUILD)/trunk_nets.txt: $(TRUNK_FIX_STAMPS)/flagged.sha | trunk_fix_base
	@mkdir -p $(TRUNK_FIX_REPORTS)
	$(TRUNK_FIX_SPACING) --def $(TRUNK_FIX_START) --nets $(TED_MUTE_BUILD)/eco_rewired.txt \
	  > $(TRUNK_FIX_REPORTS)/trunk_spacing_start.txt 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && ! tail -1 $(TRUNK_FIX_REPORTS)/trunk_spacing_start.txt | grep -q ' FAIL [0-9]* shape pairs of [0-9]* net pairs '; then \
	    tail -3 $(TRUNK_FIX_REPORTS)/trunk_spacing_start.txt; echo "trunk_fix: the spacing check did not run on $(TRUNK_FIX_START)"; exit 1; \
	  fi
	@sed -n 's/^check_trunk_spacing: net pair closer than the rule: [^ ]* \([^ ]*\) to .*/\1/p' \
	  $(TRUNK_FIX_REPORTS)/trunk_spacing_start.txt | sort -u > $@.new
	@grep 'net pair closer than the rule' $(TRUNK_FIX_REPORTS)/trunk_spacing_start.txt | sed 's/^check_trunk_spacing: /trunk_fix: /'
	@mv -f $@.new $@

# Take the spare buffer and rewire the east reset on a copy of release 1.5's database
TRUNK_FIX_HASHED_eco = $(TRUNK_FIX_START_FILES)
TRUNK_FIX_INPUTS_eco = $(TRUNK_FIX_BUILD)/trunk_nets.txt $(TRUNK_FIX_SCRIPT) $(SETUP) $(FLOW_LIB) flow/$(DESIGN)/rev_b.tcl $(PNR_HOOKS)
TRUNK_FIX_SETTINGS_eco = $(PNR_CMD) $(PNR_OPTIONS)
$(TRUNK_FIX_STAMPS)/eco.sha: $(TRUNK_FIX_INPUTS_eco)
$(TRUNK_FIX_BUILD)/eco_patched.def: $(TRUNK_FIX_STAMPS)/eco.sha | trunk_fix_base
	@mkdir -p $(TRUNK_FIX_REPORTS)
	cp $(TED_MUTE_BUILD)/final.odb $(TRUNK_FIX_BUILD)/base.odb
	cp $(TED_MUTE_BUILD)/spare_plan.tsv $(TED_MUTE_BUILD)/register_names.tsv $(TRUNK_FIX_BUILD)/
	$(call trunk_fix_stage,eco,$(TRUNK_FIX_PNR_ENV) ECO_SPARES=$(TED_MUTE_BUILD)/eco_spares.tsv \
	  ECO_SPARES_USED=$(TED_MUTE_BUILD)/spare_used.tsv ECO_TRUNK_NETS=$(TRUNK_FIX_BUILD)/trunk_nets.txt \
	  $(call run_pnr,$(TRUNK_FIX_SCRIPT),$(TRUNK_FIX_LOGS)/eco.log))
	@grep '^eco: ' $(TRUNK_FIX_REPORTS)/eco_trunk_fix.rpt | grep -v -e '^eco: patched' -e 'spares listed'
$(TRUNK_FIX_BUILD)/eco_nets.txt $(TRUNK_FIX_BUILD)/eco_rewired.txt $(TRUNK_FIX_BUILD)/spare_used.tsv: $(TRUNK_FIX_BUILD)/eco_patched.def

# Route the listed nets alone, every other net held and the trunks kept out by their rule
TRUNK_FIX_INPUTS_route = $(TRUNK_FIX_BUILD)/eco_patched.def $(TRUNK_FIX_BUILD)/eco_nets.txt flow/stages/eco_route_held.tcl \
                         $(SETUP) $(FLOW_LIB) flow/$(DESIGN)/rev_b.tcl $(PNR_HOOKS)
TRUNK_FIX_SETTINGS_route = $(TRUNK_FIX_SETTINGS_eco) keepout=$(TRUNK_FIX_RULE)
$(TRUNK_FIX_STAMPS)/route.sha: $(TRUNK_FIX_INPUTS_route)
$(TRUNK_FIX_BUILD)/eco_routed.def: $(TRUNK_FIX_STAMPS)/route.sha
	$(call trunk_fix_stage,route,$(TRUNK_FIX_PNR_ENV) ECO_HELD_DEF=$(TRUNK_FIX_BUILD)/eco_patched.def \
	  ECO_NETS=$(TRUNK_FIX_BUILD)/eco_nets.txt ECO_ROUTED_DEF=$(TRUNK_FIX_BUILD)/eco_scratch.def \
	  ECO_REPORT=$(TRUNK_FIX_REPORTS)/eco_route.rpt ECO_KEEPOUT_RULE=$(TRUNK_FIX_RULE) \
	  $(call run_pnr,flow/stages/eco_route_held.tcl,$(TRUNK_FIX_LOGS)/route.log))
	@grep -e '^keep-out' -e '^routed nets' -e '^violations' -e '^listed nets whose' -e '^seconds' $(TRUNK_FIX_REPORTS)/eco_route.rpt | sed 's/^/trunk_fix route: /'
	$(PYTHON) scripts/splice_def.py --base $(TRUNK_FIX_BUILD)/eco_patched.def --routed $(TRUNK_FIX_BUILD)/eco_scratch.def \
	  --nets $(TRUNK_FIX_BUILD)/eco_nets.txt --out $@.new > $(TRUNK_FIX_LOGS)/splice.log
	@tail -1 $(TRUNK_FIX_LOGS)/splice.log
	@mv -f $@.new $@

# Read the spliced layout into a database, then write the final views
TRUNK_FIX_INPUTS_import = $(TRUNK_FIX_BUILD)/eco_routed.def flow/stages/eco_import.tcl $(SETUP) $(FLOW_LIB) $(PNR_HOOKS)
TRUNK_FIX_SETTINGS_import = $(TRUNK_FIX_SETTINGS_eco)
$(TRUNK_FIX_STAMPS)/import.sha: $(TRUNK_FIX_INPUTS_import)
$(TRUNK_FIX_BUILD)/eco.odb: $(TRUNK_FIX_STAMPS)/import.sha
	$(call trunk_fix_stage,import,$(TRUNK_FIX_PNR_ENV) ECO_DEF=$(TRUNK_FIX_BUILD)/eco_routed.def \
	  $(call run_pnr,flow/stages/eco_import.tcl,$(TRUNK_FIX_LOGS)/import.log))

TRUNK_FIX_INPUTS_final = $(TRUNK_FIX_BUILD)/eco.odb flow/stages/final.tcl $(SETUP) $(FLOW_LIB) $(PNR_HOOKS)
TRUNK_FIX_SETTINGS_final = $(TRUNK_FIX_SETTINGS_eco) eco
$(TRUNK_FIX_STAMPS)/final.sha: $(TRUNK_FIX_INPUTS_final)
$(TRUNK_FIX_BUILD)/final.def: $(TRUNK_FIX_STAMPS)/final.sha
	$(call trunk_fix_stage,final,$(TRUNK_FIX_PNR_ENV) FINAL_FROM=eco $(call run_pnr,flow/stages/final.tcl,$(TRUNK_FIX_LOGS)/final.log))
$(TRUNK_FIX_BUILD)/final.odb $(TRUNK_FIX_BUILD)/final.v: $(TRUNK_FIX_BUILD)/final.def
$(TRUNK_FIX_BUILD)/final.gds: $(TRUNK_FIX_BUILD)/final.def flow/stages/gds.py
	$(call trunk_fix_stage,gds,klayout -zz -rd def=$(TRUNK_FIX_BUILD)/final.def -rd gds=$@ -r flow/stages/gds.py \
	  > $(TRUNK_FIX_LOGS)/gds.log 2>&1)

# Timing of the final database in each mode
define trunk_fix_report
TRUNK_FIX_INPUTS_report_$(1) = $(TRUNK_FIX_BUILD)/final.odb flow/stages/report.tcl $(SETUP) $(FLOW_LIB) $(SDC_FILES) \
                               $(call sdc_for,$(1)) $(PNR_HOOKS)
TRUNK_FIX_SETTINGS_report_$(1) = $$(TRUNK_FIX_SETTINGS_eco)
$(TRUNK_FIX_STAMPS)/report_$(1).sha: $$(TRUNK_FIX_INPUTS_report_$(1))
$(TRUNK_FIX_REPORTS)/final.$(1).timing.rpt: $(TRUNK_FIX_STAMPS)/report_$(1).sha
	$$(call trunk_fix_stage,report_$(1),$(TRUNK_FIX_PNR_ENV) REPORT_STAGE=final REPORT_MODE=$(1) REPORT_SDC=$(call sdc_for,$(1)) \
	  $$(call run_pnr,flow/stages/report.tcl,$(TRUNK_FIX_LOGS)/report_$(1).log))
	@grep -h "^clock" $$@
endef
$(foreach mode,$(MODES),$(eval $(call trunk_fix_report,$(mode))))
trunk_fix_reports: $(MODES:%=$(TRUNK_FIX_REPORTS)/final.%.timing.rpt)

# Project checks, sign-off, IR hot spots and hand-off of the built change
# The whole run starts from release 1.5's layout as make ted_mute leaves it.
signoff_trunk_fix:
	$(MAKE) check_tools CHECK_FOR=signoff_trunk_fix
	$(MAKE) clean_trunk_fix
	$(MAKE) trunk_fix
	$(MAKE) judge_trunk_fix

judge_trunk_fix:
	@test -s $(TED_MUTE_BUILD)/design.json || { echo "judge_trunk_fix: no $(TED_MUTE_BUILD)/design.json, run make ted_mute"; exit 1; }
	$(MAKE) -j4 checks_trunk_fix
	$(SIGNOFF) run $(TRUNK_FIX_SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) ir_hotspots_trunk_fix
	$(MAKE) handoff_trunk_fix

# The checks run as make jobs. The routed check and the clock report both
# write the parasitics that the path report reads, and the scan shift writes
# the cell models that the reset simulation reads, so those run one after the
# other.
clock_report_trunk_fix: | check_routed_trunk_fix
eco_paths_trunk_fix: | clock_report_trunk_fix
reset_x_netlist_trunk_fix: | scan_shift_trunk_fix
checks_trunk_fix: held_route_default_trunk_fix netlist_checks_trunk_fix layout_checks_trunk_fix \
                  clock_wiring_bad_trunk_fix masks_bad_trunk_fix trunk_spacing_bad_trunk_fix
netlist_checks_trunk_fix: equivalence_trunk_fix scan_shift_trunk_fix reset_x_netlist_trunk_fix
layout_checks_trunk_fix: check_routed_trunk_fix check_floorplan_trunk_fix clock_report_trunk_fix clock_wiring_trunk_fix \
                         masks_trunk_fix eco_paths_trunk_fix trunk_spacing_trunk_fix

# Sign-off's frozen table and goals on the change's layout
frozen_trunk_fix: $(TRUNK_FIX_BUILD)/final.def
	@test -s $(TED_MUTE_BUILD)/design.json || { echo "frozen_trunk_fix: no $(TED_MUTE_BUILD)/design.json"; exit 1; }
	$(SIGNOFF) run $(TRUNK_FIX_SIGNOFF_CONFIG) --only frozen --out build/signoff_frozen_trunk_fix

# Equivalence of the change's routed netlist with release 1.5's RTL, scan held off
equivalence_trunk_fix: $(TRUNK_FIX_BUILD)/final.def
	REVISION=b EQUIVALENCE_BUILD=$(TRUNK_FIX_VERIF)/equivalence scripts/equivalence.sh \
	  --netlist $(TRUNK_FIX_BUILD)/final.v --rtl $(TED_MUTE_SRC)/rtl --flow-build $(TED_MUTE_BUILD) \
	  --names $(TRUNK_FIX_BUILD)/register_names.tsv

# Scan shift through every chain and the four-state reset of the routed netlist
TRUNK_FIX_MODELS_ENV = SCAN_SHIFT_MODELS=$(TRUNK_FIX_VERIF)/models SCAN_SHIFT_MACROS=$(TED_MUTE_SRC)/tb/macros
scan_shift_trunk_fix: $(TRUNK_FIX_BUILD)/final.def
	SCAN_SHIFT_BUILD=$(TRUNK_FIX_VERIF)/scan_shift $(TRUNK_FIX_MODELS_ENV) scripts/scan_shift.sh \
	  --netlist $(TRUNK_FIX_BUILD)/final.v --bench $(TED_MUTE_SRC)/tests/scan_shift/scan_shift_tb.sv \
	  --report $(REV_B_BUILD)/logs/scan_stitch.log

reset_x_netlist_trunk_fix: $(TRUNK_FIX_BUILD)/final.def
	RESET_X_BUILD=$(TRUNK_FIX_VERIF)/reset_x_netlist SCAN_SHIFT_BUILD=$(TRUNK_FIX_VERIF)/scan_shift $(TRUNK_FIX_MODELS_ENV) \
	  scripts/reset_x.sh --netlist $(TRUNK_FIX_BUILD)/final.v --bench $(TED_MUTE_SRC)/tests/reset_x/reset_x_tb.sv

# Routed checks with the spare report, which reads the spares that both changes took
check_routed_trunk_fix: $(TRUNK_FIX_BUILD)/final.def
	@mkdir -p $(TRUNK_FIX_LOGS)
	REVISION=b CHECK_DEF=$(TRUNK_FIX_BUILD)/final.def CHECK_DRC=$(TRUNK_FIX_REPORTS)/eco_route.drc.rpt SIGNOFF_PENDING=signoff/pending \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_routed.tcl 2>&1 \
	  | tee $(TRUNK_FIX_LOGS)/check_routed.log | grep -v "^\\[INFO\\|^\\[WARN"
	@tail -1 $(TRUNK_FIX_LOGS)/check_routed.log | grep -q "all passed"

# Floorplan and scan targets, with utilization on revision B's placed design,
# whose cells both changes keep
check_floorplan_trunk_fix: $(TRUNK_FIX_BUILD)/final.def
	REVISION=b CHECK_DEF=$(TRUNK_FIX_BUILD)/final.def CHECK_PLACED_DEF=$(REV_B_BUILD)/6_legal_place.def \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

# Clock skew, insertion and the port-register rule
clock_report_trunk_fix: $(TRUNK_FIX_BUILD)/final.def
	@mkdir -p $(TRUNK_FIX_LOGS) $(TRUNK_FIX_REPORTS)
	REVISION=b CLOCK_DEF=$(TRUNK_FIX_BUILD)/final.def openroad -no_init -no_splash -exit -threads $(THREADS) \
	  scripts/clock_report.tcl > $(TRUNK_FIX_LOGS)/clock_report.log 2>&1 || { tail -5 $(TRUNK_FIX_LOGS)/clock_report.log; exit 1; }
	@sed -n '/^clock report/,$$p' $(TRUNK_FIX_LOGS)/clock_report.log | tee $(TRUNK_FIX_REPORTS)/clock_report.txt

# Every clock net's wiring as in release 1.5, and no net changed but the change's own
clock_wiring_trunk_fix: $(TRUNK_FIX_BUILD)/final.def
	$(PYTHON) scripts/compare_wiring.py --before $(TRUNK_FIX_START) --after $(TRUNK_FIX_BUILD)/final.def --clock \
	  > $(TRUNK_FIX_REPORTS)/clock_wiring.txt; status=$$?; cat $(TRUNK_FIX_REPORTS)/clock_wiring.txt; exit $$status
	$(PYTHON) scripts/compare_wiring.py --before $(TRUNK_FIX_START) --after $(TRUNK_FIX_BUILD)/final.def \
	  --count-changed --nets $(TRUNK_FIX_BUILD)/eco_rewired.txt --list $(TRUNK_FIX_REPORTS)/changed_nets.txt \
	  > $(TRUNK_FIX_REPORTS)/changed_nets.summary; status=$$?; cat $(TRUNK_FIX_REPORTS)/changed_nets.summary; exit $$status

# The clock comparison seen failing on a layout with one clock leaf of
# clk_sample routed again by the same held routing
TRUNK_FIX_BAD = $(TRUNK_FIX_BUILD)/bad_layouts
clock_wiring_bad_trunk_fix: $(TRUNK_FIX_BUILD)/final.def
	@mkdir -p $(TRUNK_FIX_BAD)/clock
	grep -m1 -o 'clknet_leaf_[0-9]*_clk_sample' $(TRUNK_FIX_BUILD)/final.def > $(TRUNK_FIX_BAD)/clock/nets.txt
	$(TRUNK_FIX_PNR_ENV) FLOW_BUILD=$(TRUNK_FIX_BAD)/clock ECO_HELD_DEF=$(TRUNK_FIX_BUILD)/final.def \
	  ECO_NETS=$(TRUNK_FIX_BAD)/clock/nets.txt ECO_ROUTED_DEF=$(TRUNK_FIX_BAD)/clock/scratch.def \
	  ECO_REPORT=$(TRUNK_FIX_BAD)/clock/route.rpt $(call run_pnr,flow/stages/eco_route_held.tcl,$(TRUNK_FIX_BAD)/clock/route.log) \
	  || { tail -3 $(TRUNK_FIX_BAD)/clock/route.rpt; exit 1; }
	$(PYTHON) scripts/splice_def.py --base $(TRUNK_FIX_BUILD)/final.def --routed $(TRUNK_FIX_BAD)/clock/scratch.def \
	  --nets $(TRUNK_FIX_BAD)/clock/nets.txt --out $(TRUNK_FIX_BAD)/clock/final.def > $(TRUNK_FIX_BAD)/clock/splice.log
	@if $(PYTHON) scripts/compare_wiring.py --before $(TRUNK_FIX_START) --after $(TRUNK_FIX_BAD)/clock/final.def \
	     --clock > $(TRUNK_FIX_BAD)/clock/compare.log 2>&1; then \
	  echo "clock_wiring_bad_trunk_fix: FAIL, the comparison passed a layout with $$(cat $(TRUNK_FIX_BAD)/clock/nets.txt) rerouted"; \
	  exit 1; \
	fi
	@grep -v '^compare_wiring: read' $(TRUNK_FIX_BAD)/clock/compare.log | sed 's/^/clock_wiring_bad_trunk_fix: /'

# GDS layers that differ from release 1.5's, which must all be metal and via layers of M1 to M7
TRUNK_FIX_METAL_LAYERS = M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
TRUNK_FIX_LAYER_MAP    = $(PLATFORM)/KLayout/asap7.lyt
masks_trunk_fix: $(TRUNK_FIX_BUILD)/final.gds
	@test -s $(TED_MUTE_BUILD)/final.gds || { echo "masks_trunk_fix: no $(TED_MUTE_BUILD)/final.gds"; exit 1; }
	$(PYTHON) scripts/gds_layers_changed.py --before $(TED_MUTE_BUILD)/final.gds --after $(TRUNK_FIX_BUILD)/final.gds \
	  --tech $(TRUNK_FIX_LAYER_MAP) --allowed "$(TRUNK_FIX_METAL_LAYERS)" --out $(TRUNK_FIX_REPORTS)/masks.tsv \
	  | grep -v ' same, '

# The mask comparison seen failing on the change's GDS with one cell moved by one site
masks_bad_trunk_fix: $(TRUNK_FIX_BUILD)/final.gds scripts/move_one_cell.py
	@mkdir -p $(TRUNK_FIX_BAD)/masks
	$(PYTHON) scripts/move_one_cell.py --in $(TRUNK_FIX_BUILD)/final.gds --out $(TRUNK_FIX_BAD)/masks/final.gds
	@if $(PYTHON) scripts/gds_layers_changed.py --before $(TED_MUTE_BUILD)/final.gds --after $(TRUNK_FIX_BAD)/masks/final.gds \
	     --tech $(TRUNK_FIX_LAYER_MAP) --allowed "$(TRUNK_FIX_METAL_LAYERS)" --out $(TRUNK_FIX_BAD)/masks/masks.tsv \
	     > $(TRUNK_FIX_BAD)/masks/compare.log 2>&1; then \
	  echo "masks_bad_trunk_fix: FAIL, the comparison passed a GDS with a cell moved"; exit 1; \
	fi
	@grep -e ' layers changed:' -e FAIL $(TRUNK_FIX_BAD)/masks/compare.log | sed 's/^/masks_bad_trunk_fix: /'

# Spacing of the wires of both changes to the clock trunks by the trunks' rule
TRUNK_FIX_BOTH_NETS = --nets $(TED_MUTE_BUILD)/eco_rewired.txt --nets $(TRUNK_FIX_BUILD)/eco_rewired.txt
trunk_spacing_trunk_fix: $(TRUNK_FIX_BUILD)/final.def scripts/check_trunk_spacing.py
	@mkdir -p $(TRUNK_FIX_REPORTS)
	$(TRUNK_FIX_SPACING) $(TRUNK_FIX_BOTH_NETS) --def $(TRUNK_FIX_BUILD)/final.def > $(TRUNK_FIX_REPORTS)/trunk_spacing.txt 2>&1; \
	  status=$$?; grep -v ': method: ' $(TRUNK_FIX_REPORTS)/trunk_spacing.txt; exit $$status

# The spacing check seen failing on a copy with one segment of a rerouted net
# moved beside a trunk wire at the layer's own spacing
trunk_spacing_bad_trunk_fix: $(TRUNK_FIX_BUILD)/final.def scripts/check_trunk_spacing.py scripts/move_wire_to_trunk.py
	@mkdir -p $(TRUNK_FIX_BAD)/trunk
	$(PYTHON) scripts/move_wire_to_trunk.py --def $(TRUNK_FIX_BUILD)/final.def --lef $(TRUNK_FIX_TECH_LEF) --rule $(TRUNK_FIX_RULE) \
	  --nets $(TRUNK_FIX_BUILD)/eco_nets.txt --out $(TRUNK_FIX_BAD)/trunk/final.def --expect $(TRUNK_FIX_BAD)/trunk/expected.txt
	@if $(TRUNK_FIX_SPACING) $(TRUNK_FIX_BOTH_NETS) --def $(TRUNK_FIX_BAD)/trunk/final.def > $(TRUNK_FIX_BAD)/trunk/check.log 2>&1; then \
	  echo "trunk_spacing_bad_trunk_fix: FAIL, the check passed a layout with a wire moved beside a trunk"; exit 1; \
	fi
	@grep -q -F -f $(TRUNK_FIX_BAD)/trunk/expected.txt $(TRUNK_FIX_BAD)/trunk/check.log \
	  || { echo "trunk_spacing_bad_trunk_fix: FAIL, the check did not name the moved pair"; tail -3 $(TRUNK_FIX_BAD)/trunk/check.log; exit 1; }
	@grep -F -f $(TRUNK_FIX_BAD)/trunk/expected.txt $(TRUNK_FIX_BAD)/trunk/check.log | sed 's/^/trunk_spacing_bad_trunk_fix: /'
	@echo "trunk_spacing_bad_trunk_fix: the check fails on the copy and names the moved pair"

# Release 1.5's held routing again without the keep-out, into a folder of its
# own, which must give its released layout byte for byte
TRUNK_FIX_DEFAULT = $(TRUNK_FIX_BUILD)/held_default
held_route_default_trunk_fix: flow/stages/eco_route_held.tcl scripts/splice_def.py
	@mkdir -p $(TRUNK_FIX_DEFAULT)
	@for file in $(TED_MUTE_BUILD)/eco_patched.def $(TED_MUTE_BUILD)/eco_nets.txt; do \
	  test -s $$file || { echo "held_route_default_trunk_fix: no $$file"; exit 1; }; \
	done
	env -u ECO_KEEPOUT_RULE FLOW_BUILD=$(TRUNK_FIX_DEFAULT) REVISION=b ECO_HELD_DEF=$(TED_MUTE_BUILD)/eco_patched.def \
	  ECO_NETS=$(TED_MUTE_BUILD)/eco_nets.txt ECO_ROUTED_DEF=$(TRUNK_FIX_DEFAULT)/eco_scratch.def \
	  ECO_REPORT=$(TRUNK_FIX_DEFAULT)/eco_route.rpt $(call run_pnr,flow/stages/eco_route_held.tcl,$(TRUNK_FIX_DEFAULT)/route.log) \
	  || { tail -3 $(TRUNK_FIX_DEFAULT)/eco_route.rpt; exit 1; }
	$(PYTHON) scripts/splice_def.py --base $(TED_MUTE_BUILD)/eco_patched.def --routed $(TRUNK_FIX_DEFAULT)/eco_scratch.def \
	  --nets $(TED_MUTE_BUILD)/eco_nets.txt --out $(TRUNK_FIX_DEFAULT)/eco_routed.def > $(TRUNK_FIX_DEFAULT)/splice.log
	FLOW_BUILD=$(TRUNK_FIX_DEFAULT) REVISION=b ECO_DEF=$(TRUNK_FIX_DEFAULT)/eco_routed.def \
	  $(call run_pnr,flow/stages/eco_import.tcl,$(TRUNK_FIX_DEFAULT)/import.log)
	FLOW_BUILD=$(TRUNK_FIX_DEFAULT) REVISION=b FINAL_FROM=eco $(call run_pnr,flow/stages/final.tcl,$(TRUNK_FIX_DEFAULT)/final.log)
	@if grep -q '^keep-out' $(TRUNK_FIX_DEFAULT)/eco_route.rpt; then \
	  echo "held_route_default_trunk_fix: FAIL, the held routing kept out a rule without ECO_KEEPOUT_RULE"; exit 1; \
	fi
	@sed 's| $(TED_MUTE_BUILD)/final.def$$| $(TRUNK_FIX_DEFAULT)/final.def|' signoff/released_def.sha256 \
	  | grep ' $(TRUNK_FIX_DEFAULT)/final.def$$' | sha256sum -c --quiet \
	  || { echo "held_route_default_trunk_fix: FAIL, $(TRUNK_FIX_DEFAULT)/final.def differs from release 1.5's released checksum"; exit 1; }
	@echo "held_route_default_trunk_fix: release 1.5 rebuilt by today's held routing matches its released checksum"

# Worst paths through the spare that the change took
eco_paths_trunk_fix: check_routed_trunk_fix
	FLOW_SETUP=$(SETUP) ECO_DEF=$(TRUNK_FIX_BUILD)/final.def ECO_SPEF=$(TRUNK_FIX_BUILD)/final.spef ECO_SDC=$(call sdc_for,func) \
	  ECO_CELLS="$$(tail -n +2 $(TRUNK_FIX_BUILD)/spare_taken.tsv | cut -f1 | tr '\n' ' ')" \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/eco_paths.tcl \
	  > $(TRUNK_FIX_LOGS)/eco_paths.log 2>&1 || { tail -5 $(TRUNK_FIX_LOGS)/eco_paths.log; exit 1; }
	@grep '^eco_paths:' $(TRUNK_FIX_LOGS)/eco_paths.log | tee $(TRUNK_FIX_REPORTS)/eco_paths.txt

# Picture of the change's wires and the spare that it took
.PHONY: eco_picture_trunk_fix
eco_picture_trunk_fix: $(TRUNK_FIX_BUILD)/final.def scripts/eco_wiring_picture.py
	$(PYTHON) scripts/eco_wiring_picture.py $(TRUNK_FIX_BUILD)/final.def --nets $(TRUNK_FIX_BUILD)/eco_nets.txt \
	  --spares $(TRUNK_FIX_BUILD)/spare_taken.tsv --title "Release 1.6: wires of the trunk-spacing change on release 1.5" \
	  --out $(TRUNK_FIX_REPORTS)/eco_wiring.png --lengths $(TRUNK_FIX_REPORTS)/eco_wire_lengths.tsv

# Power sources of the change's layout, whose grid is release 1.5's
$(TRUNK_FIX_BUILD)/power_sources.toml: FORCE
	@mkdir -p $(@D)
	@test -s $(TED_MUTE_BUILD)/power_sources.toml || { echo "trunk_fix: no $(TED_MUTE_BUILD)/power_sources.toml"; exit 1; }
	@cmp -s $(TED_MUTE_BUILD)/power_sources.toml $@ || cp $(TED_MUTE_BUILD)/power_sources.toml $@

# Hot spots of the change's layout from its sign-off run, by the plan's rule
ir_hotspots_trunk_fix: $(TRUNK_FIX_BUILD)/power_sources.toml
	$(MAKE) ir_hotspots IR_DEF=$(TRUNK_FIX_BUILD)/final.def IR_SIGNOFF=$(TRUNK_FIX_SIGNOFF_RUN) \
	  IR_SOURCES=$(TRUNK_FIX_BUILD)/power_sources.toml HOTSPOT_OUT=$(TRUNK_FIX_BUILD)/ir_hotspots

# Hand-off views of the change's layout, with its free spares and the masks to cut again
TRUNK_FIX_VIRUS_INPUTS = $(TRUNK_FIX_BUILD)/final.v scripts/virus_activity.sh scripts/scan_shift.sh $(TED_MUTE_SRC)/tb/bayeux_tce_tb.sv \
                         $(sort $(wildcard $(TED_MUTE_SRC)/tb/macros/*.v $(TED_MUTE_SRC)/tests/cases/virus/*)) \
                         $(sort $(wildcard tools/activity*)) tools/saif_window.py
TRUNK_FIX_HANDOFF_ENV = VIRUS_BENCH=$(TED_MUTE_SRC)/tb/bayeux_tce_tb.sv VIRUS_MACROS=$(TED_MUTE_SRC)/tb/macros \
                        VIRUS_CASE_ROOT=$(TED_MUTE_SRC) $(TRUNK_FIX_MODELS_ENV) SCAN_SHIFT_BUILD=$(TRUNK_FIX_VERIF)/scan_shift \
                        HANDOFF_START_DEF=$(TRUNK_FIX_START)
TRUNK_FIX_HANDOFF_MAKE = $(TRUNK_FIX_HANDOFF_ENV) $(MAKE) --no-print-directory BUILD=$(TRUNK_FIX_BUILD) REVISION=b THREADS=$(THREADS) \
                         HANDOFF=$(TRUNK_FIX_HANDOFF) SIGNOFF_CONFIG=$(TRUNK_FIX_SIGNOFF_CONFIG) HANDOFF_SPARES=1 HANDOFF_MASKS=1 \
                         INPUTS_handoff_virus='$(TRUNK_FIX_VIRUS_INPUTS)'
# The views' own bad case and the timing models against the flat layout
# follow each hand-off, since the chip team times the block from them.
handoff_trunk_fix: $(TRUNK_FIX_BUILD)/power_sources.toml
	$(TRUNK_FIX_HANDOFF_MAKE) IR_AFTER_RUN=$(TRUNK_FIX_SIGNOFF_RUN) HANDOFF_IR_RUNS=after \
	  HANDOFF_IR_CHECK="--ir-after $(TRUNK_FIX_SIGNOFF_RUN) --ir-after-only" handoff
	$(TRUNK_FIX_HANDOFF_MAKE) handoff_check_bad
	$(MAKE) model_check_trunk_fix

handoff_views_trunk_fix:
	$(TRUNK_FIX_HANDOFF_MAKE) handoff_views
	$(TRUNK_FIX_HANDOFF_MAKE) handoff_check_bad
	$(MAKE) model_check_trunk_fix

# The build and the checks of a few minutes, for CI
ci-trunk_fix_layout:
	$(MAKE) trunk_fix
	$(MAKE) check_routed_trunk_fix clock_wiring_trunk_fix masks_trunk_fix trunk_spacing_trunk_fix equivalence_trunk_fix \
	  scan_shift_trunk_fix reset_x_netlist_trunk_fix frozen_trunk_fix

clean_trunk_fix:
	rm -rf $(TRUNK_FIX_BUILD) $(TRUNK_FIX_HANDOFF) $(TRUNK_FIX_SIGNOFF_RUN) build/signoff_frozen_trunk_fix \
	  build/signoff_slack_trunk_fix

endif
