# Timing-error mute, metal-only change

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl

read_libraries
read_db $flow(build)/base.odb
apply_layout_settings
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
file mkdir $flow(build)/reports
set report [open $flow(build)/reports/eco_ted_mute.rpt w]
puts $report "# Metal-only change report, written by flow/bayeux_tce/eco_ted_mute.tcl"

proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

proc stop {text} {
  note "eco ted_mute: FAIL, $text"
  close $::report
  exit 1
}

note "eco ted_mute on $flow(build)/base.odb"

# Find an instance of the base and check its kind
# The base is revision B's routed database, matched with its released
# checksum before this script runs, so its names are fixed.
proc base_inst {name kind} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    stop "no instance $name in the base"
  }
  if {![string match ${kind}* [[$inst getMaster] getName]]} {
    stop "$name is [[$inst getMaster] getName], not $kind"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Note every cell's master and place, to compare at the end
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                                       [$inst getPlacementStatus]]
  }
  return $places
}
set places_before [cell_places]

# Name the base's signals that the change reads
# Write of TED_CTRL: the hold term of cfg_ted_shift's next state and its
# complement, the sample reset alone, and the data bit 2 of the command.
set shift_next [base_inst {u_regs.cfg_ted_shift[0]$_DFFE_PP_} SDFH]
set hold_gate [base_inst _094565_ OA21]
set hold_inverse [base_inst _094566_ INV]
set reset_gate [base_inst _088938_ OA21]
set signal(hold) [pin_net $hold_gate Y]
set signal(write) [pin_net $hold_inverse Y]
set signal(reset) [pin_net $reset_gate Y]
if {[[pin_net $hold_inverse A] getName] ne [$signal(hold) getName]} {
  stop "[$hold_inverse getName] does not invert the hold term"
}
set data_register [base_inst {u_regs.cmd_data[2]$_DFFE_PP_} SDFH]
set signal(data) ""
foreach iterm [[pin_net $data_register QN] getITerms] {
  set inst [$iterm getInst]
  if {[string match INV* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
    set signal(data) [pin_net $inst Y]
  }
}
if {$signal(data) eq ""} {
  stop "no inverter on u_regs.cmd_data[2]"
}

# Read of TED_CTRL: the address compare with 0x16, the register-read
# select, and the complemented bit 2 of the register value at the read mux
set address_gate [base_inst _088561_ OR2]
set select_gate [base_inst _062290_ AND2]
set value_gate [base_inst _099714_ AO32]
set read_gate [base_inst _099907_ OAI21]
set signal(other_address) [pin_net $address_gate Y]
set signal(register_read) [pin_net $select_gate Y]
set signal(value_low) [pin_net $value_gate Y]
if {[[pin_net $read_gate A2] getName] ne [$signal(value_low) getName]} {
  stop "[$read_gate getName]/A2 is not on [$signal(value_low) getName]"
}
set sample_value [base_inst {u_regs.sample_value[2]$_DFFE_PP_} SDFH]

# East stream: each output register's D comes from a NOR of the last
# corridor stage's QN and the functional reset, which the change widens to
# reset or mute
set east_pins {}
set east_registers {}
foreach bit {valid 0 1 2 3 4 5 6 7 8 9 10 11} {
  if {$bit eq "valid"} {
    set output [base_inst {ted_valid$_DFF_P_} SDFH]
    set stage [base_inst {ted_mid2_valid$_DFF_P_} SDFH]
  } else {
    set output [base_inst "ted_error\[$bit\]\$_DFF_P_" SDFH]
    set stage [base_inst "ted_mid2_error\[$bit\]\$_DFF_P_" SDFH]
  }
  lappend east_registers $output
  set gate_net [pin_net $output D]
  set gate [[$gate_net getFirstOutput] getInst]
  if {![string match NOR2* [[$gate getMaster] getName]]} {
    stop "[$output getName]/D is driven by [[$gate getMaster] getName], not a NOR2"
  }
  set stage_net [[pin_net $stage QN] getName]
  if {[[pin_net $gate A] getName] eq $stage_net} {
    set found B
  } elseif {[[pin_net $gate B] getName] eq $stage_net} {
    set found A
  } else {
    stop "[$gate getName] is not on [$stage getName]/QN"
  }
  lappend east_pins [$gate findITerm $found]
}
# Take the functional run term from the inverter that drives the first
# gate's reset pin, next to the output registers
set reset_driver [[[lindex $east_pins 0] getNet] getFirstOutput]
if {$reset_driver eq "NULL" || ![string match INV* [[[$reset_driver getInst] getMaster] getName]]} {
  stop "the east reset pin is not driven by an inverter"
}
set run_gate [$reset_driver getInst]
set signal(run) [pin_net $run_gate A]
note "eco: [llength $east_pins] east-stream gates, reset pins on [join [lsort -unique [lmap iterm $east_pins {[$iterm getNet] getName}]] {, }]"

# Read the spare list of revision B
set spares {}
set handle [open $::env(ECO_SPARES) r]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name master x y orient clock tie
  lappend spares [dict create name $name master $master x $x y $y clock $clock tie $tie]
}
close $handle
note "eco: [llength $spares] spares listed in $::env(ECO_SPARES)"

