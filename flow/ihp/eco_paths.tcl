set corner $::env(ROUTED_CORNER)
set mode $::env(ROUTED_MODE)
set report_file $::env(ROUTED_REPORT)
set prefix $::env(ECO_PREFIX)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ROUTED_DB)
read_spef $::env(ROUTED_SPEF)

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# the new paths: through each spare that drives a net of the change, and through each pin
# that the change moved onto a net of the base
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set through {}
foreach net [$block getNets] {
  if {![string match ${prefix}_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend through [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
    }
  }
}
foreach move $eco_moves {
  lassign $move inst_name pin net_name
  if {![string match ${prefix}_* $net_name]} {
    lappend through [list $inst_name $pin $net_name]
  }
}
if {[llength $through] == 0} { utl::error FLW 903 "eco paths: no new path found" }

set report [open $report_file w]
puts $report [format "%-32s %-4s %-20s %9s %9s" instance pin net setup_ns hold_ns]
foreach entry $through {
  lassign $entry inst_name pin net_name
  set pin_object [get_pins -quiet "[string map {\\ \\\\} $inst_name]/$pin"]
  if {$pin_object eq ""} { utl::error FLW 904 "eco paths: no pin $inst_name/$pin" }
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -through $pin_object -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      lappend slacks untimed
    } else {
      lappend slacks [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
    }
  }
  puts $report [format "%-32s %-4s %-20s %9s %9s" $inst_name $pin $net_name {*}$slacks]
}
close $report

foreach entry $through {
  lassign $entry inst_name pin net_name
  set pin_object [get_pins "[string map {\\ \\\\} $inst_name]/$pin"]
  foreach delay {max min} {
    report_checks -through $pin_object -path_delay $delay -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 3 >> $report_file
  }
}
utl::report "eco paths: [llength $through] pins reported in $report_file"
