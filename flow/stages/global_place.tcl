# Global placement stage

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl

load_stage 3_scan_swap

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $flow(place_density)

save_stage 4_global_place
