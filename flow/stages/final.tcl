# Final views

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl

load_stage $::env(FINAL_FROM) 0

# Write the database, the DEF and the netlist without fill and taps
save_stage final
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] && $name ni $physical} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $flow(build)/final.v
puts "final: $flow(build)/final.v written from $::env(FINAL_FROM)"
