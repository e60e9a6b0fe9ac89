# Bayeux-TCE floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set halo $flow(macro_halo)

# Sum the netlist's cell and macro area
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set scan_twins [dict create {*}$flow(scan_map)]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(.*)$} [$master getName] -> base tag]} {
    set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$tag]
    set scan_growth [expr {$scan_growth + ([dbu_um [$twin getWidth]] - [dbu_um [$master getWidth]]) * 0.27}]
  }
}

# Size a 2:1 outline for the target utilization
# Taps are counted at one per tap distance in every row, plus both ends.
set tap_master [$db findMaster $flow(tap_cell)]
set tap_area [expr {[dbu_um [$tap_master getWidth]] * 0.27}]
set margin $flow(core_margin)
set aspect $flow(aspect)
set placed_area [expr {($cell_area + $scan_growth) * $flow(repair_growth)}]
set core_area [expr {($placed_area + $macro_area) / $flow(utilization)}]
for {set pass 0} {$pass < 3} {incr pass} {
  set a [expr {1.0 / $aspect}]
  set b [expr {-2.0 * $margin * (1.0 + 1.0 / $aspect)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set die_width [snap_up [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}] 0.54]
  set die_height [expr {$die_width / $aspect}]
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  set rows [expr {round($core_height / 0.27)}]
  set taps [expr {$rows * (ceil($core_width / $flow(tap_distance)) + 2)}]
  set core_area [expr {($placed_area + $taps * $tap_area + $macro_area) / $flow(utilization)}]
}
puts [format "floorplan: cells %.0f um2, scan growth %.0f um2, macros %.0f um2, about %d taps" \
        $cell_area $scan_growth $macro_area [expr {int($taps)}]]
puts [format "floorplan: sized die %.2f x %.2f um" $die_width $die_height]

# Keep the outline of RTL freeze
if {[info exists flow(frozen_die)]} {
  lassign $flow(frozen_die) die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  set sized_utilization [expr {($placed_area + $taps * $tap_area + $macro_area) / ($core_width * $core_height)}]
  puts [format "floorplan: frozen die, sized for %.1f%% by this netlist" [expr {100.0 * $sized_utilization}]]
}
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site $flow(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $flow(platform)/openRoad/make_tracks.tcl
apply_layout_settings

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]

# Find the SRAMs
set capture [find_indexed_macros fakeram7_256x32 u_capture u_ram.u_macro]
set records [find_indexed_macros fakeram_256x64 u_records u_ram.u_macro]
set profile [find_single_macro fakeram7_256x32 {^u_profile[./]u_ram[./]u_macro$}]
if {[dict size $capture] != 16 || [dict size $records] != 4} {
  error "found [dict size $capture] capture and [dict size $records] record SRAMs"
}

# Size the pin channel between a mirrored pair
# Each macro input takes five hold buffers and each output a register. The
# channel holds both macros' share at half density, plus the two halos, and
# never less than 8.64 um, which leaves 4.6 um of rows for the pins' wiring.
set ram_small [dict get $capture 0]
set ram_wide [dict get $records 0]
set ram_height [master_height $ram_small]
set buffer_area [expr {[dbu_um [[$db findMaster BUFx2_ASAP7_75t_L] getWidth]] * 0.27}]
set register_area [expr {[dbu_um [[$db findMaster SDFHx1_ASAP7_75t_L] getWidth]] * 0.27}]
set inputs 0
set outputs 0
foreach mterm [[$ram_small getMaster] getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk"} {
    continue
  }
  if {[$mterm getIoType] eq "INPUT"} {
    incr inputs
  } else {
    incr outputs
  }
}
set channel_logic [expr {2 * (5 * $inputs * $buffer_area + $outputs * $register_area)}]
set channel_width [snap_up [expr {$channel_logic / ($ram_height * 0.5) + 2 * $halo}] 0.54]
set channel_width [expr {max($channel_width, 8.64)}]
puts [format "floorplan: %d inputs and %d outputs a macro, pin channel %.2f um" $inputs $outputs $channel_width]

# Put the SRAM rows against the core edges with their pins on M4 tracks
# The pins lie at whole M4 pitches from each macro's origin, so the origin
# must too, or the router finds no access to them. That leaves less than a
# track, and no row, between an SRAM row and the core edge.
set m4_pitch [lindex $flow(pin_track,M4) 1]
set north_y [snap_down [expr {$core_y1 - $ram_height}] $m4_pitch]
set south_y [snap_up $core_y0 $m4_pitch]

