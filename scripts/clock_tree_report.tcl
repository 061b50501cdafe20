# The memory clock pins are advanced on purpose, so their arrivals are reported
# apart from the register groups and are not held to the skew budget.
set corner $::env(CLOCK_TREE_CORNER)
set budgets {slow 0.30 fast 0.15}
if {![dict exists $budgets $corner]} {
  puts "clock_tree_report: FAIL corner '$corner', expected slow or fast"
  exit 2
}
set budget [dict get $budgets $corner]

foreach lef $::env(CLOCK_TREE_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_TREE_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_TREE_DEF)
set block [ord::get_db_block]

# parasitics, extracted as sign-off does unless a stage has written them
# A layout that can't be extracted is still traced and reported, without wires,
# so that the report shows what is missing.
set parasitics_spef $::env(CLOCK_TREE_SPEF)
set parasitics_fault ""
if {[info exists ::env(CLOCK_TREE_EXTRACT)] && !$::env(CLOCK_TREE_EXTRACT)} {
  set wires "read from $parasitics_spef"
} else {
  set parasitics_corner $corner
  set wires "extracted at $corner"
  if {[catch {source [file join [file dirname [info script]] .. flow ihp corner_parasitics.tcl]} message]} {
    set parasitics_fault "no parasitics: $message"
    set wires "not extracted"
  }
}
if {$parasitics_fault eq "" && [catch {read_spef $parasitics_spef} message]} {
  set parasitics_fault "no parasitics: $message"
}

set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# clock ports
set port_clock {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_clock [get_full_name $source] [get_name $clock]
  }
}

# Each net of the clock network leads up to a port through tree cells and gates.
# The walk keeps, for every net, its port, the nearest gate above it, its depth
# in cells and its driver.
set gate_masters {^sg13g2_\w*lgcp_\d+$}
set tree_masters {^sg13g2_(buf|inv)_\d+$}
set ::net_source {}
set ::faults {}

proc net_source {net} {
  if {[dict exists $::net_source $net]} {
    return [dict get $::net_source $net]
  }
  set found [list "" "" 0 "" ""]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set found [list [$bterm getName] "" 0 [$bterm getName] ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::gate_masters $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp $::tree_masters $master]} {
      set input [$inst findITerm A]
    } else {
      lappend ::faults "[$inst getName] ($master) drives the clock net [$net getName]"
      break
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      lappend ::faults "[$inst getName] ($master) has no clock input"
      break
    }
    lassign [net_source [$input getNet]] port gate depth
    if {[regexp $::gate_masters $master]} {
      set gate [$inst getName]
    }
    set found [list $port $gate [expr {$depth + 1}] [$inst getName] [$net getName]]
    break
  }
  dict set ::net_source $net $found
  return $found
}

proc rising_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc figures {arrivals} {
  set values [lmap item $arrivals {lindex $item 0}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

# An unused spare flop has its clock on a tie cell of its cluster and its
# output open, and stays out of the tree until a metal change takes it.
proc unused_spare {inst} {
  if {![regexp {^spare_r\d+c\d+_} [$inst getName]]} {
    return 0
  }
  set output [$inst findITerm Q]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
    return 0
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    return 0
  }
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# sinks by clock and group
set spare_flops 0
set groups {}
set memories {}
set depths {}
set tree_nets {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    lappend faults "$name is on no net"
    continue
  }
  if {[unused_spare [$iterm getInst]]} {
    incr spare_flops
    continue
  }
  set net [$iterm getNet]
  lassign [net_source $net] port gate depth driver
  if {![dict exists $port_clock $port]} {
    lappend faults "$name reaches no clock port (from '$port')"
    continue
  }
  set clock [dict get $port_clock $port]
  set arrival [rising_arrival $pin $clock]
  if {$arrival eq ""} {
    lappend faults "$name has no rising $clock arrival"
    continue
  }
  set entry [list $arrival $name $driver]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend memories $clock $entry
    continue
  }
  dict lappend groups [list $clock [expr {$gate eq "" ? "registers" : "gate $gate"}]] $entry
  dict lappend depths $clock $depth
}
dict for {net source} $net_source {
  if {[lindex $source 3] ne ""} {
    dict set tree_nets $net 1
  }
}

set report [open $::env(CLOCK_TREE_REPORT) w]
set failed 0
proc line {verdict text} {
  if {$verdict eq "FAIL"} {
    incr ::failed
  }
  puts $::report [format "%-5s %-4s %s" $::corner $verdict $text]
}

# wires
set unrouted {}
# a stage's estimate stands for wires that are not routed yet
set estimated [expr {[info exists ::env(CLOCK_TREE_EXTRACT)] && !$::env(CLOCK_TREE_EXTRACT)}]
dict for {net _} $tree_nets {
  if {[$net getWire] eq "NULL" && !$estimated} {
    lappend unrouted [$net getName]
  }
}
puts $report "spare flops with their clock tied, left out: $spare_flops"
puts $report "wires"
line [expr {[llength $unrouted] ? "FAIL" : "ok"}] [format "%d clock nets, %d without wires, %s" \
  [dict size $tree_nets] [llength $unrouted] $wires]
