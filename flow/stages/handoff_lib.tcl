# Hand-off timing model

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl

# Load the corner's libraries alone
# With several corners loaded, the fast model gets the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
set flow(corners) [list $corner]
load_stage final 0

# Time the mode on the corner's parasitics
# The constraints come first, because a load set after read_spef is timed
# wrongly until the file is read again.
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
set out $::env(HANDOFF_OUT)
write_timing_model -library_name $flow(design)_$::env(HANDOFF_VIEW) $out

# Time the outputs as the model's tables hold them
# The writer leaves out the derates, and each clock-to-output table starts at
# the ideal clock edge and the pin's own capacitance.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_load -pin_load 0 [all_outputs]
read_spef $::env(HANDOFF_SPEF)

# Delay from a clock's registers to an output
# Paths from inputs are left out, because they have arcs of their own.
proc register_delay {pin clock side edge} {
  global registers
  if {![info exists registers($clock)]} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      puts "handoff: FAIL no clock $clock for the arcs of $pin"
      exit 1
    }
    set registers($clock) [all_registers -clock [get_clocks $clock] -clock_pins]
  }
  set paths [find_timing_paths -rise_from $registers($clock) -${edge}_to [get_ports $pin] -path_delay $side]
  if {[llength $paths] == 0} {
    puts "handoff: FAIL no $side $edge path from $clock to $pin for its arc"
    exit 1
  }
  return [get_property [lindex $paths 0] arrival]
}

# Read the first point of each table template
set file [open $out]
set lines [split [read -nonewline $file] \n]
close $file
set starts [dict create]
foreach line $lines {
  regexp {lu_table_template\((\w+)\)} $line -> template
  if {[info exists template] && [regexp {index_(\d)\("([^",]+)} $line -> axis first]} {
    dict set starts $template $axis $first
  }
}

# Shift each clock-to-output table to the block's own delay at its first point
# The writer's tables lie off the timer by a constant over every load and clock
# slew, up to 0.94 ps above the late arrival of revision C's clk_sample
# outputs at SS and 0.2 ps below the early arrival of the hclk outputs. The
# flat layout is timed as this session times it, so the tables take its delay.
# A shift over 2 ps, twice the largest seen, stops the model, since it would
# point at another cause.
set written {}
set output 0
set type ""
set shifted 0
set largest 0.0
foreach line $lines {
  if {[regexp {^    pin\("([^"]+)"\) \{} $line -> pin]} {
    set output 0
    set capacitance ""
  } elseif {[regexp {^      direction : output;} $line]} {
    set output 1
  } elseif {[regexp {^      capacitance : ([0-9.]+);} $line -> capacitance]} {
  } elseif {[regexp {^      timing\(\) \{} $line]} {
    set clock ""
    set type ""
    set side max
  } elseif {[regexp {^        related_pin : "([^"]+)";} $line -> clock]} {
  } elseif {[regexp {^        timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^        sdf_cond : } $line]} {
    set side min
  } elseif {$output && $type eq "rising_edge" && [regexp {^        cell_(rise|fall)\((\w+)\) \{} $line -> edge template]} {
    if {abs([dict get $starts $template 1]) > 1e-6 || abs([dict get $starts $template 2] - $capacitance) > 1e-3} {
      puts "handoff: FAIL the $side $edge table of $pin starts off the ideal clock edge or the pin's capacitance"
      exit 1
    }
    set delay [register_delay $pin $clock $side $edge]
    set delta ""
  } elseif {[info exists delta] && [regexp {^([^"]*")([^"]*)(".*)$} $line -> head numbers tail]} {
    set values [split $numbers ,]
    if {$delta eq ""} {
      set delta [expr {$delay - [lindex $values 0]}]
      if {abs($delta) > 2.0} {
        puts [format "handoff: FAIL the %s %s table of %s lies %.2f ps off the block's delay" $side $edge $pin $delta]
        exit 1
      }
      set largest [expr {max($largest, abs($delta))}]
      incr shifted
    }
    set moved {}
    foreach value $values {
      lappend moved [format %.2f [expr {$value + $delta}]]
    }
    set line $head[join $moved ,]$tail
  } elseif {[info exists delta] && [regexp {^        \}} $line]} {
    unset delta
  }
  lappend written $line
}
if {$shifted == 0} {
  puts "handoff: FAIL $out holds no clock-to-output table"
  exit 1
}

# Write the shifted model
set file [open $out w]
puts $file [join $written \n]
close $file
puts [format "handoff: %d clock-to-output tables shifted to the block's delay, by %.2f ps at most" $shifted $largest]
puts "handoff: $out written for corner $corner"
