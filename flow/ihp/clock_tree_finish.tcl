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
estimate_parasitics -placement

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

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
