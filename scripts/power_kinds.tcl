# Flip-flop power with the data held still

proc say {message} {
  puts "power_kinds: $message"
  flush stdout
}

proc stop {message} {
  puts "power_kinds: FAIL, $message"
  flush stdout
  exit 1
}

foreach name {POWER_KINDS_RUN POWER_KINDS_LIBS POWER_KINDS_OUT POWER_KINDS_CLOCKS POWER_KINDS_GATES POWER_KINDS_SRAMS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set run_dir $::env(POWER_KINDS_RUN)
set out_dir $::env(POWER_KINDS_OUT)
set libs $::env(POWER_KINDS_LIBS)
set odb_file $run_dir/layout/final.odb
set spef_file $run_dir/parasitics/SS.spef
set ports_file $run_dir/power/ports.sdc
set activity_file $run_dir/activity/activity.tcl
foreach file_name [list {*}$libs $odb_file $spef_file $ports_file $activity_file] {
  if {![file readable $file_name]} {
    stop "missing input $file_name"
  }
}
file mkdir $out_dir

# Read the SS libraries and the run's layout
suppress_message STA 1212
say "reading [llength $libs] Liberty files"
foreach lib $libs {
  read_liberty $lib
}
say "reading $odb_file"
read_db $odb_file

# Read the SS parasitics with the divider that their header names
set divider /
set handle [open $spef_file]
for {set count 0} {$count < 100 && [gets $handle line] >= 0} {incr count} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $handle
say "reading $spef_file"
sta::set_path_divider $divider
read_spef $spef_file
sta::set_path_divider /

# Take the run's port loads and drives, whose SDC is written in ns and pF
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_file

# Name the net of a pin, or none for an open pin
proc net_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net in {"" NULL} ? "" : [get_full_name $net]}]
}

# Apply the run's activity
# The file keeps its values in the ::so namespace, which must exist first.
say "applying $activity_file"
namespace eval ::so {}
source $activity_file
set unset_pins 0
foreach pin [get_pins -hierarchical *] {
  if {[net_of $pin] ne "" && [lindex [get_property $pin activity] 2] ne "user"} {
    incr unset_pins
  }
}
if {$unset_pins} {
  stop "$unset_pins pins have no activity of the run, so the run's power cannot be reproduced"
}

# List the flip-flops
set registers [dict create]
foreach inst [all_registers -edge_triggered] {
  dict set registers [get_full_name $inst] $inst
}
if {[llength [all_registers -level_sensitive]]} {
  stop "the layout holds [llength [all_registers -level_sensitive]] latches, which have no kind"
}
say "[dict size $registers] flip-flops"

# Trace the clock tree from the clock ports
set tree_nets [dict create]
set tree_cells [dict create]
set clocked [dict create]
set front {}
foreach port_name $::env(POWER_KINDS_CLOCKS) {
  set net [get_nets -quiet $port_name]
  if {$net eq ""} {
    stop "no net on clock port $port_name"
  }
  lappend front $net
}
while {[llength $front]} {
  set next {}
  foreach net $front {
    set net_name [get_full_name $net]
    if {[dict exists $tree_nets $net_name]} {
      continue
    }
    dict set tree_nets $net_name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set cell [get_property $inst ref_name]
      set library_cell [$inst liberty_cell]
      if {$library_cell ne "NULL" && [$library_cell is_buffer]} {
        set role buffer
      } elseif {$library_cell ne "NULL" && [$library_cell is_inverter]} {
        set role inverter
      } elseif {![get_property $pin is_clock]} {
        stop "clock net $net_name reaches [get_full_name $pin] ($cell), which is no clock pin"
      } elseif {[dict exists $registers $name]} {
        dict set clocked $name 1
        continue
      } elseif {$cell in $::env(POWER_KINDS_SRAMS)} {
        continue
      } elseif {$cell in $::env(POWER_KINDS_GATES)} {
        set role gate
      } else {
        stop "clock net $net_name reaches $name ($cell), which is no buffer, inverter, clock gate, flip-flop or SRAM"
      }
      if {[dict exists $tree_cells $name]} {
        continue
      }
      dict set tree_cells $name [list $inst $cell $role]
      foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        if {[net_of $output] ne ""} {
          lappend next [get_nets -of_objects $output]
        }
      }
    }
  }
  set front $next
}
set unclocked [lmap name [dict keys $registers] {expr {[dict exists $clocked $name] ? [continue] : $name}}]
if {[llength $unclocked]} {
  stop "[llength $unclocked] flip-flops are not clocked from the tree, such as [lindex $unclocked 0]"
}
say "clock tree of [dict size $tree_cells] cells and [dict size $tree_nets] nets"

# Measure with the run's activity
proc measure {instances} {
  set scene [sta::cmd_scene]
  set result [dict create]
  dict for {name inst} $instances {
    dict set result $name [sta::instance_power $inst $scene]
  }
  return $result
}
set tree_insts [dict map {name entry} $tree_cells {lindex $entry 0}]
say "measuring [dict size $registers] flip-flops and [dict size $tree_insts] clock tree cells with the run's activity"
set register_run [measure $registers]
set tree_run [measure $tree_insts]

# Hold every pin off the clock tree still, at its own duty
# Keeping the duty keeps the state that the Liberty's conditional power tables select.
# The duties are all read before the first is set, because each setting makes
# the next read propagate the activity of the whole design again.
set still_pins {}
foreach pin [get_pins -hierarchical *] {
  if {![dict exists $tree_nets [net_of $pin]]} {
    lappend still_pins $pin [lindex [get_property $pin activity] 1]
  }
}
set still_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $::env(POWER_KINDS_CLOCKS)} {
    lappend still_ports $port [lindex [get_property $port activity] 1]
  }
}
foreach {pin duty} $still_pins {
  sta::set_power_pin_activity $pin 0 $duty
}
foreach {port duty} $still_ports {
  sta::set_power_input_port_activity $port 0 $duty
}
say "held [expr {[llength $still_pins] / 2}] pins and [expr {[llength $still_ports] / 2}] ports still,\
  kept the activity of the clock tree"

# Measure again with only the clock tree toggling
say "measuring again with the data held still"
set register_held [measure $registers]
set tree_held [measure $tree_insts]

# Write both passes
set handle [open $out_dir/registers.tsv w]
puts $handle "instance\tcell\tinternal_w\tswitching_w\tleakage_w\theld_internal_w\theld_switching_w"
dict for {name inst} $registers {
  lassign [dict get $register_run $name] internal switching leakage
  lassign [dict get $register_held $name] held_internal held_switching
  puts $handle [join [list [string map {\\ {}} $name] [get_property $inst ref_name] \
                        $internal $switching $leakage $held_internal $held_switching] \t]
}
close $handle
set handle [open $out_dir/clock_tree.tsv w]
puts $handle "instance\tcell\trole\ttotal_w\theld_total_w"
dict for {name entry} $tree_cells {
  lassign $entry inst cell role
  puts $handle [join [list [string map {\\ {}} $name] $cell $role \
                        [lindex [dict get $tree_run $name] 3] [lindex [dict get $tree_held $name] 3]] \t]
}
close $handle
say "wrote $out_dir/registers.tsv and $out_dir/clock_tree.tsv"