if {$parasitics_fault ne ""} {
  line FAIL $parasitics_fault
}
foreach net [lrange $unrouted 0 4] {
  line FAIL "no wires on $net"
}

# tree
# The kit's fanout limit of 8 binds the clock nets too, so a wider net has no tree.
set fanout_limit 8
set widest 0
dict for {net _} $tree_nets {
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  if {$loads > $widest} {
    set widest $loads
    set widest_net [$net getName]
  }
}
puts $report "tree"
dict for {port clock} $port_clock {
  if {![dict exists $depths $clock]} {
    line FAIL "$clock has no register sinks"
    continue
  }
  set sinks [llength [dict get $depths $clock]]
  line ok [format "%s %d register sinks, %d groups, depth %d to %d cells" $clock $sinks \
    [llength [lsearch -all -index 0 [dict keys $groups] $clock]] \
    [tcl::mathfunc::min {*}[dict get $depths $clock]] [tcl::mathfunc::max {*}[dict get $depths $clock]]]
}
if {$widest > $fanout_limit} {
  line FAIL "no tree: $widest_net drives $widest pins, over the limit of $fanout_limit"
} else {
  line ok "largest clock net fanout $widest"
}
foreach fault [lrange $faults 0 9] {
  line FAIL $fault
}
if {[llength $faults] > 10} {
  line FAIL "[expr {[llength $faults] - 10}] more faults in the clock network"
}

# groups
puts $report "groups"
puts $report [format "%-5s %-4s %-9s %-26s %6s %8s %8s %8s %8s" corner "" clock group sinks min mean max skew]
set clock_figures {}
foreach clock [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
  set all {}
  foreach key [lsort -index 1 [lsearch -all -inline -index 0 [dict keys $groups] $clock]] {
    set arrivals [dict get $groups $key]
    lassign [figures $arrivals] count low mean high skew
    line [expr {$skew > $budget ? "FAIL" : "ok"}] [format "%-9s %-26s %6d %8.3f %8.3f %8.3f %8.3f" \
      $clock [lindex $key 1] $count $low $mean $high $skew]
    lappend all {*}$arrivals
  }
  lassign [figures $all] count low mean high skew
  dict set clock_figures $clock [list $mean [lsort -real -index 0 $all]]
  line [expr {$skew > $budget ? "FAIL" : "ok"}] [format "%-9s %-26s %6d %8.3f %8.3f %8.3f %8.3f" \
    $clock "all registers" $count $low $mean $high $skew]
}
puts $report [format "%-5s %-4s skew budget %.3f ns for every group and clock" $corner "" $budget]

# earliest and latest registers of each clock, with their leaf drivers
puts $report "extremes"
dict for {clock figures} $clock_figures {
  set sorted [lindex $figures 1]
  foreach {side items} [list earliest [lrange $sorted 0 2] latest [lreverse [lrange $sorted end-2 end]]] {
    foreach item $items {
      lassign $item arrival name driver
      line "" [format "%-9s %-8s %8.3f %s from %s" $clock $side $arrival $name $driver]
    }
  }
  set leaves {}
  foreach item $sorted {
    dict lappend leaves [lindex $item 2] $item
  }
  set leaf_figures [lmap {driver items} $leaves {list $driver {*}[figures $items]}]
  foreach leaf [lrange [lsort -real -decreasing -index 3 $leaf_figures] 0 2] {
    lassign $leaf driver count low mean high
    line "" [format "%-9s %-8s %8.3f to %.3f at %d sinks of %s" $clock "late leaf" $low $high $count $driver]
  }
}

# memory clock pins, against the mean of their clock's registers
puts $report "memories"
if {![dict size $memories]} {
  line FAIL "no memory clock pin"
}
dict for {clock arrivals} $memories {
  if {![dict exists $clock_figures $clock]} {
    line FAIL "$clock reaches memory pins and no register"
    continue
  }
  set mean [lindex [dict get $clock_figures $clock] 0]
  foreach item [lsort -index 1 $arrivals] {
    lassign $item arrival name driver
    line "" [format "%-9s %-40s %8.3f advance %6.3f from %s" $clock $name $arrival [expr {$mean - $arrival}] $driver]
  }
  lassign [figures $arrivals] count low mean_pin high skew
  line "" [format "%-9s %d memory pins %8.3f to %8.3f, advance %.3f to %.3f from the register mean (not judged here)" \
    $clock $count $low $high [expr {$mean - $high}] [expr {$mean - $low}]]
}

if {$failed} {
  puts $report "$corner FAIL clock tree: $failed failures"
} else {
  puts $report "$corner PASS clock tree"
}
close $report
exit [expr {$failed ? 1 : 0}]
