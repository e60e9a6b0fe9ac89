# Lock-loss interrupt ECO

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl
source flow/lib/cells.tcl
source flow/lib/scan.tcl
source flow/lib/floorplan.tcl

load_stage base
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)
file mkdir $flow(build)/reports
set report [open $flow(build)/reports/eco_lock_irq.rpt w]
puts $report "# ECO report, written by flow/bayeux_tce/eco_lock_irq.tcl"
set started [clock seconds]

proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

if {[llength $patch_problems] > 0} {
  foreach problem $patch_problems {
    note "eco: patch problem: $problem"
  }
  error "the patch has [llength $patch_problems] problems"
}
note "eco lock_irq on $flow(build)/base.odb, patch $::env(ECO_PATCH)"
note "eco: [llength $patch_registers] registers, [llength $patch_cells] cells, [llength $patch_reconnect] reconnections"

# Name the timing scenes of every mode
set setup_scenes {}
set hold_scenes {}
lappend setup_scenes $flow(setup_corner)
lappend hold_scenes $flow(hold_corner)
foreach {mode sdc} $flow(other_modes) {
  lappend setup_scenes $flow(setup_corner)_$mode
  lappend hold_scenes $flow(hold_corner)_$mode
}

# Find the worst slack of a scene, and its ends under a margin
proc worst_slack {delay scene} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

proc tight_ends {delay scenes margin} {
  set ends [dict create]
  foreach scene $scenes {
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      dict set ends "$scene [get_full_name [$path_end pin]]" [sta::time_sta_ui [$path_end slack]]
    }
  }
  return $ends
}

proc report_worst {label} {
  global setup_scenes hold_scenes
  foreach setup $setup_scenes hold $hold_scenes {
    note [format "eco: %-22s setup %-9s %8.1f ps   hold %-9s %8.1f ps" $label $setup \
            [worst_slack max $setup] $hold [worst_slack min $hold]]
  }
}

# Time the base on its routed wires
time_wires
report_worst "base"
set tight_setup [tight_ends max $setup_scenes $flow(setup_margin)]
set tight_hold [tight_ends min $hold_scenes $flow(hold_margin)]
note "eco: base has [dict size $tight_setup] setup and [dict size $tight_hold] hold ends under the margins"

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
set die_before [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]]
set ports_before [llength [$block getBTerms]]

# Trace the scan chains from their scan inputs
# A chain link may pass hold and port buffers and the inverter pairs of
# repair, so each step searches the buffers and inverters below a net for the
# one scan input or scan-out gate that it reaches.
proc chain_next {net index} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          lappend found [list flop $inst]
        } elseif {[$inst getName] eq "scan_out_gate_$index" && $pin eq "A"} {
          lappend found [list gate $inst $current]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          set output [pin_net $inst Y]
          if {$output ne ""} {
            lappend next_nets $output
          }
        }
      }
    }
    set nets $next_nets
  }
  if {[llength $found] != 1} {
    error "scan chain $index: [llength $found] links below net [$net getName]"
  }
  return [lindex $found 0]
}

proc trace_chains {} {
  global flow
  set chains {}
  for {set index 0} {$index < $flow(scan_chains)} {incr index} {
    set net [port_net "$flow(scan_in)\[$index\]"]
    set flops {}
    while 1 {
      set link [chain_next $net $index]
      if {[lindex $link 0] eq "gate"} {
        break
      }
      set inst [lindex $link 1]
      lappend flops $inst
      set net [output_net $inst QN]
      if {[llength $flops] > 100000} {
        error "scan chain $index does not end"
      }
    }
    lappend chains [list $index [clock_root [lindex $flops 0]] $flops [lindex $link 1] [lindex $link 2]]
  }
  return $chains
}
set chains_before [trace_chains]
foreach chain $chains_before {
  lassign $chain index root flops
  set length_before($index) [llength $flops]
}

# Open the routes for edits
remove_fillers
global_route -start_incremental

