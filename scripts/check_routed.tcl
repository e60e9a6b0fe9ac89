# Routed layout check

source $::env(FLOW_SETUP)
source [file join [file dirname [info script]] read_layout.tcl]

set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set drc_report [expr {[info exists ::env(CHECK_DRC)] ? $::env(CHECK_DRC) : ""}]
set pending_file [expr {[info exists ::env(SIGNOFF_PENDING)] ? $::env(SIGNOFF_PENDING) : "signoff/pending"}]
set modes [concat [list func $flow(sdc_dir)/func.sdc] $flow(other_modes)]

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
proc judge {ok message} {
  if {$ok} { pass $message } else { fail $message }
}

# Read the pending list of sign-off
# A row's key is NAME:CHECK or NAME:CHECK:ITEM, and * may stand in NAME and ITEM.
# Keys of another form are the project's own rows.
set pending {}
if {[file exists $pending_file]} {
  set handle [open $pending_file r]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set key [lindex [split $line] 0]
    set fields [split $key :]
    if {[llength $fields] < 2} {
      puts "pending: project row $key"
      continue
    }
    lassign $fields name check
    set item [join [lrange $fields 2 end] :]
    if {[string match $name $flow(design)] && $check eq "slack"} {
      lappend pending [expr {$item eq "" ? "*" : $item}]
    }
  }
  close $handle
  puts "pending: [llength $pending] slack rows in $pending_file"
} else {
  puts "pending: no $pending_file, so no slack item is excused"
}
proc is_pending {item} {
  global pending
  foreach pattern $pending {
    if {[string match $pattern $item]} {
      return 1
    }
  }
  return 0
}

# Time one mode, when called for it
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
  read_layout $def
  read_corners $flow(corners)
  set ::clock_tree_built 1

  # Note every object query of the constraints that finds nothing
  set unmatched {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list NAME $command] {
      set found [uplevel 1 [list ::checked_NAME {*}$args]]
      if {[llength $found] == 0} {
        lappend ::unmatched "NAME $args"
      }
      return $found
    }]
  }
  read_sdc $::env(CHECK_SDC)
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::checked_$command ::$command
  }
  foreach query [lrange $unmatched 0 4] {
    puts "     $query matches nothing"
  }
  judge [expr {[llength $unmatched] == 0}] "$mode: [llength $unmatched] constraint queries match nothing"
  set_propagated_clock [all_clocks]
  foreach corner $flow(corners) {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }

  # Check that every endpoint is constrained
  sta::redirect_string_begin
  set clean [check_setup -unconstrained_endpoints -verbose]
  set listed [sta::redirect_string_end]
  set count [llength [regexp -all -inline -line {^\s+\S+\s*$} $listed]]
  judge $clean "$mode: [expr {$clean ? 0 : $count}] unconstrained endpoints"

  # Check each corner's slack against the pending list
  foreach corner $flow(corners) {
    foreach {check delay} {setup max hold min} {
      set item "$check/$mode/$flow(corner_code,$corner)"
      set worst 1e30
      set failing 0
      foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0] {
        set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
        incr failing
      }
      if {$failing == 0} {
        foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
          set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
        }
      }
      set message [format "%-18s worst slack %8.1f ps, %d endpoints failing" $item $worst $failing]
      if {$failing > 0 && [is_pending $item]} {
        pass "$message, pending"
      } else {
        judge [expr {$failing == 0}] $message
      }
    }
  }
  puts "timing of $mode done"
  exit 0
}

# Read the routed layout
read_layout $def
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Check the macros: inside the die, on the grid, pins on tracks, no overlap
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
set misplaced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  set name [$inst getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
    incr misplaced
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "$name is off the manufacturing grid"
    incr misplaced
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
    incr misplaced
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        set track_grid [$block findTrackGrid $layer]
        if {$track_grid eq "NULL"} {
          continue
        }
        set pin_box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
          set tracks [$track_grid getGridY]
        } else {
          set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
          set tracks [$track_grid getGridX]
        }
        if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
          fail "$name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
          incr misplaced
        }
      }
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set overlaps 0
foreach a $macros {
  foreach b $macros {
    lassign $a name ax1 ay1 ax2 ay2
    lassign $b other bx1 by1 bx2 by2
    if {$name < $other && $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
      fail "$name overlaps $other"
      incr overlaps
    }
  }
}
judge [expr {[llength $macros] > 0 && $misplaced == 0 && $overlaps == 0}] \
  "[llength $macros] macros inside the die, fixed, on the grid with their pins on tracks, none overlapping"