# Find whether a clock net comes from a port through buffers and inverters alone
proc ungated_clock {net port} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Take the nearest free spare of a kind to a point
set taken [dict create]
proc take_spare {kind x y {clock_port ""}} {
  set best ""
  set best_distance 1e30
  foreach spare $::spares {
    set name [dict get $spare name]
    if {[dict exists $::taken $name] || ![string match ${kind}* [dict get $spare master]]} {
      continue
    }
    if {$clock_port ne ""} {
      set clock [$::block findNet [dict get $spare clock]]
      if {$clock eq "NULL" || ![ungated_clock $clock $clock_port]} {
        continue
      }
    }
    set inst [$::block findInst $name]
    lassign [inst_centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    stop "no free $kind spare left"
  }
  dict set ::taken $best $kind
  return [list [$::block findInst $best] $best_distance]
}

proc centre_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [inst_centre $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Choose the spares, each near the cells that it joins
# The flip-flop goes with the configuration registers that it joins, on an
# ungated leaf of clk_sample. The gate that widens the reset goes among the
# east output registers, and the read gates beside the read mux.
set choice [dict create]
set places [dict create \
  mute        [list SDFH  [list $shift_next $hold_gate] clk_sample] \
  mute_value  [list INV   [list $hold_gate $shift_next] ""] \
  write_keep  [list AOI22 [list $hold_gate $hold_inverse] ""] \
  write_next  [list NOR2  [list $shift_next $reset_gate] ""] \
  east_gate   [list NAND2 $east_registers ""] \
  read_select [list NOR2  [list $address_gate $sample_value] ""] \
  read_base   [list INV   [list $value_gate $read_gate] ""] \
  read_value  [list AOI22 [list $read_gate $value_gate] ""]]
note "eco: spares chosen"
dict for {role place} $places {
  lassign $place kind near clock_port
  lassign [centre_of $near] x y
  lassign [take_spare $kind $x $y $clock_port] inst distance
  dict set choice $role $inst
  note [format "  %-12s %-22s %-20s %6.1f um from (%.1f, %.1f)" $role [$inst getName] [[$inst getMaster] getName] \
          $distance $x $y]
}

# Note the pins of every net that the change may touch
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] [net_pins $net]
  }
}

# Connect a spare pin to a net, off the spare's tie
proc wire_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  touch $old
  touch $net
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    if {[string match spare_*_tie [$old getName]]} {
      $old setDoNotTouch 1
    }
  }
  $iterm connect $net
}

# Give a spare's output a new net
proc output_net {inst pin name} {
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm $pin] connect $net
  return $net
}

# Rewire the spares
foreach role [dict keys $choice] {
  [dict get $choice $role] setDoNotTouch 0
}
set mute [dict get $choice mute]
set mute_low [pin_net $mute QN]
touch $mute_low

set mute_high [output_net [dict get $choice mute_value] Y ted_mute_value]
wire_pin [dict get $choice mute_value] A $mute_low

set keep [output_net [dict get $choice write_keep] Y ted_mute_keep]
wire_pin [dict get $choice write_keep] A1 $signal(write)
wire_pin [dict get $choice write_keep] A2 $signal(data)
wire_pin [dict get $choice write_keep] B1 $signal(hold)
wire_pin [dict get $choice write_keep] B2 $mute_high

set next [output_net [dict get $choice write_next] Y ted_mute_next]
wire_pin [dict get $choice write_next] A $keep
wire_pin [dict get $choice write_next] B $signal(reset)
wire_pin $mute D $next

set east [output_net [dict get $choice east_gate] Y ted_mute_east]
wire_pin [dict get $choice east_gate] A $signal(run)
wire_pin [dict get $choice east_gate] B $mute_low
foreach iterm $east_pins {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $east
}

set select [output_net [dict get $choice read_select] Y ted_mute_select]
wire_pin [dict get $choice read_select] A $signal(other_address)
wire_pin [dict get $choice read_select] B $mute_low

