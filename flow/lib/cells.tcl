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
