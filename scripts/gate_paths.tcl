# Worst paths into the lag cells' upper clock gates

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl
source flow/lib/report.tcl

set stage $::env(GATE_STAGE)
set flow(sdc) $::env(GATE_SDC)
set flow(mode) func
set flow(other_modes) {}
load_stage $stage
set wires [time_wires]

# Find the enable pins of every upper gate
set pins [get_pins -quiet -hierarchical *u_high_gate*/ENA]
if {[llength $pins] != 96} {
  puts "gate_paths: FAIL found [llength $pins] upper gate enables, not 96"
  exit 1
}

# Report the worst setup and hold slack at each corner, with propagated clocks
foreach {check delay} {setup max hold min} {
  foreach corner $flow(corners) {
    set worst 1e30
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -to $pins] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
    if {$worst > 1e29} {
      puts "gate_paths: FAIL no $check path into the upper gates at $corner"
      exit 1
    }
    puts [format "gate_paths: %s at %s, worst slack %.1f ps over %d gate enables" $check $corner $worst [llength $pins]]
  }
}
report_checks -path_delay max -to $pins -format full_clock_expanded -digits 1
puts "gate_paths: $stage, wires from $wires"
