# Flow library: cell counts

# Share of placed logic cells on SLVT, taps, fill and macros left out
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  return [list $cells $slvt [expr {$cells > 0 ? double($slvt) / $cells : 0.0}]]
}

proc report_slvt_share {stage} {
  lassign [slvt_share] cells slvt share
  puts [format "%s: %d cells, %d on SLVT (%.1f%%)" $stage $cells $slvt [expr {100 * $share}]]
}

# Move SLVT cells with the most setup slack back to their LVT twins
# Twins share footprint and pins, so a swap needs no new placement. Rounds go
# on while the share is over the limit and cells with slack over the margin
# are left.
proc recover_lvt {limit margin} {
  set db [ord::get_db]
  for {set round 1} {$round <= 8} {incr round} {
    lassign [slvt_share] cells slvt share
    set excess [expr {$slvt - int(floor($limit * $cells))}]
    if {$excess <= 0} {
      break
    }
    set candidates {}
    foreach cell [get_cells *] {
      set ref [get_property $cell ref_name]
      if {![regexp {^(.*_ASAP7_75t_)SL$} $ref -> base]} {
        continue
      }
      set worst 1e30
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst > $margin} {
        lappend candidates [list $cell $worst ${base}L]
      }
    }
    if {[llength $candidates] == 0} {
      break
    }
    set batch [lrange [lsort -real -decreasing -index 1 $candidates] 0 [expr {$excess - 1}]]
    foreach item $batch {
      lassign $item cell slack twin
      [sta::sta_to_db_inst $cell] swapMaster [$db findMaster $twin]
    }
    puts [format "recover_lvt: round %d, %d cells to LVT, worst setup slack %.1f" $round \
            [llength $batch] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  }
  report_slvt_share recover_lvt
}

# Put a buffer back between an input port and its logic
# Hold repair can leave an input port's net driving logic beside the delay
# cells that it inserts, as it did on scan_en, and a port must reach its logic
# through a buffer. Returns the ports that got one.
proc rebuffer_input_ports {buffer_cell} {
  set block [ord::get_db_block]
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![regexp {^(BUF|HB)} [$master getName]]} {
        set logic 1
        break
      }
    }
    if {!$logic || [llength [get_clocks -quiet [$bterm getName]]] > 0} {
      continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]]
    set name [$bterm getName]
    regsub -all {[^A-Za-z0-9_]} $name _ plain
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -location $location \
      -buffer_name port_buffer_$plain -net_name port_net_$plain
    lappend buffered $name
  }
  return $buffered
}
