# Spare cells and version ties

# Collect the row intervals that placed cells take, by row origin in DBU
proc spare_occupancy {} {
  set block [ord::get_db_block]
  set taken [dict create]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach row $rows {
      lassign $row y0 y1
      if {[$box yMin] < $y1 && [$box yMax] > $y0} {
        dict lappend taken $y0 [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $taken
}

# Find the free x nearest to x_center for a cell run of the given width in the
# rows at y, as {x distance}, or {} where none lies within reach, all in DBU
proc spare_free_x {taken y width x_center reach} {
  set block [ord::get_db_block]
  set site [dict get [spare_site] width]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] != $y} {
      continue
    }
    set used {}
    if {[dict exists $taken $y]} {
      set used [lsort -integer -index 0 [dict get $taken $y]]
    }
    set origin [$box xMin]
    set start $origin
    foreach interval [concat $used [list [list [$box xMax] [$box xMax]]]] {
      lassign $interval used0 used1
      set gap_end [expr {min($used0, [$box xMax])}]
      set low [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
      set high [expr {$origin + (($gap_end - $width - $origin) / $site) * $site}]
      if {$high >= $low} {
        set want [expr {$x_center - $width / 2}]
        set x [expr {$origin + (($want - $origin) / $site) * $site}]
        set x [expr {min(max($x, $low), $high)}]
        set distance [expr {abs($x + $width / 2 - $x_center)}]
        if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} {
          set best [list $x $distance]
        }
      }
      set start [expr {max($start, $used1)}]
    }
  }
  return $best
}

# Site width and row height of the core rows, in DBU
proc spare_site {} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  set site [$row getSite]
  return [dict create width [$site getWidth] height [$site getHeight]]
}

# Share the cluster's cells out over rows of about equal width
proc spare_rows {cells rows} {
  set db [ord::get_db]
  set items {}
  set total 0
  foreach {master_name count} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no spare master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend items [list $master $index]
      incr total [$master getWidth]
    }
  }
  set target [expr {double($total) / $rows}]
  set result {}
  set current {}
  set width 0
  foreach item $items {
    set item_width [[lindex $item 0] getWidth]
    if {$current ne {} && $width + $item_width / 2.0 > $target && [llength $result] < $rows - 1} {
      lappend result $current
      set current {}
      set width 0
    }
    lappend current $item
    incr width $item_width
  }
  lappend result $current
  return $result
}

# Place one cluster of spares near x y (um), return its instances
# Every input, the flip-flops' D included, is held by the cluster's tie-low
# cell. Flip-flops take the clock nets given in turn and the scan enable, and
# scan stitching links them into the chains.
proc place_spare_cluster {taken_name index x y cells clock_nets scan_enable} {
  upvar $taken_name taken
  set block [ord::get_db_block]
  set height [dict get [spare_site] height]
  set row_cells [spare_rows $cells 4]
  set rows [llength $row_cells]
  set y_dbu [um $y]
  set x_dbu [um $x]
  set core [$block getCoreArea]

  # Try row bands by their distance from the point, each row in reach
  set base [expr {[$core yMin] + (($y_dbu - [$core yMin]) / $height - $rows / 2) * $height}]
  set spots {}
  for {set step 0} {$step < 80 && $spots eq {}} {incr step} {
    foreach shift [list $step [expr {-$step}]] {
      set y0 [expr {$base + $shift * $height}]
      set found {}
      for {set row 0} {$row < $rows} {incr row} {
        set width 0
        foreach item [lindex $row_cells $row] {
          incr width [[lindex $item 0] getWidth]
        }
        set free [spare_free_x $taken [expr {$y0 + $row * $height}] $width $x_dbu [um 8.0]]
        if {$free eq {}} {
          break
        }
        lappend found [list [lindex $free 0] [expr {$y0 + $row * $height}]]
      }
      if {[llength $found] == $rows} {
        set spots $found
        break
      }
    }
  }
  if {$spots eq {}} {
    error [format "no room for spare cluster %d near %.1f %.1f um" $index $x $y]
  }

  # Create the cells, tie cell first
  set insts {}
  set tie_net [odb::dbNet_create $block [format "spare_%02d_tie" $index]]
  $tie_net setSigType TIEOFF
  set kinds [dict create]
  set flops 0
  foreach spot $spots cell_row $row_cells {
    lassign $spot x_row y_row
    set orient [row_orient_at [dbu_um $y_row]]
    foreach item $cell_row {
      set master [lindex $item 0]
      set kind [string tolower [lindex [split [$master getName] _] 0]]
      dict incr kinds $kind
      set number [dict get $kinds $kind]
      set inst [odb::dbInst_create $block $master [format "spare_%02d_%s_%d" $index $kind $number]]
      $inst setOrient $orient
      $inst setLocation $x_row $y_row
      $inst setPlacementStatus FIRM
      dict lappend taken $y_row [list $x_row [expr {$x_row + [$master getWidth]}]]
      incr x_row [$master getWidth]
      lappend insts $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$mterm getName]
        if {[$master getType] eq "CORE_TIELOW"} {
          $iterm connect $tie_net
        } elseif {[$mterm getIoType] ne "INPUT"} {
          continue
        } elseif {$pin eq "CLK"} {
          $iterm connect [lindex $clock_nets [expr {$flops % [llength $clock_nets]}]]
          incr flops
        } elseif {$pin eq "SE"} {
          $iterm connect $scan_enable
        } elseif {$pin ne "SI"} {
          $iterm connect $tie_net
        }
      }
    }
  }
  return $insts
}

