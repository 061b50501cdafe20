# clock wires across the macro columns
# Where a tree cell or register sits across a macro from its driver, it is
# moved to a net of the same clock and branch on its own side whose arrival is
# nearest the one that the builder planned.
source $::env(DESIGN_DIR)/macro_detour.tcl
set detour_limit $::clock_detour_limit
set fanout_limit 8

# A moved load shifts its whole subtree by the difference of arrivals, so that
# difference is held to a third of the slow corner's skew budget.
set arrival_limit 0.1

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
proc clock_pin_arrival {iterm {scene slow}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 [sta::db_to_sta_pin $iterm]}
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
set ::clock_detour_loads {}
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
    utl::report [format "clock tree: %s lies %.0f um round a macro from its driver on %s, and no net of its branch on its side can take it within %.2f ns of its arrival" \
      $name [ord::dbu_to_microns $detour] [$net getName] $arrival_limit]
    lappend ::clock_detour_loads [list $load $net]
    continue
  }
  lassign $kept other late delay
  incr moved
  utl::report [format "clock tree: %s moved from %s to %s (%.0f um round a macro saved, arrival %.3f ns off the plan, other loads %.3f ns later)" \
    $name [$net getName] [$other getName] [ord::dbu_to_microns $detour] $late $delay]
}
utl::report "clock tree: $moved loads moved off wires across the macros"

# gate copies on their registers' planned arrival
# A gate copied at placement for the loads on the far side of a macro sits
# among those loads, and the tree builder hangs it on its parent's tree where
# the gate itself is due, while its registers may lie closer to it than those
# of the original. The copy's clock pin is moved to the net of the same branch
# that brings its registers nearest the arrival that the tree gives the
# original gate's registers.
proc clock_registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      set output [[clock_net_driver_of $inst] getNet]
      set found [concat $found [clock_registers_below $output]]
    } elseif {[regexp {^sg13g2_\w*lgcp_\d+$} $master]} {
      set found [concat $found [clock_registers_below [[$inst findITerm GCLK] getNet]]]
    } elseif {[[$inst getMaster] isSequential]} {
      lappend found $iterm
    }
  }
  return $found
}

proc clock_net_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_mean_arrival {iterms {scene slow}} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [clock_pin_arrival $iterm $scene]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# The offset is judged at both corners against a third of each skew budget.
set copy_limits {slow 0.1 fast 0.05}
proc copy_offsets {registers goals} {
  set offsets {}
  dict for {scene goal} $goals {
    dict set offsets $scene [expr {[clock_mean_arrival $registers $scene] - $goal}]
  }
  return $offsets
}
proc copy_miss {offsets limits} {
  set miss 0.0
  dict for {scene offset} $offsets {
    set miss [expr {max($miss, abs($offset) / [dict get $limits $scene])}]
  }
  return $miss
}

