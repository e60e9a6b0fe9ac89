# Clock tree stage

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl
source flow/lib/cells.tcl
source flow/lib/floorplan.tcl

load_stage 6_legal_place

source $flow(design_dir)/clock.tcl
source $flow(design_dir)/repair.tcl

# Join the supplies of the new cells
global_connect

save_stage 7_cts
