# placed timing in functional mode at the slow corner, with the sign-off derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set endpoints $::env(OBJECTS_DIR)/3_place_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report
report_checks -path_delay min -corner slow -group_path_count 1 -digits 3 >> $report

# worst slack and failing endpoints for each pair of launch and capture clock,
# over the clock's own group, its recovery checks and its bounded crossings
proc endpoint_slacks {launch capture count limit file} {
  report_checks -path_delay max -corner slow -from [get_clocks $launch] -to [get_clocks $capture] \
    -format end -group_path_count $count -endpoint_path_count 1 -slack_max $limit -digits 3 > $file
  set channel [open $file]
  set slacks [regexp -all -inline -line {\s-?[\d.]+(?=\s+\((?:MET|VIOLATED)\)\s*$)} [read $channel]]
  close $channel
  return $slacks
}

set summary {}
foreach launch {clk_core clk_reg} {
  foreach capture {clk_core clk_reg} {
    report_checks -path_delay max -corner slow -from [get_clocks $launch] -to [get_clocks $capture] \
      -group_path_count 1 -digits 3 >> $report
    set worst none
    set slacks [endpoint_slacks $launch $capture 1 1e9 $endpoints]
    if {[llength $slacks]} {
      set worst [format %.3f [tcl::mathfunc::min {*}$slacks]]
    }
    set failing {}
    set total 0.0
    foreach slack [endpoint_slacks $launch $capture 100000 0 $endpoints] {
      if {$slack < 0} {
        lappend failing $slack
        set total [expr {$total + $slack}]
      }
    }
    lappend summary [format "setup %s to %s: wns %s ns tns %.3f ns failing endpoints %d" \
      $launch $capture $worst $total [llength $failing]]
  }
}

set file [open $report a]
puts $file "\n[join $summary \n]"
puts $file [format "setup design: wns %s ns tns %s ns" \
  [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3]]
puts $file [format "hold design, slow and fast corners: wns %s ns tns %s ns" \
  [sta::format_time [sta::worst_slack_cmd min] 3] [sta::format_time [sta::total_negative_slack_cmd min] 3]]
close $file

# constraints and supplies
# The stage fails on an untimed endpoint, an unclocked or doubly clocked
# register, a loop or a supply pin left open.
set checks $::env(REPORTS_DIR)/3_place_checks.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks > $checks

# unclocked registers
# The spare flops have their clock tied low until a metal change uses them, so
# their clock pins are the only ones allowed here.
with_output_to_variable unclocked {check_setup -verbose -no_clock}
set spare_flops 0
set unclocked_design {}
foreach line [split $unclocked \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    if {[regexp {^spare_r\d+c\d+_sdfrbpq_1_\d+/CLK$} $pin]} {
      incr spare_flops
    } else {
      lappend unclocked_design $pin
    }
  }
}
set listed 0
regexp {There (?:is|are) (\d+) unclocked} $unclocked -> listed
if {$listed != $spare_flops + [llength $unclocked_design]} {
  lappend unclocked_design "(check_setup counts $listed unclocked pins, $spare_flops spare and [llength $unclocked_design] other were read)"
}
set file [open $checks a]
puts $file "spare flops with their clock tied: $spare_flops"
foreach pin $unclocked_design {
  puts $file "Warning: unclocked register pin $pin"
}
close $file
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
set file [open $checks a]
puts $file "open supply pins: $open_supplies"
close $file
set file [open $checks]
set findings [regexp -all -line {^Warning} [read $file]]
close $file
if {$findings || $open_supplies} {
  utl::error FLW 921 "placed design fails its checks, see $checks"
}
