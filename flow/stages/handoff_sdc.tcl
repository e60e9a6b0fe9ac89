# Hand-off constraints

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl

set mode $::env(HANDOFF_MODE)
set flow(mode) $mode
set flow(sdc) $::env(HANDOFF_SDC)
set flow(other_modes) {}
load_stage final 0

# Extract the wires before the constraints are read
# Each port budget takes as reference the register nearest the mean clock
# arrival, and sign-off picks it on the extracted layout too.
set wires [time_wires]
read_constraints

# Write the mode as plain SDC
write_sdc $::env(HANDOFF_OUT)

# Let the input drivers resolve in any corner's library
# The written drivers name the slow library, which a session that loads the
# fast corner alone cannot find.
set handle [open $::env(HANDOFF_OUT)]
set text [read $handle]
close $handle
set count [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set handle [open $::env(HANDOFF_OUT) w]
puts -nonewline $handle $text
close $handle
puts "handoff: $count input drivers freed of their library"
puts "handoff: $::env(HANDOFF_OUT) written for mode $mode, wires from $wires"
