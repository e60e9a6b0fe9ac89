# Flow library: reports

# Find the worst and total negative slack of the paths that each clock captures, in ps
proc clock_slacks {delay scene} {
  set result {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst 1e30
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 \
                        -to [get_clocks $name]] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
    set total 0.0
    set count 0
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max 0 -to [get_clocks $name]] {
      set total [expr {$total + [sta::time_sta_ui [$path_end slack]]}]
      incr count
    }
    lappend result $name $worst $total $count
  }
  return $result
}

# Write one line for each clock, check and corner, then the worst paths
proc report_mode_timing {stage mode file} {
  global flow
  set handle [open $file w]
  puts $handle "stage $stage mode $mode"
  foreach {check delay} {setup max hold min} {
    foreach corner $flow(corners) {
      foreach {clock worst total count} [clock_slacks $delay $corner] {
        puts $handle [format "clock %-12s %-5s %s wns %9.1f tns %11.1f failing %d" $clock $check $corner \
                        [expr {$worst < 1e29 ? $worst : 0}] $total $count]
      }
    }
  }
  close $handle
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