# Place the capture buffer in the west part
# Half A runs along the north edge and half B along the south edge, in pairs
# whose pin edges face a shared channel. Pairs stand back to back with only
# their halos between them.
set small_width [master_width $ram_small]
set pair_width [expr {2 * $small_width + $channel_width}]
set pair_pitch [expr {$pair_width + 2 * $halo}]
set channels {}
puts "floorplan: capture buffer"
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$core_x0 + $pair * $pair_pitch}]
  foreach {half y} [list 0 $north_y 8 $south_y] {
    set west_bank [expr {$half + 2 * $pair}]
    place_sram [dict get $capture $west_bank] $x $y MY
    place_sram [dict get $capture [expr {$west_bank + 1}]] [expr {$x + $small_width + $channel_width}] $y R0
    lappend channels [list [expr {$x + $small_width}] $y [expr {$x + $small_width + $channel_width}] [expr {$y + $ram_height}]]
  }
}
set west_part_end [expr {$core_x0 + 4 * $pair_pitch - 2 * $halo}]

# Place the offset scan records in the east part
set wide_width [master_width $ram_wide]
set east_part_start [expr {$core_x1 - 2 * $wide_width - $channel_width}]
puts "floorplan: offset scan records"
foreach {west_bank y} [list 0 $north_y 2 $south_y] {
  place_sram [dict get $records $west_bank] $east_part_start $y MY
  place_sram [dict get $records [expr {$west_bank + 1}]] [expr {$east_part_start + $wide_width + $channel_width}] $y R0
  lappend channels [list [expr {$east_part_start + $wide_width}] $y [expr {$east_part_start + $wide_width + $channel_width}] [expr {$y + $ram_height}]]
}

# Place the profile store at the array's east end, pins facing the array
set array_end [expr {$east_part_start - 2 * $halo - $small_width}]
puts "floorplan: profile store"
place_sram $profile $array_end $north_y R0
puts [format "floorplan: west part to %.1f um, array to %.1f um, east part from %.1f um" \
        $west_part_end $array_end $east_part_start]

# Keep unrelated logic out of the pin channels
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  soft_blockage [expr {$x1 + $halo}] $y1 [expr {$x2 - $halo}] $y2
}

# Place the pins in interface order
set mid_low [expr {$south_y + $ram_height + $halo + 1.0}]
set mid_high [expr {$north_y - $halo - 1.0}]
set west_pins [concat [port_bits adc_data 32] adc_valid adc_sync clk_sample rst_sample_n]
place_edge_pins west [lreverse $west_pins] $mid_low $mid_high $flow(pin_layer_horizontal)
set east_pins [concat ted_valid [port_bits ted_error 12] tgt_valid [port_bits tgt_laser_power 12] \
                 [port_bits tgt_write_current 12]]
place_edge_pins east [lreverse $east_pins] $mid_low $mid_high $flow(pin_layer_horizontal)

# Put the AHB pins under the array's east end and the test pins west of them
# The south row is free under the profile store, so the AHB pins may run to
# its east edge. The pitch narrows to eight M5 tracks where the array is short.
set ahb_pins [concat hclk hresetn hsel [port_bits haddr 16] [port_bits htrans 2] hwrite \
                [port_bits hsize 3] [port_bits hburst 3] [port_bits hprot 4] [port_bits hwdata 32] \
                hready hreadyout hresp [port_bits hrdata 32] irq]
set test_pins [concat test_mode scan_en [port_bits scan_in 16] [port_bits scan_out 16] mbist_en \
                 mbist_done mbist_fail]
set south_start [expr {$west_part_end + 2 * $halo}]
set south_end [expr {$array_end + $small_width}]
set pin_gap 4.0
set pin_count [expr {[llength $ahb_pins] + [llength $test_pins]}]
set pin_pitch [expr {min(0.576, ($south_end - $south_start - $pin_gap) / $pin_count)}]
if {$pin_pitch < 0.384} {
  error [format "south pins need %.1f um under the array, which has %.1f um" \
           [expr {$pin_count * 0.384 + $pin_gap}] [expr {$south_end - $south_start}]]
}
set ahb_end $south_end
set ahb_start [expr {$ahb_end - ([llength $ahb_pins] - 1) * $pin_pitch}]
place_edge_pins south $ahb_pins $ahb_start $ahb_end $flow(pin_layer_vertical)
set test_end [expr {$ahb_start - $pin_gap}]
set test_start [expr {$test_end - ([llength $test_pins] - 1) * $pin_pitch}]
place_edge_pins south $test_pins $test_start $test_end $flow(pin_layer_vertical)

