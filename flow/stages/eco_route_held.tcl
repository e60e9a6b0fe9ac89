# ECO route with held wiring

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl

set started [clock milliseconds]

# Check the settings and open the report
foreach name {ECO_HELD_DEF ECO_NETS ECO_ROUTED_DEF ECO_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_route_held: FAIL $name is not set"
    exit 1
  }
}
file mkdir [file dirname $::env(ECO_REPORT)]
set report [open $::env(ECO_REPORT) w]

# Write a line to the log and the report, or stop with one
proc note {text} {
  puts "eco_route_held: $text"
  puts $::report $text
  flush $::report
}

proc stop {text} {
  note "FAIL $text"
  close $::report
  exit 1
}

# Give the seconds since a start in milliseconds
proc seconds_since {start} {
  return [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Check the inputs and remove the output of an earlier run
note "eco route held: $::env(ECO_HELD_DEF), nets of $::env(ECO_NETS)"
foreach name {ECO_HELD_DEF ECO_NETS} {
  if {![file readable $::env($name)]} {
    stop "cannot read $name $::env($name)"
  }
}
file delete -force $::env(ECO_ROUTED_DEF) [file rootname $::env(ECO_ROUTED_DEF)].failed.def

# Read the layout from its DEF, and the constraints that name the clocks
# A session started from the routed database crashes in this method. Without
# the constraints the global router takes a listed clock net for a signal.
read_libraries
read_def $::env(ECO_HELD_DEF)
apply_layout_settings
read_constraints
set block [ord::get_db_block]
set read_seconds [seconds_since $started]

# Read the listed nets
set handle [open $::env(ECO_NETS) r]
set names {}
foreach line [split [read $handle] \n] {
  set name [string trim $line]
  if {$name ne "" && [string index $name 0] ne "#" && $name ni $names} {
    lappend names $name
  }
}
close $handle
if {[llength $names] == 0} {
  stop "$::env(ECO_NETS) lists no net"
}

# Check that each listed net is a routable signal net of the design
set listed [dict create]
set problems {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend problems "net $name is not in the design"
    continue
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    lappend problems "net $name is a special or supply net"
    continue
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms < 2} {
    lappend problems "net $name has $terms pins, so there is nothing to route"
    continue
  }
  dict set listed $net $name
}
foreach problem $problems {
  note "FAIL $problem"
}
if {[llength $problems] > 0} {
  stop "[llength $problems] of the [llength $names] listed nets cannot be routed"
}

# Note each cell's master and place
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set places_before [cell_places $block]

# Take the old wires off the listed nets
set cleared 0
dict for {net name} $listed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
note "listed nets: [dict size $listed], of which $cleared carried wires, now taken off"

# Copy a net's wire shapes, segments and vias, into special wiring and mark it special
# The shapes keep their exact boxes, extensions and patches included, so the
# router sees the same metal as fixed wiring of another net.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

# Sum up a special net's boxes as their count and a weighted sum of their corners
# A held net that keeps both kept its wiring, short of a swap of boxes.
proc special_print {net} {
  set count 0
  set sum 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr count
      incr sum [expr {[$box xMin] + 3 * [$box yMin] + 5 * [$box xMax] + 7 * [$box yMax]}]
    }
  }
  return [list $count $sum]
}

