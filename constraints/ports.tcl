# Ports

# Drive every input and load every output with 5 fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Group the ports by interface
set sample_inputs [get_ports adc_*]
set east_outputs [get_ports {ted_* tgt_*}]
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata* irq}]
set test_controls [get_ports {test_mode scan_en}]

# Group the scan ports by the clock of their chain
source [file join $sdc_dir scan_chains.tcl]
foreach clock {clk_sample hclk} {
    set scan_inputs($clock) [get_ports [lmap chain $scan_chains($clock) { format {scan_in[%d]} $chain }]]
    set scan_outputs($clock) [get_ports [lmap chain $scan_chains($clock) { format {scan_out[%d]} $chain }]]
}

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set sample_outside [at_mean_arrival clk_sample]
set fabric_outside [at_mean_arrival hclk]

# Set a budget as the latest arrival, with 0 as the earliest
proc port_budget {direction outside latest ports args} {
    set_${direction}_delay {*}$outside -max $latest {*}$args $ports
    set_${direction}_delay {*}$outside -min 0 {*}$args $ports
}

# Select the budgets of the mode
# Test pins take 40% of their clock in every mode, and scan shift gives every other port the same share.
set test_share 0.4
set sample_test [expr {$test_share * $sample_period}]
set fabric_test [expr {$test_share * $fabric_period}]
if {$sdc_mode eq "shift"} {
    set sample_port_latest $sample_test
    set east_port_latest $sample_test
    set bus_latest $fabric_test
} else {
    set sample_port_latest 285
    set east_port_latest 355
    set bus_latest 900
}

# Sample port, west
port_budget input $sample_outside $sample_port_latest $sample_inputs

# Timing errors and targets, east
port_budget output $sample_outside $east_port_latest $east_outputs

# AHB-Lite slave and interrupt, south
# hresetn is released synchronously to hclk and also resets the address-phase registers directly. It takes the bus budget as a timed input, unlike rst_sample_n.
port_budget input $fabric_outside $bus_latest $bus_inputs
port_budget output $fabric_outside $bus_latest $bus_outputs

# Sample reset
# Test mode bypasses the reset synchronizers from the pin, which makes rst_sample_n a timed input in scan shift. In the other modes it is asynchronous, and its delay from the pin has no budget beyond the bound in exceptions.tcl.
if {$sdc_mode eq "shift"} {
    port_budget input $sample_outside $sample_test [get_ports rst_sample_n]
} else {
    set_input_delay -clock clk_sample 0 [get_ports rst_sample_n]
}

# Scan chains
foreach {clock outside latest} [list clk_sample $sample_outside $sample_test hclk $fabric_outside $fabric_test] {
    port_budget input $outside $latest $scan_inputs($clock)
    port_budget output $outside $latest $scan_outputs($clock)
}

# Scan enable and test mode, on both clocks
port_budget input $sample_outside $sample_test $test_controls
port_budget input $fabric_outside $fabric_test $test_controls -add_delay

# Memory BIST on the sample clock
port_budget input $sample_outside $sample_test [get_ports mbist_en]
port_budget output $sample_outside $sample_test [get_ports {mbist_done mbist_fail}]
