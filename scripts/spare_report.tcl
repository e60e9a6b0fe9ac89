# Spare cell report

source flow/lib/scan.tcl

# Find the input port behind a net, through buffers, inverters and clock gates
proc spare_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "" && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      set net [pin_net $gate CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [pin_net $gate A]
    } else {
      return ""
    }
  }
  return ""
}

# Find an instance by its name, escaped as a DEF gives it or not
proc spare_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Check the spares and version ties of the layout read against the floorplan's
# plan, write the spare list where a file is given, and return the spares' area
# in um2. The caller gives pass and fail.
proc spare_report {plan_file {list_file ""}} {
  global flow
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]

  # Read the plan
  if {![file exists $plan_file]} {
    fail "no spare plan $plan_file"
    return 0.0
  }
  set mix {}
  set zones {}
  set planned {}
  set limit 0.0
  set near_limit 0.0
  set handle [open $plan_file r]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      mix { set mix [lindex $fields 1] }
      limit { lassign [lrange $fields 1 2] limit near_limit }
      zone { lappend zones [lrange $fields 1 4] }
      cluster { lappend planned [lindex $fields 1] }
      default {
        fail "unread line in $plan_file: $line"
        close $handle
        return 0.0
      }
    }
  }
  close $handle
  if {$mix eq {} || $planned eq {} || $limit <= 0} {
    fail "$plan_file gives no mix, cluster or limit"
    return 0.0
  }
  puts [format "     spare plan: %d clusters of %s" [llength $planned] $mix]

  # Read the spares that a change has taken, if any
  # Their inputs may leave the tie. The clock, scan enable and chain of a
  # taken flip-flop stay as they were.
  set used [dict create]
  set used_file [file join [file dirname $plan_file] spare_used.tsv]
  if {[file exists $used_file]} {
    set handle [open $used_file r]
    gets $handle
    while {[gets $handle line] >= 0} {
      dict set used [lindex [split $line \t] 0] 0
    }
    close $handle
    puts "     [dict size $used] spares taken by a change, from $used_file"
  }

  # Sort the spares by cluster
  set members [dict create]
  set spare_area 0.0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> cluster]} {
      continue
    }
    dict lappend members [scan $cluster %d] $inst
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }

  # Count each cluster's cells by kind, and check their place and wiring
  set kinds [dict create]
  set missing 0
  set loose 0
  set centres {}
  foreach cluster $planned {
    if {![dict exists $members $cluster]} {
      fail "spare cluster $cluster is missing"
      incr missing
      continue
    }
    set counts [dict create]
    set x0 1e30
    set y0 1e30
    set x1 -1e30
    set y1 -1e30
    set tie_net ""
    foreach inst [dict get $members $cluster] {
      set master_name [[$inst getMaster] getName]
      dict incr counts $master_name
      dict incr kinds $master_name
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
      if {[$inst getPlacementStatus] ne "FIRM"} {
        puts "     [$inst getName] is [$inst getPlacementStatus], not fixed"
        incr loose
      }
      if {[string match TIELO* $master_name]} {
        set tie_net [[$inst findITerm L] getNet]
      }
    }
    lappend centres [list $cluster [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    foreach {master_name count} $mix {
      set found [expr {[dict exists $counts $master_name] ? [dict get $counts $master_name] : 0}]
      if {$found != $count} {
        fail "spare cluster $cluster holds $found $master_name of $count"
        incr missing
      }
    }
    if {$tie_net eq "" || $tie_net eq "NULL"} {
      fail "spare cluster $cluster has no tie net"
      incr missing
      continue
    }

    # Every spare input on the tie, and the flip-flops on a clock, the scan enable and a chain
    foreach inst [dict get $members $cluster] {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set pin [$mterm getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          puts "     [$inst getName]/$pin is open"
          incr loose
        } elseif {$pin eq "CLK"} {
          if {[spare_port $net] ni {clk_sample hclk}} {
            puts "     [$inst getName] has no clock"
            incr loose
          }
        } elseif {$pin eq "SE"} {
          if {[spare_port $net] ne $flow(scan_enable)} {
            puts "     [$inst getName]/SE is off the scan enable"
            incr loose
          }
        } elseif {$pin eq "SI"} {
          if {[$net getName] eq [$tie_net getName]} {
            puts "     [$inst getName] is on no chain"
            incr loose
          }
        } elseif {[$net getName] ne [$tie_net getName]} {
          if {[dict exists $used [$inst getName]]} {
            dict incr used [$inst getName]
          } else {
            puts "     [$inst getName]/$pin is off its tie"
            incr loose
          }
        }
      }
    }
  }

  # Check that every taken spare exists and has an input off its tie
  if {[dict size $used] > 0} {
    set unwired 0
    dict for {name wired} $used {
      if {$wired == 0} {
        puts "     $name is listed as taken but has no input off its tie"
        incr unwired
      }
    }
    set message "[dict size $used] spares taken by a change, $unwired of them with every input still on its tie"
    if {$unwired == 0} { pass $message } else { fail $message }
  }
  set summary {}
  foreach {master_name count} $mix {
    set found [expr {[dict exists $kinds $master_name] ? [dict get $kinds $master_name] : 0}]
    lappend summary "$found [lindex [split $master_name _] 0]"
  }
  set message [format "spares: %d clusters planned, %d found, %s, %.1f um2" \
                 [llength $planned] [dict size $members] [join $summary {, }] $spare_area]
  if {$missing == 0 && [dict size $members] == [llength $planned]} { pass $message } else { fail $message }
  set message "$loose spare cells unfixed, open or off their tie, clock, enable or chain"
  if {$loose == 0} { pass $message } else { fail $message }

  # Measure each logic cell's distance to its nearest cluster
  set farthest 0.0
  set farthest_name ""
  set near_farthest 0.0
  set near_name ""
  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || [string match spare_* $name]} {
      continue
    }
    incr logic
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest 1e30
    foreach centre $centres {
      lassign $centre cluster cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_name $name
    }
    foreach zone $zones {
      lassign $zone zx0 zy0 zx1 zy1
      if {$x >= $zx0 && $x <= $zx1 && $y >= $zy0 && $y <= $zy1 && $nearest > $near_farthest} {
        set near_farthest $nearest
        set near_name $name
      }
    }
  }
  set message [format "every one of %d logic cells within %.1f um of a spare cluster (%s), limit %.1f um" \
                 $logic $farthest $farthest_name $limit]
  if {$logic > 0 && $farthest <= $limit} { pass $message } else { fail $message }
  set message [format "logic cells in the zones of likely changes within %.1f um (%s), limit %.1f um" \
                 $near_farthest $near_name $near_limit]
  if {$near_farthest <= $near_limit} { pass $message } else { fail $message }

  # Check the version field's tie pairs: both cells fixed, abutting in one row
  set pairs 0
  for {set bit 0} {$bit < 8} {incr bit} {
    set pair {}
    foreach pattern $flow(version_cells) {
      set inst [spare_inst $block [string map [list %d $bit] $pattern]]
      if {$inst ne "NULL"} {
        lappend pair $inst
      }
    }
    if {[llength $pair] != 2} {
      puts "     version bit $bit has [llength $pair] tie cells"
      continue
    }
    lassign $pair high low
    set high_box [$high getBBox]
    set low_box [$low getBBox]
    if {[$high getPlacementStatus] eq "FIRM" && [$low getPlacementStatus] eq "FIRM" &&
        [$high_box yMin] == [$low_box yMin] &&
        ([$high_box xMax] == [$low_box xMin] || [$low_box xMax] == [$high_box xMin])} {
      incr pairs
    } else {
      puts "     version bit $bit: its ties are not fixed side by side"
    }
  }
  set message "$pairs of 8 version bits with a fixed tie-high and tie-low side by side"
  if {$pairs == 8} { pass $message } else { fail $message }

  # Write the spare list that an ECO reads
  if {$list_file ne ""} {
    set handle [open $list_file w]
    puts $handle "instance\tmaster\tx_um\ty_um\torient\tclock_net\ttie_net"
    foreach cluster [lsort -integer [dict keys $members]] {
      foreach inst [lsort -dictionary [lmap item [dict get $members $cluster] {$item getName}]] {
        if {[dict exists $used $inst]} {
          continue
        }
        set inst [$block findInst $inst]
        set clock ""
        set tie ""
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL"} {
            continue
          }
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            set clock [$net getName]
          } elseif {[string match spare_*_tie [$net getName]]} {
            set tie [$net getName]
          }
        }
        lassign [$inst getLocation] x y
        puts $handle [format "%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
                        [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient] $clock $tie]
      }
    }
    close $handle
    puts "     spare list in $list_file, [dict size $used] taken spares left out"
  }
  return $spare_area
}
