# Gate-level sample reset sweep of the shipping layout

RESET_SWEEP_BUILD   ?= build/reset_sweep
RESET_SWEEP_LAYOUT  ?= $(TED_MUTE_BUILD)
RESET_SWEEP_VIEWS   ?= $(TED_MUTE_HANDOFF)
RESET_SWEEP_MACROS  ?= $(TED_MUTE_SRC)/tb/macros
RESET_SWEEP_JOBS    ?= 7
RESET_SWEEP_ARGS    ?=
RESET_SWEEP_SDF     := $(RESET_SWEEP_BUILD)/sdf
RESET_SWEEP_STAMPS  := $(RESET_SWEEP_BUILD)/stamps
RESET_SWEEP_CORNERS := ss ff
RESET_SWEEP_SPEF_ss := $(RESET_SWEEP_VIEWS)/$(DESIGN)_slow.spef
RESET_SWEEP_SPEF_ff := $(RESET_SWEEP_VIEWS)/$(DESIGN)_fast.spef
RESET_SWEEP_FILES   := $(RESET_SWEEP_CORNERS:%=$(RESET_SWEEP_SDF)/$(DESIGN)_%.sdf)
RESET_SWEEP_RUN      = scripts/reset_sweep.sh $(foreach corner,$(RESET_SWEEP_CORNERS),--sdf $(corner)=$(RESET_SWEEP_SDF)/$(DESIGN)_$(corner).sdf) \
                       --netlist $(RESET_SWEEP_LAYOUT)/final.v --macros $(RESET_SWEEP_MACROS) --jobs $(RESET_SWEEP_JOBS)

# Each simulation runs on one thread, but the simulator takes a second core
# while it builds the design, so seven side by side stay within eight cores.
.PHONY: reset_sweep_ted_mute reset_sweep_bad_ted_mute reset_sweep_sdf_ted_mute

# Hash the layout's files by content
# They are no prerequisites, so that the sweep never rebuilds the layout, and
# each recipe fails when one of them is missing.
RESET_SWEEP_INPUTS_sdc = $(RESET_SWEEP_VIEWS)/$(DESIGN)_func.sdc
RESET_SWEEP_INPUTS_sdf = $(RESET_SWEEP_LAYOUT)/final.odb flow/stages/reset_sweep_sdf.tcl $(SETUP) $(FLOW_LIB) \
                         flow/$(DESIGN)/rev_b.tcl $(PNR_HOOKS) $(SRAM_LIBS)
RESET_SWEEP_INPUTS_sdf_ss = $(RESET_SWEEP_INPUTS_sdf) $(RESET_SWEEP_SPEF_ss)
RESET_SWEEP_INPUTS_sdf_ff = $(RESET_SWEEP_INPUTS_sdf) $(RESET_SWEEP_SPEF_ff)

