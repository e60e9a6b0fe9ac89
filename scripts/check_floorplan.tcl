# Floorplan and scan check

source $::env(FLOW_SETUP)

# Targets of the specification
set target_utilization 0.62
set utilization_tolerance 0.02
set target_aspect 2.0
set slvt_cap 0.25
set target_chains 16
set chain_balance 0.10
set allowed_layers {M1 M2 M3 M4 M5 M6 M7}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  flush stdout
  incr failures
}
proc pass {message} {
  puts "ok   $message"
  flush stdout
}

# Read the placed design
if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
  puts "FAIL no placed design to check"
  exit 1
}
read_lef $flow(tech_lef)
foreach lef [concat $flow(cell_lefs) $flow(macro_lefs)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts [format "check: %s, die %.2f x %.2f um" $::env(CHECK_DEF) $die_width $die_height]

# Sort the instances
set unplaced 0
set macros {}
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^TAPCELL} $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

# Measure utilization on the base's placed design, for a metal-only change
# The plan measures utilization on the placed scan netlist. A change that
# keeps every cell of its base has no placed stage of its own, so the base's
# placed DEF gives the figure.
if {[info exists ::env(CHECK_PLACED_DEF)]} {
  set placed_def $::env(CHECK_PLACED_DEF)
  if {![file exists $placed_def]} {
    fail "no placed layout $placed_def"
    exit 1
  }
  set cell_area 0.0
  set macro_area 0.0
  set inside 0
  set handle [open $placed_def r]
  while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {!$inside || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      continue
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      fail "unknown master $master_name in $placed_def"
      exit 1
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} $master_name]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  close $handle
  puts "     utilization measured on the placed scan netlist $placed_def"
}

set message "$unplaced instances unplaced"
if {$unplaced == 0} { pass $message } else { fail $message }

# Check the spares and version ties against the floorplan's plan, where the revision has them
set spare_area 0.0
if {[llength $flow(spare_cells)] > 0} {
  source [file join [file dirname [info script]] spare_report.tcl]
  set spare_area [spare_report [file join [file dirname $::env(CHECK_DEF)] spare_plan.tsv]]
}

