# Bayeux-TCE timing repair after the clock tree

# Free the delay cells for hold
# The SRAM inputs need about 50 ps of hold at every corner, which the pin
# channels hold room for, and the kit bars its delay cells with its crowded
# xp cells.
unset_dont_use $flow(hold_cells)

# Repair setup at the slow corner and hold at the fast one
estimate_parasitics -placement
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin)

# Hold SLVT under its cap, then mend setup without threshold swaps
recover_lvt $flow(slvt_limit) $flow(slvt_margin)
repair_timing -setup -skip_vt_swap -setup_margin $flow(setup_margin)

# Keep a buffer between every input port and its logic
set buffered [rebuffer_input_ports $flow(port_buffer)]
puts "repair: [llength $buffered] input ports buffered again: $buffered"

detailed_placement
check_placement
report_slvt_share "timing repair"
