include = "signoff/vfma_cluster.limits.toml"
name = "vfma_cluster_eco"
design = "designs/vfma_cluster_eco.json"
patience = 4

# release 1.3: the patched RTL, synthesized whole, and the routed top of release 1.2 changed in metal only
[files]
synth = "build/vfma_cluster_eco/synth/vfma_cluster.v"
def = "build/vfma_cluster_eco/final/vfma_cluster.def"
gds = "build/vfma_cluster_eco/final/vfma_cluster.gds"

# Every cell of release 1.2 keeps its master, place and orientation, and the wires and vias from V4 up stay as they
# were. The freeze register is a spare flop that joins the access clock's leaf, so that the tree gains one sink.
[frozen]
start = "build/vfma_cluster/final/vfma_cluster.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_control0_flop_1"]
reason = "the COUNT_FREEZE register of release 1.3 is the spare flop of the control registers' group, clocked from the leaf of the access clock that the lane disables use"

# a metal-only change: no cell added, removed, moved or resized, and a few dozen nets rewired
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# the patched bench on wrong copies of the freeze, planted in the patched copy of the RTL
[[fault]]
name = "freeze_late"
build = "make eco-src && patch -s -p1 -d build/vfma_cluster_eco/src < tests/faults/freeze_late.diff"
fails = "bench"

[[fault]]
name = "release_1_2_registers"
build = "make eco-src && patch -R -s -p1 -d build/vfma_cluster_eco/src < eco/rtl.patch"
fails = "bench"