# Check that every supply pin is on a supply net of its kind
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_supplies
      if {$open_supplies <= 5} {
        puts "     [$inst getName]/[[$iterm getMTerm] getName] is on no $kind net"
      }
    }
  }
}
judge [expr {$open_supplies == 0}] "$open_supplies supply pins off their nets"

# Check that every net with two or more pins has wires
set unrouted 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN TIEOFF}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 5} {
      puts "     [$net getName] has no wire"
    }
  } else {
    incr routed
  }
}
judge [expr {$routed > 0 && $unrouted == 0}] "$routed nets routed, $unrouted unrouted"

# Count the router's violations in its own report, where an empty report is a clean route
if {$drc_report eq "" || ![file exists $drc_report]} {
  cannot_run "no router violation report ($drc_report)"
}
set handle [open $drc_report r]
set violations 0
set unread 0
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*violation type:} $line]} {
    incr violations
  } elseif {[string trim $line] ne "" && ![regexp {^\s*(srcs:|bbox|comment|\[)} $line]} {
    incr unread
  }
}
close $handle
if {$unread > 0 && $violations == 0} {
  cannot_run "$drc_report holds $unread lines that are no violations"
}
judge [expr {$violations == 0}] "$violations router violations in $drc_report"

# Report utilization, taps and macros in, fill out
set cell_area 0
set macro_area 0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set dbu2 [expr {double([$block getDefUnits]) ** 2}]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "     utilization after routing %.1f%%: cells %.0f um2, macros %.0f um2, core %.0f um2" \
        [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {$cell_area / $dbu2}] \
        [expr {$macro_area / $dbu2}] [expr {$core_area / $dbu2}]]

# Check the spares and version ties against the floorplan's plan, and write the spare list
if {[llength $flow(spare_cells)] > 0} {
  source [file join [file dirname [info script]] spare_report.tcl]
  set spare_area [spare_report [file join [file dirname $def] spare_plan.tsv] [file join [file dirname $def] spare_list.tsv]]
  puts [format "     utilization after routing without spares %.1f%%" \
          [expr {100 * ($cell_area / $dbu2 - $spare_area + $macro_area / $dbu2) / ($core_area / $dbu2)}]]
}

# Hold the SLVT share of the final netlist to the specification's 25%
set slvt_share [expr {$logic_cells > 0 ? double($slvt_cells) / $logic_cells : 1.0}]
judge [expr {$slvt_share <= 0.25}] [format "SLVT %d of %d cells, %.1f%%, limit 25%%" $slvt_cells $logic_cells [expr {100 * $slvt_share}]]

# Extract the routed wires once for the timing of every mode
set spef [file rootname $def].spef
read_corners $flow(corners)
time_layout $def {}

# Time each mode in a session of its own, at the slow and fast corners
# Several modes in one session crash the timer, so each mode runs apart and
# prints its own results, which are counted here.
foreach {mode sdc} $modes {
  set command [list openroad -no_init -no_splash -exit -threads $flow(threads) [file normalize [info script]]]
  set ::env(CHECK_MODE) $mode
  set ::env(CHECK_SDC) $sdc
  set ::env(CHECK_SPEF) $spef
  if {[catch {exec {*}$command 2>@1} output]} {
    set code [lindex $::errorCode 0]
  } else {
    set code ok
  }
  set results 0
  foreach line [split $output \n] {
    if {[regexp {^(ok|FAIL) } $line]} {
      puts $line
      incr results
      if {[string match FAIL* $line]} {
        incr failures
      }
    }
  }
  if {$results == 0 || ![regexp "timing of $mode done" $output]} {
    fail "$mode: the timing session ended without its results ($code)"
    puts [join [lrange [split $output \n] end-10 end] \n]
  }
  flush stdout
}

if {$failures > 0} {
  puts "check_routed: $failures failed"
  exit 1
}
puts "check_routed: all passed"
exit 0
