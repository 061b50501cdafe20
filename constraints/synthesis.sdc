# synthesis view of the resets and test inputs
# Synthesis leaves the enable of a register ungated where that register's reset is untimed or
# under a path exception, and every reset here passes the test_mode bypass and a delay limit.
# For synthesis alone the resets and test inputs are therefore timed as inputs of their clocks,
# so that the register banks behind reset registers get clock gates. Layout and sign-off read
# the mode constraints without this file.
unset_path_exceptions -from [get_ports {rst_core_n rst_reg_n}]
set_input_delay -clock clk_core -max 0.0 [get_ports {rst_core_n scan_en test_mode}]
set_input_delay -clock clk_reg -max 0.0 [get_ports rst_reg_n]
