# Trunk spacing and east reset buffer, metal-only change

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl

read_libraries
read_db $flow(build)/base.odb
apply_layout_settings
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
file mkdir $flow(build)/reports
set report [open $flow(build)/reports/eco_trunk_fix.rpt w]
puts $report "# Metal-only change report, written by flow/bayeux_tce/eco_trunk_fix.tcl"

proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

proc stop {text} {
  note "eco trunk_fix: FAIL, $text"
  close $::report
  exit 1
}

note "eco trunk_fix on $flow(build)/base.odb"

proc read_table {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  set rows {}
  set handle [open $path r]
  set header [split [gets $handle] \t]
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set row [dict create]
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $handle
  return $rows
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                                       [$inst getPlacementStatus]]
  }
  return $places
}
set places_before [cell_places]

# Find the east gate of release 1.5 by its role and check that it drives the east reset
set used [read_table $::env(ECO_SPARES_USED)]
set east_gate ""
foreach row $used {
  if {[dict get $row role] eq "east_gate"} {
    set east_gate [$block findInst [dict get $row instance]]
  }
}
if {$east_gate eq "" || $east_gate eq "NULL"} {
  stop "no east gate in $::env(ECO_SPARES_USED)"
}
set east [$block findNet ted_mute_east]
if {$east eq "NULL"} {
  stop "no net ted_mute_east in the base"
}
set driver [$east getFirstOutput]
if {$driver eq "NULL" || [[$driver getInst] getName] ne [$east_gate getName]} {
  stop "ted_mute_east is not driven by [$east_gate getName]"
}
if {![string match NAND2* [[$east_gate getMaster] getName]]} {
  stop "[$east_gate getName] is [[$east_gate getMaster] getName], not a NAND2"
}

# Collect the reset pins of the east gates
set reset_pins {}
foreach iterm [$east getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set master [[[$iterm getInst] getMaster] getName]
  if {![$iterm isInputSignal] || ![string match NOR2* $master]} {
    stop "ted_mute_east reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of $master, not a NOR2 input"
  }
  lappend reset_pins $iterm
}
if {[llength $reset_pins] != 13} {
  stop "ted_mute_east has [llength $reset_pins] loads, not the 13 east reset pins"
}
lassign [inst_centre $east_gate] east_x east_y
note [format "eco: east gate %s at (%.1f, %.1f) drives %d east reset pins" [$east_gate getName] $east_x $east_y \
        [llength $reset_pins]]

# Take the free spare buffer nearest the east gate
# A free spare is on the release's spare list, was taken by no change, has
# every input on its cluster's tie and drives nothing.
set taken [lmap row $used {dict get $row instance}]
set spares [read_table $::env(ECO_SPARES)]
note "eco: [llength $spares] spares listed in $::env(ECO_SPARES), [llength $taken] taken by release 1.5"
set best ""
set best_distance 1e30
foreach spare $spares {
  set name [dict get $spare instance]
  if {[dict get $spare master] ne "BUFx2_ASAP7_75t_L" || $name in $taken} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "spare $name of the list is not in the base"
  }
  lassign [inst_centre $inst] x y
  set distance [expr {abs($x - $east_x) + abs($y - $east_y)}]
  if {$distance < $best_distance} {
    set best $inst
    set best_distance $distance
  }
}
if {$best eq ""} {
  stop "no free BUFx2_ASAP7_75t_L spare left"
}
set buffer $best
set buffer_input [$buffer findITerm A]
set buffer_output [$buffer findITerm Y]
set tie [$buffer_input getNet]
if {$tie eq "NULL" || ![string match spare_*_tie [$tie getName]]} {
  stop "[$buffer getName]/A is not on a spare tie"
}
if {[$buffer_output getNet] ne "NULL" && [llength [[$buffer_output getNet] getITerms]] > 1} {
  stop "[$buffer getName]/Y drives [[$buffer_output getNet] getName]"
}
lassign [inst_centre $buffer] buffer_x buffer_y
note [format "eco: buffer %s %s centred at (%.3f, %.3f) um, %.1f um from the east gate, input on %s" [$buffer getName] \
        [[$buffer getMaster] getName] $buffer_x $buffer_y $best_distance [$tie getName]]

