# Hand-off timing models against the flat layout, in a chip-level context

MODEL_CHECK         ?= build/model_check
MODEL_CHECK_FROM    ?= build/handoff_trunk_fix
MODEL_CHECK_MODES   := func shift mbist
MODEL_CHECK_VIEWS   := slow fast
MODEL_CHECK_CORNER_slow := ss
MODEL_CHECK_CORNER_fast := ff
MODEL_CHECK_THREADS ?= 1
MODEL_CHECK_HOOKS   := $(PNR_HOOKS) tools/hooks/annotation_names.tcl
MODEL_CHECK_TIMING  := scripts/chip_timing.tcl $(SETUP) flow/lib/stage.tcl $(MODEL_CHECK_HOOKS)
PYTHON ?= python3

# Key of the layout's open item in signoff/pending, whose reason names the
# ports that may miss their tolerance
MODEL_CHECK_KEY ?= model_check

# Corrupted model of the bad-input run
MODEL_CHECK_BAD_PIN ?= ted_error[5]
MODEL_CHECK_BAD_PS  ?= 30

# The hand-off's views are read, never made: a make whose HANDOFF is that
# folder has rules for them, so the rules below stand only in the other makes.
ifneq ($(abspath $(HANDOFF)),$(abspath $(MODEL_CHECK_FROM)))

.PHONY: model_check model_check_bad model_check_inputs

# Model of a mode and view, the functional ones under the hand-off's first names
model_check_lib = $(MODEL_CHECK_FROM)/$(DESIGN)_$(if $(filter func,$(1)),,$(1)_)$(2).lib
MODEL_CHECK_CASES := $(foreach mode,$(MODEL_CHECK_MODES),$(foreach view,$(MODEL_CHECK_VIEWS),$(mode)_$(view)))
model_check_folder = $(MODEL_CHECK)/$(word 1,$(subst _, ,$(1)))_$(MODEL_CHECK_CORNER_$(word 2,$(subst _, ,$(1))))

# Stop at a missing input, since the SRAM views are read but never made here
model_check_inputs:
	@for file in $(SRAM_LIBS) $(MODEL_CHECK_FROM)/$(DESIGN).v $(MODEL_CHECK_FROM)/$(DESIGN).lef \
	    $(foreach view,$(MODEL_CHECK_VIEWS),$(MODEL_CHECK_FROM)/$(DESIGN)_$(view).spef) \
	    $(foreach case,$(MODEL_CHECK_CASES),$(call model_check_lib,$(word 1,$(subst _, ,$(case))),$(word 2,$(subst _, ,$(case))))); do \
	  test -s $$file || { echo "model_check: FAIL $$file is missing"; exit 1; }; \
	done

# Run one timing session, $(1) view, $(2) corner's view, $(3) output and $(4) environment
# Each session loads one corner, so that no delay of the other leaks in.
define model_check_run
	@mkdir -p $(dir $(3))
	@echo "model_check: $(1) at $(MODEL_CHECK_CORNER_$(2)) into $(3)"
	@PNR_HOOKS="$(MODEL_CHECK_HOOKS)" CHIP_VIEW=$(1) CHIP_CORNER=$(MODEL_CHECK_CORNER_$(2)) CHIP_SPEF_VIEW=$(2) \
	  CHIP_HANDOFF=$(MODEL_CHECK_FROM) CHIP_OUT=$(3).new $(4) $(call run_pnr,scripts/chip_timing.tcl,$(basename $(3)).log) \
	  && test -s $(3).new || { grep -h "chip_timing:\|ERROR\|Error" $(basename $(3)).log | tail -5; \
	    echo "model_check: FAIL $(1) at $(MODEL_CHECK_CORNER_$(2)), see $(basename $(3)).log"; exit 1; }
	@grep -h "^chip_timing:" $(basename $(3)).log | sed 's/^chip_timing:/model_check:/'
	@mv -f $(3).new $(3)
endef

$(MODEL_CHECK)/%: THREADS := $(MODEL_CHECK_THREADS)

# Clock arrival at the written SDC's reference registers, at each corner
define model_check_latency
$(MODEL_CHECK)/latency_$(MODEL_CHECK_CORNER_$(1)).tsv: $(MODEL_CHECK_FROM)/$(DESIGN).v $(MODEL_CHECK_FROM)/$(DESIGN)_$(1).spef \
    $(MODEL_CHECK_FROM)/$(DESIGN)_func.sdc $(MODEL_CHECK_TIMING) | model_check_inputs
	$$(call model_check_run,block,$(1),$$@)
endef
$(foreach view,$(MODEL_CHECK_VIEWS),$(eval $(call model_check_latency,$(view))))

# Context, model run and flat run of a mode at a corner
define model_check_case
$(MODEL_CHECK)/$(1)_$(MODEL_CHECK_CORNER_$(2))/context.sdc: $(MODEL_CHECK)/latency_$(MODEL_CHECK_CORNER_$(2)).tsv \
    $(MODEL_CHECK_FROM)/$(DESIGN)_$(1).sdc $(MODEL_CHECK_FROM)/$(DESIGN).lef scripts/chip_context.py
	$(PYTHON) scripts/chip_context.py --lef $(MODEL_CHECK_FROM)/$(DESIGN).lef --sdc $(MODEL_CHECK_FROM)/$(DESIGN)_$(1).sdc \
	  --latency $$< --mode $(1) --corner $(MODEL_CHECK_CORNER_$(2)) --out $$(@D)
