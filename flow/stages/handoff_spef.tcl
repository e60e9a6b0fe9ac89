# Hand-off parasitics

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl

set corner $::env(HANDOFF_CORNER)
set flow(corners) [list $corner]
load_stage final 0

# Extract the routed wires with the platform's rules
# The kit's rules hold a single model, so every corner gets the same nominal
# extraction.
extract_parasitics -ext_model_file $flow(platform)/rcx_patterns.rules
write_spef $::env(HANDOFF_OUT)
puts "handoff: $::env(HANDOFF_OUT) written for corner $corner"
