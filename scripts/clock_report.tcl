# Clock tree report

source $::env(FLOW_SETUP)
source [file join [file dirname [info script]] read_layout.tcl]

set def [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : ""}]
set corners $flow(report_corners)
set offset_limit 30.0
set slew_limit 60.0

# Read the layout at every corner, its tree built
read_layout $def
read_corners $corners
set ::clock_tree_built 1
foreach sdc $flow(sdc) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set wires [time_layout $def $corners]

# Sort the clock pins into registers, SRAMs and clock gates
set kinds [dict create]
foreach pin [all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  if {[$master isBlock]} {
    dict set kinds [get_full_name $pin] sram
  } elseif {[string match ICG* [$master getName]]} {
    dict set kinds [get_full_name $pin] gate
  } else {
    dict set kinds [get_full_name $pin] register
  }
}
puts "clock pins: [dict size $kinds]"
flush stdout

# Find the registers on timed port paths
set port_registers [dict create]
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1] {
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects [$path_end pin]] -filter "is_clock"] {
    dict set port_registers [get_full_name $clock_pin] 1
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1] {
  set start [[$path_end path] start_path]
  dict set port_registers [get_full_name [$start pin]] 1
}
puts "registers on port paths: [dict size $port_registers]"
flush stdout

# Measure the arrival of the rising edge at each pin and corner, midway
# between early and late, and the slew there
# The paths at a pin carry their scene and clock in their tags.
sta::worst_slack_cmd max
set times [dict create]
dict for {name kind} $kinds {
  set vertex [lindex [[get_pins $name] vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        dict lappend times [list $clock $corner $name] [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
}
set slews [dict create]
foreach corner $corners {
  set scene [list [sta::find_scene $corner]]
  dict for {name kind} $kinds {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set rise [$vertex slew_scenes_string rise $scene max 0 3]
    set fall [$vertex slew_scenes_string fall $scene max 0 3]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      cannot_run "no slew at $name at $corner ($rise, $fall)"
    }
    dict set slews $corner $name [expr {max($rise, $fall)}]
  }
}
set arrivals [dict create]
dict for {key values} $times {
  lassign $key clock corner name
  set time [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  dict lappend arrivals [list $clock $corner] [list $name [dict get $kinds $name] $time [dict get $slews $corner $name]]
}
puts "arrivals measured at [join $corners {, }]"
flush stdout
if {[dict size $arrivals] == 0} {
  cannot_run "no clock reaches a register"
}

# Tabulate each clock at each corner
proc stats {values} {
  set count [llength $values]
  if {$count == 0} {
    return {0 - - - -}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count $low $mean $high [expr {$high - $low}]]
}
set over {}
set header [format "%-11s %-6s %7s %8s %8s %8s %7s %6s %14s %12s %9s" clock corner sinks "min ps" "mean ps" "max ps" \
              "skew ps" srams "sram offset" "port offset" "slew ps"]
puts ""
puts "clock report of $def, wires from $wires"
puts $header
puts [string repeat - [string length $header]]
set clocks [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]]
foreach clock $clocks {
  foreach corner $corners {
    if {![dict exists $arrivals [list $clock $corner]]} {
      continue
    }
    set items [dict get $arrivals [list $clock $corner]]
    set sinks {}
    set registers {}
    set pin_slews {}
    foreach item $items {
      lassign $item name kind time slew
      if {$kind ne "gate"} {
        lappend sinks $time
        lappend pin_slews $slew
      }
      if {$kind eq "register"} {
        lappend registers $time
      }
    }
    lassign [stats $sinks] count low mean high skew
    set register_mean [lindex [stats $registers] 2]
    set sram_offsets {}
    set port_offset 0.0
    foreach item $items {
      lassign $item name kind time slew
      if {$kind eq "sram"} {
        lappend sram_offsets [expr {$time - $register_mean}]
      }
      if {$kind eq "register" && [dict exists $port_registers $name]} {
        set port_offset [expr {max($port_offset, abs($time - $register_mean))}]
      }
    }
    set srams [llength $sram_offsets]
    set sram_range [expr {$srams > 0 ? [format "%+.1f..%+.1f" [tcl::mathfunc::min {*}$sram_offsets] \
                                          [tcl::mathfunc::max {*}$sram_offsets]] : "-"}]
    set slew [tcl::mathfunc::max {*}$pin_slews]
    puts [format "%-11s %-6s %7d %8.1f %8.1f %8.1f %7.1f %6d %14s %12.1f %9.1f" $clock $corner $count $low $mean $high \
            $skew $srams $sram_range $port_offset $slew]
    if {$port_offset > $offset_limit} {
      lappend over "$clock at $corner: a port register lies [format %.1f $port_offset] ps from the mean"
    }
    if {$corner eq "tt" && $slew > $slew_limit} {
      lappend over "$clock at tt: clock-pin slew of [format %.1f $slew] ps"
    }
  }
}
puts ""
foreach line $over {
  puts "over: $line"
}
puts "clock_report: [llength $over] figures over the $offset_limit ps offset or the $slew_limit ps typical slew"
exit 0