# Check utilization, taps and macros included
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$spare_area > 0} {
  # Spares are held to the target apart from their own share, within a point
  set plain [expr {($cell_area - $spare_area + $macro_area) / $core_area}]
  set message [format "utilization %.1f%% without spares, %.1f%% with them (spares %.0f um2, %.2f%% of the core), target %.0f%% +-1" \
                 [expr {100 * $plain}] [expr {100 * ($cell_area + $macro_area) / $core_area}] $spare_area \
                 [expr {100 * $spare_area / $core_area}] [expr {100 * $target_utilization}]]
  if {abs($plain - $target_utilization) <= 0.01} { pass $message } else { fail $message }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set message [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% +-%.0f" \
               [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $target_utilization}] \
               [expr {100 * $utilization_tolerance}]]
if {[info exists flow(utilization_limit)]} {
  # A grade in the same die may fill it up to its own limit, reported against the target
  set message [format "%s, grade limit %.0f%%" $message [expr {100 * $flow(utilization_limit)}]]
  if {$utilization <= $flow(utilization_limit)} { pass $message } else { fail $message }
} elseif {abs($utilization - $target_utilization) <= $utilization_tolerance} { pass $message } else { fail $message }
set message "flow sizes the core for [expr {100 * $flow(utilization)}]%"
if {$flow(utilization) == $target_utilization} { pass $message } else { fail $message }

set aspect [expr {$die_width / $die_height}]
set message [format "outline %.3f to 1, long side east-west" $aspect]
if {abs($aspect - $target_aspect) < 0.01} { pass $message } else { fail $message }

# Check the outline of RTL freeze
if {[info exists flow(frozen_die)]} {
  lassign $flow(frozen_die) frozen_width frozen_height
  set message [format "die %.2f x %.2f um, frozen at %.2f x %.2f um" $die_width $die_height $frozen_width $frozen_height]
  if {abs($die_width - $frozen_width) < 0.001 && abs($die_height - $frozen_height) < 0.001} { pass $message } else { fail $message }
}

# Check the SLVT share
set share [expr {$cells > 0 ? double($slvt) / $cells : 1.0}]
set message [format "SLVT %d of %d cells, %.1f%%, limit %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_cap}]]
if {$share <= $slvt_cap} { pass $message } else { fail $message }

# Check the macros: count, orientation, rows and halos
set counts [dict create]
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
set message "macros [dict get $counts]"
if {[dict get $counts fakeram7_256x32] == 17 && [dict get $counts fakeram_256x64] == 4 && [llength $macros] == 21} {
  pass $message
} else {
  fail $message
}
set halo $flow(macro_halo)
set track [expr {round([lindex $flow(pin_track,M4) 1] * $dbu)}]
set message "macro halo of $halo um"
if {$halo > 0} { pass $message } else { fail $message }
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MX MY}} {
    fail "$name is oriented $orient, only R0 and mirrors are allowed"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  set on_south [expr {[$box yMin] >= [$core yMin] && [$box yMin] - [$core yMin] < $track}]
  set on_north [expr {[$box yMax] <= [$core yMax] && [$core yMax] - [$box yMax] < $track}]
  if {!$on_south && !$on_north} {
    fail "$name stands in neither SRAM row"
  }
  if {[regexp {u_capture[./]g_bank\\?\[([0-9]+)\\?\]} $name -> bank]} {
    if {($bank < 8 && !$on_north) || ($bank >= 8 && !$on_south)} {
      fail "capture bank $bank is in the wrong row"
    }
  }
  if {[regexp {u_records[./]g_bank\\?\[([0-9]+)\\?\]} $name -> bank]} {
    if {($bank < 2 && !$on_north) || ($bank >= 2 && !$on_south)} {
      fail "record bank $bank is in the wrong row"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $orient]
}
pass "macro orientations and rows checked"

# Check that the pin edges of each row face each other or the array
set facing 0
foreach a $boxes {
  lassign $a name x1 y1 x2 y2 orient
  if {$orient ne "MY"} {
    continue
  }
  foreach b $boxes {
    lassign $b other bx1 by1 bx2 by2 other_orient
    if {$by1 == $y1 && $other_orient in {R0 MX} && $bx1 > $x2 && [um [expr {$bx1 - $x2}]] < 30.0} {
      incr facing
    }
  }
}
set message "$facing mirrored pairs with facing pin edges, expected 10"
if {$facing == 10} { pass $message } else { fail $message }

# Check the keep-outs: no cell within a macro's halo, a soft blockage in every channel
set intruders 0
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $boxes {
    lassign $macro name x1 y1 x2 y2
    if {[$box xMax] > $x1 - $halo_dbu && [$box xMin] < $x2 + $halo_dbu &&
        [$box yMax] > $y1 - $halo_dbu && [$box yMin] < $y2 + $halo_dbu} {
      incr intruders
      if {$intruders <= 5} {
        puts "     [$inst getName] within the halo of $name"
      }
    }
  }
}
set message "$intruders cells within $halo um of a macro"
if {$intruders == 0} { pass $message } else { fail $message }
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
set message "$soft soft blockages, expected one in each of 10 channels"
if {$soft >= 10} { pass $message } else { fail $message }

# Check the pin sides and their interface order
proc bits {name width} {
  set result {}
  for {set i 0} {$i < $width} {incr i} {
    lappend result "$name\[$i\]"
  }
  return $result
}
set edges [dict create \
  west [concat [bits adc_data 32] adc_valid adc_sync clk_sample rst_sample_n] \
  east [concat ted_valid [bits ted_error 12] tgt_valid [bits tgt_laser_power 12] [bits tgt_write_current 12]] \
  south [concat hclk hresetn hsel [bits haddr 16] [bits htrans 2] hwrite [bits hsize 3] [bits hburst 3] \
           [bits hprot 4] [bits hwdata 32] hready hreadyout hresp [bits hrdata 32] irq] \
  test [concat test_mode scan_en [bits scan_in 16] [bits scan_out 16] mbist_en mbist_done mbist_fail]]
set listed 0
dict for {edge ports} $edges {
  set previous ""
  set order_ok 1
  foreach port $ports {
    incr listed
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      fail "port $port is missing"
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      fail "port $port has no pin"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni $allowed_layers} {
      fail "port $port is on $layer"
    }
    switch [expr {$edge eq "test" ? "south" : $edge}] {
      west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin] }
      east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [$box yMin] }
      south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin] }
    }
    if {!$on_edge} {
      fail "port $port is not on its edge ($edge)"
    }
    lappend positions($edge) [list $port $along]
  }
  set along_values {}
  foreach item $positions($edge) {
    lappend along_values [lindex $item 1]
  }
  set ascending [expr {$along_values eq [lsort -integer $along_values]}]
  set descending [expr {$along_values eq [lsort -integer -decreasing $along_values]}]
  if {$ascending || $descending} {
    pass "[llength $ports] $edge pins on their edge in interface order"
  } else {
    fail "$edge pins are out of interface order"
  }
}
set message "[llength [$block getBTerms]] ports, $listed on their edges"
if {[llength [$block getBTerms]] - 2 <= $listed} { pass $message } else { fail $message }