$(MODEL_CHECK)/$(1)_$(MODEL_CHECK_CORNER_$(2))/model.tsv: $(MODEL_CHECK)/$(1)_$(MODEL_CHECK_CORNER_$(2))/context.sdc \
    $(call model_check_lib,$(1),$(2)) $(MODEL_CHECK_FROM)/$(DESIGN).lef $(MODEL_CHECK_TIMING)
	$$(call model_check_run,model,$(2),$$@,CHIP_CONTEXT=$$(@D) CHIP_MODEL=$(call model_check_lib,$(1),$(2)))
$(MODEL_CHECK)/$(1)_$(MODEL_CHECK_CORNER_$(2))/flat.tsv: $(MODEL_CHECK)/$(1)_$(MODEL_CHECK_CORNER_$(2))/context.sdc \
    $(MODEL_CHECK_FROM)/$(DESIGN).v $(MODEL_CHECK_FROM)/$(DESIGN)_$(2).spef $(MODEL_CHECK_TIMING)
	$$(call model_check_run,flat,$(2),$$@,CHIP_CONTEXT=$$(@D))
endef
$(foreach mode,$(MODEL_CHECK_MODES),$(foreach view,$(MODEL_CHECK_VIEWS),$(eval $(call model_check_case,$(mode),$(view)))))

# Compare every port of the six runs
# Sessions of one thread each run side by side under make -j.
MODEL_CHECK_RUNS := $(foreach case,$(MODEL_CHECK_CASES),$(call model_check_folder,$(case))/model.tsv $(call model_check_folder,$(case))/flat.tsv)
MODEL_CHECK_COMPARE = $(PYTHON) scripts/compare_models.py compare --spef $(MODEL_CHECK_FROM)/$(DESIGN)_slow.spef \
                      --pending signoff/pending --key $(MODEL_CHECK_KEY)

model_check: $(MODEL_CHECK_RUNS) scripts/compare_models.py
	$(MODEL_CHECK_COMPARE) $(foreach case,$(MODEL_CHECK_CASES),--case $(word 1,$(subst _, ,$(case))) \
	  $(MODEL_CHECK_CORNER_$(word 2,$(subst _, ,$(case)))) $(call model_check_folder,$(case))) \
	  --tsv $(MODEL_CHECK)/model_check.tsv --summary $(MODEL_CHECK)/model_check.txt

# Seen failing once: the slow functional model with one clock-to-output arc raised
# The target passes only when the comparison fails on that port alone.
MODEL_CHECK_BAD := $(MODEL_CHECK)/bad
$(MODEL_CHECK_BAD)/$(DESIGN)_slow.lib: $(MODEL_CHECK_FROM)/$(DESIGN)_slow.lib scripts/compare_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/compare_models.py raise --lib $< --pin '$(MODEL_CHECK_BAD_PIN)' --by $(MODEL_CHECK_BAD_PS) --out $@

$(MODEL_CHECK_BAD)/func_ss/model.tsv: $(MODEL_CHECK_BAD)/$(DESIGN)_slow.lib $(MODEL_CHECK)/func_ss/context.sdc \
    $(MODEL_CHECK_FROM)/$(DESIGN).lef $(MODEL_CHECK_TIMING)
	$(call model_check_run,model,slow,$@,CHIP_CONTEXT=$(MODEL_CHECK)/func_ss CHIP_MODEL=$<)

model_check_bad: $(MODEL_CHECK_BAD)/func_ss/model.tsv $(MODEL_CHECK)/func_ss/flat.tsv scripts/compare_models.py
	cp $(MODEL_CHECK)/func_ss/ports.tsv $(MODEL_CHECK)/func_ss/flat.tsv $(MODEL_CHECK_BAD)/func_ss/
	@$(MODEL_CHECK_COMPARE) --case func ss $(MODEL_CHECK_BAD)/func_ss --tsv $(MODEL_CHECK_BAD)/model_check.tsv \
	  --summary $(MODEL_CHECK_BAD)/model_check.txt > $(MODEL_CHECK_BAD)/compare.log; \
	  status=$$?; grep "FAIL\|largest" $(MODEL_CHECK_BAD)/compare.log; \
	  failed=$$(sed -n 's/^compare_models: FAIL func ss \([^:]*\):.*/\1/p' $(MODEL_CHECK_BAD)/compare.log | tr '\n' ' '); \
	  if [ $$status -eq 1 ] && [ "$$failed" = "$(MODEL_CHECK_BAD_PIN) " ]; then \
	    echo "model_check_bad: the comparison fails on the raised model at $(MODEL_CHECK_BAD_PIN) alone"; \
	  else \
	    echo "model_check_bad: FAIL the comparison gave $$status with misses at '$$failed', expected 1 at $(MODEL_CHECK_BAD_PIN)"; exit 1; \
	  fi

endif

# Both checks on the views of a layout's hand-off, $(1) layout name and $(2) hand-off folder
define model_check_layout
.PHONY: model_check_$(1)
model_check_$(1):
	$$(MAKE) --no-print-directory -j$$(THREADS) MODEL_CHECK_FROM=$(2) MODEL_CHECK=build/model_check_$(1) \
	  MODEL_CHECK_KEY=model_check_$(1) model_check
	$$(MAKE) --no-print-directory MODEL_CHECK_FROM=$(2) MODEL_CHECK=build/model_check_$(1) \
	  MODEL_CHECK_KEY=model_check_$(1) model_check_bad
endef
$(eval $(call model_check_layout,ted_mute,build/handoff_ted_mute))
$(eval $(call model_check_layout,trunk_fix,build/handoff_trunk_fix))
$(eval $(call model_check_layout,rev_c,build/handoff_rev_c))
$(eval $(call model_check_layout,1600_rev_c,build/handoff_1600_rev_c))