# Write a register name of the netlist as the database holds it, with its
# brackets escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Find the base's net of a patch reference
# A port is tapped where the existing logic reads it, past its chain of
# input and hold buffers, so new loads see the same delays as the old ones.
set ties [dict create]
proc reference_net {reference} {
  global block db new_nets ties
  lassign $reference kind name pin
  switch $kind {
    net {
      return [dict get $new_nets $name]
    }
    register - gate - macro {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "no instance $name in the base"
      }
      return [output_net $inst $pin]
    }
    port {
      set net [port_net $name]
      while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            lappend loads $iterm
          }
        }
        if {[llength $loads] != 1} {
          break
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          break
        }
        set net [output_net $inst Y]
      }
      return $net
    }
    constant {
      if {![dict exists $ties $name]} {
        set master [$db findMaster [expr {$name eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
        set tie [odb::dbInst_create $block $master lock_irq_tie_$name]
        set net [odb::dbNet_create $block lock_irq_tie_net_$name]
        [$tie findITerm [expr {$name eq "1" ? "H" : "L"}]] connect $net
        dict set ties $name $tie
        dict set new_nets lock_irq_tie_net_$name $net
      }
      return [dict get $new_nets lock_irq_tie_net_$name]
    }
  }
  error "unknown reference $reference"
}

# Make the new nets
set new_nets [dict create]
foreach name $patch_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is in the base already"
  }
  dict set new_nets $name [odb::dbNet_create $block $name]
}

# Make the new registers as scan twins, as the scan swap made the others
# The twins keep D, CLK and QN, and QN is the only output of both, so the
# register keeps the polarity that synthesis gave it.
set twins [dict create {*}$flow(scan_map)]
set new_insts {}
set new_flops {}
foreach register $patch_registers {
  lassign $register name master clock pins
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(.*)$} $master -> kind tag] || ![dict exists $twins $kind]} {
    error "register $name is a $master, which has no scan twin"
  }
  set twin [$db findMaster [dict get $twins $kind]_ASAP7_75t_$tag]
  if {[$block findInst [db_name $name]] ne "NULL"} {
    error "register $name is in the base already"
  }
  set inst [odb::dbInst_create $block $twin [db_name $name]]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [reference_net $reference]
  }
  if {[lindex $clock 0] eq "gate"} {
    set clock [list gate [db_name [lindex $clock 1]]]
  }
  lappend new_insts $inst
  lappend new_flops [list $inst $clock]
}

# Make the cells of the cones
foreach cell $patch_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [reference_net $reference]
  }
  lappend new_insts $inst
}
dict for {value tie} $ties {
  lappend new_insts $tie
}

# Move the changed registers' inputs onto the new logic
set released {}
foreach item $patch_reconnect {
  lassign $item name pin reference
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the base"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [reference_net $reference]
  if {$old ne "NULL"} {
    lappend released $old
  }
  note "eco: $name/$pin moved from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [[$iterm getNet] getName]"
}

# Sweep the logic that drives nothing now, back from the released nets
# Only combinational cells go, so that no register loses its place on a chain.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}
set swept {}
set work {}
foreach net $released {
  lappend work [$net getName]
}
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || ![drives_nothing $inst]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
    } else {
      lappend inputs [$pin_net getName]
    }
  }
  lappend swept [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  lappend work {*}$inputs
}
note "eco: [llength $swept] cells swept"
foreach item $swept {
  puts "eco: swept [join $item { }]"
}

# Put each new cell at the mean place of what it joins
# A new cell is pulled by the driver of each net that it reads and by the
# loads of each net that it drives, and the new cells settle among each other
# over a few rounds. A register whose data crosses from another clock is not
# pulled by its input, so that a synchronizer stays in its own domain.
set core [$block getCoreArea]
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set crossing [dict create]
foreach name $patch_crossings {
  dict set crossing [db_name $name] 1
}
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}
proc pulls {inst} {
  global new_names crossing
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[dict exists $crossing [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
      continue
    }
    set others {}
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend others $other
        }
      }
    } else {
      set driver [net_driver $net]
      if {$driver ne ""} {
        lappend others $driver
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend result [list fixed [list [$box xMin] [$box yMin]]]
      }
    }
    foreach other $others {
      set other_inst [$other getInst]
      if {[dict exists $new_names [$other_inst getName]]} {
        lappend result [list new [$other_inst getName]]
      } else {
        lappend result [list fixed [pin_place $other]]
      }
    }
  }
  return $result
}
set places [dict create]
set inst_pulls [dict create]
foreach inst $new_insts {
  dict set inst_pulls [$inst getName] [pulls $inst]
  dict set places [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
  set moved [dict create]
  dict for {name items} $inst_pulls {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach item $items {
      lassign $item kind value
      set point [expr {$kind eq "fixed" ? $value : [dict get $places $value]}]
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      incr count
    }
    if {$count > 0} {
      dict set moved $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
      dict set moved $name [dict get $places $name]
    }
  }
  set places $moved
}
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  set master [$inst getMaster]
  set x [expr {int(min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth]))}]
  set y [expr {int(min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalize the new cells, with every other cell locked where it stands
proc lock_others {} {
  global block new_names
  set statuses {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
      lappend statuses [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  return $statuses
}
proc restore_status {statuses} {
  foreach item $statuses {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
}
set statuses [lock_others]
detailed_placement
restore_status $statuses
check_placement
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  puts [format "eco: placed %-44s %-24s at %7.2f %7.2f um, %5.2f um from its mean place" [$inst getName] \
          [[$inst getMaster] getName] [dbu_um $placed_x] [dbu_um $placed_y] \
          [dbu_um [expr {int(abs($placed_x + [[$inst getMaster] getWidth] / 2 - $x) + abs($placed_y + [[$inst getMaster] getHeight] / 2 - $y))}]]]
}

# Find the clock leaves, with the port or clock gate above each
proc leaf_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$gate getName]]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return {}
    }
    set net [pin_net $gate A]
    if {$net eq ""} {
      return {}
    }
  }
  return {}
}
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend sinks [pin_place $iterm]
    }
  }
  set driver [net_driver $net]
  if {[llength $sinks] == 0 || $driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  dict set leaves [$net getName] [list [leaf_source $net] $sinks]
}

