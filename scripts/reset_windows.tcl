# Windows after a port clock edge in which a reset release ends at the second edge after it,
# from the extracted layout at one corner. RESET_DEF, RESET_SPEF, RESET_CORNER (slow or fast),
# and RESET_LIBERTY in place of the corner's standard-cell Liberty.
foreach variable {RESET_DEF RESET_SPEF RESET_CORNER} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "reset_windows: FAIL $variable is not set"
    exit 1
  }
}
set corner $::env(RESET_CORNER)
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_liberty [expr {[info exists ::env(RESET_LIBERTY)] ? $::env(RESET_LIBERTY) : "$platform/lib/sg13g2_stdcell_$cell_corner.lib"}]
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(RESET_DEF)
read_spef $::env(RESET_SPEF)
read_sdc constraints/grillet.sdc
set_propagated_clock [all_clocks]

# clock arrival at a register's clock pin, read off the expanded report of a path from it
proc clock_arrival {from_pin to_pin delay} {
  sta::redirect_string_begin
  report_checks -from $from_pin -to $to_pin -path_delay $delay -format full_clock_expanded -digits 3
  set report [sta::redirect_string_end]
  set name [string map {$ \\$} [get_full_name $from_pin]]
  if {![regexp -line "^\\s*\\S+\\s+(\\S+)\\s+\\S\\s+$name " $report -> arrival]} {
    puts "reset_windows: FAIL no clock arrival at [get_full_name $from_pin] in the report"
    exit 1
  }
  return $arrival
}

# recovery (max) or removal (min) time of a rising reset pin, with the release arrival
proc reset_check {pin delay role} {
  set end [lindex [find_timing_paths -rise_to $pin -path_delay $delay] 0]
  if {$end eq "" || [$end check_role] ne $role} {
    puts "reset_windows: FAIL no $role arc at [get_full_name $pin] ([get_property [get_cells -of_objects $pin] ref_name])"
    incr ::failed
    return {}
  }
  return [list [sta::time_sta_ui [$end margin]] [sta::time_sta_ui [$end data_arrival_time]]]
}

set failed 0
# the synchronizer's flop of a stage, among the cells named after it such as its tie cells
proc stage_flop {pattern} {
  set flops {}
  foreach cell [get_cells $pattern] {
    if {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name==RESET_B"]]} {
      lappend flops $cell
    }
  }
  if {[llength $flops] != 1} {
    puts "reset_windows: FAIL [llength $flops] flops with a reset pin match $pattern"
    exit 1
  }
  return [lindex $flops 0]
}

foreach {sync port clock} {u_core_reset rst_core_n clk_core u_reg_reset rst_reg_n clk_reg} {
  set stage [stage_flop "${sync}.stage*"]
  set clock_pin [get_pins -of_objects $stage -filter "lib_pin_name==CLK"]
  set reset_pin [get_pins -of_objects $stage -filter "lib_pin_name==RESET_B"]
  set next_pin [get_pins -of_objects [stage_flop "${sync}.released*"] -filter "lib_pin_name==D"]
  set period [get_property [get_clocks $clock] period]
  set latest [clock_arrival $clock_pin $next_pin max]
  set earliest [clock_arrival $clock_pin $next_pin min]

  # The reset paths have no hold check, so a zero minimum delay brings up the removal check.
  unset_path_exceptions -hold -from [get_ports $port]
  set_min_delay 0 -from [get_ports $port] -to $reset_pin
  set recovery [reset_check $reset_pin max recovery]
  set removal [reset_check $reset_pin min removal]
  if {$recovery eq "" || $removal eq ""} continue
  lassign $recovery recovery_time late_release
  lassign $removal removal_time early_release
  puts [format "RESET %s %s: %s (%s) recovery %.3f ns, removal %.3f ns, slews %.3f ns at RESET_B and %.3f ns at CLK" \
    $corner $port [get_full_name $stage] [get_property $stage ref_name] $recovery_time $removal_time \
    [get_property $reset_pin slew_max_rise] [get_property $clock_pin slew_max_rise]]

  set after [expr {$latest + $removal_time - $early_release}]
  set before [expr {$period + $earliest - $recovery_time - $late_release}]
  puts [format "RESET %s %s: clock at the first stage %.3f to %.3f ns, release %.3f to %.3f ns, window %.2f to %.2f ns after a port edge" \
    $corner $port $earliest $latest $early_release $late_release $after $before]
}
exit [expr {$failed > 0}]
