# Simulator commands for switching activity

# The bench run that is judged goes through Verilator, as sign-off runs it, and
# the traced runs through poppy's Verilator interface. Verilator 5.046 stops in
# V3Localize ("AstVarRef not under function") as soon as a net of the routed
# netlist is traced under this bench, and its hierarchical build fails an
# assertion of the SAIF writer ("Activity must be declared earlier").
ACTIVITY_BENCH_CMD = verilator
ACTIVITY_TRACE_CMD = poppy verilate
PYTHON             ?= python3

ACTIVITY_THREADS   ?= 4
ACTIVITY_SEED      ?= 1
ACTIVITY_TIMEOUT   ?= 600
ACTIVITY_FILELIST  ?=
ACTIVITY_TOP       ?=
ACTIVITY_SCOPE     ?=
ACTIVITY_OBJ       ?=
ACTIVITY_LOG       ?=
ACTIVITY_PLUSARGS  ?=
ACTIVITY_FROM_MARK ?=
ACTIVITY_TO_MARK   ?=
ACTIVITY_FROM_NS   ?=
ACTIVITY_TO_NS     ?=
ACTIVITY_SAIF      ?=
ACTIVITY_NOTE      ?=

ACTIVITY_START_LOG = $(basename $(ACTIVITY_LOG))_start.log
ACTIVITY_BENCH_BINARY = $(ACTIVITY_OBJ)/bench/V$(ACTIVITY_TOP)
ACTIVITY_TRACE_BINARY = $(ACTIVITY_OBJ)/trace/V$(ACTIVITY_TOP)

# The bench build leaves two threads to the traced runs beside it. Its C++ is
# compiled without optimization, which builds the netlist model in about two
# minutes instead of five and still runs the bench in about 6 s.
ACTIVITY_BENCH_THREADS = $(shell echo $$(( $(ACTIVITY_THREADS) > 2 ? $(ACTIVITY_THREADS) - 2 : 1 )))
ACTIVITY_BENCH_OPTIONS = --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j $(ACTIVITY_BENCH_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# Tracing stops at the depth of ACTIVITY_SCOPE, so that the nets inside the
# cells stay out. Netlist nets start with an underscore, which is traced only
# on request.
ACTIVITY_TRACE_DEPTH = $(words $(subst ., ,$(ACTIVITY_SCOPE)))
ACTIVITY_TRACE_OPTIONS = --binary --timing --trace-saif --trace-underscore --trace-depth $(ACTIVITY_TRACE_DEPTH) \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 1

# Run a binary, $(1) binary and $(2) more plusargs
activity_run = timeout $(ACTIVITY_TIMEOUT) $(1) +verilator+seed+$(ACTIVITY_SEED) $(ACTIVITY_PLUSARGS) $(2)

.PHONY: activity-build-bench activity-build-trace activity-run activity-trace activity-window activity-version

activity-build-bench:
	@mkdir -p $(ACTIVITY_OBJ)/bench
	$(ACTIVITY_BENCH_CMD) $(ACTIVITY_BENCH_OPTIONS) --top-module $(ACTIVITY_TOP) -Mdir $(ACTIVITY_OBJ)/bench \
	  -f $(ACTIVITY_FILELIST) > $(ACTIVITY_LOG) 2>&1

activity-build-trace:
	@mkdir -p $(ACTIVITY_OBJ)/trace
	$(ACTIVITY_TRACE_CMD) $(ACTIVITY_TRACE_OPTIONS) --top-module $(ACTIVITY_TOP) -Mdir $(ACTIVITY_OBJ)/trace \
	  -f $(ACTIVITY_FILELIST) tools/activity_window.sv > $(ACTIVITY_LOG) 2>&1

# Whole bench run without tracing
activity-run:
	$(call activity_run,$(ACTIVITY_BENCH_BINARY),) > $(ACTIVITY_LOG) 2>&1

# Traces from ACTIVITY_FROM_MARK to ACTIVITY_TO_MARK, and of the first
# picosecond after ACTIVITY_FROM_MARK, side by side
# The writer counts durations from time zero and takes every bit as low until
# the trace opens, so a bit that is high at the window's start gains one
# transition. The second trace holds those starting values.
activity-trace:
	@$(call activity_run,$(ACTIVITY_TRACE_BINARY),+activity_from=$(ACTIVITY_FROM_MARK) +activity_to=$(ACTIVITY_TO_MARK) \
	  +activity_saif=$(ACTIVITY_SAIF).window) > $(ACTIVITY_LOG) 2>&1 & window=$$!; \
	$(call activity_run,$(ACTIVITY_TRACE_BINARY),+activity_from=$(ACTIVITY_FROM_MARK) +activity_for_ps=1 \
	  +activity_saif=$(ACTIVITY_SAIF).start) > $(ACTIVITY_START_LOG) 2>&1 & start=$$!; \
	wait $$window; window_status=$$?; wait $$start; start_status=$$?; \
	test $$window_status -eq 0 -a $$start_status -eq 0 \
	  || { echo "activity: traced runs ended with status $$window_status and $$start_status"; exit 1; }
	@for log in $(ACTIVITY_LOG) $(ACTIVITY_START_LOG); do \
	  grep -q '^activity_window: stopped at' $$log || { echo "activity: traced run ended early, see $$log"; exit 1; }; \
	done

# SAIF of the window from ACTIVITY_FROM_NS to ACTIVITY_TO_NS out of both traces
activity-window:
	$(PYTHON) tools/saif_window.py --window $(ACTIVITY_SAIF).window --start $(ACTIVITY_SAIF).start \
	  --from-ns $(ACTIVITY_FROM_NS) --to-ns $(ACTIVITY_TO_NS) --scope $(subst .,/,$(ACTIVITY_SCOPE)) \
	  --note "$(ACTIVITY_NOTE)" --out $(ACTIVITY_SAIF)
	@rm -f $(ACTIVITY_SAIF).window $(ACTIVITY_SAIF).start

activity-version:
	@echo "$$($(ACTIVITY_BENCH_CMD) --version) for the bench run, $$($(ACTIVITY_TRACE_CMD) --version | head -n 1) for the traces"
