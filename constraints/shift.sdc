# Scan shift mode

set sdc_mode shift
set sdc_dir [file dirname [info script]]

# Create the clocks
source [file join $sdc_dir clocks.tcl]

# Hold the test mode on
# test_mode 1 bypasses the reset synchronizers from the pins, which puts every register reset under the tester's control. scan_en stays free with an input delay, and shift paths, capture paths and the clock-gate test enables are all timed.
set_case_analysis 1 [get_ports test_mode]

# Apply the derates, port budgets and exceptions
source [file join $sdc_dir derates.tcl]
source [file join $sdc_dir ports.tcl]
source [file join $sdc_dir exceptions.tcl]
