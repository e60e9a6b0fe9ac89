# Clocks

# Take the functional sample period of the speed grade
# A grade's own SDC sets sample_cycle before it reads a mode's, and 714 ps is the 1.4 GHz grade.
if {![info exists sample_cycle]} {
    set sample_cycle 714
}

# Select the periods of the mode
# Times are in ps, the unit of the kit's Liberty, while the sign-off limits are in ns. Scan shift runs both clocks at 200 MHz.
if {$sdc_mode eq "shift"} {
    set sample_period 5000
    set fabric_period 5000
} else {
    set sample_period $sample_cycle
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
