# Functional mode

set sdc_mode func
set sdc_dir [file dirname [info script]]

# Create the clocks
source [file join $sdc_dir clocks.tcl]

# Hold the test controls inactive
# test_mode 0 releases every register reset through its domain's reset synchronizer instead of the pin bypass.
set_case_analysis 0 [get_ports test_mode]
# scan_en 0 selects the functional data of every scan flop and leaves each clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]
# mbist_en 0 keeps the BIST controller idle and the SRAMs on their functional ports.
set_case_analysis 0 [get_ports mbist_en]

# Apply the derates, port budgets and exceptions
source [file join $sdc_dir derates.tcl]
source [file join $sdc_dir ports.tcl]
source [file join $sdc_dir exceptions.tcl]