# Hang each new register on the nearest leaf of its clock
# Registers that a wire or one inverter joins share a leaf, so that their
# hold paths see no skew between the leaves.
proc leaf_distance {leaf inst} {
  global leaves
  lassign [pin_place [$inst findITerm CLK]] x y
  set best 1e30
  foreach point [lindex [dict get $leaves $leaf] 1] {
    set best [expr {min($best, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
  }
  return $best
}
set flop_groups {}
set grouped [dict create]
foreach group $patch_clock_groups {
  set members {}
  foreach name $group {
    lappend members [$block findInst [db_name $name]]
    dict set grouped [db_name $name] 1
  }
  lappend flop_groups $members
}
foreach item $new_flops {
  lassign $item inst clock
  if {![dict exists $grouped [$inst getName]]} {
    lappend flop_groups [list $inst]
  }
}
set clock_of [dict create]
foreach item $new_flops {
  lassign $item inst clock
  dict set clock_of [$inst getName] $clock
}
set leaf_rows {}
foreach members $flop_groups {
  set clock [dict get $clock_of [[lindex $members 0] getName]]
  foreach inst $members {
    if {[dict get $clock_of [$inst getName]] ne $clock} {
      error "clock group [lmap member $members {$member getName}] mixes clocks"
    }
  }
  set best ""
  set best_cost 1e30
  dict for {leaf data} $leaves {
    if {[lindex $data 0] ne $clock} {
      continue
    }
    set cost 0.0
    foreach inst $members {
      set cost [expr {$cost + [leaf_distance $leaf $inst]}]
    }
    if {$cost < $best_cost} {
      set best $leaf
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no clock leaf of $clock for [lmap member $members {$member getName}]"
  }
  set leaf_net [$block findNet $best]
  set sinks_before [llength [lindex [dict get $leaves $best] 1]]
  foreach inst $members {
    set distance [leaf_distance $best $inst]
    [$inst findITerm CLK] connect $leaf_net
    lappend leaf_rows [list [$inst getName] $best [[net_driver $leaf_net] getInst] $clock $sinks_before $distance]
  }
}

# Join each new register to the scan enable of its nearest scan neighbour
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]]} {
    lappend scan_flops $inst
  }
}
foreach item $new_flops {
  lassign $item inst clock
  lassign [$inst getLocation] x y
  set nearest ""
  set best 1e30
  foreach other $scan_flops {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best} {
      set nearest $other
      set best $distance
    }
  }
  [$inst findITerm SE] connect [pin_net $nearest SE]
}

