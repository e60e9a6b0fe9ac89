# Detailed route stage

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl

load_stage 8_global_route

# Route on the tracks and keep the router's own count of violations
file mkdir $flow(build)/reports
detailed_route -output_drc $flow(build)/reports/9_detail_route.drc.rpt -verbose 1

save_stage 9_detail_route
