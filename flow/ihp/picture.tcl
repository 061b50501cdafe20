foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# spare cell map: macros and the spare clusters alone, the spares highlighted
if {[info exists ::env(PICTURE_SPARES)]} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  select -type Inst -name spare_* -highlight 0
}

# the whole die, since a view fitted without a window comes out empty
set die [[ord::get_db_block] getDieArea]
set area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $edge}]
save_image -area $area -width 1600 $::env(PICTURE_FILE)
