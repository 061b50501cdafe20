# clock wires across the macro columns
# The macros close Metal2 to Metal4, so a clock wire can't run north-south over
# one and goes round the end of its column, while the tree builder's estimate
# draws it straight. The strip between a macro and the core edge is closed to
# the vertical layers at global routing, so it counts as part of the macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set edge_reach [ord::microns_to_dbu 25]
set ::clock_core_span [list [$core xMin] [$core xMax]]
set ::clock_core_height [list [$core yMin] [$core yMax]]
# a macro's clock pin reaches this far into its edge
set ::clock_pin_depth [ord::microns_to_dbu 1]
set ::clock_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$core xMin] <= $edge_reach ? [$core xMin] : [$box xMin]}]
    set x1 [expr {[$core xMax] - [$box xMax] <= $edge_reach ? [$core xMax] : [$box xMax]}]
    set y0 [expr {[$box yMin] - [$core yMin] <= $edge_reach ? [$core yMin] : [$box yMin]}]
    set y1 [expr {[$core yMax] - [$box yMax] <= $edge_reach ? [$core yMax] : [$box yMax]}]
    lappend ::clock_macro_boxes [list $x0 $y0 $x1 $y1]
  }
}
set ::clock_detour_limit [ord::microns_to_dbu 100]

# the open column nearest to a north-south run between two points, and the
# extra wire that reaching it costs
proc clock_open_column {x1 y1 x2 y2} {
  set low [expr {min($y1, $y2)}]
  set high [expr {max($y1, $y2)}]
  set left [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  set columns [list $left $right]
  foreach box $::clock_macro_boxes {
    lappend columns [expr {[lindex $box 0] - 1}] [expr {[lindex $box 2] + 1}]
  }
  set best ""
  set best_x ""
  lassign $::clock_core_span core_left core_right
  foreach x $columns {
    if {$x < $core_left || $x > $core_right} {
      continue
    }
    set closed 0
    foreach box $::clock_macro_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $by0 + $::clock_pin_depth < $high && $by1 - $::clock_pin_depth > $low} {
        set closed 1
        break
      }
    }
    if {$closed} {
      continue
    }
    set extra [expr {$x < $left ? 2 * ($left - $x) : ($x > $right ? 2 * ($x - $right) : 0)}]
    if {$best eq "" || $extra < $best} {
      set best $extra
      set best_x $x
    }
  }
  return [list $best_x [expr {$best eq "" ? 1e12 : $best}]]
}

# the same for an east-west run and the nearest open row
proc clock_open_row {x1 y1 x2 y2} {
  set boxes $::clock_macro_boxes
  set ::clock_macro_boxes [lmap box $boxes {lassign $box a b c d; list $b $a $d $c}]
  set span $::clock_core_span
  set ::clock_core_span $::clock_core_height
  set found [clock_open_column $y1 $x1 $y2 $x2]
  set ::clock_macro_boxes $boxes
  set ::clock_core_span $span
  return $found
}

# extra wire that a run between two points needs to clear the macros
proc clock_macro_detour {x1 y1 x2 y2} {
  return [expr {max([lindex [clock_open_column $x1 $y1 $x2 $y2] 1], [lindex [clock_open_row $x1 $y1 $x2 $y2] 1])}]
}
