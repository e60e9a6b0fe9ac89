# Chip-level timing of the hand-off block

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl

set view $::env(CHIP_VIEW)
set corner $::env(CHIP_CORNER)
set out $::env(CHIP_OUT)
set handoff $::env(CHIP_HANDOFF)
set spef $handoff/$flow(design)_$::env(CHIP_SPEF_VIEW).spef
set started [clock seconds]

proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

proc fail {message} {
  puts "chip_timing: FAIL $message"
  exit 1
}

# Load the corner's libraries alone
# With several corners loaded, the fast corner takes the slow clock-to-output.
set flow(corners) [list $corner]
read_libraries

# Measure each clock's arrival at the written SDC's reference register
# The budgets of the block's SDC count from these registers, midway between
# the early and the late arrival, as sign-off's helper ranks them.
if {$view eq "block"} {
  set sdc $handoff/$flow(design)_func.sdc
  read_verilog $handoff/$flow(design).v
  link_design $flow(design)
  foreach hook $flow(hooks) {
    source $hook
  }
  read_sdc $sdc
  read_spef $spef
  set file [open $sdc]
  set text [read $file]
  close $file
  set references [dict create]
  foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin
  }
  if {[dict size $references] == 0} {
    fail "$sdc names no reference pin"
  }
  set ::clock_tree_built 1
  source /opt/signoff/sdc.tcl
  set rows [list [join {clock reference early late mean_of_registers latency} \t]]
  dict for {clock pin} $references {
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late [get_property [get_pins $pin] arrival_max_rise]
    set latency [expr {($early + $late) / 2.0}]
    set mean [mean_clock_arrival $clock]
    lappend rows [join [list $clock $pin [format %.3f $early] [format %.3f $late] [format %.3f $mean] [format %.3f $latency]] \t]
    puts [format "chip_timing: %s at %s: %s early %.2f ps, late %.2f ps, latency %.2f ps (mean of the registers %.2f ps)" \
            $clock $corner $pin $early $late $latency $mean]
  }
  set file [open $out w]
  puts $file [join $rows \n]
  close $file
  puts "chip_timing: $out written in [elapsed]"
  exit 0
}

# Read the context with the block as its model or flat
set context $::env(CHIP_CONTEXT)
if {$view eq "model"} {
  read_lef $handoff/$flow(design).lef
  read_liberty -corner $corner $::env(CHIP_MODEL)
  read_verilog $context/context.v
  link_design $flow(design)_context
} elseif {$view eq "flat"} {
  read_verilog $context/context.v
  read_verilog $handoff/$flow(design).v
  link_design -hier $flow(design)_context
} else {
  fail "unknown view $view"
}
foreach hook $flow(hooks) {
  source $hook
}

# Time the mode on the corner's parasitics
# The constraints come first, because a load set after read_spef is timed
# wrongly until the file is read again. The top's ideal wires join each
# outside pin to the block's pin, so that the block's port nets keep their
# resistance up to that pin.
read_sdc $context/context.sdc
read_spef $context/top.spef
if {$view eq "flat"} {
  read_spef -path u_tce $spef
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
puts "chip_timing: $view at $corner loaded and timed in [elapsed]"

# Read the outside registers with their budgets and latency
set file [open $context/ports.tsv]
set rows [lrange [split [string trim [read $file]] \n] 1 end]
close $file

# Report the worst setup and hold slack through each port
# An outside register's pin passes only the paths of its own port, so its
# slack is the worst of that port's paths. A pin without a timed path reads
# no slack.
proc slack {pin side} {
  set value [get_property [get_pins $pin] slack_$side]
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

set out_rows [list [join {port direction clock state setup hold} \t]]
set checked 0
foreach row $rows {
  lassign [split $row \t] port direction clock pin latest earliest state latency period setup_margin hold_margin
  set slacks [dict create max [slack $pin max] min [slack $pin min]]
  lappend out_rows [join [list $port $direction $clock $state {*}[dict values $slacks]] \t]
  if {$state ne "timed"} {
    continue
  }

  # Check that the outside path takes exactly the budget
  # The launch register's output arrives at its latency plus the budget, and
  # the capture register requires the budget before the next edge.
  if {$direction eq "input"} {
    set expected [dict create max [expr {$latency + $latest}] min [expr {$latency + $earliest}]]
    set property arrival
  } else {
    set expected [dict create max [expr {$period + $latency - $setup_margin - $latest}] \
                    min [expr {$latency + $hold_margin - $earliest}]]
    set property required
  }
  set compared 0
  dict for {side time} $expected {
    foreach edge {rise fall} {
      set found [get_property [get_pins $pin] ${property}_${side}_$edge]
      if {$direction eq "output" && ($found eq "" || abs($found) > 1e20)} {
        continue
      }
      if {$found eq "" || abs($found - $time) > 0.001} {
        fail "$port: the outside path has $property $found ps ($side, $edge), not the budget's [format %.3f $time] ps"
      }
      incr compared
    }
  }
  if {$compared > 0} {
    incr checked
  }
}
set file [open $out w]
puts $file [join $out_rows \n]
close $file
puts "chip_timing: $checked outside paths take exactly their budgets"
puts "chip_timing: [llength $rows] ports of $view at $corner written to $out in [elapsed]"
