# vfma_lane: one 64-bit lane, hardened and placed eight times
kind = "block"
kit = "asap7"

# ceiling: twice the lane's estimate of 27,000 cells
cells = 54000

# 3% per rail, shared: 1.0% inside the lane, 2.0% in the top's grid
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 1000 MHz grade: one third of the 3.0 GHz DDR5-6000 clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.032]

# outline at RTL freeze: 107.082 x 72.36 um, 3:2, from 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7749.0