# Choose cluster points over the logic area, seeds first
# Samples on a grid cover the core outside the macros and their halos. Each
# new point goes where a sample lies farthest beyond its radius, moved to the
# middle of the samples near it that are still out of reach, until every
# sample lies within its radius. A zone {x0 y0 x1 y1 radius} sets a smaller
# radius inside it.
proc spare_points {seeds radius zones halo step} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[dbu_um [$box xMin]] - $halo}] [expr {[dbu_um [$box yMin]] - $halo}] \
                       [expr {[dbu_um [$box xMax]] + $halo}] [expr {[dbu_um [$box yMax]] + $halo}]]
    }
  }

  # Sample the logic area
  set samples {}
  for {set x [expr {[dbu_um [$core xMin]] + $step / 2.0}]} {$x < [dbu_um [$core xMax]]} {set x [expr {$x + $step}]} {
    for {set y [expr {[dbu_um [$core yMin]] + $step / 2.0}]} {$y < [dbu_um [$core yMax]]} {set y [expr {$y + $step}]} {
      set inside 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set inside 1
          break
        }
      }
      if {$inside} {
        continue
      }
      set reach $radius
      foreach zone $zones {
        lassign $zone x0 y0 x1 y1 zone_radius
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set reach [expr {min($reach, $zone_radius)}]
        }
      }
      lappend samples [list $x $y $reach]
    }
  }

  # Cover them
  set points $seeds
  set nearest {}
  foreach sample $samples {
    lappend nearest 1e9
  }
  set fresh $points
  while {1} {
    set worst -1
    set worst_ratio 0.0
    set index 0
    foreach sample $samples distance $nearest {
      lassign $sample x y reach
      foreach point $fresh {
        lassign $point px py
        set distance [expr {min($distance, hypot($x - $px, $y - $py))}]
      }
      lset nearest $index $distance
      if {$distance / $reach > $worst_ratio} {
        set worst_ratio [expr {$distance / $reach}]
        set worst $index
      }
      incr index
    }
    if {$worst_ratio <= 1.0} {
      break
    }
    lassign [lindex $samples $worst] x y reach
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach sample $samples distance $nearest {
      lassign $sample sx sy sreach
      if {$distance > $sreach && hypot($sx - $x, $sy - $y) <= $reach} {
        set sum_x [expr {$sum_x + $sx}]
        set sum_y [expr {$sum_y + $sy}]
        incr count
      }
    }
    set fresh [list [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
    lappend points {*}$fresh
  }
  return $points
}

# Place the version field's tie pairs side by side near x y (um)
# Each bit keeps a tie-high and a tie-low cell that abut in one row, so that a
# metal change can move the bit's net from one to the other.
proc place_version_pairs {taken_name pairs x y} {
  upvar $taken_name taken
  set height [dict get [spare_site] height]
  set site [dict get [spare_site] width]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set y0 [expr {[$core yMin] + (([um $y] - [$core yMin]) / $height - 2) * $height}]
  set placed 0
  set index 0
  foreach pair $pairs {
    set width 0
    foreach inst $pair {
      incr width [[$inst getMaster] getWidth]
    }

    # Stack the pairs four rows high, each with a free site at both ends
    set spot {}
    for {set step 0} {$spot eq {} && $step < 10} {incr step} {
      set y_row [expr {$y0 + ($index % 4 + 4 * $step) * $height}]
      set x_want [expr {[um $x] + ($index / 4) * [um 1.5]}]
      set free [spare_free_x $taken $y_row [expr {$width + 2 * $site}] $x_want [um 4.0]]
      if {$free ne {}} {
        set spot [list [expr {[lindex $free 0] + $site}] $y_row]
      }
    }
    if {$spot eq {}} {
      error [format "no room for a version pair near %.1f %.1f um" $x $y]
    }
    lassign $spot x_row y_row
    dict lappend taken $y_row [list [expr {$x_row - $site}] [expr {$x_row + $width + $site}]]
    foreach inst $pair {
      $inst setOrient [row_orient_at [dbu_um $y_row]]
      $inst setLocation $x_row $y_row
      $inst setPlacementStatus FIRM
      incr x_row [[$inst getMaster] getWidth]
      incr placed
    }
    incr index
  }
  return $placed
}
