set corner $::env(ROUTED_CORNER)
set mode $::env(ROUTED_MODE)
set spef $::env(ROUTED_SPEF)
set report_file $::env(ROUTED_REPORT)

# one corner in one mode
# Sign-off times each corner and each mode in a session of its own, and port
# budgets count from the mean clock arrival of the one corner loaded, so the
# reports here follow that.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ROUTED_DB)
read_spef $spef

# constraints against the built tree
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# figures
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_near [sta::find_timing_paths -path_delay max -slack_max $setup_margin \
  -group_path_count 1000000 -endpoint_path_count 1]
set hold_near [sta::find_timing_paths -path_delay min -slack_max $hold_margin \
  -group_path_count 1000000 -endpoint_path_count 1]
set figures [list \
  setup_ns [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  hold_ns [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
  setup_tns_ns [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  hold_tns_ns [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] \
  setup_within_margin [llength $setup_near] \
  hold_within_margin [llength $hold_near] \
  slew_violations [sta::max_slew_violation_count] \
  capacitance_violations [sta::max_capacitance_violation_count] \
  fanout_violations [sta::max_fanout_violation_count]]

set report [open $report_file w]
puts $report "routed timing: corner $corner mode $mode $figures"
puts $report "margins: setup $setup_margin ns, hold $hold_margin ns"
close $report
utl::report "routed timing: corner $corner mode $mode $figures"

report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -fields {slew capacitance fanout} >> $report_file
report_checks -path_delay min -fields {slew capacitance fanout} >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout >> $report_file
