# Worst paths through an ECO's new cells

source $::env(FLOW_SETUP)
source [file join [file dirname [info script]] read_layout.tcl]

set def $::env(ECO_DEF)
set spef $::env(ECO_SPEF)
set pattern [expr {[info exists ::env(ECO_CELLS)] ? $::env(ECO_CELLS) : "lock_irq_cell_*"}]
set registers [expr {[info exists ::env(ECO_REGISTERS)] ? $::env(ECO_REGISTERS) : {}}]
if {![file exists $spef]} {
  cannot_run "no parasitics $spef"
}

# Read the layout, its parasitics and the functional constraints
read_layout $def
read_corners $flow(corners)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner $flow(corners) {
  read_spef -corner $corner $spef
}

# Collect the new cells
set cells [get_cells $pattern]
foreach register $registers {
  set cells [concat $cells [get_cells $register]]
}
if {[llength $cells] == 0} {
  cannot_run "no cell matches $pattern $registers"
}
puts "eco_paths: [llength $cells] new cells"

# Report the worst paths through them, setup at the slow corner and hold at the fast one
foreach {check delay corner} {setup max ss hold min ff} {
  set lines {}
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -through $cells \
                      -group_path_count 5 -endpoint_path_count 1] {
    # Take the launching register's output, past the clock network
    set start [get_full_name [lindex [[$path_end path] pins] end]]
    foreach pin [lreverse [[$path_end path] pins]] {
      if {[regexp {/QN?$} [get_full_name $pin]]} {
        set start [get_full_name $pin]
        break
      }
    }
    lappend lines [list [sta::time_sta_ui [$path_end slack]] $start [get_full_name [$path_end pin]]]
  }
  if {[llength $lines] == 0} {
    cannot_run "no $check path through the new cells at $corner"
  }
  foreach line [lrange [lsort -real -index 0 $lines] 0 4] {
    lassign $line slack start end
    puts [format "eco_paths: %-5s %s %8.1f ps  %s -> %s" $check $flow(corner_code,$corner) $slack $start $end]
  }
}
