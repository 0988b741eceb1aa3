# vfma_cluster: spine, accumulator SRAMs and eight vfma_lane instances
kind = "block"
kit = "asap7"

# ceiling: twice the top's own estimate of 15,000 cells
cells = 30000

# 3% per rail, shared: 2.0% in the top's grid, 1.0% inside the lane
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the drop analysis counts 3 mW for each accumulator SRAM
[power]
macro_mw.fakeregfile_64x64 = 3.0

# 1000 MHz grade: one third of the 3.0 GHz DDR5-6000 clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = ["core_clk", "ctrl_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.032]

# the register file and writeback close at the same grade and keep their shares of the period,
# 480 and 430 ps of 1071.8 ps at 933 MHz; op_ready goes to the register file and res_stall comes from writeback
[[timing.port]]
name = ["op_ready"]
modes = ["func"]
output_ns = [0.0, 0.401]

[[timing.port]]
name = ["res_stall"]
modes = ["func"]
input_ns = [0.0, 0.448]

[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.448]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.401]

[[timing.port]]
name = ["ctl_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# one vector operation a cycle, in the sustained FP64 FMA run
[[goal]]
figure = "bench_ops_per_cycle"
min = 1.0

# 64 FP8 products a cycle, in the sustained FP8 dot-product run
[[goal]]
figure = "bench_fp8_products_per_cycle"
min = 64.0

# outline at RTL freeze: 457.002 x 191.16 um, eight lanes with 6.1 um channels around the spine
[[goal]]
figure = "die_area_um2"
max = 87361.0