# Stitch the new registers into the shortest chain of their clock, before its scan-out gate
# They follow the chain's last register in order of distance, and no chain
# ends on a synchronizer.
proc is_sync {name} {
  global flow
  foreach pattern $flow(sync_pattern) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set by_root [dict create]
foreach item $new_flops {
  lassign $item inst clock
  set root [clock_root $inst]
  if {$root eq ""} {
    error "no clock port reaches [$inst getName]"
  }
  dict lappend by_root $root $inst
}
dict for {root insts} $by_root {
  set shortest ""
  foreach chain $chains_before {
    lassign $chain index chain_root flops
    if {$chain_root eq $root && ($shortest eq "" || [llength $flops] < [llength [lindex $shortest 2]])} {
      set shortest $chain
    }
  }
  if {$shortest eq ""} {
    error "no scan chain of $root"
  }
  lassign $shortest index chain_root flops gate tail_net
  set order {}
  set left $insts
  set last [lindex $flops end]
  while {[llength $left] > 0} {
    lassign [$last getLocation] x y
    set best_index 0
    set best 1e30
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [[lindex $left $i] getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best} {
        set best_index $i
        set best $distance
      }
    }
    set last [lindex $left $best_index]
    lappend order $last
    set left [lreplace $left $best_index $best_index]
  }
  for {set i [expr {[llength $order] - 1}]} {$i >= 0 && [is_sync [[lindex $order $i] getName]]} {incr i -1} {}
  if {$i < 0} {
    error "chain $index would end on a synchronizer"
  }
  set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
  set previous $tail_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  set gate_input [$gate findITerm A]
  $gate_input disconnect
  $gate_input connect $previous
  note "eco: chain $index of $root takes [llength $order] registers before [$gate getName]: [lmap inst $order {$inst getName}]"
}

# Read the constraints again, so that their register lists take in the new registers
read_constraints

# Take the wires off every net whose pins changed, new nets included
set touched [dict create]
foreach inst $new_insts {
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
set rerouted [dict create]
dict for {name net} $touched {
  dict set rerouted $name 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
note "eco: [dict size $touched] nets touched, $cleared wires taken off"

# Route the touched nets
# The router can stop on a pin without access on a net that was not
# touched (DRT-1231). The wires of the nets that it names come off too, and
# the route runs again once.
proc route_touched {drc} {
  global block
  global_connect
  global_route -end_incremental
  if {[catch {detailed_route -output_drc $drc -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set names [regexp -all -inline {net ([^ ,;]+)} $message]
    note "eco: detailed route stopped on a pin without access: $message"
    foreach {match name} $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $drc -verbose 1
  }
}
route_touched $flow(build)/reports/eco_lock_irq.drc.rpt

# Time the new paths and repair them only where the ECO put an end under a margin
time_wires
set new_setup {}
dict for {end slack} [tight_ends max $setup_scenes $flow(setup_margin)] {
  if {![dict exists $tight_setup $end] || $slack < [dict get $tight_setup $end] - 0.5} {
    lappend new_setup [list $end $slack]
  }
}
set new_hold {}
dict for {end slack} [tight_ends min $hold_scenes $flow(hold_margin)] {
  if {![dict exists $tight_hold $end] || $slack < [dict get $tight_hold $end] - 0.5} {
    lappend new_hold [list $end $slack]
  }
}
note "eco: [llength $new_setup] setup and [llength $new_hold] hold ends newly under the margins after routing"
foreach item [concat $new_setup $new_hold] {
  note [format "eco:   %-70s %8.1f ps" [lindex $item 0] [lindex $item 1]]
}
set repaired 0
if {[llength $new_setup] > 0 || [llength $new_hold] > 0} {
  set repaired 1
  set wired [dict create]
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set wired [$net getName] [net_pins $net]
    }
  }
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  unset_dont_use $flow(hold_cells)
  if {[llength $new_setup] > 0} {
    repair_timing -setup -setup_margin $flow(setup_margin)
  }
  if {[llength $new_hold] > 0} {
    repair_timing -hold -hold_margin $flow(hold_margin) -hold_missed_only
  }
  set repair_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $existing $name] || [dict get $existing $name] ne [[$inst getMaster] getName]} {
      dict set new_names $name 1
      lappend repair_cells $inst
    }
  }
  set statuses [lock_others]
  detailed_placement
  restore_status $statuses
  check_placement
  set touched [dict create]
  foreach inst $repair_cells {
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
  dict for {name net} $touched {
    dict set rerouted $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  note "eco: repair added or resized [llength $repair_cells] cells, [dict size $touched] nets routed again"
  route_touched $flow(build)/reports/eco_lock_irq.drc.rpt
  time_wires
}

# Fill, join the supplies and count the router's violations with the fill in place
filler_placement $flow(fill_cells)
global_connect
check_placement
detailed_route -check_only -output_drc $flow(build)/reports/eco_lock_irq.drc.rpt
set drc_count 0
set handle [open $flow(build)/reports/eco_lock_irq.drc.rpt]
set drc_text [read $handle]
close $handle
foreach line [split $drc_text "\n"] {
  if {[regexp -nocase {^\s*violation type} $line]} {
    incr drc_count
  }
}
if {$drc_count == 0 && [string trim $drc_text] ne ""} {
  error "the router's report $flow(build)/reports/eco_lock_irq.drc.rpt holds no violation in a known form"
}

# Compare the cells, places and outline with the base
set added {}
set removed {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master]} {
    continue
  }
  if {![dict exists $before $name]} {
    lappend added [list $name $master]
    continue
  }
  lassign [dict get $before $name] old_master location orient
  if {$old_master ne $master} {
    lappend resized [list $name $old_master $master]
  }
  if {$old_master eq $master && ($location ne [$inst getLocation] || $orient ne [$inst getOrient])} {
    lappend moved $name
  }
}
dict for {name item} $before {
  if {![regexp {^(FILLER|DECAP)} [lindex $item 0]] && [$block findInst $name] eq "NULL"} {
    lappend removed [list $name [lindex $item 0]]
  }
}
# Hold each domain's chains within 10% of each other
set chains_after [trace_chains]
set balance_problems {}
set lengths_by_root [dict create]
foreach chain $chains_after {
  lassign $chain index root flops
  dict lappend lengths_by_root $root [llength $flops]
}
dict for {root lengths} $lengths_by_root {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest_length [tcl::mathfunc::min {*}$lengths]
  if {$longest > 1.1 * $shortest_length} {
    lappend balance_problems "$root chains run from $shortest_length to $longest"
  }
}

