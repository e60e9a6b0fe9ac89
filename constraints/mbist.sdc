# Memory BIST mode

set sdc_mode mbist
set sdc_dir [file dirname [info script]]

# Create the clocks
source [file join $sdc_dir clocks.tcl]

# Hold scan inactive and BIST running
# test_mode 0 releases every register reset through its domain's reset synchronizer instead of the pin bypass.
set_case_analysis 0 [get_ports test_mode]
# scan_en 0 selects the functional data of every scan flop and leaves each clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]
# mbist_en 1 gives the SRAMs to the BIST controller, whose march runs at the functional sample clock.
set_case_analysis 1 [get_ports mbist_en]

# Apply the derates, port budgets and exceptions
source [file join $sdc_dir derates.tcl]
source [file join $sdc_dir ports.tcl]
source [file join $sdc_dir exceptions.tcl]
