# The buffers and inverters that timing-driven placement put on scan_en grew
# one at a time into a deep chain. They are replaced by a tree that splits the
# scan enable pins by location into groups of at most eight, the library's
# fanout limit, and groups the group buffers again in the same way up to the port.
set block [ord::get_db_block]
set fanout 8
set leaf_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set trunk_buffer [[ord::get_db] findMaster sg13g2_buf_8]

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

# the pins behind the present buffers and inverters
set root [[$block findBTerm scan_en] getNet]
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
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCE" && $inversions % 2 == 0} {
      lappend sinks $iterm
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      lappend old_buffers $inst
      lappend nets [output_net $inst] [expr {$inversions + ($kind eq "inv")}]
    } else {
      utl::error FLW 931 "scan_en reaches [$inst getName] [[$iterm getMTerm] getName] other than as a scan enable"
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
while {[llength $points] > $fanout} {
  set next {}
  set index 0
  foreach group [split_groups $points $fanout] {
    set name "scan_enable_tree_${level}_$index"
    set buffer [odb::dbInst_create $block [expr {$level ? $trunk_buffer : $leaf_buffer}] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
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
global_connect
utl::report "scan enable tree: [llength $sinks] pins, $level levels, replacing [llength $old_buffers] buffers"
