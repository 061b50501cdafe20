# spare cells for metal-only changes
# Clusters stand on a grid of 150 um over the standard-cell rows, each with the
# same mix of gates and one scan flop, all inputs on tie cells of the cluster
# and all outputs open. The sizes are derived in the plan (Spare cells).
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu 150]
set cluster_width [ord::microns_to_dbu 40]
set ::spare_mix {
  inv_2 2
  buf_2 1
  nand2_1 2
  nor2_1 2
  a21oi_1 1
  o21ai_1 1
  mux2_1 1
  xor2_1 1
  sdfrbpq_1 1
}
set tie_fanout 8

# row boxes, and the boxes of the pin register regions
# The rows are already cut round each macro and its halo, so a point on a row
# is in a standard-cell area.
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_height [expr {[lindex $row_boxes 0 3] - [lindex $row_boxes 0 1]}]
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# A cluster takes three rows of 40 um from its grid point. Every corner of
# that area must lie on a row and outside the regions.
proc cluster_fits {x y width height rows regions} {
  foreach {dx dy} [list 0 0 $width 0 0 $height $width $height] {
    set px [expr {$x + min($dx, $width - 1)}]
    set py [expr {$y + min($dy, $height - 1)}]
    if {![inside $px $py $rows] || [inside $px $py $regions]} {
      return 0
    }
  }
  return 1
}

# grid centred on the core
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {$core_width / $pitch}]
set rows [expr {$core_height / $pitch}]
set x_start [expr {[$core xMin] + ($core_width - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + ($core_height - ($rows - 1) * $pitch) / 2}]
set cluster_height [expr {3 * $row_height}]

# A grid point off the rows or in a region moves to the nearest place within
# half a pitch where the cluster fits, so that the channels beside the macros
# get clusters at their edges too.
set step [ord::microns_to_dbu 10]
set reach [expr {$pitch / 2}]
set offsets {}
for {set dy [expr {-($reach / $row_height) * $row_height}]} {$dy <= $reach} {incr dy $row_height} {
  for {set dx [expr {-($reach / $step) * $step}]} {$dx <= $reach} {incr dx $step} {
    lappend offsets [list $dx $dy [expr {abs($dx) + abs($dy)}]]
  }
}
set offsets [lsort -integer -index 2 $offsets]

proc spare_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

set clusters 0
set cells 0
set area 0
set skipped 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set grid_x [expr {$x_start + $column * $pitch - $cluster_width / 2}]
    set grid_y [expr {$y_start + $row * $pitch}]
    set grid_y [expr {[$core yMin] + (($grid_y - [$core yMin]) / $row_height) * $row_height}]
    set found 0
    foreach offset $offsets {
      lassign $offset dx dy
      set x [expr {$grid_x + $dx}]
      set y [expr {$grid_y + $dy}]
      if {[cluster_fits $x $y $cluster_width $cluster_height $row_boxes $region_boxes]} {
        set found 1
        break
      }
    }
    if {!$found} {
      incr skipped
      continue
    }
    set cluster [format "spare_r%02dc%02d" $row $column]

    # gates and the flop, side by side in the cluster's rows
    set inputs {}
    set members {}
    foreach {kind count} $::spare_mix {
      set master [$db findMaster sg13g2_$kind]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${cluster}_${kind}_$index]
        lappend members $inst
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            lappend inputs [$inst findITerm [$mterm getName]]
          }
        }
      }
    }

    # tie cells, one for each eight inputs
    set tie_master [$db findMaster sg13g2_tielo]
    set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
    for {set index 0} {$index < $ties} {incr index} {
      set tie [odb::dbInst_create $block $tie_master ${cluster}_tielo_$index]
      set net [spare_net $block ${cluster}_low_$index]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      set members [linsert $members 0 $tie]
    }

    # placement from the grid point, legalized with the rest
    set cursor_x $x
    set cursor_y $y
    foreach inst $members {
      set width [[$inst getMaster] getWidth]
      if {$cursor_x + $width > $x + $cluster_width} {
        set cursor_x $x
        incr cursor_y $row_height
      }
      $inst setLocation $cursor_x $cursor_y
      $inst setPlacementStatus PLACED
      incr cursor_x $width
      incr area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
      incr cells

      # The flop stays free of dont_touch, since the tree builder stops at a
      # flop that it may not touch.
      if {![string match *sdfrbpq* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
    incr clusters
  }
}
global_connect
set dbu [$block getDbUnitsPerMicron]
utl::report [format "spare cells: %d clusters of %d cells on a %d um grid, %d cells, %.1f um2; %d grid points with no room within half a pitch" \
  $clusters [expr {$clusters ? $cells / $clusters : 0}] [expr {$pitch / $dbu}] $cells \
  [expr {double($area) / $dbu / $dbu}] $skipped]
