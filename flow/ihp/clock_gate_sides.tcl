# clock gates by side of the macro columns
# A unit spread over both frame buffer channels, such as the fill or the
# cancellation, leaves some registers or bank gates across a macro column from
# the gate that clocks them, and the tree can only reach them round the end of
# the column (0.3 ns late at the slow corner in an earlier layout). Before the
# tree is built, each such load is brought to its gate's side if its data paths
# can take the move, and the rest get a copy of the gate on their own side.
# Gates are taken from the leaves up, so that a copy of a bank gate is itself
# placed on the right side of its unit gate.
source $::env(DESIGN_DIR)/macro_detour.tcl
set ::gate_pattern {^sg13g2_\w*lgcp_\d+$}
set ::gate_column_copies [expr {[info exists ::env(CLOCK_GATE_COLUMN_COPIES)] && $::env(CLOCK_GATE_COLUMN_COPIES)}]
set dbu [$block getDbUnitsPerMicron]

# A move costs up to 1.7 ps/um of its routed length on each of the register's
# data nets. Setup slack fell by up to 0.91 ns from the tree stage to sign-off's
# extraction, and the clocks are still ideal here, where the tree may take up
# to its 0.30 ns budget, so a register moves only if its worst data path keeps
# 1.2 ns beyond that cost.
set wire_delay_per_um 0.0017
set move_margin 1.2

proc gate_side_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc gate_side_detour {a b} {
  lassign [gate_side_xy $a] ax ay
  lassign [gate_side_xy $b] bx by
  return [clock_macro_detour $ax $ay $bx $by]
}

proc gate_side_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# the macro column whose x span holds a cell, and how many of its macros lie below it
proc gate_side_channel {inst} {
  lassign [gate_side_xy $inst] x y
  set column ""
  set below 0
  foreach box $::clock_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1} {
      set column $x0
      if {$y1 <= $y} {
        incr below
      }
    }
  }
  return [expr {$column eq "" ? "" : [list $column $below]}]
}

# gates between a gate and its clock port
proc gate_side_depth {inst} {
  set depth 0
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set above ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp $::gate_pattern [[[$iterm getInst] getMaster] getName]]} {
        set above [$iterm getInst]
      }
    }
    if {$above eq ""} {
      break
    }
    incr depth
    set net [[$above findITerm CLK] getNet]
  }
  return $depth
}

