# Layout session for checks and reports

# Stop a check that cannot run
proc cannot_run {message} {
  puts "FAIL $message"
  flush stdout
  exit 1
}

# Read a DEF with its cells and macros
proc read_layout {def} {
  global flow
  if {$def eq "" || ![file exists $def]} {
    cannot_run "no layout to read ($def)"
  }
  read_lef $flow(tech_lef)
  foreach lef [concat $flow(cell_lefs) $flow(macro_lefs)] {
    read_lef $lef
  }
  read_def $def
  puts "read $def"
  flush stdout
}

# Read the Liberty of some corners
proc read_corners {corners} {
  global flow
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $flow(libs,$corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Find whether the layout holds signal wires
proc layout_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Extract the routed wires for every corner, or estimate them from the placement
# The kit has one set of extraction rules, so every corner reads the same SPEF.
proc time_layout {def corners} {
  global flow
  source $flow(platform)/setRC.tcl
  foreach {layer resistance} $flow(grid_layer_rc) {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
  }
  if {![layout_routed]} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "wires estimated from the placement"
    return placement
  }
  set spef [file rootname $def].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $flow(platform)/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  puts "wires extracted to $spef"
  flush stdout
  return extracted
}
