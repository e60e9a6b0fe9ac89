# Bayeux-TCE clock tree

set block [ord::get_db_block]

# Price clock wires on M5, where the trunks are routed
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree builder
# The builder puts macros on a tree of their own that clocks them well ahead of
# the registers. Each SRAM is hung on a register leaf of its own clock once
# the tree stands, and the registers that shared its net are noted for that.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $flow(sram_masters)} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set peers {}
  foreach peer [$net getITerms] {
    if {[string match SDFH* [[[$peer getInst] getMaster] getName]]} {
      lappend peers [$peer getInst]
    }
  }
  if {[llength $peers] == 0} {
    error "no register shares the clock of [$inst getName]"
  }
  lappend sram_clocks [list $inst $peers]
  $iterm disconnect
}

# Build the tree from LVT buffers, with the trunk on strong ones
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable

# Hang each SRAM on the leaf net of the nearest register that shared its clock
foreach item $sram_clocks {
  lassign $item inst peers
  set box [$inst getBBox]
  set best ""
  set best_distance 1e30
  foreach peer $peers {
    set peer_box [$peer getBBox]
    set distance [expr {abs([$peer_box xMin] - [$box xMin]) + abs([$peer_box yMin] - [$box yMin])}]
    if {$distance < $best_distance} {
      set best $peer
      set best_distance $distance
    }
  }
  [$inst findITerm clk] connect [[$best findITerm CLK] getNet]
}
puts "clock: [llength $sram_clocks] SRAMs hung on register leaves"

# Time the tree and read the constraints again, so port budgets follow it
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
repair_clock_nets
estimate_parasitics -placement
report_clock_skew
