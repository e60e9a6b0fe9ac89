# Grid additions

# Channels between SRAM pairs whose pin edges face each other
# Returns {x1 y1 x2 y2} in um for each mirrored SRAM with an unmirrored one
# east of it in the same row.
proc sram_channels {masters} {
  set block [ord::get_db_block]
  set srams {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      lappend srams $inst
    }
  }
  set channels {}
  foreach west $srams {
    if {[$west getOrient] ne "MY"} {
      continue
    }
    set west_box [$west getBBox]
    set nearest ""
    foreach east $srams {
      set east_box [$east getBBox]
      if {[$east getOrient] ne "R0" || [$east_box yMin] != [$west_box yMin] || [$east_box xMin] < [$west_box xMax]} {
        continue
      }
      if {$nearest eq "" || [$east_box xMin] < [[$nearest getBBox] xMin]} {
        set nearest $east
      }
    }
    if {$nearest eq ""} {
      continue
    }
    set east_box [$nearest getBBox]
    lappend channels [list [dbu_um [$west_box xMax]] [dbu_um [$west_box yMin]] \
                        [dbu_um [$east_box xMin]] [dbu_um [$east_box yMax]]]
  }
  return $channels
}

# Shapes of a net's special wiring inside a box, by layer or via name
proc grid_shapes {net_name x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set shapes [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] < [um $x1] || [$box xMin] > [um $x2] || [$box yMax] < [um $y1] || [$box yMin] > [um $y2]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set key [expr {$via eq "NULL" ? [[$box getTechVia] getName] : [$via getName]}]
      } else {
        set key [[$box getTechLayer] getName]
      }
      dict lappend shapes $key $box
    }
  }
  return $shapes
}

