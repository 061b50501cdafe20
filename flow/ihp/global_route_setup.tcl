# Metal2 carries the pin access of every row and Metal3 most of the local
# wiring, so global routing leaves them some room for detailed routing. The
# cuts are milder than usual, because the corners where wires turn round the
# back-to-back macro pairs overflowed with more, and detailed routing of this
# block takes seconds either way. Metal4 is the main vertical layer round the
# macro columns and keeps nearly all its tracks, as does Metal5 over the macros.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# edge strips beside back-to-back macros
# The macros block Metal2 to Metal4, so a back-to-back pair leaves only the
# strip between the column and the die edge for wires from one channel to the
# next, and the write data of the lower banks overflowed it. The strip is closed
# to the vertical layers, and those wires go round through the middle region.
set block [ord::get_db_block]
set die [$block getDieArea]
set edge_reach [ord::microns_to_dbu 25]
set back_gap [ord::microns_to_dbu 10]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set strips 0
foreach lower $macros {
  foreach upper $macros {
    if {[$upper xMin] != [$lower xMin] || [$upper yMin] <= [$lower yMax] ||
        [$upper yMin] - [$lower yMax] > $back_gap} {
      continue
    }
    if {[$lower xMin] - [$die xMin] <= $edge_reach} {
      set x0 [$die xMin]
      set x1 [$lower xMin]
    } elseif {[$die xMax] - [$lower xMax] <= $edge_reach} {
      set x0 [$lower xMax]
      set x1 [$die xMax]
    } else {
      continue
    }
    foreach layer {Metal2 Metal4} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        $x0 [$lower yMin] $x1 [$upper yMax]
    }
    utl::report [format "edge strip closed beside a back-to-back pair: x %.1f to %.1f, y %.1f to %.1f um" \
      [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] \
      [ord::dbu_to_microns [$lower yMin]] [ord::dbu_to_microns [$upper yMax]]]
    incr strips
  }
}
