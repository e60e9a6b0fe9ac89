# Router hook: annotation command names

# Give the router's assigned delays, checks and transitions the names of
# OpenROAD's timer, which the scripts outside tools/ use.
foreach {name own} {set_annotated_delay set_assigned_delay set_annotated_check set_assigned_check
                    set_annotated_transition set_assigned_transition} {
  if {[info commands $name] eq "" && [info commands $own] ne ""} {
    interp alias {} $name {} $own
  }
}
