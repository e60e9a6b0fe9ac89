# Bayeux-TCE clock tree

set block [ord::get_db_block]

# Price clock wires on M5, where the trunks are routed
set_wire_rc -clock -layer M5

# Build the trees from LVT buffers, with the trunks on strong ones
# The SRAM clock pins stay on their nets, as this builder balances them as
# sinks with the registers instead of on a macro tree of their own.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew $flow(clock_max_skew) -max_slew $flow(clock_max_slew)
mark_tree_built

# Spread the clock buffers
# Leaf buffers drive the most current in the block and the builder puts them
# side by side where sinks cluster, so each gets free sites on both sides.
if {$flow(ir_fixes) && $flow(clock_buffer_padding) > 0} {
  set clock_buffers [get_cells -quiet clkbuf_*]
  set_placement_padding -instances $clock_buffers -left $flow(clock_buffer_padding) -right $flow(clock_buffer_padding)
  detailed_placement
  puts "clock: [llength $clock_buffers] clock buffers padded by $flow(clock_buffer_padding) sites a side"
}

# Time the tree and read the constraints again, so port budgets follow it
read_constraints
estimate_parasitics -placement

# Delay the fabric tree to the sample tree's mean arrival
# Scan shift times scan_en on both clocks, and against a fabric tree that is
# 150 ps early it misses hold at the SE pin of every sample register. A chain
# of tree buffers at the fabric root tracks the sample tree over the corners.
set corner $flow(setup_corner)
set target [mean_clock_arrival clk_sample $corner]
set fabric_pin [[lindex [[$block findBTerm hclk] getBPins] 0] getBBox]
set location [list [dbu_um [$fabric_pin xMin]] [dbu_um [$fabric_pin yMax]]]
set chain 0
set fabric [mean_clock_arrival hclk $corner]
while {$chain < $flow(balance_chain_limit)} {
  insert_buffer -buffer_cell $flow(balance_buffer) -net hclk -location $location \
    -buffer_name clkbuf_balance -net_name clknet_balance
  estimate_parasitics -placement
  incr chain
  set delayed [mean_clock_arrival hclk $corner]
  set step [expr {$delayed - $fabric}]
  set fabric $delayed
  if {$target - $fabric < $step / 2} {
    break
  }
}
puts [format "clock: %d buffers delay hclk to %.1f ps, clk_sample at %.1f ps, %s" $chain \
        [mean_clock_arrival hclk $corner] $target $corner]
report_clock_skew
