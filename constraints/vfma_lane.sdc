# 1000 MHz, one third of the 3.0 GHz clock of DDR5-6000
set core_period 1000.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]

# boundary cells
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set spine [at_mean_arrival core_clk]

# operation from the column's feeder registers
set operation [get_ports {in_valid in_dot in_fp8 in_fmt_a in_fmt_b in_rm in_neg_prod in_neg_add in_half in_a in_b in_c}]
set_input_delay {*}$spine -max 270 $operation
set_input_delay {*}$spine -min 0 $operation

# addend selects, decoded from the feeder's code register
set selects [get_ports {in_loop_sel in_add_sel_lo in_add_sel_hi}]
set_input_delay {*}$spine -max 370 $selects
set_input_delay {*}$spine -min 0 $selects

# accumulator word through the spine's bypass, whose select register fans out to every bit
set_input_delay {*}$spine -max 610 [get_ports acc_word]
set_input_delay {*}$spine -min 0 [get_ports acc_word]

# column stall register
set_input_delay {*}$spine -max 380 [get_ports stall]
set_input_delay {*}$spine -min 0 [get_ports stall]

# synchronized core reset
set_input_delay {*}$spine -max 700 [get_ports rst_n]
set_input_delay {*}$spine -min 0 [get_ports rst_n]

# scan ports
set_input_delay {*}$spine -max 500 [get_ports {scan_en scan_in}]
set_input_delay {*}$spine -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$spine -max 600 [get_ports scan_out]
set_output_delay {*}$spine -min 0 [get_ports scan_out]

# spine's result register
# The result registers are clocked after the lane's own registers, so the result must be held past the edge.
set_output_delay {*}$spine -max 300 [get_ports out_*]
set_output_delay {*}$spine -min -110 [get_ports out_*]
