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

proc channel_loads {net channel} {
  lassign $channel cx0 cy0 cx1 cy1
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [lrange [$iterm getAvgXY] 1 2] px py
    if {$px > $cx0 && $px < $cx1 && $py > $cy0 && $py < $cy1} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc channel_tap {net channel loads name} {
  set block [ord::get_db_block]
  lassign $channel cx0 cy0 cx1 cy1
  set x 0
  foreach iterm $loads {
    incr x [lindex [$iterm getAvgXY] 1]
  }
  set tap [odb::dbInst_create $block $::tap_master ${name}_buffer]
  set tap_net [odb::dbNet_create $block $name]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $net
  [$tap findITerm X] connect $tap_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  # at the mouth of the channel where one side of its column meets the core edge
  lassign $::clock_core_span core_left core_right
  set x [expr {$x / [llength $loads]}]
  if {$cx0 == $core_left && $cx1 < $core_right} {
    set x [expr {$cx1 + $::halo}]
  } elseif {$cx1 == $core_right && $cx0 > $core_left} {
    set x [expr {$cx0 - $::halo - [$::tap_master getWidth]}]
  }
  $tap setLocation $x [expr {($cy0 + $cy1) / 2}]
  $tap setPlacementStatus PLACED
  utl::report [format "clock channel tap %s: %d loads of %s between y %.0f and %.0f um, x %.0f to %.0f um" $name \
    [llength $loads] [$net getName] [ord::dbu_to_microns $cy0] [ord::dbu_to_microns $cy1] \
    [ord::dbu_to_microns $cx0] [ord::dbu_to_microns $cx1]]
}

set ::tap_master $tap_master
set ::halo $halo
set root_net [[$block findBTerm clk_core] getNet]
set taps 0
foreach channel $channels {
  set loads [channel_loads $root_net $channel]
  if {[llength $loads]} {
    channel_tap $root_net $channel $loads clock_channel_$taps
    incr taps
  }
}

# gated branches across channels
# With CLOCK_GATED_CHANNEL_TAPS set, a unit gate whose loads lie in two channels or
# more gets a tap in each of them as well. In the 125 MHz grade the cancellation's
# gate sat in the middle region, and the builder hung its channel A leaf below a
# channel B buffer, so that leaf's wire ran round the frame buffer column and its
# bank gates came 0.19 ns after the mean arrival.
if {[info exists ::env(CLOCK_GATED_CHANNEL_TAPS)] && $::env(CLOCK_GATED_CHANNEL_TAPS)} {
  set gated_taps 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_\w+_gate\.u_cell} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set split {}
    foreach channel $channels {
      set loads [channel_loads $net $channel]
      if {[llength $loads]} {
        lappend split $channel $loads
      }
    }
    if {[llength $split] < 4} {
      continue
    }
    foreach {channel loads} $split {
      channel_tap $net $channel $loads clock_gated_channel_$gated_taps
      incr gated_taps
    }
  }
  utl::report "clock channel taps on gated branches: $gated_taps"
}
detailed_placement
utl::report "clock channel taps: $taps"
