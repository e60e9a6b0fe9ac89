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

sim_command = $(SIM_CMD) sim -f $(SIM_FILELIST) --top $(SIM_TOP) --seed $(SIM_SEED) \
  --timescale $(SIM_TIMESCALE) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  $(if $(SIM_CACHE),--cache $(SIM_CACHE)) $(1) $(SIM_PLUSARGS)

.PHONY: sim-rtl sim-netlist sim-version

# Four-state run of RTL, exit 1 on $error or $fatal
sim-rtl:
	$(call sim_command,) > $(SIM_LOG) 2>&1

sim-netlist:
	$(call sim_command,$(SIM_NETLIST_OPTIONS)) > $(SIM_LOG) 2>&1

sim-version:
	@$(SIM_CMD) --version
