# Layout picture

source $::env(FLOW_SETUP)

read_lef $flow(tech_lef)
foreach lef [concat $flow(cell_lefs) $flow(macro_lefs)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the die at 0.15 um a pixel, without the grid above M7
set options {}
foreach layer {M8 M9 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.15 {*}$options $::env(PICTURE)
puts "picture $::env(PICTURE) written"
