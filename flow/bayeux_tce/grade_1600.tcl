# Bayeux-TCE 1.6 GHz grade settings

# Read the grade's mode constraints
set flow(sdc_dir) constraints/1600
set flow(other_modes) [list shift $flow(sdc_dir)/shift.sdc mbist $flow(sdc_dir)/mbist.sdc]

# Hold the detector's registers in the middle band at the capture buffer's east end
# The region takes the input register, both detector stages and their scan
# twins at a low density, so that their logic fits around them.
set flow(ted_region_size) {20.0 16.0}

# Fill the same die up to 65% by the floorplan check's measure
set flow(utilization_limit) 0.65

# Feed the channel rails at their middle as well as at both ends
# At 625 ps the upsized SRAM pin drivers at the top of channel 6-7 drew 4.16 mV
# on VSS below the mesh through 4.6 um rails fed from their ends.
set flow(channel_feed_middle) 1
