# Failing endpoints and timing-error hops of one mode

source $::env(FLOW_SETUP)
source [file join [file dirname [info script]] read_layout.tcl]

set def $::env(GRADE_DEF)
set spef $::env(GRADE_SPEF)
set sdc $::env(GRADE_SDC)
set mode $::env(GRADE_MODE)
set out $::env(GRADE_OUT)
if {$spef ne "placement" && ![file exists $spef]} {
  cannot_run "no parasitics $spef"
}
file mkdir $out

# Read the layout, its parasitics and the mode's constraints
# A placed layout, GRADE_SPEF=placement, is timed with ideal clocks and wires
# estimated from the placement, as the flow's placed reports are.
read_layout $def
read_corners {ss ff}
if {$spef eq "placement"} {
  set ::clock_tree_built 0
  read_sdc $sdc
  source $flow(platform)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "grade_timing: wires estimated from the placement, clocks ideal"
} else {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# Keep the timer's warning on the clocks' common period out of the JSON files
# At 714 ps against 2 ns the timer finds no common period of the two
# asynchronous clocks and says so on the report's own output.
suppress_message STA 1010

# Write every failing endpoint's worst path, setup at the slow corner and hold at the fast one
foreach {check delay corner} {setup max ss hold min ff} {
  set file $out/$check.$mode.json
  report_checks -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -format json > $file
  puts "grade_timing: $mode $check at $flow(corner_code,$corner) written to $file"
}

# Write the worst path of each timing-error hop
# The hops run from the input register through the detector's two stages and
# both corridor stages to the east output register.
if {$mode eq "func"} {
  set hops {
    input    {u_ingress.*}       {u_ted.lane_error* u_ted.any_transition* u_ted.last_*}
    detector {u_ted.lane_error* u_ted.any_transition* u_ted.locked_2*} {u_ted.err*}
    stage1   {u_ted.err*}        {ted_mid1_*}
    stage2   {ted_mid1_*}        {ted_mid2_*}
    output   {ted_mid2_*}        {ted_valid* ted_error*}
  }
  foreach {hop from to} $hops {
    set from_cells [get_cells -quiet $from]
    set to_cells [get_cells -quiet $to]
    if {[llength $from_cells] == 0 || [llength $to_cells] == 0} {
      cannot_run "hop $hop matches no register ($from, $to)"
    }
    report_checks -path_delay max -scenes ss -from $from_cells -to $to_cells -group_path_count 1 \
      -format json > $out/hop_$hop.json
    puts "grade_timing: hop $hop written"
  }
  report_checks -path_delay max -scenes ss -from [get_cells -quiet {ted_valid* ted_error*}] \
    -to [get_ports {ted_*}] -group_path_count 1 -format json > $out/hop_port.json
  puts "grade_timing: hop port written"
}
puts "grade_timing: done"
