# the functional core period, 1000 MHz, which bounds the crossings in this mode too
set core_period 1000.0

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]
set_clock_uncertainty -setup 32 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 10 [get_clocks ctrl_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# accumulator SRAM, which has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# the chains shift in every cycle of this mode, and the tester drives both resets directly
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# boundary cells
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ctrl [at_mean_arrival ctrl_clk]

# tester on the core clock
set core_inputs [get_ports {op_valid op_lane_en op_opcode op_a op_b op_c res_stall scan_en core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {op_ready res_valid res_data res_flags scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# tester on the control clock
set ctrl_inputs [get_ports {ctl_req ctl_write ctl_addr ctl_wdata ctrl_rst_n scan_in[4]}]
set ctrl_outputs [get_ports {ctl_ack ctl_rdata scan_out[4]}]
set_input_delay {*}$ctrl -max 2000 $ctrl_inputs
set_input_delay {*}$ctrl -min 0 $ctrl_inputs
set_output_delay {*}$ctrl -max 2000 $ctrl_outputs
set_output_delay {*}$ctrl -min 0 $ctrl_outputs

# control request into the core
# The registered request enters a two-flop synchronizer, so its path from the control clock is bounded to one core
# period and has no hold check. The stage's scan input stays timed on its own clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_cells {u_control_registers.u_request_sync.stage1*}]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_cells {u_control_registers.u_request_sync.stage1*}]

# held command into the core
# Write flag, address and data stay still from the request until the acknowledge, and the core reads them at least
# two core cycles after the request reaches its synchronizer, so they are bounded to one core period and have no
# hold check.
set held_command [get_cells {u_control_port.request_write* u_control_port.request_address* u_control_port.request_data*}]
set_max_delay $core_period -ignore_clock_latency -from $held_command -to [get_clocks core_clk]
set_false_path -hold -from $held_command -to [get_clocks core_clk]

# acknowledge and busy level into the control port
# Both enter two-flop synchronizers, so their paths from the core clock are bounded to one core period and have no
# hold check. The stages' scan inputs stay timed on their own clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_control_port.u_ack_sync.stage1* u_control_port.u_busy_sync.stage1*}]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {u_control_port.u_ack_sync.stage1* u_control_port.u_busy_sync.stage1*}]

# core reset pin into the acknowledge synchronizer
# The raw pin clears the core's acknowledge as it leaves the control registers, and in this mode it passes the
# reset synchronizer. The acknowledge synchronizer takes it as the asynchronous input that it is, so the path from
# the tester's pin has no timing of its own.
set_false_path -from [get_ports core_rst_n] -to [get_cells {u_control_port.u_ack_sync.stage1*}]

# held read data into the control port
# The core holds the value until the synchronized acknowledge loads the port's read register, so the path is
# bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_control_registers.read_data*}] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_cells {u_control_registers.read_data*}] -to [get_clocks ctrl_clk]
