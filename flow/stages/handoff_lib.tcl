# Hand-off timing model

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl

# Load the corner's libraries alone
# With several corners loaded, the fast model gets the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
set flow(corners) [list $corner]
load_stage final 0

# Time the mode on the corner's parasitics
# The constraints come first, because a load set after read_spef is timed
# wrongly until the file is read again.
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
write_timing_model -library_name $flow(design)_$::env(HANDOFF_VIEW) $::env(HANDOFF_OUT)
puts "handoff: $::env(HANDOFF_OUT) written for corner $corner"
