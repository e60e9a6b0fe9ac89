# Synthesis of bayeux_tce

source $::env(FLOW_SETUP)
set output_folder $::env(SYNTH_OUT)
set top $flow(design)
set_thread_count $flow(threads)

# Read the slow corner, SRAM views last
foreach lib $flow(libs,$flow(setup_corner)) {
  read_liberty $lib
}
read_lef -tech $flow(tech_lef)
foreach lef [concat $flow(cell_lefs) $flow(macro_lefs)] {
  read_lef $lef
}
set_dont_use $flow(dont_use)

# Keep every register of the text, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set rtl_options [list -top $top]
foreach parameter $::env(DESIGN_PARAMS) {
  lappend rtl_options -parameter $parameter
}
foreach folder $::env(RTL_INCLUDES) {
  lappend rtl_options -include $folder
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Keep the instances that the settings name, cells and wires as written
if {[info exists flow(synth_keep)] && [llength $flow(synth_keep)] > 0} {
  set_dont_touch $flow(synth_keep)
}

# Read the constraints
set sdc_options {}
foreach folder $::env(SDC_READ_DIRS) {
  lappend sdc_options -read_dir $folder
}
foreach sdc $::env(SYNTH_SDC) {
  read_sdc {*}$sdc_options $sdc
}

synthesize -effort $::env(SYNTH_EFFORT)

# Write the netlist and reports
report_results > $output_folder/synth_results.rpt
report_cell_usage -flat > $output_folder/synth_cells.rpt
report_checks -path_count 20 > $output_folder/synth_paths.rpt
write_register_record $output_folder/registers.tsv
write_netlist $output_folder/$top.v
