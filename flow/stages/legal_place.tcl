# Legal placement stage

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl
source flow/lib/cells.tcl

load_stage 5_scan_stitch

# Buffer the ports and repair slew, load and fanout, scan enable included
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Repair setup on the placed wires
estimate_parasitics -placement
repair_timing -setup
report_slvt_share "after repair"

# Hold SLVT under its cap, then mend setup without threshold swaps
recover_lvt $flow(slvt_limit) $flow(slvt_margin)
repair_timing -setup -skip_vt_swap
detailed_placement
check_placement
report_slvt_share "legal placement"

save_stage 6_legal_place
