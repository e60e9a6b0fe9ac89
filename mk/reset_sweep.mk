# Gate-level sample reset sweep of the shipping layout

RESET_SWEEP_BUILD   ?= build/reset_sweep
RESET_SWEEP_LAYOUT  ?= $(TED_MUTE_BUILD)
RESET_SWEEP_VIEWS   ?= $(TED_MUTE_HANDOFF)
RESET_SWEEP_MACROS  ?= $(TED_MUTE_SRC)/tb/macros
RESET_SWEEP_JOBS    ?= 7
RESET_SWEEP_ARGS    ?=

# Sample period and low time of rst_sample_n, in ps
# 17136 ps is 24 cycles of 714 ps, longer than 8 hclk cycles.
RESET_SWEEP_PERIOD_PS ?= 714
RESET_SWEEP_RESET_PS  ?= 17136

# Router environment and settings files of the layout
RESET_SWEEP_LAYOUT_ENV ?= REVISION=b
RESET_SWEEP_SETTINGS   ?= flow/$(DESIGN)/rev_b.tcl
RESET_SWEEP_PNR_ENV     = FLOW_BUILD=$(RESET_SWEEP_LAYOUT) $(RESET_SWEEP_LAYOUT_ENV)

RESET_SWEEP_SDF     := $(RESET_SWEEP_BUILD)/sdf
RESET_SWEEP_STAMPS  := $(RESET_SWEEP_BUILD)/stamps
RESET_SWEEP_CORNERS := ss ff
RESET_SWEEP_SPEF_ss := $(RESET_SWEEP_VIEWS)/$(DESIGN)_slow.spef
RESET_SWEEP_SPEF_ff := $(RESET_SWEEP_VIEWS)/$(DESIGN)_fast.spef
RESET_SWEEP_FILES   := $(RESET_SWEEP_CORNERS:%=$(RESET_SWEEP_SDF)/$(DESIGN)_%.sdf)
RESET_SWEEP_RUN      = scripts/reset_sweep.sh $(foreach corner,$(RESET_SWEEP_CORNERS),--sdf $(corner)=$(RESET_SWEEP_SDF)/$(DESIGN)_$(corner).sdf) \
                       --sdc $(RESET_SWEEP_SDF)/func_nominal.sdc --netlist $(RESET_SWEEP_LAYOUT)/final.v \
                       --macros $(RESET_SWEEP_MACROS) --jobs $(RESET_SWEEP_JOBS)
RESET_SWEEP_TIMING   = --sample-period $(RESET_SWEEP_PERIOD_PS) --reset-length $(RESET_SWEEP_RESET_PS)

# Each simulation runs on one thread, but the simulator takes a second core
# while it builds the design, so seven side by side stay within eight cores.
.PHONY: reset_sweep_ted_mute reset_sweep_bad_ted_mute reset_sweep_bad_period_ted_mute reset_sweep_sdf_ted_mute

# Hash the layout's files by content
# They are no prerequisites, so that the sweep never rebuilds the layout, and
# each recipe fails when one of them is missing.
RESET_SWEEP_INPUTS_sdc = $(RESET_SWEEP_VIEWS)/$(DESIGN)_func.sdc
RESET_SWEEP_INPUTS_sdf = $(RESET_SWEEP_LAYOUT)/final.odb flow/stages/reset_sweep_sdf.tcl $(SETUP) $(FLOW_LIB) \
                         $(RESET_SWEEP_SETTINGS) $(PNR_HOOKS) $(SRAM_LIBS)
RESET_SWEEP_INPUTS_sdf_ss = $(RESET_SWEEP_INPUTS_sdf) $(RESET_SWEEP_SPEF_ss)
RESET_SWEEP_INPUTS_sdf_ff = $(RESET_SWEEP_INPUTS_sdf) $(RESET_SWEEP_SPEF_ff)

$(RESET_SWEEP_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(RESET_SWEEP_INPUTS_$*) | cut -c1-64 && echo '$(TOOL_VERSIONS)$(if $(filter sdf_%,$*), $(RESET_SWEEP_PNR_ENV))'; } > $@.new \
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
	if $(RESET_SWEEP_PNR_ENV) SDF_CORNER=$(1) SDF_SDC=$(RESET_SWEEP_SDF)/func_nominal.sdc SDF_SPEF=$(RESET_SWEEP_SPEF_$(1)) \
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
	@{ RESET_SWEEP_BUILD=$(RESET_SWEEP_BUILD) $(RESET_SWEEP_RUN) $(RESET_SWEEP_TIMING) $(RESET_SWEEP_ARGS); \
	   echo $$? > $(RESET_SWEEP_BUILD)/sweep.status; } 2>&1 | tee $(RESET_SWEEP_BUILD)/sweep.log
	@exit $$(cat $(RESET_SWEEP_BUILD)/sweep.status)

# Show the sweep failing on a netlist whose lock_lost receiver stays armed
# It passes only when every run flags lock_lost and no run fails otherwise.
RESET_SWEEP_BAD      := $(RESET_SWEEP_BUILD)/bad
RESET_SWEEP_BAD_ARGS ?= --cut-disarm lock_lost --cases a --events 18 --offset-list "0 357 640"

reset_sweep_bad_ted_mute: $(RESET_SWEEP_FILES)
	@mkdir -p $(RESET_SWEEP_BAD)
	@RESET_SWEEP_BUILD=$(RESET_SWEEP_BAD) $(RESET_SWEEP_RUN) $(RESET_SWEEP_TIMING) $(RESET_SWEEP_BAD_ARGS) > $(RESET_SWEEP_BAD)/sweep.log 2>&1; \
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

