# Tool commands and options

# Synthesis
SYNTH_CMD     = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_EFFORT ?= medium
# At 625 ps high effort rates 0.9% better than medium (FLOW-047) and still
# misses the estimate by 8 ps on the east output ports, which layout recovers
SYNTH_EFFORT_1600 = high

# Placement and routing, which takes OpenROAD scripts
PNR_CMD     = laypnr
PNR_OPTIONS = -no_init -no_splash -exit -threads $(THREADS)

# Router hooks that every stage script sources
PNR_HOOKS = tools/hooks/net_layers.tcl

# Run synthesis, $(1) log
run_synth = $(SYNTH_CMD) $(SYNTH_SCRIPT) > $(1) 2>&1

# Run one router stage, $(1) script and $(2) log
run_pnr = $(PNR_CMD) $(PNR_OPTIONS) -log $(2) $(1) > /dev/null 2>&1

# Versions, folded into the stage hashes so that a new tool redoes its stages
TOOL_VERSIONS = gatesyn 0.19.0, laypnr 0.25.0

# Commands of the team tools, which make signoff checks for before its first stage
TEAM_TOOL_COMMANDS = $(SYNTH_CMD) $(PNR_CMD) poppy eqcheck
