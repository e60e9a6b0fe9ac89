# Hand-off abstract

source $::env(FLOW_SETUP)
source flow/lib/stage.tcl

set flow(corners) [list $flow(setup_corner)]
load_stage final 0

# Keep the supply pins to the M8 and M9 mesh
# The chip reaches the supplies only through its pads over M9, so the grid's
# shapes below the mesh are taken out of this session's database. Their layers
# stay blocked, as the cells and signal wires occupy them too.
set tech [ord::get_db_tech]
set mesh_level [tcl::mathfunc::min {*}[lmap layer [dict keys $flow(grid_layer_rc)] {
  [$tech findLayer $layer] getRoutingLevel
}]]
set removed 0
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] < $mesh_level} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "handoff: $removed grid shapes below [dict keys $flow(grid_layer_rc)] left out of the supply pins"

# Write the abstract with every occupied layer blocked
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
puts "handoff: $::env(HANDOFF_OUT) written"