# Check that the AHB pins lie under the array's east end, which the profile store marks
set capture_east 0
set profile_east 0
foreach macro $boxes {
  lassign $macro name x1 y1 x2 y2
  if {[string match *u_capture* $name]} {
    set capture_east [expr {max($capture_east, $x2)}]
  }
  if {[string match *u_profile* $name]} {
    set profile_east $x2
  }
}
set array_middle [expr {($capture_east + $profile_east) / 2}]
set sum 0.0
set outside 0
foreach item $positions(south) {
  lassign $item port along
  set sum [expr {$sum + $along}]
  if {$along < $capture_east || $along > $profile_east} {
    incr outside
  }
}
set centre [expr {$sum / [llength $positions(south)]}]
set message [format "AHB pins centred at %.1f um, east of the array's middle at %.1f um, %d outside the array" \
               [um $centre] [um $array_middle] $outside]
if {$centre > $array_middle && $outside == 0} { pass $message } else { fail $message }

# Find the corridor points, after the detector's region where the grade sets one
set corridor_x [list [expr {$die_width / 3.0}] [expr {$die_width * 2 / 3.0}]]
set corridor_name {1/3 and 2/3 of the width}
set region [$block findRegion ted_region]
if {[llength $flow(ted_region_size)] > 0} {
  if {$region eq "NULL" || [llength [$region getBoundaries]] != 1} {
    fail "no region ted_region of the detector's registers"
  } else {
    set region_box [lindex [$region getBoundaries] 0]
    set region_x1 [um [$region_box xMax]]
    set span [expr {[um [$core xMax]] - $region_x1}]
    set corridor_x [list [expr {$region_x1 + $span / 3.0}] [expr {$region_x1 + $span * 2 / 3.0}]]
    set corridor_name [format "thirds from the region's east edge at %.1f um" $region_x1]
    set members 0
    set outside 0
    foreach pattern $flow(ted_region_registers) {
      foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
          continue
        }
        incr members
        set box [$inst getBBox]
        if {[$box xMin] < [$region_box xMin] || [$box xMax] > [$region_box xMax] ||
            [$box yMin] < [$region_box yMin] || [$box yMax] > [$region_box yMax]} {
          incr outside
        }
      }
    }
    set message "$members detector registers, $outside outside their region"
    if {$members > 0 && $outside == 0} { pass $message } else { fail $message }
  }
}

# Check the corridor registers
foreach stage {ted_mid1 ted_mid2} x $corridor_x {
  set count 0
  set misplaced 0
  foreach inst [$block getInsts] {
    if {![string match "${stage}_*" [$inst getName]]} {
      continue
    }
    incr count
    set box [$inst getBBox]
    set inst_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set inst_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} ||
        abs($inst_x - $x) > 0.05 * $die_width ||
        abs($inst_y - $die_height / 2.0) > 0.1 * $die_height} {
      incr misplaced
    }
  }
  set message [format "%d %s registers, %d not fixed at %.1f um (%s) and mid-height" $count $stage $misplaced $x $corridor_name]
  if {$count > 0 && $misplaced == 0} { pass $message } else { fail $message }
}

# Trace a net back through buffers and inverters to its source pin
# Results are kept by net, since clock and scan enable nets reach thousands of pins.
set traced [dict create]
proc source_of {net} {
  global traced
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getId]
  if {![dict exists $traced $key]} {
    dict set traced $key [trace_source $net]
  }
  return [dict get $traced $key]
}
proc trace_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] [expr {$inversions % 2}]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } elseif {[string match ICG* $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list inst $inst [expr {$inversions % 2}]]
    }
  }
  return ""
}

# Name what a trace ended on
proc describe {found} {
  if {[lindex $found 0] eq "inst"} {
    set inst [lindex $found 1]
    return "[$inst getName] ([[$inst getMaster] getName])"
  }
  return $found
}

