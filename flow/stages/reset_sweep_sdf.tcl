# Routed delays for gate-level simulation

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl

# Load the corner's libraries alone
set corner $::env(SDF_CORNER)
set flow(corners) [list $corner]
load_stage final 0

# Time the routed wires from the corner's parasitics
# The constraints carry no derates, so every arc is written at its nominal
# value. Arcs that the test pins' case analysis holds still are computed for
# the file all the same, since the testbench may move those pins.
read_sdc $::env(SDF_SDC)
read_spef $::env(SDF_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the delays, then read them back to see what they cover
write_sdf -digits 3 -compute_unused_arcs -corner $corner $::env(SDF_OUT)
read_sdf -corner $corner $::env(SDF_OUT)
report_annotated_delay -cell -net -corner $corner
puts "sdf: $::env(SDF_OUT) written for corner $corner"
