# Bayeux-TCE layout revision C of the 1.6 GHz grade

# Take revision C's spare clusters and version ties
source [file join $flow(design_dir) rev_c.tcl]

# Keep the grade's detector region and corridor points
# Revision B sizes its region to the registers, while the grade's layouts
# keep release 1.3's 20 by 16 um region at the capture buffer's east end.
set flow(ted_region_size) {20.0 16.0}