[[mode]]
name = "func"
sdc = ["constraints/vfma_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfma_cluster_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "vfma_lane"
lef = "build/vfma_lane/views/vfma_lane.lef"
gds = "build/vfma_lane/final/vfma_lane.gds"
lib = { slow = "build/vfma_lane/views/vfma_lane_SS.lib", typical = "build/vfma_lane/views/vfma_lane_TT.lib", fast = "build/vfma_lane/views/vfma_lane_FF.lib" }

# the top's own placed cells: at most 25,500, with the 160 spare cells on top
[[goal]]
figure = "placed_cells"
max = 25660

# budgets that the locked limits leave open, given in the specification's interface section
[[timing.port]]
name = ["op_ready"]
modes = ["func"]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["res_stall"]
modes = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, which also rewires the lanes' scan inputs; those carry data only while scan_en is high"

# resets

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "outside pins, released through the two-flop reset synchronizers of their own domains"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "test_mode passes the raw pins to every reset, so that the tester drives them"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held in every mode: low in the functional mode and high in every test mode"

# control port

[[crossing]]
scheme = "synchroniser"
from = ["u_control_port.request"]
to = ["u_control_registers.u_request_sync.stage1"]
reason = "registered control request into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_registers.ack"]
to = ["u_control_port.u_ack_sync.stage1"]
reason = "core acknowledge back into the control domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_registers.busy"]
to = ["u_control_port.u_busy_sync.stage1"]
reason = "core busy level, which keeps an access that is not yet acknowledged from completing while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_control_port.request_write", "u_control_port.request_address", "u_control_port.request_data"]
gated_by = ["u_control_registers.u_request_sync.stage2"]
reason = "held command, which the core reads once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_control_registers.read_data"]
gated_by = ["u_control_port.u_ack_sync.stage2", "u_control_port.u_busy_sync.stage2"]
reason = "held read value, which the port loads once the synchronized acknowledge has risen"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# bump feed points on M9, written by the grid stage (flow/cluster/pdn.tcl), which stops when this copy differs
sources.VDD = [
    ["M9", 21.980, 10.380], ["M9", 21.980, 13.230], ["M9", 21.980, 16.080],
    ["M9", 16.580, 10.380], ["M9", 16.580, 13.230], ["M9", 16.580, 16.080],
    ["M9", 11.180, 10.380], ["M9", 11.180, 13.230], ["M9", 11.180, 16.080],
    ["M9", 70.580, 10.380], ["M9", 70.580, 13.230], ["M9", 70.580, 16.080],
    ["M9", 65.180, 10.380], ["M9", 65.180, 13.230], ["M9", 65.180, 16.080],
    ["M9", 59.780, 10.380], ["M9", 59.780, 13.230], ["M9", 59.780, 16.080],
    ["M9", 119.180, 10.380], ["M9", 119.180, 13.230], ["M9", 119.180, 16.080],
    ["M9", 113.780, 10.380], ["M9", 113.780, 13.230], ["M9", 113.780, 16.080],
    ["M9", 108.380, 10.380], ["M9", 108.380, 13.230], ["M9", 108.380, 16.080],
    ["M9", 173.180, 10.380], ["M9", 173.180, 13.230], ["M9", 173.180, 16.080],
    ["M9", 167.780, 10.380], ["M9", 167.780, 13.230], ["M9", 167.780, 16.080],
    ["M9", 162.380, 10.380], ["M9", 162.380, 13.230], ["M9", 162.380, 16.080],
    ["M9", 221.780, 10.380], ["M9", 221.780, 13.230], ["M9", 221.780, 16.080],
    ["M9", 216.380, 10.380], ["M9", 216.380, 13.230], ["M9", 216.380, 16.080],
    ["M9", 210.980, 10.380], ["M9", 210.980, 13.230], ["M9", 210.980, 16.080],
    ["M9", 270.380, 10.380], ["M9", 270.380, 13.230], ["M9", 270.380, 16.080],
    ["M9", 264.980, 10.380], ["M9", 264.980, 13.230], ["M9", 264.980, 16.080],
    ["M9", 259.580, 10.380], ["M9", 259.580, 13.230], ["M9", 259.580, 16.080],
    ["M9", 318.980, 10.380], ["M9", 318.980, 13.230], ["M9", 318.980, 16.080],
    ["M9", 313.580, 10.380], ["M9", 313.580, 13.230], ["M9", 313.580, 16.080],
    ["M9", 308.180, 10.380], ["M9", 308.180, 13.230], ["M9", 308.180, 16.080],
    ["M9", 372.980, 10.380], ["M9", 372.980, 13.230], ["M9", 372.980, 16.080],
    ["M9", 367.580, 10.380], ["M9", 367.580, 13.230], ["M9", 367.580, 16.080],
    ["M9", 362.180, 10.380], ["M9", 362.180, 13.230], ["M9", 362.180, 16.080],
    ["M9", 421.580, 10.380], ["M9", 421.580, 13.230], ["M9", 421.580, 16.080],
    ["M9", 416.180, 10.380], ["M9", 416.180, 13.230], ["M9", 416.180, 16.080],
    ["M9", 410.780, 10.380], ["M9", 410.780, 13.230], ["M9", 410.780, 16.080],
    ["M9", 48.980, 25.080], ["M9", 48.980, 33.080], ["M9", 48.980, 41.080],
    ["M9", 43.580, 25.080], ["M9", 43.580, 33.080], ["M9", 43.580, 41.080],
    ["M9", 38.180, 25.080], ["M9", 38.180, 33.080], ["M9", 38.180, 41.080],
    ["M9", 97.580, 25.080], ["M9", 97.580, 33.080], ["M9", 97.580, 41.080],
    ["M9", 92.180, 25.080], ["M9", 92.180, 33.080], ["M9", 92.180, 41.080],
    ["M9", 86.780, 25.080], ["M9", 86.780, 33.080], ["M9", 86.780, 41.080],
    ["M9", 146.180, 25.080], ["M9", 146.180, 33.080], ["M9", 146.180, 41.080],
    ["M9", 140.780, 25.080], ["M9", 140.780, 33.080], ["M9", 140.780, 41.080],
    ["M9", 135.380, 25.080], ["M9", 135.380, 33.080], ["M9", 135.380, 41.080],
    ["M9", 194.780, 25.080], ["M9", 194.780, 33.080], ["M9", 194.780, 41.080],
    ["M9", 189.380, 25.080], ["M9", 189.380, 33.080], ["M9", 189.380, 41.080],
    ["M9", 183.980, 25.080], ["M9", 183.980, 33.080], ["M9", 183.980, 41.080],
    ["M9", 248.780, 25.080], ["M9", 248.780, 33.080], ["M9", 248.780, 41.080],
    ["M9", 243.380, 25.080], ["M9", 243.380, 33.080], ["M9", 243.380, 41.080],
    ["M9", 237.980, 25.080], ["M9", 237.980, 33.080], ["M9", 237.980, 41.080],
    ["M9", 297.380, 25.080], ["M9", 297.380, 33.080], ["M9", 297.380, 41.080],
    ["M9", 291.980, 25.080], ["M9", 291.980, 33.080], ["M9", 291.980, 41.080],
    ["M9", 286.580, 25.080], ["M9", 286.580, 33.080], ["M9", 286.580, 41.080],
    ["M9", 345.980, 25.080], ["M9", 345.980, 33.080], ["M9", 345.980, 41.080],
    ["M9", 340.580, 25.080], ["M9", 340.580, 33.080], ["M9", 340.580, 41.080],
    ["M9", 335.180, 25.080], ["M9", 335.180, 33.080], ["M9", 335.180, 41.080],
    ["M9", 394.580, 25.080], ["M9", 394.580, 33.080], ["M9", 394.580, 41.080],
    ["M9", 389.180, 25.080], ["M9", 389.180, 33.080], ["M9", 389.180, 41.080],
    ["M9", 383.780, 25.080], ["M9", 383.780, 33.080], ["M9", 383.780, 41.080],
    ["M9", 448.580, 25.080], ["M9", 448.580, 33.080], ["M9", 448.580, 41.080],
    ["M9", 443.180, 25.080], ["M9", 443.180, 33.080], ["M9", 443.180, 41.080],
    ["M9", 437.780, 25.080], ["M9", 437.780, 33.080], ["M9", 437.780, 41.080],
    ["M9", 21.980, 50.080], ["M9", 21.980, 58.080], ["M9", 21.980, 66.080],
    ["M9", 16.580, 50.080], ["M9", 16.580, 58.080], ["M9", 16.580, 66.080],
    ["M9", 11.180, 50.080], ["M9", 11.180, 58.080], ["M9", 11.180, 66.080],
    ["M9", 70.580, 50.080], ["M9", 70.580, 58.080], ["M9", 70.580, 66.080],
    ["M9", 65.180, 50.080], ["M9", 65.180, 58.080], ["M9", 65.180, 66.080],
    ["M9", 59.780, 50.080], ["M9", 59.780, 58.080], ["M9", 59.780, 66.080],
    ["M9", 119.180, 50.080], ["M9", 119.180, 58.080], ["M9", 119.180, 66.080],
    ["M9", 113.780, 50.080], ["M9", 113.780, 58.080], ["M9", 113.780, 66.080],
    ["M9", 108.380, 50.080], ["M9", 108.380, 58.080], ["M9", 108.380, 66.080],
    ["M9", 173.180, 50.080], ["M9", 173.180, 58.080], ["M9", 173.180, 66.080],
    ["M9", 167.780, 50.080], ["M9", 167.780, 58.080], ["M9", 167.780, 66.080],
    ["M9", 162.380, 50.080], ["M9", 162.380, 58.080], ["M9", 162.380, 66.080],
    ["M9", 221.780, 50.080], ["M9", 221.780, 58.080], ["M9", 221.780, 66.080],
    ["M9", 216.380, 50.080], ["M9", 216.380, 58.080], ["M9", 216.380, 66.080],
    ["M9", 210.980, 50.080], ["M9", 210.980, 58.080], ["M9", 210.980, 66.080],
    ["M9", 270.380, 50.080], ["M9", 270.380, 58.080], ["M9", 270.380, 66.080],
    ["M9", 264.980, 50.080], ["M9", 264.980, 58.080], ["M9", 264.980, 66.080],
    ["M9", 259.580, 50.080], ["M9", 259.580, 58.080], ["M9", 259.580, 66.080],
    ["M9", 318.980, 50.080], ["M9", 318.980, 58.080], ["M9", 318.980, 66.080],
    ["M9", 313.580, 50.080], ["M9", 313.580, 58.080], ["M9", 313.580, 66.080],
    ["M9", 308.180, 50.080], ["M9", 308.180, 58.080], ["M9", 308.180, 66.080],
    ["M9", 372.980, 50.080], ["M9", 372.980, 58.080], ["M9", 372.980, 66.080],
    ["M9", 367.580, 50.080], ["M9", 367.580, 58.080], ["M9", 367.580, 66.080],
    ["M9", 362.180, 50.080], ["M9", 362.180, 58.080], ["M9", 362.180, 66.080],
    ["M9", 421.580, 50.080], ["M9", 421.580, 58.080], ["M9", 421.580, 66.080],
    ["M9", 416.180, 50.080], ["M9", 416.180, 58.080], ["M9", 416.180, 66.080],
    ["M9", 410.780, 50.080], ["M9", 410.780, 58.080], ["M9", 410.780, 66.080],
    ["M9", 48.980, 75.080], ["M9", 48.980, 83.080], ["M9", 48.980, 91.080],
    ["M9", 43.580, 75.080], ["M9", 43.580, 83.080], ["M9", 43.580, 91.080],
    ["M9", 38.180, 75.080], ["M9", 38.180, 83.080], ["M9", 38.180, 91.080],
    ["M9", 97.580, 75.080], ["M9", 97.580, 83.080], ["M9", 97.580, 91.080],
    ["M9", 92.180, 75.080], ["M9", 92.180, 83.080], ["M9", 92.180, 91.080],
    ["M9", 86.780, 75.080], ["M9", 86.780, 83.080], ["M9", 86.780, 91.080],
    ["M9", 146.180, 75.080], ["M9", 146.180, 83.080], ["M9", 146.180, 91.080],
    ["M9", 140.780, 75.080], ["M9", 140.780, 83.080], ["M9", 140.780, 91.080],
    ["M9", 135.380, 75.080], ["M9", 135.380, 83.080], ["M9", 135.380, 91.080],
    ["M9", 194.780, 75.080], ["M9", 194.780, 83.080], ["M9", 194.780, 91.080],
    ["M9", 189.380, 75.080], ["M9", 189.380, 83.080], ["M9", 189.380, 91.080],
    ["M9", 183.980, 75.080], ["M9", 183.980, 83.080], ["M9", 183.980, 91.080],
    ["M9", 248.780, 75.080], ["M9", 248.780, 83.080], ["M9", 248.780, 91.080],
    ["M9", 243.380, 75.080], ["M9", 243.380, 83.080], ["M9", 243.380, 91.080],
    ["M9", 237.980, 75.080], ["M9", 237.980, 83.080], ["M9", 237.980, 91.080],
    ["M9", 297.380, 75.080], ["M9", 297.380, 83.080], ["M9", 297.380, 91.080],
    ["M9", 291.980, 75.080], ["M9", 291.980, 83.080], ["M9", 291.980, 91.080],
    ["M9", 286.580, 75.080], ["M9", 286.580, 83.080], ["M9", 286.580, 91.080],
    ["M9", 345.980, 75.080], ["M9", 345.980, 83.080], ["M9", 345.980, 91.080],
    ["M9", 340.580, 75.080], ["M9", 340.580, 83.080], ["M9", 340.580, 91.080],
    ["M9", 335.180, 75.080], ["M9", 335.180, 83.080], ["M9", 335.180, 91.080],
    ["M9", 394.580, 75.080], ["M9", 394.580, 83.080], ["M9", 394.580, 91.080],
    ["M9", 389.180, 75.080], ["M9", 389.180, 83.080], ["M9", 389.180, 91.080],
    ["M9", 383.780, 75.080], ["M9", 383.780, 83.080], ["M9", 383.780, 91.080],
    ["M9", 448.580, 75.080], ["M9", 448.580, 83.080], ["M9", 448.580, 91.080],
    ["M9", 443.180, 75.080], ["M9", 443.180, 83.080], ["M9", 443.180, 91.080],
    ["M9", 437.780, 75.080], ["M9", 437.780, 83.080], ["M9", 437.780, 91.080],
    ["M9", 21.980, 100.080], ["M9", 21.980, 108.080], ["M9", 21.980, 116.080],
    ["M9", 16.580, 100.080], ["M9", 16.580, 108.080], ["M9", 16.580, 116.080],
    ["M9", 11.180, 100.080], ["M9", 11.180, 108.080], ["M9", 11.180, 116.080],
    ["M9", 70.580, 100.080], ["M9", 70.580, 108.080], ["M9", 70.580, 116.080],
    ["M9", 65.180, 100.080], ["M9", 65.180, 108.080], ["M9", 65.180, 116.080],
    ["M9", 59.780, 100.080], ["M9", 59.780, 108.080], ["M9", 59.780, 116.080],
    ["M9", 119.180, 100.080], ["M9", 119.180, 108.080], ["M9", 119.180, 116.080],
    ["M9", 113.780, 100.080], ["M9", 113.780, 108.080], ["M9", 113.780, 116.080],
    ["M9", 108.380, 100.080], ["M9", 108.380, 108.080], ["M9", 108.380, 116.080],
    ["M9", 173.180, 100.080], ["M9", 173.180, 108.080], ["M9", 173.180, 116.080],
    ["M9", 167.780, 100.080], ["M9", 167.780, 108.080], ["M9", 167.780, 116.080],
    ["M9", 162.380, 100.080], ["M9", 162.380, 108.080], ["M9", 162.380, 116.080],
    ["M9", 221.780, 100.080], ["M9", 221.780, 108.080], ["M9", 221.780, 116.080],
    ["M9", 216.380, 100.080], ["M9", 216.380, 108.080], ["M9", 216.380, 116.080],
    ["M9", 210.980, 100.080], ["M9", 210.980, 108.080], ["M9", 210.980, 116.080],
    ["M9", 270.380, 100.080], ["M9", 270.380, 108.080], ["M9", 270.380, 116.080],
    ["M9", 264.980, 100.080], ["M9", 264.980, 108.080], ["M9", 264.980, 116.080],
    ["M9", 259.580, 100.080], ["M9", 259.580, 108.080], ["M9", 259.580, 116.080],
    ["M9", 318.980, 100.080], ["M9", 318.980, 108.080], ["M9", 318.980, 116.080],
    ["M9", 313.580, 100.080], ["M9", 313.580, 108.080], ["M9", 313.580, 116.080],
    ["M9", 308.180, 100.080], ["M9", 308.180, 108.080], ["M9", 308.180, 116.080],
    ["M9", 372.980, 100.080], ["M9", 372.980, 108.080], ["M9", 372.980, 116.080],
    ["M9", 367.580, 100.080], ["M9", 367.580, 108.080], ["M9", 367.580, 116.080],
    ["M9", 362.180, 100.080], ["M9", 362.180, 108.080], ["M9", 362.180, 116.080],
    ["M9", 421.580, 100.080], ["M9", 421.580, 108.080], ["M9", 421.580, 116.080],
    ["M9", 416.180, 100.080], ["M9", 416.180, 108.080], ["M9", 416.180, 116.080],
    ["M9", 410.780, 100.080], ["M9", 410.780, 108.080], ["M9", 410.780, 116.080],
    ["M9", 48.980, 125.080], ["M9", 48.980, 133.080], ["M9", 48.980, 141.080],
    ["M9", 43.580, 125.080], ["M9", 43.580, 133.080], ["M9", 43.580, 141.080],
    ["M9", 38.180, 125.080], ["M9", 38.180, 133.080], ["M9", 38.180, 141.080],
    ["M9", 97.580, 125.080], ["M9", 97.580, 133.080], ["M9", 97.580, 141.080],
    ["M9", 92.180, 125.080], ["M9", 92.180, 133.080], ["M9", 92.180, 141.080],
    ["M9", 86.780, 125.080], ["M9", 86.780, 133.080], ["M9", 86.780, 141.080],
    ["M9", 146.180, 125.080], ["M9", 146.180, 133.080], ["M9", 146.180, 141.080],
    ["M9", 140.780, 125.080], ["M9", 140.780, 133.080], ["M9", 140.780, 141.080],
    ["M9", 135.380, 125.080], ["M9", 135.380, 133.080], ["M9", 135.380, 141.080],
    ["M9", 194.780, 125.080], ["M9", 194.780, 133.080], ["M9", 194.780, 141.080],
    ["M9", 189.380, 125.080], ["M9", 189.380, 133.080], ["M9", 189.380, 141.080],
    ["M9", 183.980, 125.080], ["M9", 183.980, 133.080], ["M9", 183.980, 141.080],
    ["M9", 248.780, 125.080], ["M9", 248.780, 133.080], ["M9", 248.780, 141.080],
    ["M9", 243.380, 125.080], ["M9", 243.380, 133.080], ["M9", 243.380, 141.080],
    ["M9", 237.980, 125.080], ["M9", 237.980, 133.080], ["M9", 237.980, 141.080],
    ["M9", 297.380, 125.080], ["M9", 297.380, 133.080], ["M9", 297.380, 141.080],
    ["M9", 291.980, 125.080], ["M9", 291.980, 133.080], ["M9", 291.980, 141.080],
    ["M9", 286.580, 125.080], ["M9", 286.580, 133.080], ["M9", 286.580, 141.080],
    ["M9", 345.980, 125.080], ["M9", 345.980, 133.080], ["M9", 345.980, 141.080],
    ["M9", 340.580, 125.080], ["M9", 340.580, 133.080], ["M9", 340.580, 141.080],
    ["M9", 335.180, 125.080], ["M9", 335.180, 133.080], ["M9", 335.180, 141.080],
    ["M9", 394.580, 125.080], ["M9", 394.580, 133.080], ["M9", 394.580, 141.080],
    ["M9", 389.180, 125.080], ["M9", 389.180, 133.080], ["M9", 389.180, 141.080],
    ["M9", 383.780, 125.080], ["M9", 383.780, 133.080], ["M9", 383.780, 141.080],
    ["M9", 448.580, 125.080], ["M9", 448.580, 133.080], ["M9", 448.580, 141.080],
    ["M9", 443.180, 125.080], ["M9", 443.180, 133.080], ["M9", 443.180, 141.080],
    ["M9", 437.780, 125.080], ["M9", 437.780, 133.080], ["M9", 437.780, 141.080],
    ["M9", 21.980, 150.080], ["M9", 21.980, 158.080], ["M9", 21.980, 166.080],
    ["M9", 16.580, 150.080], ["M9", 16.580, 158.080], ["M9", 16.580, 166.080],
    ["M9", 11.180, 150.080], ["M9", 11.180, 158.080], ["M9", 11.180, 166.080],
    ["M9", 70.580, 150.080], ["M9", 70.580, 158.080], ["M9", 70.580, 166.080],
    ["M9", 65.180, 150.080], ["M9", 65.180, 158.080], ["M9", 65.180, 166.080],
    ["M9", 59.780, 150.080], ["M9", 59.780, 158.080], ["M9", 59.780, 166.080],
    ["M9", 119.180, 150.080], ["M9", 119.180, 158.080], ["M9", 119.180, 166.080],
    ["M9", 113.780, 150.080], ["M9", 113.780, 158.080], ["M9", 113.780, 166.080],
    ["M9", 108.380, 150.080], ["M9", 108.380, 158.080], ["M9", 108.380, 166.080],
    ["M9", 173.180, 150.080], ["M9", 173.180, 158.080], ["M9", 173.180, 166.080],
    ["M9", 167.780, 150.080], ["M9", 167.780, 158.080], ["M9", 167.780, 166.080],
    ["M9", 162.380, 150.080], ["M9", 162.380, 158.080], ["M9", 162.380, 166.080],
    ["M9", 221.780, 150.080], ["M9", 221.780, 158.080], ["M9", 221.780, 166.080],
    ["M9", 216.380, 150.080], ["M9", 216.380, 158.080], ["M9", 216.380, 166.080],
    ["M9", 210.980, 150.080], ["M9", 210.980, 158.080], ["M9", 210.980, 166.080],
    ["M9", 270.380, 150.080], ["M9", 270.380, 158.080], ["M9", 270.380, 166.080],
    ["M9", 264.980, 150.080], ["M9", 264.980, 158.080], ["M9", 264.980, 166.080],
    ["M9", 259.580, 150.080], ["M9", 259.580, 158.080], ["M9", 259.580, 166.080],
    ["M9", 318.980, 150.080], ["M9", 318.980, 158.080], ["M9", 318.980, 166.080],
    ["M9", 313.580, 150.080], ["M9", 313.580, 158.080], ["M9", 313.580, 166.080],
    ["M9", 308.180, 150.080], ["M9", 308.180, 158.080], ["M9", 308.180, 166.080],
    ["M9", 372.980, 150.080], ["M9", 372.980, 158.080], ["M9", 372.980, 166.080],
    ["M9", 367.580, 150.080], ["M9", 367.580, 158.080], ["M9", 367.580, 166.080],
    ["M9", 362.180, 150.080], ["M9", 362.180, 158.080], ["M9", 362.180, 166.080],
    ["M9", 421.580, 150.080], ["M9", 421.580, 158.080], ["M9", 421.580, 166.080],
    ["M9", 416.180, 150.080], ["M9", 416.180, 158.080], ["M9", 416.180, 166.080],
    ["M9", 410.780, 150.080], ["M9", 410.780, 158.080], ["M9", 410.780, 166.080],
    ["M9", 48.980, 175.080], ["M9", 48.980, 182.630], ["M9", 48.980, 190.180],
    ["M9", 43.580, 175.080], ["M9", 43.580, 182.630], ["M9", 43.580, 190.180],
    ["M9", 38.180, 175.080], ["M9", 38.180, 182.630], ["M9", 38.180, 190.180],
    ["M9", 97.580, 175.080], ["M9", 97.580, 182.630], ["M9", 97.580, 190.180],
    ["M9", 92.180, 175.080], ["M9", 92.180, 182.630], ["M9", 92.180, 190.180],
    ["M9", 86.780, 175.080], ["M9", 86.780, 182.630], ["M9", 86.780, 190.180],
    ["M9", 146.180, 175.080], ["M9", 146.180, 182.630], ["M9", 146.180, 190.180],
    ["M9", 140.780, 175.080], ["M9", 140.780, 182.630], ["M9", 140.780, 190.180],
    ["M9", 135.380, 175.080], ["M9", 135.380, 182.630], ["M9", 135.380, 190.180],
    ["M9", 194.780, 175.080], ["M9", 194.780, 182.630], ["M9", 194.780, 190.180],
    ["M9", 189.380, 175.080], ["M9", 189.380, 182.630], ["M9", 189.380, 190.180],
    ["M9", 183.980, 175.080], ["M9", 183.980, 182.630], ["M9", 183.980, 190.180],
    ["M9", 248.780, 175.080], ["M9", 248.780, 182.630], ["M9", 248.780, 190.180],
    ["M9", 243.380, 175.080], ["M9", 243.380, 182.630], ["M9", 243.380, 190.180],
    ["M9", 237.980, 175.080], ["M9", 237.980, 182.630], ["M9", 237.980, 190.180],
    ["M9", 297.380, 175.080], ["M9", 297.380, 182.630], ["M9", 297.380, 190.180],
    ["M9", 291.980, 175.080], ["M9", 291.980, 182.630], ["M9", 291.980, 190.180],
    ["M9", 286.580, 175.080], ["M9", 286.580, 182.630], ["M9", 286.580, 190.180],
    ["M9", 345.980, 175.080], ["M9", 345.980, 182.630], ["M9", 345.980, 190.180],
    ["M9", 340.580, 175.080], ["M9", 340.580, 182.630], ["M9", 340.580, 190.180],
    ["M9", 335.180, 175.080], ["M9", 335.180, 182.630], ["M9", 335.180, 190.180],
    ["M9", 394.580, 175.080], ["M9", 394.580, 182.630], ["M9", 394.580, 190.180],
    ["M9", 389.180, 175.080], ["M9", 389.180, 182.630], ["M9", 389.180, 190.180],
    ["M9", 383.780, 175.080], ["M9", 383.780, 182.630], ["M9", 383.780, 190.180],
    ["M9", 448.580, 175.080], ["M9", 448.580, 182.630], ["M9", 448.580, 190.180],
    ["M9", 443.180, 175.080], ["M9", 443.180, 182.630], ["M9", 443.180, 190.180],
    ["M9", 437.780, 175.080], ["M9", 437.780, 182.630], ["M9", 437.780, 190.180],
]
sources.VSS = [
    ["M9", 46.280, 7.680], ["M9", 46.280, 11.880], ["M9", 46.280, 16.080],
    ["M9", 40.880, 7.680], ["M9", 40.880, 11.880], ["M9", 40.880, 16.080],
    ["M9", 35.480, 7.680], ["M9", 35.480, 11.880], ["M9", 35.480, 16.080],
    ["M9", 94.880, 7.680], ["M9", 94.880, 11.880], ["M9", 94.880, 16.080],
    ["M9", 89.480, 7.680], ["M9", 89.480, 11.880], ["M9", 89.480, 16.080],
    ["M9", 84.080, 7.680], ["M9", 84.080, 11.880], ["M9", 84.080, 16.080],
    ["M9", 148.880, 7.680], ["M9", 148.880, 11.880], ["M9", 148.880, 16.080],
    ["M9", 143.480, 7.680], ["M9", 143.480, 11.880], ["M9", 143.480, 16.080],
    ["M9", 138.080, 7.680], ["M9", 138.080, 11.880], ["M9", 138.080, 16.080],
    ["M9", 197.480, 7.680], ["M9", 197.480, 11.880], ["M9", 197.480, 16.080],
    ["M9", 192.080, 7.680], ["M9", 192.080, 11.880], ["M9", 192.080, 16.080],
    ["M9", 186.680, 7.680], ["M9", 186.680, 11.880], ["M9", 186.680, 16.080],
    ["M9", 246.080, 7.680], ["M9", 246.080, 11.880], ["M9", 246.080, 16.080],
    ["M9", 240.680, 7.680], ["M9", 240.680, 11.880], ["M9", 240.680, 16.080],
    ["M9", 235.280, 7.680], ["M9", 235.280, 11.880], ["M9", 235.280, 16.080],
    ["M9", 294.680, 7.680], ["M9", 294.680, 11.880], ["M9", 294.680, 16.080],
    ["M9", 289.280, 7.680], ["M9", 289.280, 11.880], ["M9", 289.280, 16.080],
    ["M9", 283.880, 7.680], ["M9", 283.880, 11.880], ["M9", 283.880, 16.080],
    ["M9", 348.680, 7.680], ["M9", 348.680, 11.880], ["M9", 348.680, 16.080],
    ["M9", 343.280, 7.680], ["M9", 343.280, 11.880], ["M9", 343.280, 16.080],
    ["M9", 337.880, 7.680], ["M9", 337.880, 11.880], ["M9", 337.880, 16.080],
    ["M9", 397.280, 7.680], ["M9", 397.280, 11.880], ["M9", 397.280, 16.080],
    ["M9", 391.880, 7.680], ["M9", 391.880, 11.880], ["M9", 391.880, 16.080],
    ["M9", 386.480, 7.680], ["M9", 386.480, 11.880], ["M9", 386.480, 16.080],
    ["M9", 445.880, 7.680], ["M9", 445.880, 11.880], ["M9", 445.880, 16.080],
    ["M9", 440.480, 7.680], ["M9", 440.480, 11.880], ["M9", 440.480, 16.080],
    ["M9", 435.080, 7.680], ["M9", 435.080, 11.880], ["M9", 435.080, 16.080],
    ["M9", 19.280, 25.080], ["M9", 19.280, 33.080], ["M9", 19.280, 41.080],
    ["M9", 13.880, 25.080], ["M9", 13.880, 33.080], ["M9", 13.880, 41.080],
    ["M9", 8.480, 25.080], ["M9", 8.480, 33.080], ["M9", 8.480, 41.080],
    ["M9", 73.280, 25.080], ["M9", 73.280, 33.080], ["M9", 73.280, 41.080],
    ["M9", 67.880, 25.080], ["M9", 67.880, 33.080], ["M9", 67.880, 41.080],
    ["M9", 62.480, 25.080], ["M9", 62.480, 33.080], ["M9", 62.480, 41.080],
    ["M9", 121.880, 25.080], ["M9", 121.880, 33.080], ["M9", 121.880, 41.080],
    ["M9", 116.480, 25.080], ["M9", 116.480, 33.080], ["M9", 116.480, 41.080],
    ["M9", 111.080, 25.080], ["M9", 111.080, 33.080], ["M9", 111.080, 41.080],
    ["M9", 170.480, 25.080], ["M9", 170.480, 33.080], ["M9", 170.480, 41.080],
    ["M9", 165.080, 25.080], ["M9", 165.080, 33.080], ["M9", 165.080, 41.080],
    ["M9", 159.680, 25.080], ["M9", 159.680, 33.080], ["M9", 159.680, 41.080],
    ["M9", 219.080, 25.080], ["M9", 219.080, 33.080], ["M9", 219.080, 41.080],
    ["M9", 213.680, 25.080], ["M9", 213.680, 33.080], ["M9", 213.680, 41.080],
    ["M9", 208.280, 25.080], ["M9", 208.280, 33.080], ["M9", 208.280, 41.080],
    ["M9", 273.080, 25.080], ["M9", 273.080, 33.080], ["M9", 273.080, 41.080],
    ["M9", 267.680, 25.080], ["M9", 267.680, 33.080], ["M9", 267.680, 41.080],
    ["M9", 262.280, 25.080], ["M9", 262.280, 33.080], ["M9", 262.280, 41.080],
    ["M9", 321.680, 25.080], ["M9", 321.680, 33.080], ["M9", 321.680, 41.080],
    ["M9", 316.280, 25.080], ["M9", 316.280, 33.080], ["M9", 316.280, 41.080],
    ["M9", 310.880, 25.080], ["M9", 310.880, 33.080], ["M9", 310.880, 41.080],
    ["M9", 370.280, 25.080], ["M9", 370.280, 33.080], ["M9", 370.280, 41.080],
    ["M9", 364.880, 25.080], ["M9", 364.880, 33.080], ["M9", 364.880, 41.080],
    ["M9", 359.480, 25.080], ["M9", 359.480, 33.080], ["M9", 359.480, 41.080],
    ["M9", 418.880, 25.080], ["M9", 418.880, 33.080], ["M9", 418.880, 41.080],
    ["M9", 413.480, 25.080], ["M9", 413.480, 33.080], ["M9", 413.480, 41.080],
    ["M9", 408.080, 25.080], ["M9", 408.080, 33.080], ["M9", 408.080, 41.080],
    ["M9", 46.280, 50.080], ["M9", 46.280, 58.080], ["M9", 46.280, 66.080],
    ["M9", 40.880, 50.080], ["M9", 40.880, 58.080], ["M9", 40.880, 66.080],
    ["M9", 35.480, 50.080], ["M9", 35.480, 58.080], ["M9", 35.480, 66.080],
    ["M9", 94.880, 50.080], ["M9", 94.880, 58.080], ["M9", 94.880, 66.080],
    ["M9", 89.480, 50.080], ["M9", 89.480, 58.080], ["M9", 89.480, 66.080],
    ["M9", 84.080, 50.080], ["M9", 84.080, 58.080], ["M9", 84.080, 66.080],
    ["M9", 148.880, 50.080], ["M9", 148.880, 58.080], ["M9", 148.880, 66.080],
    ["M9", 143.480, 50.080], ["M9", 143.480, 58.080], ["M9", 143.480, 66.080],
    ["M9", 138.080, 50.080], ["M9", 138.080, 58.080], ["M9", 138.080, 66.080],
    ["M9", 197.480, 50.080], ["M9", 197.480, 58.080], ["M9", 197.480, 66.080],
    ["M9", 192.080, 50.080], ["M9", 192.080, 58.080], ["M9", 192.080, 66.080],
    ["M9", 186.680, 50.080], ["M9", 186.680, 58.080], ["M9", 186.680, 66.080],
    ["M9", 246.080, 50.080], ["M9", 246.080, 58.080], ["M9", 246.080, 66.080],
    ["M9", 240.680, 50.080], ["M9", 240.680, 58.080], ["M9", 240.680, 66.080],
    ["M9", 235.280, 50.080], ["M9", 235.280, 58.080], ["M9", 235.280, 66.080],
    ["M9", 294.680, 50.080], ["M9", 294.680, 58.080], ["M9", 294.680, 66.080],
    ["M9", 289.280, 50.080], ["M9", 289.280, 58.080], ["M9", 289.280, 66.080],
    ["M9", 283.880, 50.080], ["M9", 283.880, 58.080], ["M9", 283.880, 66.080],
    ["M9", 348.680, 50.080], ["M9", 348.680, 58.080], ["M9", 348.680, 66.080],
    ["M9", 343.280, 50.080], ["M9", 343.280, 58.080], ["M9", 343.280, 66.080],
    ["M9", 337.880, 50.080], ["M9", 337.880, 58.080], ["M9", 337.880, 66.080],
    ["M9", 397.280, 50.080], ["M9", 397.280, 58.080], ["M9", 397.280, 66.080],
    ["M9", 391.880, 50.080], ["M9", 391.880, 58.080], ["M9", 391.880, 66.080],
    ["M9", 386.480, 50.080], ["M9", 386.480, 58.080], ["M9", 386.480, 66.080],
    ["M9", 445.880, 50.080], ["M9", 445.880, 58.080], ["M9", 445.880, 66.080],
    ["M9", 440.480, 50.080], ["M9", 440.480, 58.080], ["M9", 440.480, 66.080],
    ["M9", 435.080, 50.080], ["M9", 435.080, 58.080], ["M9", 435.080, 66.080],
    ["M9", 19.280, 75.080], ["M9", 19.280, 83.080], ["M9", 19.280, 91.080],
    ["M9", 13.880, 75.080], ["M9", 13.880, 83.080], ["M9", 13.880, 91.080],
    ["M9", 8.480, 75.080], ["M9", 8.480, 83.080], ["M9", 8.480, 91.080],
    ["M9", 73.280, 75.080], ["M9", 73.280, 83.080], ["M9", 73.280, 91.080],
    ["M9", 67.880, 75.080], ["M9", 67.880, 83.080], ["M9", 67.880, 91.080],
    ["M9", 62.480, 75.080], ["M9", 62.480, 83.080], ["M9", 62.480, 91.080],
    ["M9", 121.880, 75.080], ["M9", 121.880, 83.080], ["M9", 121.880, 91.080],
    ["M9", 116.480, 75.080], ["M9", 116.480, 83.080], ["M9", 116.480, 91.080],
    ["M9", 111.080, 75.080], ["M9", 111.080, 83.080], ["M9", 111.080, 91.080],
    ["M9", 170.480, 75.080], ["M9", 170.480, 83.080], ["M9", 170.480, 91.080],
    ["M9", 165.080, 75.080], ["M9", 165.080, 83.080], ["M9", 165.080, 91.080],
    ["M9", 159.680, 75.080], ["M9", 159.680, 83.080], ["M9", 159.680, 91.080],
    ["M9", 219.080, 75.080], ["M9", 219.080, 83.080], ["M9", 219.080, 91.080],
    ["M9", 213.680, 75.080], ["M9", 213.680, 83.080], ["M9", 213.680, 91.080],
    ["M9", 208.280, 75.080], ["M9", 208.280, 83.080], ["M9", 208.280, 91.080],
    ["M9", 273.080, 75.080], ["M9", 273.080, 83.080], ["M9", 273.080, 91.080],
    ["M9", 267.680, 75.080], ["M9", 267.680, 83.080], ["M9", 267.680, 91.080],
    ["M9", 262.280, 75.080], ["M9", 262.280, 83.080], ["M9", 262.280, 91.080],
    ["M9", 321.680, 75.080], ["M9", 321.680, 83.080], ["M9", 321.680, 91.080],
    ["M9", 316.280, 75.080], ["M9", 316.280, 83.080], ["M9", 316.280, 91.080],
    ["M9", 310.880, 75.080], ["M9", 310.880, 83.080], ["M9", 310.880, 91.080],
    ["M9", 370.280, 75.080], ["M9", 370.280, 83.080], ["M9", 370.280, 91.080],
    ["M9", 364.880, 75.080], ["M9", 364.880, 83.080], ["M9", 364.880, 91.080],
    ["M9", 359.480, 75.080], ["M9", 359.480, 83.080], ["M9", 359.480, 91.080],
    ["M9", 418.880, 75.080], ["M9", 418.880, 83.080], ["M9", 418.880, 91.080],
    ["M9", 413.480, 75.080], ["M9", 413.480, 83.080], ["M9", 413.480, 91.080],
    ["M9", 408.080, 75.080], ["M9", 408.080, 83.080], ["M9", 408.080, 91.080],
    ["M9", 46.280, 100.080], ["M9", 46.280, 108.080], ["M9", 46.280, 116.080],
    ["M9", 40.880, 100.080], ["M9", 40.880, 108.080], ["M9", 40.880, 116.080],
    ["M9", 35.480, 100.080], ["M9", 35.480, 108.080], ["M9", 35.480, 116.080],
    ["M9", 94.880, 100.080], ["M9", 94.880, 108.080], ["M9", 94.880, 116.080],
    ["M9", 89.480, 100.080], ["M9", 89.480, 108.080], ["M9", 89.480, 116.080],
    ["M9", 84.080, 100.080], ["M9", 84.080, 108.080], ["M9", 84.080, 116.080],
    ["M9", 148.880, 100.080], ["M9", 148.880, 108.080], ["M9", 148.880, 116.080],
    ["M9", 143.480, 100.080], ["M9", 143.480, 108.080], ["M9", 143.480, 116.080],
    ["M9", 138.080, 100.080], ["M9", 138.080, 108.080], ["M9", 138.080, 116.080],
    ["M9", 197.480, 100.080], ["M9", 197.480, 108.080], ["M9", 197.480, 116.080],
    ["M9", 192.080, 100.080], ["M9", 192.080, 108.080], ["M9", 192.080, 116.080],
    ["M9", 186.680, 100.080], ["M9", 186.680, 108.080], ["M9", 186.680, 116.080],
    ["M9", 246.080, 100.080], ["M9", 246.080, 108.080], ["M9", 246.080, 116.080],
    ["M9", 240.680, 100.080], ["M9", 240.680, 108.080], ["M9", 240.680, 116.080],
    ["M9", 235.280, 100.080], ["M9", 235.280, 108.080], ["M9", 235.280, 116.080],
    ["M9", 294.680, 100.080], ["M9", 294.680, 108.080], ["M9", 294.680, 116.080],
    ["M9", 289.280, 100.080], ["M9", 289.280, 108.080], ["M9", 289.280, 116.080],
    ["M9", 283.880, 100.080], ["M9", 283.880, 108.080], ["M9", 283.880, 116.080],
    ["M9", 348.680, 100.080], ["M9", 348.680, 108.080], ["M9", 348.680, 116.080],
    ["M9", 343.280, 100.080], ["M9", 343.280, 108.080], ["M9", 343.280, 116.080],
    ["M9", 337.880, 100.080], ["M9", 337.880, 108.080], ["M9", 337.880, 116.080],
    ["M9", 397.280, 100.080], ["M9", 397.280, 108.080], ["M9", 397.280, 116.080],
    ["M9", 391.880, 100.080], ["M9", 391.880, 108.080], ["M9", 391.880, 116.080],
    ["M9", 386.480, 100.080], ["M9", 386.480, 108.080], ["M9", 386.480, 116.080],
    ["M9", 445.880, 100.080], ["M9", 445.880, 108.080], ["M9", 445.880, 116.080],
    ["M9", 440.480, 100.080], ["M9", 440.480, 108.080], ["M9", 440.480, 116.080],
    ["M9", 435.080, 100.080], ["M9", 435.080, 108.080], ["M9", 435.080, 116.080],
    ["M9", 19.280, 125.080], ["M9", 19.280, 133.080], ["M9", 19.280, 141.080],
    ["M9", 13.880, 125.080], ["M9", 13.880, 133.080], ["M9", 13.880, 141.080],
    ["M9", 8.480, 125.080], ["M9", 8.480, 133.080], ["M9", 8.480, 141.080],
    ["M9", 73.280, 125.080], ["M9", 73.280, 133.080], ["M9", 73.280, 141.080],
    ["M9", 67.880, 125.080], ["M9", 67.880, 133.080], ["M9", 67.880, 141.080],
    ["M9", 62.480, 125.080], ["M9", 62.480, 133.080], ["M9", 62.480, 141.080],
    ["M9", 121.880, 125.080], ["M9", 121.880, 133.080], ["M9", 121.880, 141.080],
    ["M9", 116.480, 125.080], ["M9", 116.480, 133.080], ["M9", 116.480, 141.080],
    ["M9", 111.080, 125.080], ["M9", 111.080, 133.080], ["M9", 111.080, 141.080],
    ["M9", 170.480, 125.080], ["M9", 170.480, 133.080], ["M9", 170.480, 141.080],
    ["M9", 165.080, 125.080], ["M9", 165.080, 133.080], ["M9", 165.080, 141.080],
    ["M9", 159.680, 125.080], ["M9", 159.680, 133.080], ["M9", 159.680, 141.080],
    ["M9", 219.080, 125.080], ["M9", 219.080, 133.080], ["M9", 219.080, 141.080],
    ["M9", 213.680, 125.080], ["M9", 213.680, 133.080], ["M9", 213.680, 141.080],
    ["M9", 208.280, 125.080], ["M9", 208.280, 133.080], ["M9", 208.280, 141.080],
    ["M9", 273.080, 125.080], ["M9", 273.080, 133.080], ["M9", 273.080, 141.080],
    ["M9", 267.680, 125.080], ["M9", 267.680, 133.080], ["M9", 267.680, 141.080],
    ["M9", 262.280, 125.080], ["M9", 262.280, 133.080], ["M9", 262.280, 141.080],
    ["M9", 321.680, 125.080], ["M9", 321.680, 133.080], ["M9", 321.680, 141.080],
    ["M9", 316.280, 125.080], ["M9", 316.280, 133.080], ["M9", 316.280, 141.080],
    ["M9", 310.880, 125.080], ["M9", 310.880, 133.080], ["M9", 310.880, 141.080],
    ["M9", 370.280, 125.080], ["M9", 370.280, 133.080], ["M9", 370.280, 141.080],
    ["M9", 364.880, 125.080], ["M9", 364.880, 133.080], ["M9", 364.880, 141.080],
    ["M9", 359.480, 125.080], ["M9", 359.480, 133.080], ["M9", 359.480, 141.080],
    ["M9", 418.880, 125.080], ["M9", 418.880, 133.080], ["M9", 418.880, 141.080],
    ["M9", 413.480, 125.080], ["M9", 413.480, 133.080], ["M9", 413.480, 141.080],
    ["M9", 408.080, 125.080], ["M9", 408.080, 133.080], ["M9", 408.080, 141.080],
    ["M9", 46.280, 150.080], ["M9", 46.280, 158.080], ["M9", 46.280, 166.080],
    ["M9", 40.880, 150.080], ["M9", 40.880, 158.080], ["M9", 40.880, 166.080],
    ["M9", 35.480, 150.080], ["M9", 35.480, 158.080], ["M9", 35.480, 166.080],
    ["M9", 94.880, 150.080], ["M9", 94.880, 158.080], ["M9", 94.880, 166.080],
    ["M9", 89.480, 150.080], ["M9", 89.480, 158.080], ["M9", 89.480, 166.080],
    ["M9", 84.080, 150.080], ["M9", 84.080, 158.080], ["M9", 84.080, 166.080],
    ["M9", 148.880, 150.080], ["M9", 148.880, 158.080], ["M9", 148.880, 166.080],
    ["M9", 143.480, 150.080], ["M9", 143.480, 158.080], ["M9", 143.480, 166.080],
    ["M9", 138.080, 150.080], ["M9", 138.080, 158.080], ["M9", 138.080, 166.080],
    ["M9", 197.480, 150.080], ["M9", 197.480, 158.080], ["M9", 197.480, 166.080],
    ["M9", 192.080, 150.080], ["M9", 192.080, 158.080], ["M9", 192.080, 166.080],
    ["M9", 186.680, 150.080], ["M9", 186.680, 158.080], ["M9", 186.680, 166.080],
    ["M9", 246.080, 150.080], ["M9", 246.080, 158.080], ["M9", 246.080, 166.080],
    ["M9", 240.680, 150.080], ["M9", 240.680, 158.080], ["M9", 240.680, 166.080],
    ["M9", 235.280, 150.080], ["M9", 235.280, 158.080], ["M9", 235.280, 166.080],
    ["M9", 294.680, 150.080], ["M9", 294.680, 158.080], ["M9", 294.680, 166.080],
    ["M9", 289.280, 150.080], ["M9", 289.280, 158.080], ["M9", 289.280, 166.080],
    ["M9", 283.880, 150.080], ["M9", 283.880, 158.080], ["M9", 283.880, 166.080],
    ["M9", 348.680, 150.080], ["M9", 348.680, 158.080], ["M9", 348.680, 166.080],
    ["M9", 343.280, 150.080], ["M9", 343.280, 158.080], ["M9", 343.280, 166.080],
    ["M9", 337.880, 150.080], ["M9", 337.880, 158.080], ["M9", 337.880, 166.080],
    ["M9", 397.280, 150.080], ["M9", 397.280, 158.080], ["M9", 397.280, 166.080],
    ["M9", 391.880, 150.080], ["M9", 391.880, 158.080], ["M9", 391.880, 166.080],
    ["M9", 386.480, 150.080], ["M9", 386.480, 158.080], ["M9", 386.480, 166.080],
    ["M9", 445.880, 150.080], ["M9", 445.880, 158.080], ["M9", 445.880, 166.080],
    ["M9", 440.480, 150.080], ["M9", 440.480, 158.080], ["M9", 440.480, 166.080],
    ["M9", 435.080, 150.080], ["M9", 435.080, 158.080], ["M9", 435.080, 166.080],
    ["M9", 19.280, 175.080], ["M9", 19.280, 178.580], ["M9", 19.280, 182.080],
    ["M9", 13.880, 175.080], ["M9", 13.880, 178.580], ["M9", 13.880, 182.080],
    ["M9", 8.480, 175.080], ["M9", 8.480, 178.580], ["M9", 8.480, 182.080],
    ["M9", 73.280, 175.080], ["M9", 73.280, 178.580], ["M9", 73.280, 182.080],
    ["M9", 67.880, 175.080], ["M9", 67.880, 178.580], ["M9", 67.880, 182.080],
    ["M9", 62.480, 175.080], ["M9", 62.480, 178.580], ["M9", 62.480, 182.080],
    ["M9", 121.880, 175.080], ["M9", 121.880, 178.580], ["M9", 121.880, 182.080],
    ["M9", 116.480, 175.080], ["M9", 116.480, 178.580], ["M9", 116.480, 182.080],
    ["M9", 111.080, 175.080], ["M9", 111.080, 178.580], ["M9", 111.080, 182.080],
    ["M9", 170.480, 175.080], ["M9", 170.480, 178.580], ["M9", 170.480, 182.080],
    ["M9", 165.080, 175.080], ["M9", 165.080, 178.580], ["M9", 165.080, 182.080],
    ["M9", 159.680, 175.080], ["M9", 159.680, 178.580], ["M9", 159.680, 182.080],
    ["M9", 219.080, 175.080], ["M9", 219.080, 178.580], ["M9", 219.080, 182.080],
    ["M9", 213.680, 175.080], ["M9", 213.680, 178.580], ["M9", 213.680, 182.080],
    ["M9", 208.280, 175.080], ["M9", 208.280, 178.580], ["M9", 208.280, 182.080],
    ["M9", 273.080, 175.080], ["M9", 273.080, 178.580], ["M9", 273.080, 182.080],
    ["M9", 267.680, 175.080], ["M9", 267.680, 178.580], ["M9", 267.680, 182.080],
    ["M9", 262.280, 175.080], ["M9", 262.280, 178.580], ["M9", 262.280, 182.080],
    ["M9", 321.680, 175.080], ["M9", 321.680, 178.580], ["M9", 321.680, 182.080],
    ["M9", 316.280, 175.080], ["M9", 316.280, 178.580], ["M9", 316.280, 182.080],
    ["M9", 310.880, 175.080], ["M9", 310.880, 178.580], ["M9", 310.880, 182.080],
    ["M9", 370.280, 175.080], ["M9", 370.280, 178.580], ["M9", 370.280, 182.080],
    ["M9", 364.880, 175.080], ["M9", 364.880, 178.580], ["M9", 364.880, 182.080],
    ["M9", 359.480, 175.080], ["M9", 359.480, 178.580], ["M9", 359.480, 182.080],
    ["M9", 418.880, 175.080], ["M9", 418.880, 178.580], ["M9", 418.880, 182.080],
    ["M9", 413.480, 175.080], ["M9", 413.480, 178.580], ["M9", 413.480, 182.080],
    ["M9", 408.080, 175.080], ["M9", 408.080, 178.580], ["M9", 408.080, 182.080],
]