# Note the pins of the nets that the buffer changes
set touched [dict create]
foreach net [list $east $tie] {
  dict set touched [$net getName] [net_pins $net]
}

# Put the buffer between the east gate and the reset pins
$buffer setDoNotTouch 0
$tie setDoNotTouch 0
$buffer_input disconnect
$tie setDoNotTouch 1
$buffer_input connect $east
set buffered [odb::dbNet_create $block ted_mute_east_buffered]
$buffer_output connect $buffered
foreach iterm $reset_pins {
  $iterm disconnect
  $iterm connect $buffered
}

# Keep the rewired buffer, as release 1.5 keeps its rewired gates
$buffer setDoNotTouch 1
note "eco: [$buffer getName] drives [expr {[llength [$buffered getITerms]] - 1}] reset pins on ted_mute_east_buffered from ted_mute_east"

# Check that every cell keeps its master and place
set places_after [cell_places]
if {$places_after ne $places_before} {
  stop "a cell changed its master or place"
}
note "eco: [dict size $places_after] cells, every master and place as before"

# List the nets whose pins changed, with the new net
set changed {}
dict for {name pins} $touched {
  set net [$block findNet $name]
  if {[net_pins $net] ne $pins} {
    lappend changed $name
  }
  if {[llength [net_pins $net]] < 2} {
    stop "$name is left with [llength [net_pins $net]] pins"
  }
}
lappend changed ted_mute_east_buffered

# Add the nets of release 1.5 that lie closer to a trunk than its rule
set handle [open $::env(ECO_TRUNK_NETS) r]
set flagged {}
foreach line [split [read $handle] \n] {
  set name [string trim $line]
  if {$name ne "" && $name ni $flagged} {
    lappend flagged $name
  }
}
close $handle
foreach name $flagged {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stop "flagged net $name is not in the base"
  }
  if {[$net getWire] eq "NULL" || [llength [net_pins $net]] < 2} {
    stop "flagged net $name has no wire to route again"
  }
  if {$name ni $changed} {
    lappend changed $name
  }
}
note "eco: [llength $flagged] nets closer to a trunk than its rule, from $::env(ECO_TRUNK_NETS): [join $flagged {, }]"

# Take the old wires off the listed nets, which the held routing routes again
set changed [lsort $changed]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach file {eco_nets.txt eco_rewired.txt} {
  set handle [open $flow(build)/$file w]
  puts $handle [join $changed \n]
  close $handle
}
note "eco: [llength $changed] nets to route"
foreach name $changed {
  set net [$block findNet $name]
  set x0 1e30
  set y0 1e30
  set x1 -1e30
  set y1 -1e30
  foreach iterm [$net getITerms] {
    lassign [inst_centre [$iterm getInst]] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  note [format "  %-34s %3d pins, half perimeter %.1f um" $name [llength [net_pins $net]] \
          [expr {max(0.0, $x1 - $x0) + max(0.0, $y1 - $y0)}]]
}

# List the spares taken, by this change and by both
set handle [open $flow(build)/spare_taken.tsv w]
puts $handle "instance\tmaster\trole"
puts $handle "[$buffer getName]\t[[$buffer getMaster] getName]\teast_buffer"
close $handle
set handle [open $flow(build)/spare_used.tsv w]
puts $handle "instance\tmaster\trole"
foreach row $used {
  puts $handle [join [list [dict get $row instance] [dict get $row master] [dict get $row role]] \t]
}
puts $handle "[$buffer getName]\t[[$buffer getMaster] getName]\teast_buffer"
close $handle

# Write the patched layout for the held routing
write_def $flow(build)/eco_patched.def
note "eco: patched layout in $flow(build)/eco_patched.def"
close $report
