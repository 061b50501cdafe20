# channel taps
# The tree builder splits the core into boxes without regard to the macro
# columns, so one of its branches took registers of both frame buffer channels
# and ran between them round the column several times on the way down. Each
# channel between two macros of a column gets a tap of its own for the
# clk_core loads in it, placed at the channel's mouth, so that the builder
# makes the channel a branch of the tree and reaches it from the open side of
# the column.
source $::env(DESIGN_DIR)/macro_detour.tcl
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set channel_floor [ord::microns_to_dbu 50]
set halo [ord::microns_to_dbu 21]

# channels: the room between two macros of one column
set channels {}
foreach lower $::clock_macro_boxes {
  lassign $lower lx0 ly0 lx1 ly1
  set upper ""
  foreach box $::clock_macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 == $lx0 && $bx1 == $lx1 && $by0 >= $ly1 && ($upper eq "" || $by0 < [lindex $upper 1])} {
      set upper $box
    }
  }
  if {$upper ne "" && [lindex $upper 1] - $ly1 >= $channel_floor} {
    lappend channels [list $lx0 $ly1 $lx1 [lindex $upper 1]]
  }
}

set root_net [[$block findBTerm clk_core] getNet]
set taps 0
foreach channel $channels {
  lassign $channel cx0 cy0 cx1 cy1
  set loads {}
  set x 0
  set y 0
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [lrange [$iterm getAvgXY] 1 2] px py
    if {$px > $cx0 && $px < $cx1 && $py > $cy0 && $py < $cy1} {
      lappend loads $iterm
      incr x $px
      incr y $py
    }
  }
  if {![llength $loads]} {
    continue
  }
  set name clock_channel_$taps
  set tap [odb::dbInst_create $block $tap_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$tap findITerm A] connect $root_net
  [$tap findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  # at the mouth of the channel where one side of its column meets the core edge
  lassign $::clock_core_span core_left core_right
  set x [expr {$x / [llength $loads]}]
  if {$cx0 == $core_left && $cx1 < $core_right} {
    set x [expr {$cx1 + $halo}]
  } elseif {$cx1 == $core_right && $cx0 > $core_left} {
    set x [expr {$cx0 - $halo - [$tap_master getWidth]}]
  }
  $tap setLocation $x [expr {($cy0 + $cy1) / 2}]
  $tap setPlacementStatus PLACED
  incr taps
  utl::report [format "clock channel tap %s: %d loads between y %.0f and %.0f um, x %.0f to %.0f um" $name \
    [llength $loads] [ord::dbu_to_microns $cy0] [ord::dbu_to_microns $cy1] [ord::dbu_to_microns $cx0] [ord::dbu_to_microns $cx1]]
}
detailed_placement
utl::report "clock channel taps: $taps"
