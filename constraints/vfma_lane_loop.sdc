# The loop alone, against the core period less the setup uncertainty of 32 ps and about 38 ps of wire that placement
# adds, about 930 ps at SS in all.
set core_period 1000.0
set placement_wire 38

# rank L5's and rank L6's gated clocks, both from core_clk
create_clock -name clk_l6 -period $core_period [get_ports clk_l6]
create_clock -name clk_l5 -period $core_period [get_ports clk_l5]
set_clock_uncertainty -setup [expr {32 + $placement_wire}] [get_clocks {clk_l5 clk_l6}]
set_clock_uncertainty -hold 10 [get_clocks {clk_l5 clk_l6}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# registers of ranks L4 to L6 outside the loop, at a flop's clock-to-output with 50 um of wire
# The stage-4 set-up (stage4_*) is logic, not a register. Its paths into the loop's L5 registers are timed in the
# lane's synthesis.
set_input_delay -clock clk_l6 -max 90 [all_inputs -no_clocks]
set_input_delay -clock clk_l6 -min 0 [all_inputs -no_clocks]

# rank L6, read by the round stage
set_output_delay -clock clk_l6 -max 0 [all_outputs]
set_output_delay -clock clk_l6 -min 0 [all_outputs]
