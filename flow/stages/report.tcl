# Timing report of one mode

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl
source flow/lib/report.tcl

set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set flow(sdc) $::env(REPORT_SDC)
load_stage $stage

# Time the placed wires in this mode's constraints
estimate_parasitics -placement
file mkdir $flow(build)/reports
report_mode_timing $stage $mode $flow(build)/reports/$stage.$mode.timing.rpt
puts "report: $flow(build)/reports/$stage.$mode.timing.rpt"
