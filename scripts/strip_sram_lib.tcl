#!/usr/bin/env tclsh
# Strip SRAM power from Liberty

# Remove every group of this name, braces matched, and count them
proc drop_groups {text name count_var} {
  upvar $count_var count
  set count 0
  set out ""
  set pattern "\\m${name}\\s*\\(\[^)\]*\\)\\s*\x7b"
  while {[regexp -indices $pattern $text match]} {
    set start [lindex $match 0]
    set position [lindex $match 1]
    set depth 1
    set length [string length $text]
    while {$depth > 0} {
      incr position
      if {$position >= $length} {
        error "unbalanced braces in a $name group"
      }
      set char [string index $text $position]
      if {$char eq "\x7b"} {
        incr depth
      } elseif {$char eq "\x7d"} {
        incr depth -1
      }
    }
    append out [string range $text 0 [expr {$start - 1}]]
    set text [string range $text [expr {$position + 1}] end]
    incr count
  }
  return "$out$text"
}

if {[llength $argv] < 2} {
  puts stderr "usage: strip_sram_lib.tcl OUT_DIR LIB.."
  exit 2
}
set out_dir [lindex $argv 0]
file mkdir $out_dir

foreach lib [lrange $argv 1 end] {
  set handle [open $lib r]
  set text [read $handle]
  close $handle

  set text [drop_groups $text internal_power internal_count]
  set text [drop_groups $text leakage_power leakage_groups]
  set leakage_count [regsub -all {cell_leakage_power\s*:\s*[-0-9.eE+]+\s*;} $text {cell_leakage_power : 0.0;} text]

  # Refuse a view that was not what the kit ships
  if {$internal_count == 0 || $leakage_count == 0} {
    puts stderr "strip_sram_lib: $lib has $internal_count internal_power groups and $leakage_count cell_leakage_power lines"
    exit 1
  }
  if {[regexp {internal_power|leakage_power\s*\(} $text]} {
    puts stderr "strip_sram_lib: $lib still holds power after stripping"
    exit 1
  }
  if {[regexp -all "\x7b" $text] != [regexp -all "\x7d" $text]} {
    puts stderr "strip_sram_lib: $lib has unbalanced braces after stripping"
    exit 1
  }

  set out_file [file join $out_dir [file tail $lib]]
  set handle [open $out_file.tmp w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $out_file.tmp $out_file
  puts "strip_sram_lib: $out_file, $internal_count internal_power groups and $leakage_count leakage values removed"
}