# Compare each chosen leaf's fanout with the largest leaf of its clock
set leaf_fanout [dict create]
dict for {leaf data} $leaves {
  lassign $data source sinks
  set count [llength $sinks]
  if {![dict exists $leaf_fanout $source] || $count > [dict get $leaf_fanout $source]} {
    dict set leaf_fanout $source $count
  }
}

set die_after [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]]

# Report the ECO
note ""
note "eco lock_irq summary"
note [format "  %-28s %d" "cells added" [llength $added]]
note [format "  %-28s %d" "cells removed" [llength $removed]]
note [format "  %-28s %d" "cells resized" [llength $resized]]
note [format "  %-28s %d" "old cells moved" [llength $moved]]
note [format "  %-28s %d" "nets routed again" [dict size $rerouted]]
note [format "  %-28s %s" "timing repair" [expr {$repaired ? "run" : "not needed"}]]
note [format "  %-28s %d" "router violations" $drc_count]
note [format "  %-28s %s" "outline" [expr {$die_before eq $die_after ? "unchanged" : "changed"}]]
note [format "  %-28s %s" "chain balance" [expr {[llength $balance_problems] == 0 ? "within 10% in each domain" : [join $balance_problems {, }]}]]
note [format "  %-28s %d before, %d after" "ports" $ports_before [llength [$block getBTerms]]]
note ""
note "scan chains"
note "  chain  clock        before  after"
foreach chain $chains_after {
  lassign $chain index root flops
  note [format "  %5d  %-10s %7d %6d" $index $root $length_before($index) [llength $flops]]
}
note ""
note "clock leaves of the new registers"
note [format "  %-40s %-26s %-18s %5s %5s %9s" register leaf "leaf buffer" sinks limit distance]
foreach row $leaf_rows {
  lassign $row name leaf buffer clock sinks distance
  set sinks_after 0
  foreach iterm [[$block findNet $leaf] getITerms] {
    if {![$iterm isOutputSignal]} {
      incr sinks_after
    }
  }
  note [format "  %-40s %-26s %-18s %5d %5d %6.2f um" $name $leaf [[$buffer getMaster] getName] \
          $sinks_after [dict get $leaf_fanout $clock] [dbu_um [expr {int($distance)}]]]
}
note "  sinks counts the leaf's loads after the ECO, limit the most sinks on a leaf of that clock in the base"
note ""
note "timing, extracted"
report_worst "after the ECO"
note ""
note "cells added"
foreach item $added {
  note "  [join $item { }]"
}
note "cells removed"
foreach item $removed {
  note "  [join $item { }]"
}
note "cells resized"
foreach item $resized {
  note "  [join $item { }]"
}
note "old cells moved"
foreach name $moved {
  note "  $name"
}
report_slvt_share eco
note "eco: [expr {[clock seconds] - $started}] s"
close $report

if {[llength $moved] > 0} {
  error "[llength $moved] cells of the base moved"
}
if {$die_before ne $die_after || $ports_before != [llength [$block getBTerms]]} {
  error "the outline or the ports changed"
}
if {[llength $balance_problems] > 0} {
  error "unbalanced scan chains: [join $balance_problems {, }]"
}

save_stage eco