# Show the sweep refusing a period other than the one its SDFs were timed at
# It passes only when the sweep stops with the period message before any run.
RESET_SWEEP_BAD_PERIOD    := $(RESET_SWEEP_BUILD)/bad_period
RESET_SWEEP_BAD_PERIOD_PS ?= 625
RESET_SWEEP_BAD_RESET_PS  ?= 16250

reset_sweep_bad_period_ted_mute: $(RESET_SWEEP_FILES)
	@rm -rf $(RESET_SWEEP_BAD_PERIOD)
	@mkdir -p $(RESET_SWEEP_BAD_PERIOD)
	@RESET_SWEEP_BUILD=$(RESET_SWEEP_BAD_PERIOD) $(RESET_SWEEP_RUN) --sample-period $(RESET_SWEEP_BAD_PERIOD_PS) \
	  --reset-length $(RESET_SWEEP_BAD_RESET_PS) > $(RESET_SWEEP_BAD_PERIOD)/sweep.log 2>&1; \
	status=$$?; \
	cat $(RESET_SWEEP_BAD_PERIOD)/sweep.log; \
	started=$$(ls $(RESET_SWEEP_BAD_PERIOD)/runs | wc -l); \
	if [ $$status -ne 0 ] && [ "$$started" -eq 0 ] && [ ! -e $(RESET_SWEEP_BAD_PERIOD)/runs.txt ] \
	   && grep -q "^reset_sweep: sample period $(RESET_SWEEP_BAD_PERIOD_PS) ps differs from clk_sample's .* ps in " \
	      $(RESET_SWEEP_BAD_PERIOD)/sweep.log; then \
	  echo "reset_sweep_bad_period_ted_mute: the sweep refuses $(RESET_SWEEP_BAD_PERIOD_PS) ps before any run"; \
	else \
	  echo "reset_sweep_bad_period_ted_mute: FAIL, the sweep did not refuse $(RESET_SWEEP_BAD_PERIOD_PS) ps (exit $$status, $$started files in runs)"; \
	  exit 1; \
	fi

# The same sweep on release 1.6's layout, which ships, with its hand-off's parasitics
.PHONY: reset_sweep_trunk_fix
RESET_SWEEP_TRUNK_FIX_VIEWS ?= $(TRUNK_FIX_HANDOFF)
reset_sweep_trunk_fix:
	$(MAKE) --no-print-directory RESET_SWEEP_BUILD=build/reset_sweep_trunk_fix RESET_SWEEP_LAYOUT=$(TRUNK_FIX_BUILD) \
	  RESET_SWEEP_VIEWS=$(RESET_SWEEP_TRUNK_FIX_VIEWS) reset_sweep_ted_mute

# The sweep on layout revision C, with its hand-off's parasitics
# The router reads revision C's settings, which take revision B's.
.PHONY: reset_sweep_rev_c reset_sweep_bad_rev_c reset_sweep_bad_period_rev_c
RESET_SWEEP_REV_C = RESET_SWEEP_BUILD=build/reset_sweep_rev_c RESET_SWEEP_LAYOUT=$(REV_C_BUILD) RESET_SWEEP_VIEWS=$(REV_C_HANDOFF) \
                    RESET_SWEEP_MACROS=$(REV_C_SRC)/tb/macros RESET_SWEEP_LAYOUT_ENV=REVISION=c \
                    RESET_SWEEP_SETTINGS='flow/$(DESIGN)/rev_c.tcl flow/$(DESIGN)/rev_b.tcl' \
                    RESET_SWEEP_PERIOD_PS=714 RESET_SWEEP_RESET_PS=17136
reset_sweep_rev_c:
	$(MAKE) --no-print-directory $(RESET_SWEEP_REV_C) reset_sweep_ted_mute
reset_sweep_bad_rev_c:
	$(MAKE) --no-print-directory $(RESET_SWEEP_REV_C) reset_sweep_bad_ted_mute
reset_sweep_bad_period_rev_c:
	$(MAKE) --no-print-directory $(RESET_SWEEP_REV_C) reset_sweep_bad_period_ted_mute

# The sweep on revision C of the 1.6 GHz grade, at 625 ps
# Its reset minimum is 26 sample cycles, longer than 8 hclk cycles.
.PHONY: reset_sweep_1600_rev_c
reset_sweep_1600_rev_c:
	$(MAKE) --no-print-directory RESET_SWEEP_BUILD=build/reset_sweep_1600_rev_c RESET_SWEEP_LAYOUT=$(GRADE_C_BUILD) \
	  RESET_SWEEP_VIEWS=$(GRADE_C_HANDOFF) RESET_SWEEP_MACROS=$(GRADE_C_SRC)/tb/macros \
	  RESET_SWEEP_LAYOUT_ENV='SPEED_GRADE=1600 REVISION=c_1600' \
	  RESET_SWEEP_SETTINGS='flow/$(DESIGN)/grade_1600.tcl flow/$(DESIGN)/rev_c_1600.tcl flow/$(DESIGN)/rev_c.tcl flow/$(DESIGN)/rev_b.tcl' \
	  RESET_SWEEP_PERIOD_PS=625 RESET_SWEEP_RESET_PS=16250 reset_sweep_ted_mute
