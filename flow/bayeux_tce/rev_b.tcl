# Bayeux-TCE layout revision B settings

# Bound the detector's registers to a region sized to them
# The corridor stages then split the width from its east edge, as in the
# 1.6 GHz grade, and the detector's logic places around it.
set flow(ted_region_size) auto
set flow(ted_region_density) 0.5

# Place spare clusters of one mix over the logic area
set flow(spare_cells) {
  SDFHx1_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 4
  NOR2x1_ASAP7_75t_L 4
  AOI22x1_ASAP7_75t_L 2
  OAI22x1_ASAP7_75t_L 2
  XOR2x1_ASAP7_75t_L 2
  INVx1_ASAP7_75t_L 4
  BUFx2_ASAP7_75t_L 2
  TIELOx1_ASAP7_75t_L 1
}

# Cover the logic area within 23 um of a cluster, and the zones of likely changes within 14 um
# The routed check holds every logic cell within 25 um, which leaves 2 um for
# a cluster's own size.
set flow(spare_radius) 23.0
set flow(spare_radius_near) 14.0
set flow(spare_limit) 25.0

# Keep the version field's tie cells, high then low, by bit
set flow(version_cells) {
  u_regs.u_version.g_bit[%d].u_bit.u_high
  u_regs.u_version.g_bit[%d].u_bit.u_low
}
set flow(synth_keep) {u_regs.u_version}