# Trace the scan chains from each scan output back to its scan input
set wrong_enables 0
set on_chain [dict create]
set lengths [dict create]
set chain_count 0
for {set index 0} {$index < $target_chains} {incr index} {
  set out [$block findBTerm "$flow(scan_out)\[$index\]"]
  if {$out eq "NULL"} {
    fail "no port $flow(scan_out)\[$index\]"
    continue
  }
  set found [source_of [$out getNet]]

  # Step through the gate that holds the output low outside shift
  set gate [lindex $found 1]
  if {[lindex $found 0] ne "inst" || ![string match AND2* [[$gate getMaster] getName]]
      || [source_of [[$gate findITerm B] getNet]] ne [list port $flow(scan_enable) 0]} {
    fail "chain $index reaches $flow(scan_out)\[$index\] from [describe $found], not a gate with $flow(scan_enable)"
    continue
  }
  set found [source_of [[$gate findITerm A] getNet]]
  set length 0
  set domains {}
  set last ""
  set broken ""
  while {[lindex $found 0] eq "inst"} {
    set inst [lindex $found 1]
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      set broken "reaches [describe $found], not a scan register"
      break
    }
    if {[dict exists $on_chain $name]} {
      set broken "meets $name twice"
      break
    }
    dict set on_chain $name $index
    if {$last eq ""} {
      set last $name
    }
    set clock [source_of [[$inst findITerm CLK] getNet]]
    if {[lindex $clock 0] ne "port" || [lindex $clock 2] != 0} {
      set broken "has $name with no rising clock from a port"
      break
    }
    if {[lindex $clock 1] ni $domains} {
      lappend domains [lindex $clock 1]
    }
    set enable [source_of [[$inst findITerm SE] getNet]]
    if {$enable ne [list port $flow(scan_enable) 0]} {
      incr wrong_enables
      if {$wrong_enables <= 5} {
        puts "     $name has its scan enable from [describe $enable]"
      }
    }
    incr length
    set found [source_of [[$inst findITerm SI] getNet]]
  }
  if {$broken eq "" && [lrange $found 0 1] ne [list port "$flow(scan_in)\[$index\]"]} {
    set broken "starts at [describe $found]"
  }
  if {$broken ne ""} {
    fail "chain $index $broken"
    continue
  }
  if {[llength $domains] != 1} {
    fail "chain $index mixes clocks $domains"
    continue
  }
  foreach pattern [concat $flow(sync_pattern) $flow(scan_exclude)] {
    if {[string match $pattern $last]} {
      fail "chain $index ends on the synchronizer register $last"
    }
  }
  dict lappend lengths [lindex $domains 0] $length
  incr chain_count
  puts [format "     chain %2d: %5d registers of %s" $index $length [lindex $domains 0]]
}
set message "$wrong_enables chain registers with another scan enable than $flow(scan_enable)"
if {$wrong_enables == 0} { pass $message } else { fail $message }
set message "$chain_count of $target_chains chains traced"
if {$chain_count == $target_chains} { pass $message } else { fail $message }
dict for {domain values} $lengths {
  set longest [tcl::mathfunc::max {*}$values]
  set shortest [tcl::mathfunc::min {*}$values]
  set message "[llength $values] chains of $domain, $shortest to $longest registers"
  if {$longest - $shortest <= $chain_balance * $longest} { pass $message } else { fail $message }
}

# Check that every register but the reset synchronizers' is on a chain
set off_chain 0
set excluded_on 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $flow(scan_exclude) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded && [dict exists $on_chain $name]} {
    incr excluded_on
  } elseif {!$excluded && ![dict exists $on_chain $name]} {
    incr off_chain
    if {$off_chain <= 5} {
      puts "     $name ($master) is on no chain"
    }
  }
}
set message "[dict size $on_chain] registers on chains, $off_chain others off them, $excluded_on reset synchronizer registers on them"
if {$off_chain == 0 && $excluded_on == 0} { pass $message } else { fail $message }

# Check the routing layers of the flow's settings and of any wire already drawn
foreach setting {signal_layers clock_layers corridor_layers} {
  set message "$setting [join $flow($setting) -] within M1-M7"
  if {[lindex $flow($setting) 0] in $allowed_layers && [lindex $flow($setting) 1] in $allowed_layers} {
    pass $message
  } else {
    fail $message
  }
}
# Signal wires are read from the DEF's NETS section, which the database does not
# give by layer.
set high_wires 0
set handle [open $::env(CHECK_DEF) r]
set in_nets 0
while {[gets $handle line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|FIXED|COVER|NEW) (M8|M9|Pad)\M} $line]} {
    incr high_wires
  }
}
close $handle
set message "$high_wires signal wire shapes above M7"
if {$high_wires == 0} { pass $message } else { fail $message }

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
