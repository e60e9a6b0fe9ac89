# Early static IR-drop estimate

# Stop with the reason in the log, which a plain error leaves out
proc stop {message} {
  puts "ir: error: $message"
  error "ir: $message"
}

if {![info exists ::env(FLOW_SETUP)]} {
  stop "FLOW_SETUP names no flow settings"
}
source $::env(FLOW_SETUP)
set_thread_count $flow(threads)

set def_file [expr {[info exists ::env(IR_DEF)] ? $::env(IR_DEF) : "$flow(build)/6_legal_place.def"}]
set out_dir [expr {[info exists ::env(IR_BUILD)] ? $::env(IR_BUILD) : "build/ir"}]
if {![file readable $def_file]} {
  stop "placed database $def_file not found"
}
file mkdir $out_dir
puts "ir: reading $def_file"

# Read the kit and the placed database
# The SRAMs get no Liberty here. The grid solver adds the power that timing
# computes for an instance to the power set on it, and the kit's SRAM models
# would add their own leakage to the figures set below.
read_lef $flow(tech_lef)
foreach lef [concat $flow(cell_lefs) $flow(macro_lefs)] {
  read_lef $lef
}
foreach lib $flow(libs,ss) {
  if {[lsearch -exact $flow(sram_libs) $lib] >= 0} {
    continue
  }
  set typical [string map {_SS_ _TT_} $lib]
  if {![file readable $typical]} {
    stop "typical library $typical not found"
  }
  read_liberty $typical
}
read_def $def_file
set block [ord::get_db_block]

# Give every layer its resistance
source $flow(platform)/setRC.tcl
foreach {layer resistance} $flow(grid_layer_rc) {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}
foreach layer {M1 M5 M7 M8 M9} {
  set sheet [[[ord::get_db_tech] findLayer $layer] getResistance]
  if {$sheet <= 0.0} {
    stop "$layer has no resistance"
  }
  puts [format "ir: %s at %.3f ohm/sq" $layer $sheet]
}

# Find the SRAMs
set capture {}
set records {}
set profile {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_256x32" && [string match *u_capture* $name]} {
    lappend capture $inst
  } elseif {$master eq "fakeram7_256x32" && [string match *u_profile* $name]} {
    lappend profile $inst
  } elseif {$master eq "fakeram_256x64" && [string match *u_records* $name]} {
    lappend records $inst
  }
}
if {[llength $capture] != 16 || [llength $profile] != 1 || [llength $records] != 4} {
  stop "found [llength $capture] capture, [llength $profile] profile and [llength $records] record SRAMs"
}

