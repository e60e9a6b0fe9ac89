# Spare list of a routed layout

source $::env(FLOW_SETUP)
source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] spare_report.tcl]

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

# Read the routed layout
set def $::env(SPARE_DEF)
set list_file $::env(SPARE_LIST)
read_layout $def

# Write the free spares, as the routed check does
# A change reads this list, which nothing else writes, so that the routed
# check can run beside the change and rewrite its own copy.
if {[llength $flow(spare_cells)] == 0} {
  fail "the layout's settings place no spares"
} else {
  spare_report [file join [file dirname $def] spare_plan.tsv] $list_file.new
}
if {$failures > 0} {
  file delete -force $list_file.new
  puts "spare_list: $failures failed"
  exit 1
}
file rename -force $list_file.new $list_file
puts "spare_list: $list_file written"
exit 0
