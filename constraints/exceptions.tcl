# Exceptions

# Collect the registers of each clock
# The crossing bounds start at registers rather than at whole clocks. scan_en has an input delay on both clocks, and its arrival on the other clock must keep its ordinary check instead of a crossing bound.
set sample_registers [all_registers -clock clk_sample]
set fabric_registers [all_registers -clock hclk]

# Bound the crossings from clk_sample to hclk
# The clocks are asynchronous, and every path between them ends in a synchronizer or in a register that a synchronized handshake loads. One sample period bounds the skew between the bits of a crossing word.
set_max_delay $sample_cycle -ignore_clock_latency -from $sample_registers -to [get_clocks hclk]
# Asynchronous clocks have no edge pair for a hold check, and handshake data stays stable until the receiver has taken it.
set_false_path -hold -from $sample_registers -to [get_clocks hclk]

# Bound the crossings from hclk to clk_sample
# Register writes cross this way as an address and a value held for a request and acknowledge handshake, under the same bound.
set_max_delay $sample_cycle -ignore_clock_latency -from $fabric_registers -to [get_clocks clk_sample]
# The hold check is dropped for the same reason as in the other direction.
set_false_path -hold -from $fabric_registers -to [get_clocks clk_sample]

# Bound the asynchronous sample reset outside scan shift
if {$sdc_mode ne "shift"} {
    # rst_sample_n is asserted at any time and released through the reset synchronizer of clk_sample, which resolves its timing. Only its delay to that synchronizer is bounded.
    set_max_delay $sample_cycle -ignore_clock_latency -from [get_ports rst_sample_n]
    # A hold or removal check from the pin has no meaning, because its release has no fixed relation to the clock edge.
    set_false_path -hold -from [get_ports rst_sample_n]
}