# Keep the router off the nets of a non-default rule by that rule's spacing
# Held as special wiring, such a net is spaced from the listed nets by the
# layer rules alone. With ECO_KEEPOUT_RULE set, each of its shapes under the
# rule gets a routing obstruction bloated by the rule's spacing less the
# layer's, in this session only, since the splice takes no obstruction. Taper
# paths to the pins are under the default rule and get none.
set keepout_rule [expr {[info exists ::env(ECO_KEEPOUT_RULE)] ? $::env(ECO_KEEPOUT_RULE) : ""}]
if {$keepout_rule ne ""} {
  set rule [$block findNonDefaultRule $keepout_rule]
  if {$rule eq "NULL"} {
    stop "no non-default rule $keepout_rule in $::env(ECO_HELD_DEF)"
  }
  set margins [dict create]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$layer getSpacing]} {
      dict set margins [$layer getName] [list $layer [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]]
    }
  }
  note "keep-out margins of $keepout_rule: [join [lmap {name item} $margins {format {%s %d} $name [lindex $item 1]}] {, }]"

  proc keep_out {layer_name x0 y0 x1 y1} {
    if {![dict exists $::margins $layer_name]} {
      return 0
    }
    lassign [dict get $::margins $layer_name] layer margin
    lappend ::keepouts [odb::dbObstruction_create $::block $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                          [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    return 1
  }

  set keepouts {}
  set keepout_nets 0
  set keepout_wires 0
  set keepout_vias 0
  set obstructions 0
  foreach net [$block getNets] {
    set net_rule [$net getNonDefaultRule]
    if {$net_rule eq "NULL" || [$net_rule getName] ne $keepout_rule || [dict exists $listed $net] || [$net getWire] eq "NULL"} {
      continue
    }
    incr keepout_nets
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      set under_rule [expr {[$path cget -rule] ne "NULL"}]
      while {[$paths getNextShape $path_shape]} {
        if {!$under_rule} {
          continue
        }
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          incr obstructions [keep_out [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          incr keepout_wires
          continue
        }
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          incr obstructions [keep_out [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                               [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        incr keepout_vias
      }
    }
  }
  note "keep-out of $keepout_rule: $keepout_nets nets, $keepout_wires wires and $keepout_vias vias under the rule, $obstructions obstructions"
  if {$keepout_nets == 0 || $obstructions == 0} {
    stop "no held net carries $keepout_rule, so nothing is kept out"
  }
}

# Hold every other net, clock nets first
# Nets without wiring are marked special too, so that the router takes up the
# listed nets alone.
set hold_start [clock milliseconds]
set held [dict create]
set held_count(clock) 0
set held_count(other) 0
set held_shapes 0
set unwired 0
set unwired_names {}
foreach kind {clock other} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $listed $net]} {
      continue
    }
    if {([$net getSigType] eq "CLOCK") != ($kind eq "clock")} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      $net setSpecial
      incr unwired
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unwired_names [$net getName]
      }
      continue
    }
    set shapes [hold_net $net]
    dict set held $net [special_print $net]
    incr held_shapes $shapes
    incr held_count($kind)
  }
}
set regular 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr regular
  }
}
set hold_seconds [seconds_since $hold_start]
note "held clock nets: $held_count(clock)"
note "held other nets: $held_count(other)"
note "held shapes: $held_shapes"
note "nets without wiring, marked special too: $unwired"
if {[llength $unwired_names] > 0} {
  note "of which nets of two or more pins: [llength $unwired_names], such as [lrange $unwired_names 0 4]"
}
note "regular nets left: $regular"
if {$regular != [dict size $listed]} {
  stop "$regular regular nets are left for the router, and [dict size $listed] are listed"
}

# Route the listed nets on the gcell grid and then on the tracks
set route_start [clock milliseconds]
global_route -verbose
set global_seconds [seconds_since $route_start]
set detail_start [clock milliseconds]
set drc_report [file rootname $::env(ECO_REPORT)].drc.rpt
if {$keepout_rule eq ""} {
  detailed_route -output_drc $drc_report -verbose 1
} else {
  detailed_route -output_drc [file rootname $::env(ECO_REPORT)].keepout.drc.rpt -verbose 1
}
set violations [drt::detailed_route_num_drvs]
set detail_seconds [seconds_since $detail_start]
note "routed nets: [dict size $listed]"
note "violations after detailed route: $violations"