# worst setup slack through the data pins of a register and the drivers of its
# inputs, whose other loads a longer net slows too
proc gate_side_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || $pin in {CLK SCE SCD RESET_B}} {
      continue
    }
    set pins [list $iterm]
    foreach other [[$iterm getNet] getITerms] {
      if {[$iterm isInputSignal] && [$other isOutputSignal]} {
        lappend pins $other
      }
    }
    foreach one $pins {
      set slack [get_property [sta::db_to_sta_pin $one] slack_max]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Port registers, the registers at the memory pins and synchronizer stages stay
# where they are, at their edge, macro or partner.
proc gate_side_fixed {inst} {
  if {[regexp {_sync\.} [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SCE SCD RESET_B}} {
      continue
    }
    set nets [list $net]
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[regexp {^sg13g2_buf_\d+$} [$master getName]] && [$other getInst] ne $inst} {
        foreach pin [[$other getInst] getITerms] {
          if {[$pin getNet] ne "NULL" && [$pin getNet] ne $net && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
    foreach one $nets {
      if {[llength [$one getBTerms]]} {
        return 1
      }
      foreach other [$one getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} {
          return 1
        }
      }
    }
  }
  return 0
}

estimate_parasitics -placement
set gates {}
foreach inst [$block getInsts] {
  if {[regexp $::gate_pattern [[$inst getMaster] getName]]} {
    lappend gates [list $inst [gate_side_depth $inst]]
  }
}
set gates [lmap entry [lsort -integer -decreasing -index 1 $gates] {lindex $entry 0}]

set moved 0
set copies 0
set ::gate_side_copies {}
set across 0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set own {}
  set strays {}
  foreach iterm [gate_side_loads $net] {
    if {[gate_side_detour $gate [$iterm getInst]] > $::clock_detour_limit} {
      lappend strays $iterm
    } else {
      lappend own $iterm
    }
  }

  # unit gates over both channels of a column
  # With CLOCK_GATE_COLUMN_COPIES set, a unit gate whose own loads lie in two channels
  # of one macro column leaves those outside its largest channel there to a copy, as if
  # they lay across a macro from it. In the 125 MHz grade the cancellation's gate sat in
  # the middle region, and the tree builder hung its seven channel A loads below a
  # channel B buffer, whose wire then ran round the frame buffer column: those bank gates
  # were the latest registers of every run, fast-1 to fast-5.
  if {$::gate_column_copies && [regexp {^u_\w+_gate\.u_cell$} [$gate getName]]} {
    set kept {}
    set by_channel [dict create]
    foreach iterm $own {
      set channel [gate_side_channel [$iterm getInst]]
      if {$channel eq ""} {
        lappend kept $iterm
      } else {
        dict lappend by_channel $channel $iterm
      }
    }
    set largest [dict create]
    dict for {channel loads} $by_channel {
      set column [lindex $channel 0]
      if {![dict exists $largest $column] || [llength $loads] > [llength [dict get $by_channel [dict get $largest $column]]]} {
        dict set largest $column $channel
      }
    }
    dict for {channel loads} $by_channel {
      if {[dict get $largest [lindex $channel 0]] eq $channel} {
        lappend kept {*}$loads
      } else {
        lappend strays {*}$loads
        utl::report [format "clock gate sides: %d loads of %s in another channel of its column" \
          [llength $loads] [$gate getName]]
      }
    }
    set own $kept
  }

  if {![llength $strays]} {
    continue
  }
  incr across [llength $strays]

  # registers that can take the move, next to the nearest load on the gate's side
  set left {}
  foreach iterm $strays {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] || [regexp $::gate_pattern [[$inst getMaster] getName]] || ![llength $own]} {
      lappend left $iterm
      continue
    }
    if {[gate_side_fixed $inst]} {
      utl::report "clock gate sides: [$inst getName] stays at its port, memory or synchronizer"
      lappend left $iterm
      continue
    }
    lassign [gate_side_xy $inst] x y
    set nearest ""
    foreach other $own {
      lassign [gate_side_xy [$other getInst]] ox oy
      set reach [expr {abs($ox - $x) + abs($oy - $y) + [clock_macro_detour $x $y $ox $oy]}]
      if {$nearest eq "" || $reach < [lindex $nearest 1]} {
        set nearest [list [$other getInst] $reach]
      }
    }
    lassign $nearest sibling reach
    set cost [expr {2 * $wire_delay_per_um * $reach / $dbu}]
    set slack [gate_side_slack $inst]
    if {$slack eq "" || $slack - $cost < $move_margin} {
      utl::report [format "clock gate sides: %s stays, slack %s ns against a move of %.0f um (%.2f ns)" \
        [$inst getName] [expr {$slack eq "" ? "none" : [format %.3f $slack]}] [expr {double($reach) / $dbu}] $cost]
      lappend left $iterm
      continue
    }
    set location [$sibling getLocation]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    incr moved
    utl::report [format "clock gate sides: %s moved %.0f um to %s beside %s, slack %.3f ns" \
      [$inst getName] [expr {double($reach) / $dbu}] [$gate getName] [$sibling getName] $slack]
  }

  # a copy of the gate for each group of the rest that lie within reach of each other
  set index 0
  while {[llength $left]} {
    set seed [lindex $left 0]
    set group {}
    set rest {}
    foreach iterm $left {
      if {[gate_side_detour [$seed getInst] [$iterm getInst]] > $::clock_detour_limit} {
        lappend rest $iterm
      } else {
        lappend group $iterm
      }
    }
    set left $rest

    # a gate with no load on its own side goes to its first group instead
    if {![llength $own]} {
      set own $group
      set x 0
      set y 0
      foreach iterm $group {
        lassign [gate_side_xy [$iterm getInst]] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      $gate setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      incr moved
      utl::report [format "clock gate sides: %s moved to its %d loads" [$gate getName] [llength $group]]
      continue
    }
    incr index
    set name [$gate getName]_side_$index
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {GATE SCE CLK} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType [$net getSigType]
    [$copy findITerm GCLK] connect $output
    set x 0
    set y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
      lassign [gate_side_xy [$iterm getInst]] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr copies
    utl::report [format "clock gate sides: %s takes %d loads of %s across a macro" \
      $name [llength $group] [$gate getName]]
    lappend ::gate_side_copies $copy
  }
}

# enable slack of the copies and their gates
estimate_parasitics -placement
foreach copy $::gate_side_copies {
  regexp {^(.*)_side_\d+$} [$copy getName] -> original
  utl::report [format "clock gate sides: enable slack %s %s ns, %s %s ns" [$copy getName] \
    [get_property [sta::db_to_sta_pin [$copy findITerm GATE]] slack_max] $original \
    [get_property [sta::db_to_sta_pin [[$block findInst $original] findITerm GATE]] slack_max]]
}

# the class again, on every gate including the copies
set remaining 0
foreach inst [$block getInsts] {
  if {[regexp $::gate_pattern [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    foreach iterm [gate_side_loads [[$inst findITerm GCLK] getNet]] {
      if {[gate_side_detour $inst [$iterm getInst]] > $::clock_detour_limit} {
        incr remaining
      }
    }
  }
}
utl::report "clock gate sides: $across loads across a macro from their gate, $moved registers or gates moved, $copies gate copies, $remaining left"
if {$remaining} {
  utl::error FLW 971 "clock gate sides: $remaining loads still lie across a macro from their gate"
}