# Bound the timing-error detector's registers to a region, where the grade sets one
# The region lies in the middle band at the capture buffer's east end. The
# input register and both detector stages carry the error logic, so they are
# held close together, and the corridor stages then split the rest of the
# width to the east edge.
set mid_height [expr {$die_height / 2.0}]
set corridor_x [list [expr {$die_width / 3.0}] [expr {$die_width * 2 / 3.0}]]
if {[llength $flow(ted_region_size)] > 0} {
  set members {}
  foreach pattern $flow(ted_region_registers) {
    foreach cell [get_cells -quiet $pattern] {
      lappend members [$block findInst [get_full_name $cell]]
    }
  }
  if {[llength $members] == 0} {
    error "no register matches $flow(ted_region_registers)"
  }

  # Size the region to its registers' scan twins where the settings ask
  # Twice their area leaves room for the rows' taps and the placer's spread.
  if {$flow(ted_region_size) eq "auto"} {
    set member_area 0.0
    foreach inst $members {
      set master [$inst getMaster]
      if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(.*)$} [$master getName] -> base tag]} {
        set master [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$tag]
      }
      set member_area [expr {$member_area + [dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
    }
    set region_area [expr {$member_area / $flow(ted_region_density)}]
    set region_height [snap_up [expr {sqrt($region_area / 1.25)}] 0.54]
    set region_width [expr {$region_area / $region_height}]
    puts [format "floorplan: detector registers take %.1f um2, region of %.1f um2 at %.0f%%" \
            $member_area $region_area [expr {100 * $flow(ted_region_density)}]]
  } else {
    lassign $flow(ted_region_size) region_width region_height
  }
  set region_x1 [snap_down $west_part_end 0.054]
  set region_x0 [snap_down [expr {$region_x1 - $region_width}] 0.054]
  set region_y0 [snap_down [expr {$mid_height - $region_height / 2.0}] 0.54]
  set region_y1 [expr {$region_y0 + [snap_up $region_height 0.54]}]
  set region [odb::dbRegion_create $block ted_region]
  odb::dbBox_create $region [um $region_x0] [um $region_y0] [um $region_x1] [um $region_y1]
  set group [odb::dbGroup_create $region ted_group]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: %d detector registers bounded to %.1f %.1f %.1f %.1f um" \
          [llength $members] $region_x0 $region_y0 $region_x1 $region_y1]
  set span [expr {$core_x1 - $region_x1}]
  set corridor_x [list [expr {$region_x1 + $span / 3.0}] [expr {$region_x1 + $span * 2 / 3.0}]]
}

# Fix the timing-error corridor registers at their points
# The corridor crosses the die within its latency, so its stages stay put and
# space is left for their scan twins.
foreach stage {ted_mid1 ted_mid2} x $corridor_x {
  set stage_regs [get_cells -quiet "${stage}_*"]
  if {[llength $stage_regs] == 0} {
    error "no $stage registers"
  }
  set insts {}
  foreach cell $stage_regs {
    lappend insts [$block findInst [get_full_name $cell]]
  }
  place_register_cluster $insts $x $mid_height 2 2.16
  puts [format "floorplan: %d %s registers fixed at %.1f %.1f um" [llength $insts] $stage $x $mid_height]
}

# Insert taps, keeping rows a halo away from the macros
tapcell -distance $flow(tap_distance) -tapcell_master $flow(tap_cell) -endcap_master $flow(tap_cell) \
  -halo_width_x $halo -halo_width_y $halo