# Check the routed layout again without the keep-outs
# The router marks each obstruction against the trunk that it surrounds and
# against held wires beside it, although neither is routed here. Without the
# obstructions the router loads the routed nets as they stand, so its count
# is that of the layout that the splice gives.
if {$keepout_rule ne ""} {
  proc wire_print {net} {
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      lappend shapes [list [$shape isVia] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $shapes
  }
  set prints [dict create]
  dict for {net name} $listed {
    if {[$net getWire] ne "NULL"} {
      dict set prints $net [wire_print $net]
    }
  }
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  note "violations with the keep-outs in place: $violations"
  set check_start [clock milliseconds]
  detailed_route -output_drc $drc_report -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set kept 0
  dict for {net print} $prints {
    if {[$net getWire] ne "NULL" && [wire_print $net] eq $print} {
      incr kept
    }
  }
  note "violations without the keep-outs: $violations, in [seconds_since $check_start] s"
  note "listed nets whose wires the check without keep-outs left as routed: $kept of [dict size $listed]"
}

# Collect the boxes of a net's wire, each segment and each via as a group
proc wire_boxes {net} {
  set groups {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      lappend groups [list {} [list [list [[$shape getTechLayer] getName] \
                                       [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
      continue
    }
    lassign [$shape getViaXY] x y
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] \
                       [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    lappend groups [list {} $boxes]
  }
  return $groups
}

# Collect the boxes of a net's pins, each pin as a group under its name
proc pin_boxes {net} {
  set groups {}
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend groups [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $boxes]
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend groups [list "PIN [$bterm getName]" $boxes]
  }
  return $groups
}

# Find the pins of a net that its wire leaves apart from the others
# Boxes on one layer that touch or overlap join, and so do the boxes of one
# via and of one pin. Each layer's boxes are swept in x.
proc find_root {parents_name item} {
  upvar 1 $parents_name parents
  while {$parents($item) != $item} {
    set item $parents($item)
  }
  return $item
}

proc apart_pins {net} {
  set index 0
  set pins {}
  foreach group [concat [wire_boxes $net] [pin_boxes $net]] {
    lassign $group name boxes
    if {$name ne ""} {
      lappend pins [list $name [expr {[llength $boxes] > 0 ? $index : -1}]]
    }
    set first $index
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      lappend by_layer($layer) [list $x0 $y0 $x1 $y1 $index]
      set parents($index) $first
      incr index
    }
  }

  # Join touching boxes layer by layer
  foreach layer [array names by_layer] {
    set sorted [lsort -integer -index 0 $by_layer($layer)]
    set count [llength $sorted]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $sorted $i] x0 y0 x1 y1 item
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $sorted $j] u0 v0 u1 v1 other
        if {$u0 > $x1} {
          break
        }
        if {$v0 > $y1 || $v1 < $y0} {
          continue
        }
        set root [find_root parents $item]
        set other_root [find_root parents $other]
        if {$root != $other_root} {
          set parents($other_root) $root
        }
      }
    }
  }

  # Name the pins outside the group of the first pin with boxes
  set reference -1
  set apart {}
  foreach pin $pins {
    lassign $pin name item
    if {$item < 0} {
      lappend apart $name
      continue
    }
    set root [find_root parents $item]
    if {$reference < 0} {
      set reference $root
    } elseif {$root != $reference} {
      lappend apart $name
    }
  }
  return $apart
}

# Check that every listed net is routed and joins all its pins
set unrouted {}
dict for {net name} $listed {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted "$name has no wire"
    continue
  }
  set apart [apart_pins $net]
  if {[llength $apart] > 0} {
    lappend unrouted "$name leaves [llength $apart] pins apart, such as [lindex $apart 0]"
  }
}

# Check that the held nets kept their shapes and took no wire
set changed_held 0
dict for {net print} $held {
  if {[$net getWire] ne "NULL" || ![$net isSpecial] || [special_print $net] ne $print} {
    incr changed_held
  }
}

# Check that every cell kept its master and place
set moved 0
set places_after [cell_places $block]
if {[dict size $places_after] != [dict size $places_before]} {
  incr moved [expr {abs([dict size $places_after] - [dict size $places_before])}]
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
    incr moved
  }
}

# Write the routed DEF, or keep a failed one apart for inspection
set total_seconds [seconds_since $started]
note "seconds: read $read_seconds, hold $hold_seconds, global route $global_seconds, detailed route $detail_seconds, total $total_seconds"
set failures {}
foreach item $unrouted {
  lappend failures "net $item"
}
if {$violations != 0} {
  lappend failures "the router left $violations violations, see $drc_report"
}
if {$changed_held > 0} {
  lappend failures "$changed_held held nets changed their wiring"
}
if {$moved > 0} {
  lappend failures "$moved cells were added, removed, swapped or moved"
}
if {[llength $failures] > 0} {
  set failed_def [file rootname $::env(ECO_ROUTED_DEF)].failed.def
  write_def $failed_def
  foreach failure $failures {
    note "FAIL $failure"
  }
  stop "[llength $failures] checks failed, routed layout kept as $failed_def"
}
note "every listed net joins its pins, held wiring and cells unchanged"
write_def $::env(ECO_ROUTED_DEF)
note "wrote $::env(ECO_ROUTED_DEF)"
close $report
