# Clocks

# Select the periods of the mode
# Times are in ps, the unit of the kit's Liberty, while the sign-off limits are in ns. Scan shift runs both clocks at 200 MHz.
if {$sdc_mode eq "shift"} {
    set sample_period 5000
    set fabric_period 5000
} else {
    set sample_period 714
    set fabric_period 2000
}

# Sample clock, west
create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
set_clock_uncertainty -setup 21 [get_clocks clk_sample]
set_clock_uncertainty -hold 8 [get_clocks clk_sample]

# Fabric clock, south
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 50 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]
