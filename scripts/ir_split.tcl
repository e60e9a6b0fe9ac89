# Static drop below the M8 and M9 mesh

# Stop with the reason in the log, which a plain error leaves out
proc stop {message} {
  puts "ir_split: error: $message"
  error "ir_split: $message"
}

if {![info exists ::env(FLOW_SETUP)]} {
  stop "FLOW_SETUP names no flow settings"
}
source $::env(FLOW_SETUP)

set def_file [expr {[info exists ::env(IR_DEF)] ? $::env(IR_DEF) : "$flow(build)/final.def"}]
set signoff_dir [expr {[info exists ::env(IR_SIGNOFF)] ? $::env(IR_SIGNOFF) : "build/signoff/$flow(design)"}]
set power_file $signoff_dir/power/instances.tsv
set sources_file [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : "$flow(build)/power_sources.toml"}]
set out_dir [expr {[info exists ::env(IR_BUILD)] ? $::env(IR_BUILD) : "build/ir_maps/split"}]
foreach {what file_name} [list "routed DEF" $def_file "power table" $power_file "source list" $sources_file] {
  if {![file readable $file_name]} {
    stop "$what $file_name not found"
  }
}
foreach net_name {VDD VSS} {
  if {![file readable $signoff_dir/ir/$net_name.log]} {
    stop "sign-off log $signoff_dir/ir/$net_name.log not found"
  }
}
file mkdir $out_dir

# Read the kit and the routed database
# Only the power-free SRAM Liberty is read. It sets the units that the RC
# settings are written in, while timing adds no power of its own to the solve.
read_lef $flow(tech_lef)
foreach lef [concat $flow(cell_lefs) $flow(macro_lefs)] {
  read_lef $lef
}
foreach lib $flow(sram_libs) {
  if {![file readable $lib]} {
    stop "SRAM Liberty $lib not found"
  }
  read_liberty $lib
}
puts "ir_split: reading $def_file"
read_def $def_file
set block [ord::get_db_block]

# Give every layer the flow's resistance
source $flow(platform)/setRC.tcl
foreach {layer resistance} $flow(grid_layer_rc) {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}

# Print the sheet and cut resistances that the solver will use
proc print_resistances {label} {
  set line {}
  foreach name {M1 M2 M5 M6 M7 M8 M9 V1 V4 V6 V7 V8} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || [$layer getResistance] <= 0.0} {
      stop "$name has no resistance"
    }
    lappend line [format "%s %.3g" $name [$layer getResistance]]
  }
  puts "ir_split: $label (ohm a square or a cut): [join $line {, }]"
}
print_resistances "flow resistances"

# Read the power of every instance
# The table names instances without the DEF's escapes.
foreach inst [$block getInsts] {
  set db_name([string map {\\ {}} [$inst getName]]) $inst
}
set handle [open $power_file]
set header [gets $handle]
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  stop "$power_file starts with '$header'"
}
array set watts {}
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  set total [lindex $fields end]
  if {[llength $fields] != 6 || ![string is double -strict $total]} {
    stop "unparsed line in $power_file: $line"
  }
  set name [lindex $fields 0]
  if {![info exists db_name($name)]} {
    stop "$name of $power_file is not in $def_file"
  }
  set watts($name) $total
}
close $handle
if {[array size watts] == 0} {
  stop "$power_file lists no instance"
}
set missing [expr {[array size db_name] - [array size watts]}]
if {$missing != 0} {
  stop "$missing instances of $def_file are not in $power_file"
}

# Set the SRAMs at their virus power and every other instance from the table
# Instances at no power are skipped, which leaves them at zero as well.
set sram_watts(fakeram7_256x32) 1.6e-3
set sram_watts(fakeram_256x64) 2.4e-3
set logic_total 0.0
set sram_total 0.0
set sram_count 0
set powered 0
foreach name [array names watts] {
  set inst $db_name($name)
  set master [[$inst getMaster] getName]
  if {[info exists sram_watts($master)]} {
    set power $sram_watts($master)
    set sram_total [expr {$sram_total + $power}]
    incr sram_count
  } else {
    set power $watts($name)
    set logic_total [expr {$logic_total + $power}]
  }
  if {$power > 0.0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    incr powered
  }
}
if {$sram_count == 0} {
  stop "no SRAM of [join [array names sram_watts] { or }] in $def_file"
}
puts [format "ir_split: %d instances powered, logic %.2f mW, %d SRAMs %.2f mW, total %.2f mW" \
        $powered [expr {$logic_total * 1e3}] $sram_count [expr {$sram_total * 1e3}] \
        [expr {($logic_total + $sram_total) * 1e3}]]

# Check that timing adds nothing on top
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
if {$total > 1e-9} {
  stop [format "timing adds %.4f mW to the set power" [expr {$total * 1e3}]]
}

# Take the supply of sign-off's corner from its solve
set handle [open $signoff_dir/ir/VDD.log]
set log_text [read $handle]
close $handle
if {![regexp -line {^Supply voltage\s*:\s*([-0-9.eE+]+)\s*V} $log_text -> supply]} {
  stop "no supply voltage in $signoff_dir/ir/VDD.log"
}
puts [format "ir_split: supply %.3f V, from %s" $supply $signoff_dir/ir/VDD.log]

