# Flow library: floorplan helpers

# Convert between microns and database units
proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu_um {value} {
  return [ord::dbu_to_microns $value]
}

# Snap a length to a grid
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Find instances of a master whose flat name fits a pattern with one index
# The netlist may join levels with '.' or '/', and brackets may be escaped.
proc find_indexed_macros {master_name prefix suffix} {
  set block [ord::get_db_block]
  set separator {[./]}
  set pattern "^${prefix}${separator}g_bank\\\\?\\\[(\[0-9\]+)\\\\?\\\]${separator}${suffix}\$"
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

# Find the one instance of a master whose flat name fits a pattern
proc find_single_macro {master_name pattern} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place a macro by its lower-left corner in microns and fix it
proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  puts [format "  %-40s %-4s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# Give a macro's size in microns
proc master_width {inst} {
  return [dbu_um [[$inst getMaster] getWidth]]
}

proc master_height {inst} {
  return [dbu_um [[$inst getMaster] getHeight]]
}

# Make a soft blockage against unrelated logic, in microns
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [um $x1] [um $y1] [um $x2] [um $y2]]
  $blockage setSoft
  return $blockage
}

# Expand a bus port into bit names, least significant first
proc port_bits {name {width 1}} {
  if {$width == 1} {
    return [list $name]
  }
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Spread ports in their order along one edge, between two coordinates in microns
proc place_edge_pins {edge ports from to layer} {
  global flow
  set die [[ord::get_db_block] getDieArea]
  lassign $flow(pin_track,$layer) track_offset track_pitch
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
  set index 0
  foreach port $ports {
    set along [expr {$from + $index * $step}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    switch $edge {
      west  { set location [list [dbu_um [$die xMin]] $along] }
      east  { set location [list [dbu_um [$die xMax]] $along] }
      south { set location [list $along [dbu_um [$die yMin]]] }
      north { set location [list $along [dbu_um [$die yMax]]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "  $count pins on the $edge edge, $layer, [format %.1f $from] to [format %.1f $to] um"
}

# Fix a group of registers in a small block of rows around a point
# Only every second row is used, and columns stand a pitch apart, so that the
# wider scan twins and later buffers fit beside them.
proc place_register_cluster {insts x_center y_center columns pitch} {
  set row_height 0.27
  set rows [expr {int(ceil([llength $insts] / double($columns)))}]
  set y0 [snap_down [expr {$y_center - $rows * $row_height}] [expr {2 * $row_height}]]
  set x0 [expr {$x_center - ($columns - 1) * $pitch / 2.0}]
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  set index 0
  foreach pair [lsort -dictionary -index 0 $named] {
    set inst [lindex $pair 1]
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    set x [snap_down [expr {$x0 + $column * $pitch}] 0.054]
    set y [expr {$y0 + 2 * $row * $row_height}]
    $inst setOrient [row_orient_at $y]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    incr index
  }
}

# Find the orientation of the placement row at a height in microns
proc row_orient_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [um $y]} {
      return [$row getOrient]
    }
  }
  error "no row starts at y $y"
}