$(RESET_SWEEP_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(RESET_SWEEP_INPUTS_$*) | cut -c1-64 && echo '$(TOOL_VERSIONS)'; } > $@.new \
	  || { rm -f $@.new; echo "reset_sweep: an input of $* is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "reset_sweep $*: inputs changed"; fi

# Drop the derates from the layout's functional constraints
$(RESET_SWEEP_SDF)/func_nominal.sdc: $(RESET_SWEEP_STAMPS)/sdc.sha
	@mkdir -p $(@D)
	grep -v '^set_timing_derate' $(RESET_SWEEP_INPUTS_sdc) > $@

# Write each corner's delays with the router's timer
define reset_sweep_corner
$(RESET_SWEEP_SDF)/$(DESIGN)_$(1).sdf: $(RESET_SWEEP_STAMPS)/sdf_$(1).sha $(RESET_SWEEP_SDF)/func_nominal.sdc
	@echo "reset_sweep_sdf $(1): writing $$@"
	@start=$$$$(date +%s); \
	if $(TED_MUTE_PNR_ENV) SDF_CORNER=$(1) SDF_SDC=$(RESET_SWEEP_SDF)/func_nominal.sdc SDF_SPEF=$(RESET_SWEEP_SPEF_$(1)) \
	     SDF_OUT=$$@.new $$(call run_pnr,flow/stages/reset_sweep_sdf.tcl,$(RESET_SWEEP_SDF)/sdf_$(1).log) \
	   && grep -q '^sdf: .* written for corner $(1)$$$$' $(RESET_SWEEP_SDF)/sdf_$(1).log && test -s $$@.new; then \
	  mv -f $$@.new $$@; \
	  echo "reset_sweep_sdf $(1): done in $$$$(( $$$$(date +%s) - start )) s"; \
	  grep -e '^worst slack' -e '^cell arcs' -e '^internal net arcs' $(RESET_SWEEP_SDF)/sdf_$(1).log | sed 's/^/  /'; \
	else \
	  rm -f $$@.new; echo "reset_sweep_sdf $(1): failed, see $(RESET_SWEEP_SDF)/sdf_$(1).log"; exit 1; \
	fi
endef
$(foreach corner,$(RESET_SWEEP_CORNERS),$(eval $(call reset_sweep_corner,$(corner))))

reset_sweep_sdf_ted_mute: $(RESET_SWEEP_FILES)

# Sweep the fall of rst_sample_n over a clk_sample cycle at SS and FF
reset_sweep_ted_mute: $(RESET_SWEEP_FILES)
	@mkdir -p $(RESET_SWEEP_BUILD)
	@{ RESET_SWEEP_BUILD=$(RESET_SWEEP_BUILD) $(RESET_SWEEP_RUN) $(RESET_SWEEP_ARGS); \
	   echo $$? > $(RESET_SWEEP_BUILD)/sweep.status; } 2>&1 | tee $(RESET_SWEEP_BUILD)/sweep.log
	@exit $$(cat $(RESET_SWEEP_BUILD)/sweep.status)

# Show the sweep failing on a netlist whose lock_lost receiver stays armed
# It passes only when every run flags lock_lost and no run fails otherwise.
RESET_SWEEP_BAD      := $(RESET_SWEEP_BUILD)/bad
RESET_SWEEP_BAD_ARGS ?= --cut-disarm lock_lost --cases a --events 18 --offset-list "0 357 640"

reset_sweep_bad_ted_mute: $(RESET_SWEEP_FILES)
	@mkdir -p $(RESET_SWEEP_BAD)
	@RESET_SWEEP_BUILD=$(RESET_SWEEP_BAD) $(RESET_SWEEP_RUN) $(RESET_SWEEP_BAD_ARGS) > $(RESET_SWEEP_BAD)/sweep.log 2>&1; \
	status=$$?; \
	grep -e '^reset_sweep: disarm' -e '^reset_sweep:   ' -e 'status bit set' -e '^reset_sweep: errata' $(RESET_SWEEP_BAD)/sweep.log; \
	runs=$$(grep -c . $(RESET_SWEEP_BAD)/runs.txt 2>/dev/null); \
	flagged=$$(grep -c 'erratum: lock_lost' $(RESET_SWEEP_BAD)/results.tsv 2>/dev/null); \
	if [ $$status -ne 0 ] && [ "$${runs:-0}" -gt 0 ] && [ "$$flagged" = "$$runs" ] \
	   && grep -q "^reset_sweep: errata $$runs, other failures 0$$" $(RESET_SWEEP_BAD)/sweep.log; then \
	  echo "reset_sweep_bad_ted_mute: the sweep flags lock_lost in all $$runs runs on the cut netlist"; \
	else \
	  echo "reset_sweep_bad_ted_mute: FAIL, the sweep flagged $${flagged:-0} of $${runs:-0} runs (exit $$status), see $(RESET_SWEEP_BAD)/sweep.log"; \
	  exit 1; \
	fi

# The same sweep on release 1.6's layout, which ships, with its hand-off's parasitics
.PHONY: reset_sweep_trunk_fix
RESET_SWEEP_TRUNK_FIX_VIEWS ?= $(TRUNK_FIX_HANDOFF)
reset_sweep_trunk_fix:
	$(MAKE) --no-print-directory RESET_SWEEP_BUILD=build/reset_sweep_trunk_fix RESET_SWEEP_LAYOUT=$(TRUNK_FIX_BUILD) \
	  RESET_SWEEP_VIEWS=$(RESET_SWEEP_TRUNK_FIX_VIEWS) reset_sweep_ted_mute
