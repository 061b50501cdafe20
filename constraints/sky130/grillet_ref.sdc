# clocks
create_clock -name clk_core -period 13.02 [get_ports clk_core]
create_clock -name clk_reg -period 20.83 [get_ports clk_reg]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -setup 0.62 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_reg}]

# test controls
# The reference is built for functional mode only.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# derates
# The SRAM models are typical only, so their delays carry 10% where the cells carry 5%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/sky130_sram_*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# sample stream
set sample_in [get_ports {smp_valid smp_data[*] smp_last}]
set_input_delay -clock clk_core -max 3.5 $sample_in
set_input_delay -clock clk_core -min 0.0 $sample_in
set_output_delay -clock clk_core -max 3.5 [get_ports smp_ready]
set_output_delay -clock clk_core -min 0.0 [get_ports smp_ready]

# report stream
set_input_delay -clock clk_core -max 3.9 [get_ports rpt_ready]
set_input_delay -clock clk_core -min 0.0 [get_ports rpt_ready]
set report_out [get_ports {rpt_valid rpt_data[*] rpt_first rpt_last}]
set_output_delay -clock clk_core -max 3.9 $report_out
set_output_delay -clock clk_core -min 0.0 $report_out

# register port
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay -clock clk_reg -max 10.4 $register_in
set_input_delay -clock clk_reg -min 0.0 $register_in
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay -clock clk_reg -max 10.4 $register_out
set_output_delay -clock clk_reg -min 0.0 $register_out

# scan ports
# They carry nothing in functional mode and take the sample stream's budget.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk_core -max 3.5 $core_scan_in
set_input_delay -clock clk_core -min 0.0 $core_scan_in
set_output_delay -clock clk_core -max 3.5 $core_scan_out
set_output_delay -clock clk_core -min 0.0 $core_scan_out
set_input_delay -clock clk_reg -max 3.5 [get_ports {scan_in[7]}]
set_input_delay -clock clk_reg -min 0.0 [get_ports {scan_in[7]}]
set_output_delay -clock clk_reg -max 3.5 [get_ports {scan_out[7]}]
set_output_delay -clock clk_reg -min 0.0 [get_ports {scan_out[7]}]

# asynchronous resets
# Both resets are asserted without a clock, so their paths get a bound on delay of one core
# period in place of a setup check, and no hold check.
set async_resets [get_ports {rst_core_n rst_reg_n}]
set_max_delay 13.02 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# register port crossings
# The request level, the held access, the acknowledge level and the read data cross between
# clk_reg and clk_core under the four-phase handshake, which holds each of them stable until
# the other side has seen it through a synchronizer or acknowledged it. Each gets a bound of
# one core period in place of the timing of two unrelated clocks, and no hold check.

# the request level into its synchronizer
set request_level [get_cells {u_front.request*}]
set request_sync [get_cells {u_regs.u_request_sync.stage*}]
set_max_delay 13.02 -ignore_clock_latency -from $request_level -to $request_sync
set_false_path -hold -from $request_level -to $request_sync

# the access, held while the request is up
set held_access [get_cells {u_front.hold_*}]
set_max_delay 13.02 -ignore_clock_latency -from $held_access -to [get_clocks clk_core]
set_false_path -hold -from $held_access -to [get_clocks clk_core]

# the acknowledge level into its synchronizer
set acknowledge_level [get_cells {u_regs.acknowledge*}]
set acknowledge_sync [get_cells {u_front.u_acknowledge_sync.stage*}]
set_max_delay 13.02 -ignore_clock_latency -from $acknowledge_level -to $acknowledge_sync
set_false_path -hold -from $acknowledge_level -to $acknowledge_sync

# The read data changes no later than one core cycle after the acknowledge rises, and
# then holds while the acknowledge is up. The port takes it two clk_reg cycles after
# the synchronizer first samples the acknowledge.
set read_data [get_cells {u_regs.read_data*}]
set_max_delay 13.02 -ignore_clock_latency -from $read_data -to [get_clocks clk_reg]
set_false_path -hold -from $read_data -to [get_clocks clk_reg]
