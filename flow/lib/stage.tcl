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
  set_extraction_rules_file $flow(platform)/rcx_patterns.rules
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
# Once a tree stands, the clocks are propagated and the port budgets count
# from its mean arrival, so the constraints must be read after that is known.
# The other modes then get scenes of their own at every corner, so that
# repairs see the paths that only scan shift or BIST times.
proc read_constraints {} {
  global flow
  set ::clock_tree_built [tree_built]
  set_mode $flow(mode)
  foreach sdc $flow(sdc) {
    read_sdc $sdc
  }
  if {!$::clock_tree_built} {
    return
  }
  set_propagated_clock [all_clocks]
  foreach {mode sdc} $flow(other_modes) {
    set new [expr {[llength [get_modes $mode]] == 0}]
    read_sdc -mode $mode $sdc
    if {$new} {
      foreach corner $flow(corners) {
        define_scene ${corner}_$mode -mode $mode -liberty $flow(libs,$corner)
      }
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode $flow(mode)
}

# Mark the database as holding a clock tree, or find that mark
proc mark_tree_built {} {
  odb::dbBoolProperty_create [ord::get_db_block] clock_tree_built 1
}

proc tree_built {} {
  set mark [odb::dbBoolProperty_find [ord::get_db_block] clock_tree_built]
  return [expr {$mark ne "NULL" && [$mark getValue]}]
}

# Time the wires as far as they are built: extracted once routed, from the
# global routes after those, else from the placement
proc time_wires {} {
  global flow
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -for_timing
    return extracted
  }
  if {![catch {estimate_parasitics -global_routing}]} {
    return global_routes
  }
  estimate_parasitics -placement
  return placement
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
