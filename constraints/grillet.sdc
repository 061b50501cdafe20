if {![info exists ::SIGNOFF_MODE]} {
    set ::SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
set mode $::SIGNOFF_MODE
if {$mode ni {func shift}} {
    error "SIGNOFF_MODE is '$mode', expected func or shift"
}

# clocks
# The functional core period comes from CORE_PERIOD, as a Tcl or an environment variable, so
# that every speed grade of the block reads this one file. It is 8.68 ns unless set.
if {![info exists ::CORE_PERIOD]} {
    set ::CORE_PERIOD [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 8.68}]
}
set func_core_period $::CORE_PERIOD
if {$mode eq "func"} {
    set core_period $func_core_period
    set reg_period 20.83
} else {
    set core_period 40.0
    set reg_period 40.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -setup 0.62 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_reg}]

# test controls
# test_mode changes only on entry to test and is held by case analysis in each
# mode. scan_en is held at 0 in func. In shift the tester switches it between
# shift and capture cycles, so it is an input with the scan port budget, timed to
# every scan enable and clock gate test enable.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets from the mean clock arrival
# The stream and register ports keep their budgets in shift mode, so that every port is timed
# in both modes.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge [at_mean_arrival clk_reg]

# sample stream
set sample_in [get_ports {smp_valid smp_data[*] smp_last}]
set_input_delay {*}$core_edge -max 3.5 $sample_in
set_input_delay {*}$core_edge -min 0.0 $sample_in
set_output_delay {*}$core_edge -max 3.5 [get_ports smp_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports smp_ready]

# report stream
set_input_delay {*}$core_edge -max 3.9 [get_ports rpt_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports rpt_ready]
set report_out [get_ports {rpt_valid rpt_data[*] rpt_first rpt_last}]
set_output_delay {*}$core_edge -max 3.9 $report_out
set_output_delay {*}$core_edge -min 0.0 $report_out

# register port
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_edge -max 10.4 $register_in
set_input_delay {*}$reg_edge -min 0.0 $register_in
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_edge -max 10.4 $register_out
set_output_delay {*}$reg_edge -min 0.0 $register_out

# scan chains
# Chain 7 runs on clk_reg and the others on clk_core. The scan ports carry nothing in func
# mode, where they take the sample stream's budget so that every port stays timed.
set scan_budget [expr {$mode eq "shift" ? 8.0 : 3.5}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $scan_budget $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max $scan_budget $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$reg_edge -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$reg_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_edge -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$reg_edge -min 0.0 [get_ports {scan_out[7]}]

# scan enable
# In shift both clock ports carry the tester clock, which also launches scan_en.
# It is given against clk_core, whose registers hold nearly every scan enable, and
# reaches the clk_reg flops of chain 7 as a path between the two clocks at the same
# period, which holds for ports that see the tester clock at the same time.
if {$mode eq "shift"} {
    set scan_enable [get_ports scan_en]
    set_input_delay {*}$core_edge -max 8.0 $scan_enable
    set_input_delay {*}$core_edge -min 0.0 $scan_enable
}

# asynchronous resets
# Both resets are asserted without a clock, so their paths get a bound on delay in place of
# a setup check and no hold check. The bound is one core period.
set async_resets [get_ports {rst_core_n rst_reg_n}]
set_max_delay $func_core_period -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# register port crossings
# The request level, the held access, the acknowledge level and the read data cross between
# clk_reg and clk_core under the four-phase handshake, which holds each of them stable until
# the other side has seen it through a synchronizer or acknowledged it. Each gets a bound of
# one core period in place of the timing of two unrelated clocks, and no hold check.
# In shift both ports carry the tester clock. The clk_core tree is about 2 ns longer than
# the clk_reg tree, so a capture edge reaches the clk_reg ends well before anything that the
# same edge launches in clk_core, and those two crossings keep their hold checks there. The
# other two can take the value launched at the capture edge, and test patterns treat their
# ends as unknown after a capture that pulses both clocks.

# the request level into its synchronizer
set request_level [get_cells {u_front.request*}]
set request_sync [get_cells {u_regs.u_request_sync.stage*}]
set_max_delay $func_core_period -ignore_clock_latency -from $request_level -to $request_sync
set_false_path -hold -from $request_level -to $request_sync

# the access, held while the request is up
set held_access [get_cells {u_front.hold_*}]
set_max_delay $func_core_period -ignore_clock_latency -from $held_access -to [get_clocks clk_core]
set_false_path -hold -from $held_access -to [get_clocks clk_core]

# the acknowledge level into its synchronizer
set acknowledge_level [get_cells {u_regs.acknowledge*}]
set acknowledge_sync [get_cells {u_front.u_acknowledge_sync.stage*}]
set_max_delay $func_core_period -ignore_clock_latency -from $acknowledge_level -to $acknowledge_sync
if {$mode eq "func"} {
    set_false_path -hold -from $acknowledge_level -to $acknowledge_sync
}

# The read data changes no later than one core cycle after the acknowledge rises, and
# then holds while the acknowledge is up. The port takes it two clk_reg cycles after
# the synchronizer first samples the acknowledge.
set read_data [get_cells {u_regs.read_data*}]
set_max_delay $func_core_period -ignore_clock_latency -from $read_data -to [get_clocks clk_reg]
if {$mode eq "func"} {
    set_false_path -hold -from $read_data -to [get_clocks clk_reg]
}
