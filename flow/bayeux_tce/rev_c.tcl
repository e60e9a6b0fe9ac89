# Bayeux-TCE layout revision C settings

# Keep revision B's floorplan, detector region, corridor, spare clusters and version ties
source [file join $flow(design_dir) rev_b.tcl]
