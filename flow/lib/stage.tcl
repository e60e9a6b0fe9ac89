# Flow library: stages

# Read the technology, cells, macros and every corner
proc read_libraries {} {
  global flow
  read_lef $flow(tech_lef)
  foreach lef [concat $flow(cell_lefs) $flow(macro_lefs)] {
    read_lef $lef
  }
  define_corners {*}$flow(corners)
  foreach corner $flow(corners) {
    foreach lib $flow(libs,$corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Set wires, layers and barred cells, which the database does not keep
proc apply_layout_settings {} {
  global flow
  source $flow(platform)/setRC.tcl
  # Give the grid layers resistance and next to no capacitance, as they carry no signals
  foreach {layer resistance} $flow(grid_layer_rc) {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
  }
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal [join $flow(signal_layers) -] -clock [join $flow(clock_layers) -]
  }
  set_dont_use $flow(dont_use)
  foreach hook $flow(hooks) {
    source $hook
  }
}

# Read the flow's constraints
proc read_constraints {} {
  global flow
  foreach sdc $flow(sdc) {
    read_sdc $sdc
  }
}

# Open the database of an earlier stage, with or without the constraints
proc load_stage {name {constraints 1}} {
  global flow
  read_libraries
  read_db $flow(build)/$name.odb
  apply_layout_settings
  if {$constraints} {
    read_constraints
  }
}

# Write the database and its DEF
proc save_stage {name} {
  global flow
  write_db $flow(build)/$name.odb
  write_def $flow(build)/$name.def
  puts "stage $name saved"
}
