# The outline follows from the netlist: macros and cells at CORE_UTILIZATION,
# wide side east-west at 1/CORE_ASPECT_RATIO, snapped to whole rows and sites.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_area [expr {($macro_area + $cell_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set rows [expr {round(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $core_height / $site_width)}]
set core_width [expr {$sites * $site_width}]

# margins on whole sites and rows, so that the core sits on the track grid
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

utl::report [format "outline: macros %.0f um2, cells %.0f um2, core %.2f x %.2f um (%d rows, %d sites), die %.2f x %.2f um, utilization %.1f%%" \
  $macro_area $cell_area $core_width $core_height $rows $sites $die_width $die_height \
  [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]

# The outline is frozen with the RTL: from then on the frozen figures stand, and the
# derived ones are only reported beside them.
if {[info exists ::env(FROZEN_DIE_AREA)]} {
  set die_width [lindex $::env(FROZEN_DIE_AREA) 2]
  set die_height [lindex $::env(FROZEN_DIE_AREA) 3]
  lassign $::env(FROZEN_CORE_AREA) margin_x margin_y core_right core_top
  set core_width [expr {$core_right - $margin_x}]
  set core_height [expr {$core_top - $margin_y}]
  utl::report [format "frozen outline: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]
}

# the stock floorplan step takes exactly one way of sizing the core
unset ::env(CORE_UTILIZATION)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