# Split the die at the SRAM columns
# The west part ends a halo past the capture buffer and the east part starts a
# halo before the records. The profile store counts with the array.
set west_end 0.0
foreach inst $capture {
  set west_end [expr {max($west_end, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
}
set east_start [ord::dbu_to_microns [[$block getDieArea] xMax]]
foreach inst $records {
  set east_start [expr {min($east_start, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
}
set west_end [expr {$west_end + $flow(macro_halo)}]
set east_start [expr {$east_start - $flow(macro_halo)}]
proc region_of {x} {
  global west_end east_start
  if {$x < $west_end} {
    return west
  } elseif {$x >= $east_start} {
    return east
  }
  return array
}
puts [format "ir: west part to %.1f um, east part from %.1f um" $west_end $east_start]

# Sum the cell area of each region
set regions {west array east}
foreach region $regions {
  set cell_area($region) 0.0
  set cell_count($region) 0
}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || ![string match CORE* [$master getType]]} {
    continue
  }
  set box [$inst getBBox]
  set region [region_of [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  lappend cells [list $inst $region $area]
  set cell_area($region) [expr {$cell_area($region) + $area}]
  incr cell_count($region)
}
foreach region $regions {
  if {$cell_count($region) == 0} {
    stop "no cells in the $region region"
  }
}

# Set the virus power by region
# The SRAMs draw their specified power at the virus rate. The logic's 43.2 mW
# is split 20, 65 and 15% between the west part, the array and the east part,
# and spread over each region's cells in proportion to their area.
set sram_mw(fakeram7_256x32) 1.6
set sram_mw(fakeram_256x64) 2.4
set logic_mw 43.2
set logic_share(west) 0.20
set logic_share(array) 0.65
set logic_share(east) 0.15
foreach region $regions {
  set region_mw($region) [expr {$logic_mw * $logic_share($region)}]
  set sram_total($region) 0.0
}

# Zero the switching activity, so that the solver's own share is Liberty leakage alone
set_power_activity -global -density 0.0
set_power_activity -input -density 0.0

# Set the SRAMs and then the cells
foreach inst [concat $capture $profile $records] {
  set power $sram_mw([[$inst getMaster] getName])
  set box [$inst getBBox]
  set region [region_of [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
  set sram_total($region) [expr {$sram_total($region) + $power}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
}
set total_mw 0.0
foreach cell $cells {
  lassign $cell inst region area
  set power [expr {$region_mw($region) * $area / $cell_area($region)}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
  set total_mw [expr {$total_mw + $power}]
}
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set region_width(west) $west_end
set region_width(array) [expr {$east_start - $west_end}]
set region_width(east) [expr {$die_width - $east_start}]
foreach region $regions {
  set region_total [expr {$region_mw($region) + $sram_total($region)}]
  set total_mw [expr {$total_mw + $sram_total($region)}]
  puts [format "ir: %-5s %6d cells, logic %5.2f mW, SRAMs %5.2f mW, %.2f W/mm2 over %.1f um of width" \
          $region $cell_count($region) $region_mw($region) $sram_total($region) \
          [expr {$region_total * 1e3 / ($region_width($region) * $die_height)}] $region_width($region)]
}
puts [format "ir: %.2f mW set on the instances" $total_mw]
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage
puts [format "ir: %.3f mW of cell leakage from the typical Liberty comes on top" [expr {$leakage * 1e3}]]

# Place the bumps
# Pads stand at a 50 um pitch centred on the outline, VDD where column plus row
# is even. A rail's sources are its M9 straps under its pads, at the pad centre.
set supply 0.7
set bump_pitch 50.0
set pad_size 16.0
set columns [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set voltage(VDD) $supply
set voltage(VSS) 0.0
foreach net_name {VDD VSS} {
  set sources($net_name) {}
  set pads($net_name) 0
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$die_width / 2.0 + ($column - ($columns - 1) / 2.0) * $bump_pitch}]
    set y [expr {$die_height / 2.0 + ($row - ($rows - 1) / 2.0) * $bump_pitch}]
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set x1 [ord::dbu_to_microns [$box xMin]]
        set x2 [ord::dbu_to_microns [$box xMax]]
        set y1 [ord::dbu_to_microns [$box yMin]]
        set y2 [ord::dbu_to_microns [$box yMax]]
        set centre [expr {($x1 + $x2) / 2.0}]
        if {$x1 >= $x - $pad_size / 2 && $x2 <= $x + $pad_size / 2 && $y1 <= $y && $y2 >= $y
            && [lsearch -exact $straps $centre] < 0} {
          lappend straps $centre
          lappend sources($net_name) [list $centre $y [expr {$x2 - $x1}]]
        }
      }
    }
    if {[llength $straps] < 2} {
      stop [format "pad of %s at %.2f %.2f um has %d straps under it" $net_name $x $y [llength $straps]]
    }
    incr pads($net_name)
  }
}

# Write the sources for the solver and for sign-off
set toml_lines {}
foreach net_name {VDD VSS} {
  set vsrc_file($net_name) $out_dir/$net_name.vsrc
  set handle [open $vsrc_file($net_name) w]
  set points {}
  foreach source $sources($net_name) {
    lassign $source x y width
    puts $handle [format "%.3f,%.3f,%.3f,%.3f" $x $y $width $voltage($net_name)]
    lappend points [format {["M9", %.3f, %.3f]} $x $y]
  }
  close $handle
  lappend toml_lines "sources.$net_name = \[[join $points {, }]\]"
  puts [format "ir: %s has %d pads and %d source points" $net_name $pads($net_name) [llength $points]]
}
set toml_file $out_dir/power_sources.toml
set handle [open $toml_file w]
puts $handle [join $toml_lines \n]
close $handle
puts "ir: sources for sign-off's \[power\] table in $toml_file:"
puts [join $toml_lines \n]

# Read the worst drop of each region from a voltage file
proc worst_by_region {file_name net_name} {
  global supply regions
  foreach region $regions {
    set worst($region) 0.0
    set where($region) {}
  }
  set handle [open $file_name]
  set header [gets $handle]
  if {![string match "Instance,*,Voltage" $header]} {
    stop "$file_name starts with '$header'"
  }
  set count 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 6} {
      stop "unparsed line in $file_name: $line"
    }
    lassign [lrange $fields end-2 end] x y volts
    if {![string is double -strict $x] || ![string is double -strict $volts]} {
      stop "unparsed line in $file_name: $line"
    }
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    set region [region_of $x]
    if {$drop > $worst($region)} {
      set worst($region) $drop
      set where($region) [list [join [lrange $fields 0 end-5] ,] $x $y]
    }
    incr count
  }
  close $handle
  if {$count == 0} {
    stop "$file_name holds no instance"
  }
  set result {}
  foreach region $regions {
    lappend result $region [list $worst($region) $where($region)]
  }
  return $result
}

# Solve each rail on the full grid and draw its drop on the M1 rails
# The heat map shows the last solved net whatever net it is given, so each map
# is drawn straight after its own solve.
foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage $voltage($net_name)
}
foreach net_name {VDD VSS} {
  puts "ir: solving $net_name"
  analyze_power_grid -net $net_name -vsrc $vsrc_file($net_name) \
    -voltage_file $out_dir/$net_name.voltage.csv -error_file $out_dir/$net_name.errors.rpt
  set full($net_name) [worst_by_region $out_dir/$net_name.voltage.csv $net_name]
  gui::set_heatmap IRDrop Net $net_name
  gui::set_heatmap IRDrop Layer M1
  gui::set_heatmap IRDrop ShowLegend 1
  gui::set_heatmap IRDrop rebuild
  save_image -resolution 0.15 -display_option {Layers/* false} -display_option {{Heat Maps/IR Drop} true} \
    $out_dir/$net_name.ir.png
  puts "ir: map $out_dir/$net_name.ir.png"
}

# Solve again with an ideal mesh for the share below it
# With M8, M9 and the vias onto M7 at no resistance, what is left is the drop
# of M7 and the layers below, and the mesh takes the difference.
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance 1e-9 -capacitance 1e-10
}
foreach via {V7 V8} {
  set_layer_rc -via $via -resistance 1e-9
}
foreach net_name {VDD VSS} {
  puts "ir: solving $net_name with an ideal mesh"
  analyze_power_grid -net $net_name -vsrc $vsrc_file($net_name) \
    -voltage_file $out_dir/$net_name.below.csv
  set below($net_name) [worst_by_region $out_dir/$net_name.below.csv $net_name]
}

# Report against the budget
set budget_pct 2.4
set mesh_budget_pct 1.2
set below_budget_pct 1.2
set over 0
set table [open $out_dir/ir_estimate.tsv w]
puts $table "rail\tregion\tworst_mv\tworst_pct\tbelow_mesh_mv\tmesh_mv\tworst_instance\tx_um\ty_um"
puts [format "ir: %-4s %-6s %9s %7s %10s %9s  %s" rail region "drop mV" "%" "below mV" "mesh mV" "worst instance"]
foreach net_name {VDD VSS} {
  set rail_worst 0.0
  set rail_mesh 0.0
  set rail_below 0.0
  foreach region $regions {
    lassign [dict get $full($net_name) $region] drop where
    set lower [lindex [dict get $below($net_name) $region] 0]
    set mesh [expr {$drop - $lower}]
    set pct [expr {100.0 * $drop / $supply}]
    set rail_worst [expr {max($rail_worst, $drop)}]
    set rail_mesh [expr {max($rail_mesh, $mesh)}]
    set rail_below [expr {max($rail_below, $lower)}]
    lassign $where inst x y
    puts $table [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%s\t%s\t%s" $net_name $region \
                   [expr {$drop * 1e3}] $pct [expr {$lower * 1e3}] [expr {$mesh * 1e3}] $inst $x $y]
    puts [format "ir: %-4s %-6s %9.2f %7.2f %10.2f %9.2f  %s at %s %s" $net_name $region \
            [expr {$drop * 1e3}] $pct [expr {$lower * 1e3}] [expr {$mesh * 1e3}] $inst $x $y]
  }
  set rail_pct [expr {100.0 * $rail_worst / $supply}]
  if {$rail_pct > $budget_pct} {
    set over 1
  }
  puts [format "ir: %s worst %.2f mV, %.2f%% of %.1f V against %.1f%%" $net_name [expr {$rail_worst * 1e3}] \
          $rail_pct $supply $budget_pct]
  puts [format "ir: %s mesh at most %.2f%% against %.1f%%, M7 and below at most %.2f%% against %.1f%%" \
          $net_name [expr {100.0 * $rail_mesh / $supply}] $mesh_budget_pct \
          [expr {100.0 * $rail_below / $supply}] $below_budget_pct]
}
close $table
puts "ir: table in $out_dir/ir_estimate.tsv"
if {$over} {
  stop "static drop over the $budget_pct% budget"
}
puts "ir: within the $budget_pct% budget"