set base [output_net [dict get $choice read_base] Y ted_mute_base]
wire_pin [dict get $choice read_base] A $signal(value_low)

set value [output_net [dict get $choice read_value] Y ted_mute_read]
wire_pin [dict get $choice read_value] A1 $select
wire_pin [dict get $choice read_value] A2 $signal(register_read)
wire_pin [dict get $choice read_value] B1 $base
wire_pin [dict get $choice read_value] B2 $base
set read_pin [$read_gate findITerm A2]
touch [$read_pin getNet]
$read_pin disconnect
$read_pin connect $value

# Keep the rewired spares, the flip-flop apart, which the clock tree needs free
foreach role [dict keys $choice] {
  if {$role ne "mute"} {
    [dict get $choice $role] setDoNotTouch 1
  }
}

# Move version bit 0 to its tie-high cell, for ID 0x54434503
# The tie-high's own net, which reaches nothing, goes to the tie-low in exchange.
set high [base_inst {u_regs.u_version.g_bit[0].u_bit.u_high} TIEHI]
set low [base_inst {u_regs.u_version.g_bit[0].u_bit.u_low} TIELO]
set version_net [pin_net $low L]
set idle_net [pin_net $high H]
touch $version_net
touch $idle_net
foreach item [list $high $low $version_net $idle_net] {
  $item setDoNotTouch 0
}
[$low findITerm L] disconnect
[$high findITerm H] disconnect
[$high findITerm H] connect $version_net
[$low findITerm L] connect $idle_net
foreach item [list $high $low $version_net $idle_net] {
  $item setDoNotTouch 1
}
note "eco: version bit 0 ([$version_net getName]) moved from [$low getName] to [$high getName]"

# Take off nets that the change leaves with one pin or none
# Such a net is only the output of a cell whose loads moved, and left wired it
# would touch pins that now belong to other nets.
set removed {}
dict for {name pins} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 && [llength $pins] >= 2} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    lappend removed $name
  }
}
note "eco: [llength $removed] nets left without a load removed [join $removed {, }]"

# Check that every cell keeps its master and place
set places_after [cell_places]
if {$places_after ne $places_before} {
  stop "a cell changed its master or place"
}
note "eco: [dict size $places_after] cells, every master and place as before"

# List the nets whose pins changed, the change's own nets included
set changed {}
dict for {name pins} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_pins $net] ne $pins} {
    lappend changed $name
  }
}
foreach name {ted_mute_value ted_mute_keep ted_mute_next ted_mute_east ted_mute_select ted_mute_base ted_mute_read} {
  if {$name ni $changed} {
    lappend changed $name
  }
}
# A net of one pin, such as a version tie's idle output, is rewired but has
# nothing to route
set kept {}
set unrouted {}
foreach name [lsort $changed] {
  if {$name in $removed} {
    continue
  }
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    lappend unrouted $name
  } else {
    lappend kept $name
  }
}
set changed $kept
note "eco: [llength $unrouted] rewired nets of one pin, not routed: [join $unrouted {, }]"

# Take the old wires off the changed nets, which the held routing routes again
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set handle [open $flow(build)/eco_nets.txt w]
puts $handle [join $changed \n]
close $handle
set handle [open $flow(build)/eco_rewired.txt w]
puts $handle [join [lsort [concat $changed $unrouted]] \n]
close $handle
note "eco: [llength $changed] nets to route"
foreach name $changed {
  set net [$block findNet $name]
  set x0 1e30
  set y0 1e30
  set x1 -1e30
  set y1 -1e30
  foreach iterm [$net getITerms] {
    lassign [inst_centre [$iterm getInst]] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  note [format "  %-34s %3d pins, half perimeter %.1f um" $name [llength [net_pins $net]] \
          [expr {max(0.0, $x1 - $x0) + max(0.0, $y1 - $y0)}]]
}

# Name the RTL register that the spare flip-flop implements, for the equivalence check
set handle [open $flow(build)/register_names.tsv w]
puts $handle "instance\tregister"
puts $handle "[$mute getName]\tu_regs.cfg_ted_mute\$_DFFE_PP_"
close $handle

# List the spares taken
set handle [open $flow(build)/spare_used.tsv w]
puts $handle "instance\tmaster\trole"
dict for {role inst} $choice {
  puts $handle "[$inst getName]\t[[$inst getMaster] getName]\t$role"
}
close $handle

# Write the patched layout for the held routing
write_def $flow(build)/eco_patched.def
note "eco: patched layout in $flow(build)/eco_patched.def"
close $report