# Feed both ends of a channel's rails with M5 straps
# The core straps' pitch can leave a channel's follow-pin rails fed from one
# end only, or through a strap in their middle, which puts the whole rail's
# current through one end of a thin M1 and M2 run. A strap is added near
# every end that lies more than end_limit um from a feed, with the core grid's
# cut stack at each rail and a cut to each M6 strap it crosses. Returns the
# number of straps added.
proc feed_channel_rails {net_name channel end_limit {middle 0}} {
  set block [ord::get_db_block]
  lassign $channel x1 y1 x2 y2
  set shapes [grid_shapes $net_name $x1 $y1 $x2 $y2]
  if {![dict exists $shapes M1]} {
    error "grid: no $net_name rails in the channel at $channel"
  }

  # Rails and their span
  set rails {}
  set rail_x1 1e9
  set rail_x2 -1e9
  foreach box [dict get $shapes M1] {
    set left [dbu_um [$box xMin]]
    set right [dbu_um [$box xMax]]
    if {$left < $x1 || $right > $x2} {
      continue
    }
    lappend rails [dbu_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set rail_x1 [expr {min($rail_x1, $left)}]
    set rail_x2 [expr {max($rail_x2, $right)}]
  }
  set rails [lsort -real -unique $rails]

  # Feeds are the M4 to M5 cuts on each rail
  # Core straps can stop short inside a channel, so each rail is judged alone.
  set feeds [dict create]
  foreach rail $rails {
    dict set feeds $rail {}
  }
  dict for {key boxes} $shapes {
    if {![string match VIA45* $key]} {
      continue
    }
    foreach box $boxes {
      lassign [$box getViaXY] via_x via_y
      set via_x [dbu_um $via_x]
      set via_y [dbu_um $via_y]
      if {$via_x < $rail_x1 || $via_x > $rail_x2} {
        continue
      }
      foreach rail $rails {
        if {abs($via_y - $rail) < 0.01} {
          dict lappend feeds $rail $via_x
        }
      }
    }
  }
  set west_gap 0.0
  set east_gap 0.0
  dict for {rail rail_feeds} $feeds {
    set rail_feeds [lsort -real $rail_feeds]
    if {[llength $rail_feeds] == 0} {
      set west_gap 1e9
      set east_gap 1e9
      continue
    }
    set west_gap [expr {max($west_gap, [lindex $rail_feeds 0] - $rail_x1)}]
    set east_gap [expr {max($east_gap, $rail_x2 - [lindex $rail_feeds end])}]
  }

  # Every M5 shape of both nets, to keep new straps clear of them
  set taken {}
  foreach other {VDD VSS} {
    set other_shapes [grid_shapes $other $rail_x1 $y1 $rail_x2 $y2]
    if {[dict exists $other_shapes M5]} {
      foreach box [dict get $other_shapes M5] {
        lappend taken [list [dbu_um [$box xMin]] [dbu_um [$box xMax]]]
      }
    }
  }

  # Place a strap near each unfed end
  set width 0.12
  set clearance 0.1
  set wanted {}
  if {$west_gap > $end_limit} {
    lappend wanted [list $rail_x1 1]
  }
  if {$east_gap > $end_limit} {
    lappend wanted [list $rail_x2 -1]
  }

  # Add one near the rails' middle where asked, searching to both sides
  if {$middle} {
    lappend wanted [list [expr {($rail_x1 + $rail_x2) / 2.0 - 0.12}] 0]
  }
  set added 0
  foreach end $wanted {
    lassign $end edge direction
    set found ""
    for {set step 0} {$step <= 20} {incr step} {
      if {$direction == 0} {
        set centre [expr {$edge + 0.12 + ($step % 2 ? -1 : 1) * 0.036 * (($step + 1) / 2)}]
      } else {
        set centre [expr {$edge + $direction * (0.12 + 0.036 * $step)}]
      }
      set left [expr {$centre - $width / 2}]
      set right [expr {$centre + $width / 2}]
      set clear 1
      foreach span $taken {
        if {$right + $clearance > [lindex $span 0] && $left - $clearance < [lindex $span 1]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set found [expr {round($centre * 1000) / 1000.0}]
        break
      }
    }
    if {$found eq ""} {
      error "grid: no room for a $net_name strap near $edge um in the channel at $channel"
    }
    add_channel_strap $net_name $found $rails $y1 $y2
    puts [format "grid: %s strap at %.3f um over %d rails of the channel at %s, ends %.2f and %.2f um from a feed" \
            $net_name $found [llength $rails] $channel $west_gap $east_gap]
    lappend taken [list [expr {$found - $width / 2}] [expr {$found + $width / 2}]]
    incr added
  }
  return $added
}

# One M5 strap over a channel's rails, with its cuts
proc add_channel_strap {net_name x rails y1 y2} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set half_width 0.06
  set bottom [expr {[lindex $rails 0] - 0.1}]
  set top [expr {[lindex $rails end] + 0.1}]

  # Reach the M6 straps of the net that cross the channel
  set m6_centres {}
  set shapes [grid_shapes $net_name $x $y1 $x $y2]
  if {[dict exists $shapes M6]} {
    foreach box [dict get $shapes M6] {
      set centre [dbu_um [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend m6_centres $centre
      set bottom [expr {min($bottom, [dbu_um [$box yMin]])}]
      set top [expr {max($top, [dbu_um [$box yMax]])}]
    }
  }
  odb::dbSBox_create $swire [$tech findLayer M5] [um [expr {$x - $half_width}]] [um $bottom] \
    [um [expr {$x + $half_width}]] [um $top] STRIPE

  # Cut stack from the rails, as the core grid's
  foreach name {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58 via5_6_120_288_1_2_58_322} {
    set via($name) [$block findVia $name]
    if {$via($name) eq "NULL"} {
      error "grid: the core grid has no via $name"
    }
  }
  foreach rail $rails {
    foreach name {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58} {
      odb::dbSBox_create $swire $via($name) [um $x] [um $rail] STRIPE
    }
    odb::dbSBox_create $swire [$tech findLayer M3] [um [expr {$x - 0.045}]] [um [expr {$rail - 0.017}]] \
      [um [expr {$x + 0.045}]] [um [expr {$rail + 0.017}]] STRIPE
  }
  foreach centre $m6_centres {
    odb::dbSBox_create $swire $via(via5_6_120_288_1_2_58_322) [um $x] [um $centre] STRIPE
  }
}
