# Routed ECO stage

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl
source flow/lib/cells.tcl

load_stage 10_fill
set block [ord::get_db_block]

# Time the routed wires
time_wires
report_worst_slack -max
report_worst_slack -min

# Note each cell's master and place, and each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set wired [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] [net_pins $net]
  }
}

# Repair slew, setup and hold on the extracted wires
remove_fillers
global_route -start_incremental
unset_dont_use $flow(hold_cells)
repair_design
repair_timing -setup -setup_margin $flow(setup_margin)
# Pad only the ends that miss the margin
# Padding the ends that met it as well took 2,000 buffers for 3 ps.
repair_timing -hold -hold_margin $flow(hold_margin) -hold_missed_only

# Keep a buffer between every input port and its logic
set buffered [rebuffer_input_ports $flow(port_buffer)]
puts "eco: [llength $buffered] input ports buffered again: $buffered"

# Place the new and resized cells, with every other cell locked where it stands
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    lappend statuses [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach item $statuses {
  lassign $item inst status
  $inst setPlacementStatus $status
}
check_placement

# Take the wires off every net whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $wired $name] && [dict get $wired $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set cleared 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, [dict size $touched] nets touched, $cleared wires taken off"

# Route the touched nets again, then fill and join the supplies
global_connect
global_route -end_incremental
detailed_route -output_drc $flow(build)/reports/eco.drc.rpt -verbose 1
filler_placement $flow(fill_cells)
global_connect
check_placement
detailed_route -check_only -output_drc $flow(build)/reports/eco.drc.rpt
report_slvt_share eco

save_stage eco
