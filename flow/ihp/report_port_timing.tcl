# the routed block's own port timing at one corner, from a fresh extraction, for the
# comparison with that corner's Liberty view
set corner $::env(VIEW_CORNER)

# libraries, as for the views
set view_corner $corner
source [file join [file dirname [info script]] corner_libraries.tcl]
read_db $::env(VIEW_ODB)

set parasitics_corner $corner
set parasitics_spef $::env(VIEW_SPEF)
source [file join [file dirname [info script]] corner_parasitics.tcl]
read_spef $parasitics_spef
file delete $parasitics_spef

# the view's constraints without their port budgets
# A Liberty arc counts from the clock edge at the clock port, so each port is timed here
# from or to that edge with no delay and no uncertainty. Everything else of the SDC holds.
set constraints [open $::env(VIEW_SDC)]
set kept [open $::env(VIEW_OUT).sdc w]
foreach line [split [read $constraints] "\n"] {
  if {![regexp {^\s*set_(input|output)_delay\s} $line]} { puts $kept $line }
}
close $constraints
close $kept
read_sdc $::env(VIEW_OUT).sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set clock_ports [get_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set inputs {}
foreach port [all_inputs] {
  if {$port ni $clock_ports} { lappend inputs $port }
}
set outputs [all_outputs]

# one pass a clock, so that every path starts and ends on the same clock
set report [open $::env(VIEW_OUT) w]
puts $report "corner $corner"
foreach clock [all_clocks] {
  puts $report "clock [get_full_name $clock] [get_property $clock period]"
}
foreach port $outputs {
  puts $report "load [get_full_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e12}]"
}
set previous {}
foreach clock [all_clocks] {
  if {$previous ne ""} {
    unset_input_delay -clock $previous $inputs
    unset_output_delay -clock $previous $outputs
  }
  set previous $clock
  set name [get_full_name $clock]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  foreach port [concat $inputs $outputs] {
    set port_name [get_full_name $port]
    foreach edge {rise fall} {
      if {$port in $inputs} {
        set ends [list -${edge}_through $port -to $clock]
      } else {
        set ends [list -${edge}_to $port]
      }
      foreach delay {max min} {
        puts $report "== $name $port_name $edge $delay"
        sta::with_output_to_variable text {
          report_checks -from $clock {*}$ends -path_delay $delay -digits 6 -format end
        }
        puts $report $text
      }
    }
  }
}
close $report
