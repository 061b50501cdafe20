# clock wires across the macro columns
# The macros close Metal2 to Metal4, so a clock wire can't run north-south over
# one and goes round the end of its column, while the tree builder's estimate
# draws it straight. Where a tree cell or register sits across a macro from its
# driver, it is moved to a net of the same clock and branch on its own side whose arrival
# is nearest the one that the builder planned. The strip between a macro and
# the core edge is closed to the vertical layers at global routing, so it
# counts as part of the macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set edge_reach [ord::microns_to_dbu 25]
set ::clock_core_span [list [$core xMin] [$core xMax]]
set ::clock_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$core xMin] <= $edge_reach ? [$core xMin] : [$box xMin]}]
    set x1 [expr {[$core xMax] - [$box xMax] <= $edge_reach ? [$core xMax] : [$box xMax]}]
    lappend ::clock_macro_boxes [list $x0 [$box yMin] $x1 [$box yMax]]
  }
}
set detour_limit [ord::microns_to_dbu 100]
set fanout_limit 8

# A moved load shifts its whole subtree by the difference of arrivals, so that
# difference is held to a third of the slow corner's skew budget.
set arrival_limit 0.1

# extra wire that a north-south run between two points needs to clear the macros
proc clock_macro_detour {x1 y1 x2 y2} {
  set low [expr {min($y1, $y2)}]
  set high [expr {max($y1, $y2)}]
  set left [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  set columns [list $left $right]
  foreach box $::clock_macro_boxes {
    lappend columns [expr {[lindex $box 0] - 1}] [expr {[lindex $box 2] + 1}]
  }
  set best ""
  lassign $::clock_core_span core_left core_right
  foreach x $columns {
    if {$x < $core_left || $x > $core_right} {
      continue
    }
    set closed 0
    foreach box $::clock_macro_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $by0 < $high && $by1 > $low} {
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
    }
  }
  return [expr {$best eq "" ? 1e12 : $best}]
}

proc clock_iterm_xy {iterm} {
  return [lrange [$iterm getAvgXY] 1 2]
}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# branch of a clock net: its clock's root net, the nearest clock gate above it,
# and its sense
proc clock_branch {net} {
  set gate ""
  set inverted 0
  set root [$net getName]
  set driver [clock_net_driver $net]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_\w*lgcp_\d+$} $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set input [$inst findITerm CLK]
    } else {
      if {[string match sg13g2_inv_* $master]} {
        set inverted [expr {!$inverted}]
      }
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set root [[$input getNet] getName]
    set driver [clock_net_driver [$input getNet]]
  }
  return [list $root $gate $inverted]
}

# estimated arrival at the slow corner, midway between early and late
proc clock_pin_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  with_output_to_variable text {report_arrival -scene slow -digits 6 [get_pins $name]}
  if {![regexp {\(\S+ \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> early late fall_early fall_late]} {
    return ""
  }
  if {![string is double -strict $early]} {
    set early $fall_early
    set late $fall_late
  }
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc clock_subtree {inst} {
  set found [dict create $inst 1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $found [$load getInst]]} {
        set found [dict merge $found [clock_subtree [$load getInst]]]
      }
    }
  }
  return $found
}

# tree nets that can take another load
set ::clock_detour_nets {}
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [clock_net_driver $net]
  if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch] ||
      ![regexp {^sg13g2_(buf|inv)_\d+$} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set arrival [clock_pin_arrival $driver]
  if {$arrival ne ""} {
    lappend candidates [list $net $driver [clock_branch $net] $arrival]
  }
}

# loads across a macro from their driver
set crossings {}
foreach entry $candidates {
  lassign $entry net driver branch arrival
  lassign [clock_iterm_xy $driver] dx dy
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    lassign [clock_iterm_xy $load] lx ly
    set detour [clock_macro_detour $dx $dy $lx $ly]
    if {$detour > $detour_limit} {
      lappend crossings [list $load $net $branch $arrival [expr {abs($dx - $lx) + abs($dy - $ly)}] $detour]
    }
  }
}

# arrivals at the loads of a clock net
proc clock_load_arrivals {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set arrivals $iterm [clock_pin_arrival $iterm]
    }
  }
  return $arrivals
}