# Write the sources, one a strap under each pad
# Each point must lie on an M9 strap of its own rail, whose width sets the source size.
set voltage(VDD) $supply
set voltage(VSS) 0.0
set handle [open $sources_file]
set sources_text [read $handle]
close $handle
foreach net_name {VDD VSS} {
  if {![regexp "sources\\.$net_name\\s*=\\s*\\\[(\[^=\]*)\\\]" $sources_text -> body]} {
    stop "no sources.$net_name in $sources_file"
  }
  set points [regexp -all -inline {\[\s*"M9"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body]
  if {[llength $points] == 0} {
    stop "sources.$net_name in $sources_file holds no M9 point"
  }
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  set vsrc_file($net_name) $out_dir/$net_name.vsrc
  set handle [open $vsrc_file($net_name) w]
  foreach {-> x y} $points {
    set width 0.0
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set width [expr {$x2 - $x1}]
        break
      }
    }
    if {$width <= 0.0} {
      stop "source of $net_name at $x $y um is on no M9 strap of $net_name"
    }
    puts $handle [format "%.3f,%.3f,%.3f,%.3f" $x $y $width $voltage($net_name)]
  }
  close $handle
  puts "ir_split: $net_name fed at [expr {[llength $points] / 3}] points from $sources_file"
  set_pdnsim_net_voltage -net $net_name -voltage $voltage($net_name)
}

# Find the worst drop in a voltage file
proc worst_drop {file_name net_name} {
  global supply
  set handle [open $file_name]
  set header [gets $handle]
  if {![string match "Instance,*,Voltage" $header]} {
    stop "$file_name starts with '$header'"
  }
  set worst -1.0
  set where {}
  set count 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    lassign [lrange $fields end-2 end] x y volts
    if {[llength $fields] < 6 || ![string is double -strict $x] || ![string is double -strict $volts]} {
      stop "unparsed line in $file_name: $line"
    }
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where [list [join [lrange $fields 0 end-5] ,] $x $y]
    }
    incr count
  }
  close $handle
  if {$count == 0} {
    stop "$file_name holds no node"
  }
  return [list $worst {*}$where]
}

# Solve each rail with the flow's resistances and compare with sign-off
# The log gives sign-off's worst drop to three digits, and its voltage file,
# where present, gives it in full.
foreach net_name {VDD VSS} {
  puts "ir_split: solving $net_name with the flow's resistances"
  analyze_power_grid -net $net_name -vsrc $vsrc_file($net_name) \
    -voltage_file $out_dir/$net_name.voltage.csv -error_file $out_dir/$net_name.errors.rpt
  set full($net_name) [worst_drop $out_dir/$net_name.voltage.csv $net_name]

  set handle [open $signoff_dir/ir/$net_name.log]
  set log_text [read $handle]
  close $handle
  if {![regexp {Worstcase IR drop:\s*([-0-9.eE+]+)\s*V} $log_text -> signoff_drop]} {
    stop "no worst drop in $signoff_dir/ir/$net_name.log"
  }
  set signoff_csv $signoff_dir/ir/$net_name.voltage.csv
  if {[file readable $signoff_csv]} {
    set signoff_drop [lindex [worst_drop $signoff_csv $net_name] 0]
  }
  lassign $full($net_name) drop inst x y
  puts [format "ir_split: %s worst %.2f mV here against %.2f mV in sign-off, %+.2f mV (%+.1f%%), at %s (%s, %s)" \
          $net_name [expr {$drop * 1e3}] [expr {$signoff_drop * 1e3}] [expr {($drop - $signoff_drop) * 1e3}] \
          [expr {100.0 * ($drop - $signoff_drop) / $signoff_drop}] $inst $x $y]
}

# Make the mesh ideal and solve again
# M8, M9 and the vias between them drop to about a ten-millionth of their
# resistance, so what is left is the drop from M7 down. A value a thousand
# times larger moved the result by 0.01 mV at most, so the solver copes with
# the spread. The pads are not in the database, since the sources sit on M9.
set ideal_layers [expr {[info exists ::env(IR_IDEAL_LAYERS)] ? $::env(IR_IDEAL_LAYERS) : "M8 M9"}]
set ideal_vias [expr {[info exists ::env(IR_IDEAL_VIAS)] ? $::env(IR_IDEAL_VIAS) : "V8"}]
foreach layer $ideal_layers {
  set_layer_rc -layer $layer -resistance 1e-9 -capacitance 1e-10
}
foreach via $ideal_vias {
  set_layer_rc -via $via -resistance 1e-9
}
print_resistances "ideal [join [concat $ideal_layers $ideal_vias] {, }]"
foreach net_name {VDD VSS} {
  puts "ir_split: solving $net_name with an ideal mesh"
  analyze_power_grid -net $net_name -vsrc $vsrc_file($net_name) \
    -voltage_file $out_dir/$net_name.below.csv -error_file $out_dir/$net_name.below.errors.rpt
  set below($net_name) [worst_drop $out_dir/$net_name.below.csv $net_name]
  if {[lindex $below($net_name) 0] >= [lindex $full($net_name) 0]} {
    stop "$net_name reads no less with an ideal mesh, so the resistances did not take"
  }
}

# Report the split against the plan, 1.2% of the supply for each part
set part_budget_mv [expr {0.012 * $supply * 1e3}]
foreach net_name {VDD VSS} {
  set total_mv [expr {[lindex $full($net_name) 0] * 1e3}]
  set below_mv [expr {[lindex $below($net_name) 0] * 1e3}]
  set mesh_mv [expr {$total_mv - $below_mv}]
  puts [format "ir_split: %s total %.2f mV, below the mesh %.2f mV, mesh %.2f mV (%.0f%% of the total), against %.2f mV for each part" \
          $net_name $total_mv $below_mv $mesh_mv [expr {100.0 * $mesh_mv / $total_mv}] $part_budget_mv]
}
puts "ir_split: voltage files in $out_dir"
