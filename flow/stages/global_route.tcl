# Global route stage

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl
source flow/lib/cells.tcl

load_stage 7_cts

# Route on the gcell grid, with the capacity that detailed routing needs held back
foreach {layers adjustment} $flow(layer_adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose

# Repair setup and hold on the routes, then route the touched nets again
global_route -start_incremental
estimate_parasitics -global_routing
unset_dont_use $flow(hold_cells)
repair_timing -setup -setup_margin $flow(setup_margin)

# Bring SLVT back under its cap where this repair took it over
# Only then is setup mended again, without threshold swaps, so a layout that
# stays under the cap is not touched.
lassign [slvt_share] cells slvt share
if {$share > $flow(slvt_limit)} {
  recover_lvt $flow(slvt_limit) $flow(slvt_margin)
  repair_timing -setup -skip_vt_swap -setup_margin $flow(setup_margin)
}

# Pad only the ends that miss the margin
# Padding the ends that met it as well took 2,000 buffers for 3 ps.
repair_timing -hold -hold_margin $flow(hold_margin) -hold_missed_only
detailed_placement
check_placement
global_connect
global_route -end_incremental
report_slvt_share "global route"

save_stage 8_global_route
