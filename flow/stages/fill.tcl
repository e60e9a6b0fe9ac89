# Fill stage

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl

load_stage 9_detail_route

# Fill every gap in the rows, taps kept, and join the fillers' supplies
filler_placement $flow(fill_cells)
global_connect
check_placement

# Count the router's violations again with the fillers in place
detailed_route -check_only -output_drc $flow(build)/reports/10_fill.drc.rpt

save_stage 10_fill
