# Memory clock advance on a layout at one corner: for every memory clock pin,
# the mean clk_core arrival at the flops that drive the macro's inputs less the
# arrival at the pin, from extracted wires. The run fails where one is under
# the limit of its corner.
set corner $::env(ADVANCE_CORNER)
set limits {slow 0.9 fast 0.35}
if {![dict exists $limits $corner]} {
  puts "sram_clock_advance: corner '$corner', expected slow or fast"
  exit 2
}
set limit [dict get $limits $corner]

define_corners $corner
foreach lef $::env(ADVANCE_LEFS) {
  read_lef $lef
}
foreach lib $::env(ADVANCE_LIBS) {
  read_liberty -corner $corner $lib
}
read_def $::env(ADVANCE_DEF)
set ::clock_tree_built 1
read_sdc $::env(ADVANCE_SDC)
set_propagated_clock [all_clocks]

# extracted wires, or estimates on a layout that is not routed yet
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The extraction is the flow's own for sign-off's corners, written to a SPEF and read
# back: extraction alone leaves the timing without wires.
if {$routed} {
  set parasitics_corner $corner
  set parasitics_spef $::env(ADVANCE_REPORT).spef
  source [file join [file dirname [info script]] .. flow ihp corner_parasitics.tcl]
  read_spef $parasitics_spef
  set wires "extracted at $corner and read back"
} else {
  source $::env(ADVANCE_RC)
  estimate_parasitics -placement
  set wires "estimated from placement"
}

source [file join [file dirname [info script]] .. flow ihp memory_clock_arrivals.tcl]
set advances [memory_clock_advances $corner]
if {[llength $advances] == 0} {
  puts "sram_clock_advance: no memory clock pin in $::env(ADVANCE_DEF)"
  exit 1
}

set report [open $::env(ADVANCE_REPORT) w]
set failed 0
foreach {pin advance} $advances {
  if {$advance < $limit} {
    set verdict "under the limit"
    incr failed
  } else {
    set verdict ok
  }
  puts $report [format "%-5s %-40s %7.3f ns  %s" $corner $pin $advance $verdict]
}
puts $report [format "%-5s worst advance %.3f ns against %.2f ns, %d of %d pins under the limit, wires %s" $corner \
  [tcl::mathfunc::min {*}[dict values $advances]] $limit $failed [dict size $advances] $wires]
close $report
exit [expr {$failed ? 1 : 0}]
