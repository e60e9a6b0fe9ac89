# Timing report of one mode

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl
source flow/lib/report.tcl

set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set flow(sdc) $::env(REPORT_SDC)
set flow(mode) $mode
set flow(other_modes) {}
load_stage $stage

# Time the wires as built in this mode's constraints
set wires [time_wires]
file mkdir $flow(build)/reports
report_mode_timing $stage $mode $flow(build)/reports/$stage.$mode.timing.rpt
puts "report: $flow(build)/reports/$stage.$mode.timing.rpt, wires from $wires"
