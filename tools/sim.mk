# Simulator commands

SIM_CMD     = poppy
SIM_VERSION = poppy 2026-12-14 3b6340a265dc

SIM_THREADS   ?= 4
SIM_SEED      ?= 1
SIM_TIMESCALE ?= 1ns/1ps
SIM_FILELIST  ?=
SIM_TOP       ?=
SIM_LOG       ?=
SIM_CACHE     ?=
SIM_PLUSARGS  ?=

# Netlists run with the kit's cell models, without their timing
SIM_NETLIST_OPTIONS = -nospecify

# Netlists with routed delays: SDF values (min, typ or max) on the instance
# SIM_SDF_SCOPE, modules in SIM_SDF_MACROS timed at their pins, and wires to
# the scope's own ports. Notifiers rest, so that a timing violation is only
# reported (into SIM_CHECK_REPORT) and never turns a register to X.
SIM_SDF_FILE    ?=
SIM_SDF_SCOPE   ?=
SIM_SDF_VALUES  ?= max
SIM_SDF_MACROS  ?=
SIM_CHECK_REPORT ?=
sim_comma := ,
sim_space := $(subst ,, )
SIM_TIMED_OPTIONS = -sdf $(SIM_SDF_VALUES):$(SIM_SDF_SCOPE)=$(SIM_SDF_FILE) -sdf_port_wires +no_notifier \
  $(if $(strip $(SIM_SDF_MACROS)),-sdf_macro $(subst $(sim_space),$(sim_comma),$(strip $(SIM_SDF_MACROS)))) \
  $(if $(SIM_CHECK_REPORT),-tchk_report $(SIM_CHECK_REPORT))

sim_command = $(SIM_CMD) sim -f $(SIM_FILELIST) --top $(SIM_TOP) --seed $(SIM_SEED) \
  --timescale $(SIM_TIMESCALE) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  $(if $(SIM_CACHE),--cache $(SIM_CACHE)) $(1) $(SIM_PLUSARGS)

.PHONY: sim-rtl sim-netlist sim-netlist-timed sim-version

# Four-state run of RTL, exit 1 on $error or $fatal
sim-rtl:
	$(call sim_command,) > $(SIM_LOG) 2>&1

sim-netlist:
	$(call sim_command,$(SIM_NETLIST_OPTIONS)) > $(SIM_LOG) 2>&1

sim-netlist-timed:
	$(call sim_command,$(SIM_TIMED_OPTIONS)) > $(SIM_LOG) 2>&1

sim-version:
	@$(SIM_CMD) --version
