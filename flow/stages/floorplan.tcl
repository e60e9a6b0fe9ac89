# Floorplan stage

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/grid.tcl
source flow/lib/spares.tcl

# Read the synthesized netlist
read_libraries
read_verilog $::env(NETLIST)
link_design $flow(design)
apply_layout_settings
read_constraints

source $flow(design_dir)/floorplan.tcl

save_stage 2_floorplan