# Each move is tried on the estimate and kept only if the moved load arrives
# within the limit of its planned arrival and the net's other loads, now with
# one more, are not delayed by more than the limit. A weak driver with a far
# new load failed that in a trial build, which delayed three leaves by 0.3 ns.
set moved 0
foreach crossing $crossings {
  lassign $crossing load net branch arrival length detour
  lassign [clock_iterm_xy $load] lx ly
  set below [clock_subtree [$load getInst]]
  set planned [clock_pin_arrival $load]
  set choices {}
  foreach entry $candidates {
    lassign $entry other driver other_branch other_arrival
    if {$other eq $net || $other_branch ne $branch || [dict exists $below [$driver getInst]]} {
      continue
    }
    set loads [llength [lmap iterm [$other getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    lassign [clock_iterm_xy $driver] dx dy
    set reach [expr {abs($dx - $lx) + abs($dy - $ly)}]
    if {$loads >= $fanout_limit || $reach > max($length, [ord::microns_to_dbu 200]) ||
        [clock_macro_detour $dx $dy $lx $ly] > $detour_limit} {
      continue
    }
    set miss [expr {abs($other_arrival - $arrival)}]
    if {$miss <= $arrival_limit} {
      lappend choices [list $other $miss]
    }
  }
  set name [[$load getInst] getName]/[[$load getMTerm] getName]
  set kept ""
  foreach choice [lsort -real -index 1 $choices] {
    lassign $choice other miss
    set before [clock_load_arrivals $other]
    $load disconnect
    $load connect $other
    estimate_parasitics -placement
    set late [expr {abs([clock_pin_arrival $load] - $planned)}]
    set delay 0.0
    dict for {iterm earlier} $before {
      set delay [expr {max($delay, [clock_pin_arrival $iterm] - $earlier)}]
    }
    if {$late <= $arrival_limit && $delay <= $arrival_limit} {
      set kept [list $other $late $delay]
      break
    }
    $load disconnect
    $load connect $net
    estimate_parasitics -placement
  }
  if {$kept eq ""} {
    utl::warn FLW 961 [format "clock tree: %s stays %.0f um round a macro from its driver on %s, since no net of its branch on its side can take it within %.2f ns of its arrival" \
      $name [ord::dbu_to_microns $detour] [$net getName] $arrival_limit]
    lappend ::clock_detour_nets $net
    continue
  }
  lassign $kept other late delay
  incr moved
  utl::report [format "clock tree: %s moved from %s to %s (%.0f um round a macro saved, arrival %.3f ns off the plan, other loads %.3f ns later)" \
    $name [$net getName] [$other getName] [ord::dbu_to_microns $detour] $late $delay]
}
utl::report "clock tree: $moved loads moved off wires across the macros"

# A load that stays round a macro, such as a flop placed across a macro from
# the rest of its gate's branch, arrived about 0.3 ns after the register mean
# on a weak driver. The drivers of those wires get the strongest buffer.
set strongest [[ord::get_db] findMaster sg13g2_buf_16]
foreach net [lsort -unique $::clock_detour_nets] {
  set driver [clock_net_driver $net]
  if {$driver ne "NULL" && [regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
    [$driver getInst] swapMaster $strongest
    utl::report "clock tree: [[$driver getInst] getName] on [$net getName], round a macro, is now sg13g2_buf_16"
  }
}
estimate_parasitics -placement

# even out the register tree
# Built with no skew on purpose, the tree of the layout with spare cells still
# spread the clk_core registers over 0.47 ns slow and 0.25 ns fast, from a few
# gate branches at either end. Its arrivals are evened out here, on the
# estimate and before the memory pins join the tree, whose advance is skew on
# purpose.
repair_clock_tree -no_timing -judge_by skew -rounds 4 -more_rounds

source $::env(DESIGN_DIR)/memory_clock_tree.tcl

# scan output buffers
# The flow's mode holds test_mode at 0 and with it the gates in front of
# scan_out, so the port buffering of placement passed over them. Each gate
# gets a buffer before its port here, since the port switches in shift mode.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    set net [$bterm getNet]
    set index [regsub -all {\D} [$bterm getName] {}]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
      -buffer_name scan_out_buffer_$index -net_name scan_out_buffered_$index]
    set_dont_touch $buffer
  }
}

# constraints against the built tree
# Port budgets count from the mean clock arrival at the registers, which the
# constraints find only once ::clock_tree_built is set. The flow has unset
# SDC_FILE by now, so the path comes under a name of its own.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
source $::env(DESIGN_DIR)/both_modes.tcl
estimate_parasitics -placement
report_scene_slacks "clock tree, before repair"

# setup and hold in both modes at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_scene_slacks "clock tree, after repair"

# report
set report [open $::env(REPORTS_DIR)/4_cts_timing.rpt w]
foreach side {max min} {
  puts $report [format "%s: wns %s ns tns %s ns" [expr {$side eq "max" ? "setup" : "hold"}] \
    [sta::format_time [sta::worst_slack_cmd $side] 3] [sta::format_time [sta::total_negative_slack_cmd $side] 3]]
}
foreach scene {slow fast} {
  foreach {pin advance} [memory_clock_advances $scene] {
    puts $report [format "memory clock advance %s %s %.3f ns" $scene $pin $advance]
  }
}
close $report
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/4_cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $::env(REPORTS_DIR)/4_cts_timing.rpt
