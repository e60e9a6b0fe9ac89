# Router hook: corridor layers

# Hold the timing-error corridor's nets to their layers, which the router
# keeps where it can and passes on to buffers that repair adds.
set corridor_pins [get_pins -quiet {ted_mid1_*/D ted_mid1_*/QN ted_mid2_*/D ted_mid2_*/QN}]
if {[llength $corridor_pins] > 0} {
  set corridor_nets [get_nets -of_objects $corridor_pins]
  set_net_routing -layers [join $flow(corridor_layers) -] $corridor_nets
  puts "corridor: [llength $corridor_nets] nets held to [join $flow(corridor_layers) -]"
}