# Place the spare clusters and the version field's tie pairs, where the revision has them
# Seeds put a cluster by the ingress and detector, each corridor stage, the
# east output registers and the bus interface, and zones there take a smaller
# radius than the rest of the logic area. Clusters in the bus interface clock
# one flip-flop on hclk.
if {[llength $flow(spare_cells)] > 0} {
  set taken [spare_occupancy]
  set detector_x [expr {[info exists region_x0] ? ($region_x0 + $region_x1) / 2.0 : $west_part_end - 6.0}]
  set ahb_span [expr {$ahb_end - $ahb_start}]
  set seeds [list \
    [list [expr {$core_x0 + 4.0}] $mid_height] \
    [list $detector_x [expr {$mid_height + 8.0}]] \
    [list [lindex $corridor_x 0] [expr {$mid_height + 4.0}]] \
    [list [lindex $corridor_x 1] [expr {$mid_height + 4.0}]] \
    [list [expr {$core_x1 - 4.0}] $mid_height] \
    [list [expr {$ahb_start + $ahb_span / 4.0}] [expr {$core_y0 + 6.0}]] \
    [list [expr {$ahb_start + $ahb_span * 3 / 4.0}] [expr {$core_y0 + 6.0}]]]
  set near $flow(spare_radius_near)
  set bus_zone [list [expr {$ahb_start - 10.0}] $core_y0 $south_end [expr {$core_y0 + 24.0}] $near]
  set zones [list $bus_zone \
    [list $core_x0 [expr {$mid_height - 12.0}] [expr {$west_part_end + 8.0}] [expr {$mid_height + 12.0}] $near] \
    [list $west_part_end [expr {$mid_height - 6.0}] $core_x1 [expr {$mid_height + 6.0}] $near]]
  set points [spare_points $seeds $flow(spare_radius) $zones $halo 2.0]

  set sample_net [[$block findBTerm clk_sample] getNet]
  set fabric_net [[$block findBTerm hclk] getNet]
  set scan_enable_net [[$block findBTerm $flow(scan_enable)] getNet]
  set index 0
  set spares {}
  foreach point $points {
    lassign $point x y
    lassign $bus_zone x0 y0 x1 y1
    set clocks [list $sample_net]
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set clocks [list $fabric_net $sample_net]
    }
    lappend spares {*}[place_spare_cluster taken $index $x $y $flow(spare_cells) $clocks $scan_enable_net]
    incr index
  }

  # Keep the spare gates and ties, and leave the flip-flops free for the clock tree builder
  set kept 0
  foreach inst $spares {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tie [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts [format "floorplan: %d spare clusters, %d cells, %d kept as they are" $index [llength $spares] $kept]

  # Write the plan that the floorplan and routed checks hold the layout to
  set handle [open $flow(build)/spare_plan.tsv w]
  puts $handle "mix\t[join $flow(spare_cells) { }]"
  puts $handle "limit\t$flow(spare_limit)\t[expr {$flow(spare_radius_near) + $flow(spare_limit) - $flow(spare_radius)}]"
  foreach zone [lrange $zones 0 end] {
    puts $handle "zone\t[join [lrange $zone 0 3] \t]"
  }
  set index 0
  foreach point $points {
    puts $handle [format "cluster\t%d\t%.3f\t%.3f" $index {*}$point]
    incr index
  }
  close $handle

  # Pair each version bit's ties and put them by the bus interface
  set pairs {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set pair {}
    foreach pattern $flow(version_cells) {
      set name [string map [list %d $bit] $pattern]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no version cell $name"
      }
      lappend pair $inst
    }
    lappend pairs $pair
  }
  set version_ties [place_version_pairs taken $pairs [expr {$ahb_start + $ahb_span / 2.0}] [expr {$core_y0 + 4.0}]]
  foreach pair $pairs {
    foreach inst $pair {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
  puts "floorplan: $version_ties version ties fixed in [llength $pairs] pairs"
}

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M8 and M9 straps are sized for the checkerboard of bumps: each rail covers
# about a third of the layer, and a 6 um pitch puts at least two straps of each
# rail under every 16 um pad.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# With the IR fixes the M5 straps stand at half the pitch, which halves the M1
# and M2 run from any cell to a strap where the array and the middle band
# drew the largest drop below the mesh.
set m5_pitch [expr {$flow(ir_fixes) ? 2.7 : 5.4}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cross the SRAMs' M4 supply stripes with M5 straps at twice the core density
# The grid's halo stays inside the rows' halo, so that the rails beside a
# macro still meet core straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $flow(sram_masters) \
  -orient {R0 MX MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Feed both ends of the rails in every SRAM channel
if {$flow(ir_fixes)} {
  set added 0
  set channels [sram_channels $flow(sram_masters)]
  foreach channel $channels {
    foreach net_name {VDD VSS} {
      incr added [feed_channel_rails $net_name $channel $flow(channel_feed_limit) $flow(channel_feed_middle)]
    }
  }
  puts "floorplan: $added M5 straps feed the rail ends of [llength $channels] channels"
}

# Write the bump sources, where each rail's M9 straps lie under its own pads
# Bumps stand at a 50 um pitch, centred on the outline, VDD and VSS alternating.
set bump_pitch 50.0
set pad_size 16.0
set columns [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set sources [dict create VDD {} VSS {}]
set pads 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set x [expr {$die_width / 2.0 + ($column - ($columns - 1) / 2.0) * $bump_pitch}]
    set y [expr {$die_height / 2.0 + ($row - ($bump_rows - 1) / 2.0) * $bump_pitch}]
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set straps 0
    set seen {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set x1 [dbu_um [$box xMin]]
        set x2 [dbu_um [$box xMax]]
        if {$x1 >= $x - $pad_size / 2 && $x2 <= $x + $pad_size / 2 && [lsearch -exact $seen $x1] < 0} {
          lappend seen $x1
          dict lappend sources $net_name [list M9 [expr {($x1 + $x2) / 2.0}] $y]
          incr straps
        }
      }
    }
    if {$straps < 2} {
      error [format "pad of %s at %.1f %.1f has %d straps under it" $net_name $x $y $straps]
    }
    incr pads
  }
}
set handle [open $flow(build)/power_sources.toml w]
foreach net_name {VDD VSS} {
  set points {}
  foreach point [dict get $sources $net_name] {
    lappend points [format {["%s", %.3f, %.3f]} {*}$point]
  }
  puts $handle "sources.$net_name = \[[join $points {, }]\]"
}
close $handle
puts "floorplan: $pads pads, sources in $flow(build)/power_sources.toml"
