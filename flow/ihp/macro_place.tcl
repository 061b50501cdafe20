# Every macro has all its pins on its lower edge, so R0 faces them south and MX
# faces them north.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

proc find_macros_by {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] &&
        [regexp $name_pattern [$inst getName] -> index]} {
      lappend found $index $inst
    }
  }
  return $found
}

proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::report [format "macro %s %s at (%.2f, %.2f)" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

set frame_buffer [find_macros_by RM_IHPSG13_1P_512x64* {^u_fb[./].*bank\\?\[(\d)\\?\]}]
set cube [find_macros_by RM_IHPSG13_1P_512x64* {^u_cube[./].*bank\\?\[(\d)\\?\]}]
set chip_buffer [find_macros_by RM_IHPSG13_2P_256x32* {^u_chip[./](i|q)_mem}]
if {[dict size $frame_buffer] != 4 || [dict size $cube] != 4 || [dict size $chip_buffer] != 2} {
  utl::error FLW 901 "expected four frame buffer, four cube and two chip buffer macros"
}

# frame buffer and cube columns, two face-to-face pairs each
set column_width [[[dict get $frame_buffer 0] getMaster] getWidth]
set macro_height [[[dict get $frame_buffer 0] getMaster] getHeight]
set back_gap [expr {2 * $row_height}]
set channel [expr {($core_y1 - $core_y0 - 4 * $macro_height - $back_gap) / 2}]
set lower_y [expr {$core_y0 + round(double($macro_height + $channel) / $row_height) * $row_height}]
set column_y [list \
  [expr {$core_y1 - $macro_height}] \
  [expr {$lower_y + $macro_height + $back_gap}] \
  $lower_y \
  $core_y0]
set column_orient {R0 MX R0 MX}
set west_x $core_x0
set east_x [expr {$core_x1 - $column_width - ($core_x1 - $column_width - $core_x0) % $site_width}]
utl::report [format "column channels %.2f um, back-to-back gap %.2f um" \
  [expr {double([lindex $column_y 0] - [lindex $column_y 1] - $macro_height) / $dbu}] \
  [expr {double($back_gap) / $dbu}]]

foreach bank {0 1 2 3} {
  put_macro [dict get $frame_buffer $bank] $west_x [lindex $column_y $bank] [lindex $column_orient $bank]
  put_macro [dict get $cube $bank] $east_x [lindex $column_y $bank] [lindex $column_orient $bank]
}

# chip buffer
set chip_width [[[dict get $chip_buffer i] getMaster] getWidth]
set chip_height [[[dict get $chip_buffer i] getMaster] getHeight]
set middle_x0 [expr {$west_x + $column_width}]
set chip_x [expr {($middle_x0 + $east_x - $chip_width) / 2}]
set chip_x [expr {$chip_x - ($chip_x - $core_x0) % $site_width}]
put_macro [dict get $chip_buffer i] $chip_x [expr {$core_y1 - $chip_height}] R0
put_macro [dict get $chip_buffer q] $chip_x $core_y0 MX

# keep-out around every macro
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# pin registers in front of their macro
# Left to the placer, the write registers of frame buffer banks 2 and 3 sat in
# channel A and the read registers of banks 0 and 1 in channel B, so their wires
# to the macro pins ran round the back-to-back pair. Each wrapper's registers are
# kept in a region in front of its own pin edge, beyond the halo, ten rows deep
# unless PIN_REGION_ROWS says otherwise.
set pin_rows [expr {[info exists ::env(PIN_REGION_ROWS)] ? $::env(PIN_REGION_ROWS) : 10}]
set pin_depth [expr {$pin_rows * $row_height}]
set halo_y_dbu [ord::microns_to_dbu $halo_y]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {[$box yMin] - $halo_y_dbu}]
    set y0 [expr {$y1 - $pin_depth}]
  } else {
    set y0 [expr {[$box yMax] + $halo_y_dbu}]
    set y1 [expr {$y0 + $pin_depth}]
  }
  set prefix [string range [$inst getName] 0 end-[string length u_macro]]
  set region [odb::dbRegion_create $block "pins_[string map {\\ {} [ _ ] {} . _} $prefix]"]
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
  set members 0
  foreach cell [$block getInsts] {
    if {$cell ne $inst && [string first $prefix [$cell getName]] == 0} {
      $region addInst $cell
      incr members
    }
  }
  utl::report [format "pin registers of %s: %d cells, y %.1f to %.1f um" $prefix $members \
    [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
}
