# Bayeux-TCE flow settings

# Name the design and its folders
set flow(design) bayeux_tce
set flow(design_dir) [file dirname [file normalize [info script]]]
set flow(build) [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set flow(lib_build) [expr {[info exists ::env(LIB_BUILD)] ? $::env(LIB_BUILD) : "build/lib"}]
set flow(sdc) [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
set flow(mode) func
set flow(hooks) [expr {[info exists ::env(PNR_HOOKS)] ? $::env(PNR_HOOKS) : {}}]
set flow(threads) [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Take the speed grade, empty for the 1.4 GHz grade
# A grade's settings file, sourced last, changes the settings below that it names.
set flow(grade) [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : ""}]
set flow(sdc_dir) constraints

# Take the layout revision, empty for the released layouts
# A revision's settings file, sourced after the grade's, names its changes.
set flow(revision) [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : ""}]

# IR fixes of the grid and the clock tree, 0 to build the layout from before them
set flow(ir_fixes) [expr {[info exists ::env(IR_FIXES)] ? $::env(IR_FIXES) : 1}]
set flow(channel_feed_limit) 1.0
set flow(channel_feed_middle) 0
set flow(clock_buffer_padding) [expr {[info exists ::env(CLOCK_PADDING)] ? $::env(CLOCK_PADDING) : 2}]

# Point at the kit
set flow(platform) $::env(FLOW_HOME)/platforms/asap7
set flow(lib_dir) $flow(platform)/lib/NLDM
set flow(tech_lef) $flow(platform)/lef/asap7_tech_1x_201209.lef
set flow(site) asap7sc7p5t
set flow(tap_cell) TAPCELL_ASAP7_75t_L

# Use LVT as the base and SLVT where timing needs it
set flow(vt_tags) {L SL}
set flow(vt_names) {LVT SLVT}
set flow(cell_lefs) {}
foreach tag $flow(vt_tags) {
  lappend flow(cell_lefs) $flow(platform)/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Take the SRAM Liberty from its run-time copy without power
set flow(sram_masters) {fakeram7_256x32 fakeram_256x64}
set flow(macro_lefs) {}
set flow(sram_libs) {}
foreach master $flow(sram_masters) {
  lappend flow(macro_lefs) $flow(platform)/lef/$master.lef
  lappend flow(sram_libs) $flow(lib_build)/$master.lib
}

# List each corner's Liberty, SRAMs last
# The flow times the slow and fast corners, and reports add the typical one.
set flow(corners) {ss ff}
set flow(setup_corner) ss
set flow(hold_corner) ff
set flow(corner_code,ss) SS
set flow(corner_code,tt) TT
set flow(corner_code,ff) FF
set flow(report_corners) {ss tt ff}
foreach corner $flow(report_corners) {
  set code $flow(corner_code,$corner)
  set flow(libs,$corner) {}
  foreach vt $flow(vt_names) {
    lappend flow(libs,$corner) \
      $flow(lib_dir)/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
      $flow(lib_dir)/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
      $flow(lib_dir)/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
      $flow(lib_dir)/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
      $flow(lib_dir)/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  lappend flow(libs,$corner) {*}$flow(sram_libs)
}

# Bar cells from synthesis and repair
# DFFHQx4 has no scan twin, and the xp and x1p cells are the kit's crowded ones.
set flow(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFLQN* DHL* DLL*}

# Keep signals on M2 to M7 and the grid on M8 and M9
set flow(signal_layers) {M2 M7}
set flow(clock_layers) {M4 M7}
set flow(corridor_layers) {M5 M7}
set flow(grid_layer_rc) {M8 8.4e-3 M9 8.9e-3}

# Fill the rows with plain fillers of both flavours
set flow(fill_cells) {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# Hold back a share of each layer's tracks from global routing
set flow(layer_adjustments) {M2-M7 0.25}

# Size the floorplan
set flow(utilization) 0.62
set flow(aspect) 2.0
set flow(core_margin) 1.08

# Fix the outline from RTL freeze on, as sized from the frozen netlist
set flow(frozen_die) {244.62 122.31}
set flow(macro_halo) 2.0
set flow(tap_distance) 25
set flow(pin_layer_horizontal) M4
set flow(pin_layer_vertical) M5
set flow(pin_track,M4) {0.012 0.048}
set flow(pin_track,M5) {0.012 0.048}

# Leave the timing-error detector free and the corridor stages at thirds of the width
# A grade may bound the detector's registers to a region of this width and
# height in um, which moves the corridor stages after it.
set flow(ted_region_size) {}
set flow(ted_region_density) 0.5
set flow(ted_region_registers) {u_ingress.data_q* u_ted.last_* u_ted.lane_error* u_ted.any_transition* u_ted.locked_2* u_ted.err*}

# Allow for the area that repair adds before the clock tree
# Repair added 2 to 3% to the scan netlist in the runs so far.
set flow(repair_growth) 1.03

# Swap each register for its scan twin and stitch 16 chains
set flow(scan_map) {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set flow(scan_chains) 16
set flow(scan_chain_map) constraints/scan_chains.tcl
set flow(scan_enable) scan_en
set flow(scan_in) scan_in
set flow(scan_out) scan_out
set flow(scan_out_gate) AND2x2_ASAP7_75t_L
set flow(scan_exclude) {*u_rst_sync*}
set flow(sync_pattern) {*u_sync*}

# Place
set flow(place_density) 0.64

# Place no spare cells and keep no version cells
# A revision with spares lists the cluster's cells as master and count, and
# the version field's tie cells by pattern.
set flow(spare_cells) {}
set flow(version_cells) {}
set flow(synth_keep) {}

# Cap SLVT a point under the specification's limit, for the repairs to come
# A cell goes back to LVT only with this much setup slack, in ps.
set flow(slvt_limit) 0.24
set flow(slvt_margin) 60

# Bound the clock trees, in ps
# Slew is bounded at the slow corner, which leaves the typical one under
# sign-off's 60 ps.
set flow(clock_max_skew) 15
set flow(clock_max_slew) 55
set flow(balance_buffer) BUFx4_ASAP7_75t_L
set flow(port_buffer) BUFx4_ASAP7_75t_L
set flow(balance_chain_limit) 24

# Time scan shift and BIST beside the functional mode once the tree stands
set flow(other_modes) {shift constraints/shift.sdc mbist constraints/mbist.sdc}

# Repair after the clock tree, margins in ps
set flow(setup_margin) 5
set flow(hold_margin) 10
set flow(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Apply the speed grade's settings, then the revision's
if {$flow(grade) ne ""} {
  source [file join $flow(design_dir) grade_$flow(grade).tcl]
}
if {$flow(revision) ne ""} {
  source [file join $flow(design_dir) rev_$flow(revision).tcl]
}
