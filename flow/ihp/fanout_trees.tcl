# The buffers and inverters that timing-driven placement put on scan_en and on
# the two resets behind their test muxes grew one at a time into deep chains
# (one reset pin ended 16 buffers behind its mux, ten of them buf_1 with eight
# loads). Each net is rebuilt as a tree that splits its pins by location into
# groups, and groups the group buffers again in the same way up to the root,
# within eight loads, the library's fanout limit.
# The hook is sourced inside a procedure, so the settings that the procedures
# share live in the global namespace.
set block [ord::get_db_block]
set ::tree_fanout 8

# Each leaf takes seven pins, so that a metal change can hang a spare flop's
# scan enable or reset on the leaf next to it within the fanout limit.
set ::tree_leaf_fanout 7
set ::tree_leaf_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set ::tree_trunk_buffer [[ord::get_db] findMaster sg13g2_buf_8]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of at most fanout pins, split in halves across the longer side
proc split_groups {points fanout} {
  if {[llength $points] <= $fanout} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set groups_below [expr {int(ceil([llength $points] / double($fanout)))}]
  set half [expr {($groups_below + 1) / 2 * $fanout}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_groups [lrange $sorted $half end] $fanout]]
}

# Replace the buffers and inverters behind root by a tree. Every pin behind them
# must see the root's own polarity, and pins must be named in sink_pins unless
# that list is empty.
proc rebuild_tree {root name sink_pins} {
  set block [ord::get_db_block]
  set fanout $::tree_fanout
  set sinks {}
  set old_buffers {}
  set nets [list $root 0]
  while {[llength $nets]} {
    lassign $nets net inversions
    set nets [lrange $nets 2 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
        lappend old_buffers $inst
        lappend nets [output_net $inst] [expr {$inversions + ($kind eq "inv")}]
      } elseif {[llength $sink_pins] && $pin ni $sink_pins} {
        utl::error FLW 931 "$name reaches [$inst getName] $pin, which is not one of $sink_pins"
      } elseif {$inversions % 2} {
        utl::error FLW 932 "$name reaches [$inst getName] $pin inverted"
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $old_buffers {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }

  # new tree, from the pins up
  set level 0
  set points [lmap iterm $sinks {concat [iterm_center $iterm] [list $iterm]}]
  while {[llength $points] > ($level ? $fanout : $::tree_leaf_fanout)} {
    set next {}
    set index 0
    foreach group [split_groups $points [expr {$level ? $fanout : $::tree_leaf_fanout}]] {
      set tree_net "${name}_tree_${level}_$index"
      set buffer [odb::dbInst_create $block [expr {$level ? $::tree_trunk_buffer : $::tree_leaf_buffer}] ${tree_net}_buffer]
      set net [odb::dbNet_create $block $tree_net]
      [$buffer findITerm X] connect $net
      set x 0
      set y 0
      foreach point $group {
        [lindex $point 2] connect $net
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend next [concat [iterm_center [$buffer findITerm A]] [list [$buffer findITerm A]]]
      incr index
    }
    set points $next
    incr level
  }
  foreach point $points {
    [lindex $point 2] connect $root
  }
  utl::report "$name tree: [llength $sinks] pins, $level levels, replacing [llength $old_buffers] buffers"
}

# the reset behind the test mux of a reset synchronizer
# The released flop's output passes through buffers, if any, to the mux, whose
# output net is the root.
proc reset_mux_net {synchronizer} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match "${synchronizer}.released*" [$inst getName]]} {
      set net [output_net $inst]
      while {$net ne "NULL"} {
        set next NULL
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set master [[[$iterm getInst] getMaster] getName]
          if {[string match sg13g2_mux2_* $master]} {
            return [output_net [$iterm getInst]]
          }
          if {[string match sg13g2_buf_* $master]} {
            set next [output_net [$iterm getInst]]
          }
        }
        set net $next
      }
    }
  }
  utl::error FLW 933 "no test mux behind ${synchronizer}.released"
}

rebuild_tree [[$block findBTerm scan_en] getNet] scan_enable SCE
rebuild_tree [reset_mux_net u_core_reset] core_reset {}
rebuild_tree [reset_mux_net u_reg_reset] register_reset {}
global_connect
