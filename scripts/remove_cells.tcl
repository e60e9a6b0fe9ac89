# Layout with cells removed

source $::env(FLOW_SETUP)
source [file join [file dirname [info script]] read_layout.tcl]

# Read the layout and remove every cell whose name matches a pattern
read_layout $::env(REMOVE_FROM)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  foreach pattern $::env(REMOVE_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "remove_cells: $removed cells removed"
if {$removed == 0} {
  cannot_run "no cell matches $::env(REMOVE_CELLS)"
}
write_def $::env(REMOVE_TO)
