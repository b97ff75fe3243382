# Constraints shared by the functional and shift modes

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup $register_setup_uncertainty [get_clocks reg_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks reg_clk]

# Test controls
# Hold test_mode at the mode's value: 0 keeps the clock gates and reset
# synchronizers functional, 1 opens every gate and bypasses the synchronizers.
set_case_analysis $test_mode_value [get_ports test_mode]
# Hold scan_en at the mode's value so that each mode times only its own flop input.
set_case_analysis $scan_en_value [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk reg_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]
set core_test_budget [expr {0.5 * $core_period}]
set register_test_budget [expr {0.5 * $register_period}]

# Pixel stream
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_sol pix_sof}]
set_input_delay {*}$core_clock -min 0.0 $pixel_inputs
set_input_delay {*}$core_clock -max $pixel_budget $pixel_inputs
set_output_delay {*}$core_clock -min 0.0 [get_ports pix_ready]
set_output_delay {*}$core_clock -max $pixel_budget [get_ports pix_ready]

# CAD stream
set cad_inputs [get_ports {cad_valid cad_data[*] cad_last}]
set_input_delay {*}$core_clock -min 0.0 $cad_inputs
set_input_delay {*}$core_clock -max $cad_budget $cad_inputs
set_output_delay {*}$core_clock -min 0.0 [get_ports cad_ready]
set_output_delay {*}$core_clock -max $cad_budget [get_ports cad_ready]

# Results
set result_outputs [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports res_ready]
set_input_delay {*}$core_clock -max $result_budget [get_ports res_ready]
set_output_delay {*}$core_clock -min 0.0 $result_outputs
set_output_delay {*}$core_clock -max $result_budget $result_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_input_delay {*}$register_clock -max $register_budget $register_inputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs
set_output_delay {*}$register_clock -max $register_budget $register_outputs

# Test controls and scan chains 0 to 6 on the core clock
set core_scan_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_input_delay {*}$core_clock -max $core_test_budget $core_scan_inputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_output_delay {*}$core_clock -max $core_test_budget $core_scan_outputs

# Scan chain 7 on the register clock
set_input_delay {*}$register_clock -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$register_clock -max $register_test_budget [get_ports {scan_in[7]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register_clock -max $register_test_budget [get_ports {scan_out[7]}]

# Asynchronous resets

# One bound serves every crossing and asynchronous input: a core clock period.
set crossing_bound 8.333

# Each reset is asserted asynchronously and released through its own
# reset_sync (bypassed under test_mode), so the ports get a bound in place of
# a clocked budget, and no removal check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register bridge crossings

# The request level and the host reset flag cross from reg_clk into the
# first stage of their two-flop synchronizers on clk.
set core_side_syncs [get_pins {u_bridge.u_request_sync.stages[0]*/D u_bridge.u_host_reset_flag.stages[0]*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $core_side_syncs
set_false_path -hold -to $core_side_syncs

# The acknowledge level and the core reset flag cross from clk into the
# first stage of their synchronizers on reg_clk.
set host_side_syncs [get_pins {u_bridge.u_ack_sync.stages[0]*/D u_bridge.u_core_reset_flag.stages[0]*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $host_side_syncs
set_false_path -hold -to $host_side_syncs

# The held access (write enable, address, data) is loaded on reg_clk with the
# request level and stays still until the acknowledge is seen, so the core
# reads it only after the request has passed its synchronizer.
set held_access [get_cells {u_bridge.hold_we* u_bridge.hold_addr[*]* u_bridge.hold_wdata[*]*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_access -to [get_clocks clk]
set_false_path -hold -from $held_access -to [get_clocks clk]

# The read data is held on clk from the access until the next request, and
# reg_clk loads it only after the acknowledge has passed its synchronizer.
set held_read_data [get_cells {u_bridge.read_data[*]*}]
set host_read_data [get_cells {u_bridge.reg_rdata[*]*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_read_data -to $host_read_data
set_false_path -hold -from $held_read_data -to $host_read_data

# Memory BIST

# The march reads each macro at most every other cycle and enables the
# wrapper's read check register two edges after the read, so the paths from
# the macro outputs to those registers have two cycles. The march's
# read_spacing assertion fails any run in which two reads are back to back.
set macro_outputs [get_pins {*.u_macro/A_DOUT[*]}]
set march_checks [get_cells {*.bist_ones* *.bist_zeros*}]
set_multicycle_path 2 -setup -through $macro_outputs -to $march_checks
set_multicycle_path 1 -hold -through $macro_outputs -to $march_checks
