# Lock-loss interrupt ECO

LOCK_BUILD   ?= build/lock_irq
LOCK_PATCHES ?= eco/lock_irq
LOCK_SRC     := $(LOCK_BUILD)/src
LOCK_LOGS    := $(LOCK_BUILD)/logs
LOCK_STAMPS  := $(LOCK_BUILD)/stamps
LOCK_REPORTS := $(LOCK_BUILD)/reports
LOCK_SCRIPT  := flow/$(DESIGN)/eco_lock_irq.tcl
LOCK_NETLIST := $(LOCK_BUILD)/1_synth/$(DESIGN).v
LOCK_PATCH   := $(LOCK_BUILD)/cones/patch.tcl
PYTHON       ?= python3

# The synthesis of the patched copy runs as a make of its own with
# BUILD=$(LOCK_BUILD), which reads this file too, so the rules below stand
# only in the make of the base.
ifneq ($(abspath $(BUILD)),$(abspath $(LOCK_BUILD)))

# Sources of the copy, and the patches in the order that they apply
LOCK_COPIED := rtl tb model tests design.json scripts
LOCK_PATCH_ORDER := rtl model tb idle_rules design
LOCK_PATCH_FILES = $(wildcard $(LOCK_PATCH_ORDER:%=$(LOCK_PATCHES)/%.patch))
LOCK_SOURCE_FILES = $(shell find $(LOCK_COPIED) -type f -not -path 'tests/cases/*' -not -path '*/__pycache__/*' | LC_ALL=C sort)

# Liberty that gives the cone tool each cell's function, SRAMs last
LOCK_LIBERTY = $(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
                 $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) $(SRAM_LIBS)