set retapped 0
foreach copy [$block getInsts] {
  if {![regexp {^(.*)_side_\d+$} [$copy getName] -> original_name]} {
    continue
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL" || ![regexp {^sg13g2_\w*lgcp_\d+$} [[$copy getMaster] getName]]} {
    continue
  }
  set below [clock_registers_below [[$original findITerm GCLK] getNet]]
  set registers [clock_registers_below [[$copy findITerm GCLK] getNet]]
  if {![llength $below] || ![llength $registers]} {
    utl::warn FLW 962 "clock tree: no registers behind [$copy getName] or its original"
    continue
  }
  set goals {}
  foreach scene {slow fast} {
    dict set goals $scene [clock_mean_arrival $below $scene]
  }
  set clock_pin [$copy findITerm CLK]
  set net [$clock_pin getNet]
  set offsets [copy_offsets $registers $goals]
  set miss [copy_miss $offsets $copy_limits]
  if {$miss <= 1.0} {
    utl::report [format "clock tree: %s registers %.3f ns slow, %.3f ns fast from those of %s, kept on %s" \
      [$copy getName] [dict get $offsets slow] [dict get $offsets fast] $original_name [$net getName]]
    continue
  }
  set branch [clock_branch $net]
  set wanted [expr {[clock_pin_arrival $clock_pin] - [dict get $offsets slow]}]
  lassign [clock_iterm_xy $clock_pin] px py

  # targets on the copy's side that keep a free load for a spare flop
  set choices {}
  foreach entry $candidates {
    lassign $entry other driver other_branch other_arrival
    if {$other eq $net || $other_branch ne $branch || [$driver getInst] eq $copy} {
      continue
    }
    set loads [llength [lmap iterm [$other getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    lassign [clock_iterm_xy $driver] dx dy
    if {$loads >= $fanout_limit - 1 || [clock_macro_detour $dx $dy $px $py] > $detour_limit ||
        abs($dx - $px) + abs($dy - $py) > [ord::microns_to_dbu 400]} {
      continue
    }
    lappend choices [list $other [expr {abs($other_arrival - $wanted)}]]
  }
  set kept ""
  foreach choice [lrange [lsort -real -index 1 $choices] 0 4] {
    lassign $choice other
    set before [clock_load_arrivals $other]
    $clock_pin disconnect
    $clock_pin connect $other
    estimate_parasitics -placement
    set after [copy_offsets $registers $goals]
    set delay 0.0
    dict for {iterm earlier} $before {
      set delay [expr {max($delay, [clock_pin_arrival $iterm] - $earlier)}]
    }
    if {[copy_miss $after $copy_limits] < $miss && $delay <= $arrival_limit} {
      set kept [list $other $after]
      break
    }
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
  }
  if {$kept eq ""} {
    utl::warn FLW 963 [format "clock tree: %s registers stay %.3f ns slow, %.3f ns fast from those of %s" \
      [$copy getName] [dict get $offsets slow] [dict get $offsets fast] $original_name]
    continue
  }
  lassign $kept other after
  incr retapped
  utl::report [format "clock tree: %s moved from %s to %s, its registers %.3f ns slow, %.3f ns fast from those of %s" \
    [$copy getName] [$net getName] $other [dict get $after slow] [dict get $after fast] $original_name]
}
utl::report "clock tree: $retapped gate copies moved to another tap"

# repeaters at the end of a macro column
# A load that no net of its branch on its own side can take, such as a tree
# cell that the builder put across a macro from its driver, gets a repeater
# beside the open column that its wire must take, midway along the run. The
# estimate then sees the wire that routing will draw, and the register tree is
# evened out on it below.
# With CLOCK_REPEATER_UPSTREAM set, the repeater takes its input from the net one cell
# above, whose arrival is earlier by about the repeater's own delay, so that the branch
# keeps its planned arrival. In the derivative the repeater to cube channel B's tap put
# the cube read registers 0.2 ns behind the others, which the evening could not recover.
set repeater_master [[ord::get_db] findMaster sg13g2_buf_8]
set halo [ord::microns_to_dbu 21]
set repeaters 0
set upstream [expr {[info exists ::env(CLOCK_REPEATER_UPSTREAM)] && $::env(CLOCK_REPEATER_UPSTREAM)}]
foreach entry $::clock_detour_loads {
  lassign $entry load net
  lassign [clock_iterm_xy [clock_net_driver $net]] dx dy
  set feed $net
  if {$upstream} {
    set above [[[clock_net_driver $net] getInst] findITerm A]
    if {$above ne "NULL" && [$above getNet] ne "NULL"} {
      set feed [$above getNet]
    }
  }
  lassign [clock_iterm_xy $load] lx ly
  lassign [clock_open_column $dx $dy $lx $ly] column extra
  set x [expr {$column - $halo - [$repeater_master getWidth]}]
  foreach box $::clock_macro_boxes {
    if {$column == [lindex $box 2] + 1} {
      set x [expr {$column + $halo}]
    }
  }
  set name clock_column_$repeaters
  set repeater [odb::dbInst_create $block $repeater_master ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$repeater findITerm A] connect $feed
  [$repeater findITerm X] connect $output
  $load disconnect
  $load connect $output
  $repeater setLocation [expr {int($x)}] [expr {int(($dy + $ly) / 2)}]
  $repeater setPlacementStatus PLACED
  incr repeaters
  utl::report [format "clock tree: %s on %s takes %s round a macro at x %.0f um" ${name}_buffer [$feed getName] \
    [[$load getInst] getName]/[[$load getMTerm] getName] [ord::dbu_to_microns $x]]
}
utl::report "clock tree: $repeaters repeaters at the ends of the macro columns"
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

# estimates of each scene for the clock tree report
estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/4_cts_estimate.spef
