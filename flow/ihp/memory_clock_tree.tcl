# The memory clock pins, taken off the register tree before it was built, get
# a tree of their own from the clk_core port. The register tree is then
# delayed behind the port by a chain of buffers until every memory is clocked
# ahead of its pin flops by the advance below at both corners. Macro hold on
# the inputs is up to 1.05 ns at the slow corner against 0.35 ns from clock to
# flop output, and the goal keeps a margin over the 0.9 ns and 0.35 ns that
# routing must leave.
source $::env(DESIGN_DIR)/memory_clock_arrivals.tcl
source $::env(DESIGN_DIR)/macro_detour.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::memory_clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set group_span [expr {450 * $dbu}]
set link_length [expr {500 * $dbu}]
set advance_goal {slow 1.1 fast 0.45}
set chain_limit 16

# cells take a suffix, since a cell and a net of one name break the written netlist
proc place_buffer {name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $::memory_clock_buffer ${name}_buffer]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# groups of macros whose clock pins lie within one span, split across the longer side
proc split_groups {points span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] == 1 || ($width <= $span && $height <= $span && [llength $points] <= 2)} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [split_groups [lrange $sorted $half end] $span]]
}

# The tree starts at the clock port, whose net the tree builder leaves upright
# whether its own root is a buffer or an inverter.
set port [$block findBTerm clk_core]
set root_net [$port getNet]
lassign [lrange [$port getFirstPinLocation] 1 2] root_x root_y

# memory tree
set memory_root [clock_net memory_clock_root]
set root_buffer [place_buffer memory_clock_root $root_x $root_y $root_net $memory_root]
set points {}
dict for {inst iterms} [memory_clock_pins] {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
  }
  lappend points [list $x $y $inst $iterms]
}
set groups [split_groups $points $group_span]
set repeaters 0
foreach group $groups index [lsearch -all $groups *] {
  set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
  set leaf [clock_net memory_clock_$index]
  foreach point $group {
    foreach iterm [lindex $point 3] {
      $iterm connect $leaf
    }
  }

  # link from the root along an L path, with a repeater at most every
  # link_length. Where the north-south run would cross a macro, the path goes
  # by the nearest open column instead, so that no link of the tree runs round
  # a macro unseen.
  lassign [clock_open_column $x $root_y $x $y] column extra
  if {$extra <= $::clock_detour_limit} {
    set corners [list [list $root_x $root_y] [list $x $root_y] [list $x $y]]
  } else {
    set corners [list [list $root_x $root_y] [list $column $root_y] [list $column $y] [list $x $y]]
  }
  set path_length 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set path_length [expr {$path_length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set stages [expr {int(ceil($path_length / $link_length))}]
  set input $memory_root
  for {set stage 1} {$stage < $stages} {incr stage} {
    set along [expr {$path_length * $stage / $stages}]
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      lassign $from from_x from_y
      lassign $to to_x to_y
      set run [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
      if {$along <= $run} {
        set fraction [expr {$run > 0 ? $along / $run : 0.0}]
        set stage_x [expr {$from_x + ($to_x - $from_x) * $fraction}]
        set stage_y [expr {$from_y + ($to_y - $from_y) * $fraction}]
        break
      }
      set along [expr {$along - $run}]
    }
    set output [clock_net memory_clock_${index}_$stage]
    place_buffer memory_clock_${index}_$stage $stage_x $stage_y $input $output
    set input $output
    incr repeaters
  }
  place_buffer memory_clock_$index $x $y $input $leaf
  utl::report [format "memory clock: group %d of %s at (%.0f, %.0f), %d repeaters" $index \
    [join [lmap point $group {[lindex $point 2] getName}] ", "] [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$stages - 1}]]
}
estimate_parasitics -placement

proc worst_advances {} {
  set worst {}
  foreach scene {slow fast} {
    dict set worst $scene [tcl::mathfunc::min {*}[dict values [memory_clock_advances $scene]]]
  }
  return $worst
}

proc advance_met {worst goal} {
  foreach scene {slow fast} {
    if {[dict get $worst $scene] < [dict get $goal $scene]} {
      return 0
    }
  }
  return 1
}

# register tree delay chain
set register_net $root_net
set chain 0
set worst [worst_advances]
while {![advance_met $worst $advance_goal]} {
  if {$chain == $chain_limit} {
    utl::error FLW 942 "memory clock advance [dict get $worst slow] ns (slow), [dict get $worst fast] ns (fast) after $chain chain buffers"
  }
  set next [clock_net memory_clock_delay_$chain]
  foreach iterm [$register_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $root_buffer} {
      $iterm connect $next
    }
  }
  place_buffer memory_clock_delay_$chain $root_x $root_y $register_net $next
  set register_net $next
  incr chain
  estimate_parasitics -placement
  set worst [worst_advances]
}
foreach inst [$block getInsts] {
  if {[string match memory_clock_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
utl::report [format "memory clock: %d groups, %d repeaters, %d chain buffers, worst advance %.3f ns slow, %.3f ns fast" \
  [llength $groups] $repeaters $chain [dict get $worst slow] [dict get $worst fast]]