# Stamps by content, as the base's stamps are
$(LOCK_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(LOCK_INPUTS_$*) | cut -c1-64; echo '$(LOCK_SETTINGS_$*) $(TOOL_VERSIONS)'; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "lock_irq $*: inputs changed"; fi

# Run a stage with its time, $(1) name and $(2) command
define lock_stage
	@mkdir -p $(LOCK_LOGS)
	@echo "lock_irq $(1): running"
	@start=$$(date +%s); \
	if $(2); then \
	  echo "lock_irq $(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo "$$(( $$(date +%s) - start ))" > $(LOCK_LOGS)/$(1).seconds; \
	else \
	  echo "lock_irq $(1): failed, see $(LOCK_LOGS)/$(1).log"; exit 1; \
	fi
endef

.PHONY: lock_irq lock_irq_src lock_irq_synth lock_irq_cones lock_irq_reports

lock_irq: eco $(LOCK_BUILD)/final.gds lock_irq_reports
lock_irq_src: $(LOCK_BUILD)/src.sha256
lock_irq_synth: $(LOCK_NETLIST)
lock_irq_cones: $(LOCK_PATCH)

# Copy the sources, apply the patches and generate the cases again
# A patch that does not apply stops the stage. The list of the copy's files
# and hashes is the stage's output.
LOCK_INPUTS_src = $(LOCK_SOURCE_FILES) $(LOCK_PATCH_FILES) mk/lock_irq.mk
LOCK_SETTINGS_src = $(LOCK_PATCH_FILES)
$(LOCK_BUILD)/src.sha256: $(LOCK_STAMPS)/src.sha
	@mkdir -p $(LOCK_LOGS)
	@test -n "$(filter %/rtl.patch,$(LOCK_PATCH_FILES))" || { echo "lock_irq src: no $(LOCK_PATCHES)/rtl.patch"; exit 1; }
	rm -rf $(LOCK_SRC)
	mkdir -p $(LOCK_SRC)
	cp -a $(LOCK_COPIED) $(LOCK_SRC)/
	@for patch in $(abspath $(LOCK_PATCH_FILES)); do \
	  echo "lock_irq src: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(LOCK_SRC) -i $$patch \
	    >> $(LOCK_LOGS)/src.log 2>&1 || { echo "lock_irq src: $$patch does not apply, see $(LOCK_LOGS)/src.log"; exit 1; }; \
	done
	rm -rf $(LOCK_SRC)/tests/cases
	$(call lock_stage,cases,(cd $(LOCK_SRC) && $(PYTHON) model/gen_cases.py --out tests/cases > $(abspath $(LOCK_LOGS))/cases.log 2>&1))
	cd $(LOCK_SRC) && find . -type f | LC_ALL=C sort | xargs sha256sum > $(abspath $@).new
	@mv -f $@.new $@
	@echo "lock_irq src: $$(wc -l < $@) files in $(LOCK_SRC)"

# Synthesize the patched RTL with the base's own rule and settings
# The make below redoes synthesis only when its own stamp changes.
$(LOCK_NETLIST): $(LOCK_BUILD)/src.sha256 FORCE
	@$(MAKE) --no-print-directory BUILD=$(LOCK_BUILD) THREADS=$(THREADS) \
	  RTL_FILES='$$(sort $$(wildcard $(LOCK_SRC)/rtl/*.v))' RTL_INCLUDES=$(LOCK_SRC)/rtl $(LOCK_NETLIST)

# Find the new and changed registers and their cones
LOCK_INPUTS_cones = $(BUILD)/1_synth/$(DESIGN).v $(LOCK_NETLIST) scripts/eco_cones.py $(LOCK_LIBERTY)
LOCK_SETTINGS_cones = prefix=lock_irq
$(LOCK_STAMPS)/cones.sha: $(LOCK_INPUTS_cones)
$(LOCK_PATCH): $(LOCK_STAMPS)/cones.sha
	@mkdir -p $(@D)
	$(call lock_stage,cones,$(PYTHON) scripts/eco_cones.py --base $(BUILD)/1_synth/$(DESIGN).v --new $(LOCK_NETLIST) \
	  --liberty $(LOCK_LIBERTY) --prefix lock_irq --tcl $@ --json $(@D)/patch.json --report $(@D)/cones.rpt \
	  > $(LOCK_LOGS)/cones.log 2>&1)
	@sed -n '/^summary/,$$p' $(@D)/cones.rpt
$(LOCK_BUILD)/cones/patch.json $(LOCK_BUILD)/cones/cones.rpt: $(LOCK_PATCH)

# Patch the base's routed database
# The stage starts from a copy of the base's final database, so that the
# base's own build is only read.
LOCK_INPUTS_eco = $(BUILD)/final.odb $(BUILD)/final.def $(LOCK_PATCH) $(LOCK_SCRIPT) \
                  $(SETUP) $(FLOW_LIB) $(SDC_FILES) $(PNR_HOOKS) $(SRAM_LIBS)
LOCK_SETTINGS_eco = $(PNR_CMD) $(PNR_OPTIONS) ir_fixes=$(IR_FIXES)
$(LOCK_STAMPS)/eco.sha: $(LOCK_INPUTS_eco)
$(LOCK_BUILD)/eco.odb: $(LOCK_STAMPS)/eco.sha
	@mkdir -p $(LOCK_REPORTS)
	cp $(BUILD)/final.odb $(LOCK_BUILD)/base.odb
	$(call lock_stage,eco,FLOW_BUILD=$(LOCK_BUILD) ECO_PATCH=$(LOCK_PATCH) $(call run_pnr,$(LOCK_SCRIPT),$(LOCK_LOGS)/eco.log))
	@sed -n '/^eco lock_irq summary/,/^cells added/p' $(LOCK_REPORTS)/eco_lock_irq.rpt | sed '$$d'

# Final database, DEF and netlist, and the GDS, as the base writes them
LOCK_INPUTS_final = $(LOCK_BUILD)/eco.odb flow/stages/final.tcl $(SETUP) $(FLOW_LIB) $(PNR_HOOKS)
LOCK_SETTINGS_final = $(LOCK_SETTINGS_eco) eco
$(LOCK_STAMPS)/final.sha: $(LOCK_INPUTS_final)
$(LOCK_BUILD)/final.def: $(LOCK_STAMPS)/final.sha
	$(call lock_stage,final,FLOW_BUILD=$(LOCK_BUILD) FINAL_FROM=eco $(call run_pnr,flow/stages/final.tcl,$(LOCK_LOGS)/final.log))
$(LOCK_BUILD)/final.odb $(LOCK_BUILD)/final.v: $(LOCK_BUILD)/final.def
$(LOCK_BUILD)/final.gds: $(LOCK_BUILD)/final.def flow/stages/gds.py
	$(call lock_stage,gds,klayout -zz -rd def=$(LOCK_BUILD)/final.def -rd gds=$@ -r flow/stages/gds.py > $(LOCK_LOGS)/gds.log 2>&1)

# Timing of the final database in each mode
define lock_report
LOCK_INPUTS_report_$(1) = $(LOCK_BUILD)/final.odb flow/stages/report.tcl $(SETUP) $(FLOW_LIB) $(SDC_FILES) $(call sdc_for,$(1)) $(PNR_HOOKS)
LOCK_SETTINGS_report_$(1) = $$(LOCK_SETTINGS_eco)
$(LOCK_STAMPS)/report_$(1).sha: $$(LOCK_INPUTS_report_$(1))
$(LOCK_REPORTS)/final.$(1).timing.rpt: $(LOCK_STAMPS)/report_$(1).sha
	$$(call lock_stage,report_$(1),FLOW_BUILD=$(LOCK_BUILD) REPORT_STAGE=final REPORT_MODE=$(1) REPORT_SDC=$(call sdc_for,$(1)) \
	  $$(call run_pnr,flow/stages/report.tcl,$(LOCK_LOGS)/report_$(1).log))
	@grep -h "^clock" $$@
endef
$(foreach mode,$(MODES),$(eval $(call lock_report,$(mode))))
lock_irq_reports: $(MODES:%=$(LOCK_REPORTS)/final.%.timing.rpt)

endif
