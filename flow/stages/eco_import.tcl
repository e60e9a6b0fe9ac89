# Spliced layout into a database

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl

# Read the spliced DEF as the stages read their databases
read_libraries
read_def $::env(ECO_DEF)
apply_layout_settings
mark_tree_built
save_stage eco
