include = "signoff/vfma_cluster.limits.toml"
design = "designs/vfma_cluster.json"
patience = 4

[files]
synth = "build/vfma_cluster/synth/vfma_cluster.v"
def = "build/vfma_cluster/final/vfma_cluster.def"
gds = "build/vfma_cluster/final/vfma_cluster.gds"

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
    ["M9", 16.580, 12.040], ["M9", 16.580, 20.040], ["M9", 16.580, 28.040],
    ["M9", 11.180, 12.040], ["M9", 11.180, 20.040], ["M9", 11.180, 28.040],
    ["M9", 5.780, 12.040], ["M9", 5.780, 20.040], ["M9", 5.780, 28.040],
    ["M9", 70.580, 12.040], ["M9", 70.580, 20.040], ["M9", 70.580, 28.040],
    ["M9", 65.180, 12.040], ["M9", 65.180, 20.040], ["M9", 65.180, 28.040],
    ["M9", 59.780, 12.040], ["M9", 59.780, 20.040], ["M9", 59.780, 28.040],
    ["M9", 119.180, 12.040], ["M9", 119.180, 20.040], ["M9", 119.180, 28.040],
    ["M9", 113.780, 12.040], ["M9", 113.780, 20.040], ["M9", 113.780, 28.040],
    ["M9", 108.380, 12.040], ["M9", 108.380, 20.040], ["M9", 108.380, 28.040],
    ["M9", 167.780, 12.040], ["M9", 167.780, 20.040], ["M9", 167.780, 28.040],
    ["M9", 162.380, 12.040], ["M9", 162.380, 20.040], ["M9", 162.380, 28.040],
    ["M9", 156.980, 12.040], ["M9", 156.980, 20.040], ["M9", 156.980, 28.040],
    ["M9", 216.380, 12.040], ["M9", 216.380, 20.040], ["M9", 216.380, 28.040],
    ["M9", 210.980, 12.040], ["M9", 210.980, 20.040], ["M9", 210.980, 28.040],
    ["M9", 205.580, 12.040], ["M9", 205.580, 20.040], ["M9", 205.580, 28.040],
    ["M9", 270.380, 12.040], ["M9", 270.380, 20.040], ["M9", 270.380, 28.040],
    ["M9", 264.980, 12.040], ["M9", 264.980, 20.040], ["M9", 264.980, 28.040],
    ["M9", 259.580, 12.040], ["M9", 259.580, 20.040], ["M9", 259.580, 28.040],
    ["M9", 318.980, 12.040], ["M9", 318.980, 20.040], ["M9", 318.980, 28.040],
    ["M9", 313.580, 12.040], ["M9", 313.580, 20.040], ["M9", 313.580, 28.040],
    ["M9", 308.180, 12.040], ["M9", 308.180, 20.040], ["M9", 308.180, 28.040],
    ["M9", 367.580, 12.040], ["M9", 367.580, 20.040], ["M9", 367.580, 28.040],
    ["M9", 362.180, 12.040], ["M9", 362.180, 20.040], ["M9", 362.180, 28.040],
    ["M9", 356.780, 12.040], ["M9", 356.780, 20.040], ["M9", 356.780, 28.040],
    ["M9", 416.180, 12.040], ["M9", 416.180, 20.040], ["M9", 416.180, 28.040],
    ["M9", 410.780, 12.040], ["M9", 410.780, 20.040], ["M9", 410.780, 28.040],
    ["M9", 43.580, 37.040], ["M9", 43.580, 45.040], ["M9", 43.580, 53.040],
    ["M9", 38.180, 37.040], ["M9", 38.180, 45.040], ["M9", 38.180, 53.040],
    ["M9", 32.780, 37.040], ["M9", 32.780, 45.040], ["M9", 32.780, 53.040],
    ["M9", 92.180, 37.040], ["M9", 92.180, 45.040], ["M9", 92.180, 53.040],
    ["M9", 86.780, 37.040], ["M9", 86.780, 45.040], ["M9", 86.780, 53.040],
    ["M9", 81.380, 37.040], ["M9", 81.380, 45.040], ["M9", 81.380, 53.040],
    ["M9", 146.180, 37.040], ["M9", 146.180, 45.040], ["M9", 146.180, 53.040],
    ["M9", 140.780, 37.040], ["M9", 140.780, 45.040], ["M9", 140.780, 53.040],
    ["M9", 135.380, 37.040], ["M9", 135.380, 45.040], ["M9", 135.380, 53.040],
    ["M9", 194.780, 37.040], ["M9", 194.780, 45.040], ["M9", 194.780, 53.040],
    ["M9", 189.380, 37.040], ["M9", 189.380, 45.040], ["M9", 189.380, 53.040],
    ["M9", 183.980, 37.040], ["M9", 183.980, 45.040], ["M9", 183.980, 53.040],
    ["M9", 243.380, 37.040], ["M9", 243.380, 45.040], ["M9", 243.380, 53.040],
    ["M9", 237.980, 37.040], ["M9", 237.980, 45.040], ["M9", 237.980, 53.040],
    ["M9", 232.580, 37.040], ["M9", 232.580, 45.040], ["M9", 232.580, 53.040],
    ["M9", 291.980, 37.040], ["M9", 291.980, 45.040], ["M9", 291.980, 53.040],
    ["M9", 286.580, 37.040], ["M9", 286.580, 45.040], ["M9", 286.580, 53.040],
    ["M9", 281.180, 37.040], ["M9", 281.180, 45.040], ["M9", 281.180, 53.040],
    ["M9", 345.980, 37.040], ["M9", 345.980, 45.040], ["M9", 345.980, 53.040],
    ["M9", 340.580, 37.040], ["M9", 340.580, 45.040], ["M9", 340.580, 53.040],
    ["M9", 335.180, 37.040], ["M9", 335.180, 45.040], ["M9", 335.180, 53.040],
    ["M9", 394.580, 37.040], ["M9", 394.580, 45.040], ["M9", 394.580, 53.040],
    ["M9", 389.180, 37.040], ["M9", 389.180, 45.040], ["M9", 389.180, 53.040],
    ["M9", 383.780, 37.040], ["M9", 383.780, 45.040], ["M9", 383.780, 53.040],
    ["M9", 443.180, 37.040], ["M9", 443.180, 45.040], ["M9", 443.180, 53.040],
    ["M9", 437.780, 37.040], ["M9", 437.780, 45.040], ["M9", 437.780, 53.040],
    ["M9", 432.380, 37.040], ["M9", 432.380, 45.040], ["M9", 432.380, 53.040],
    ["M9", 16.580, 62.040], ["M9", 16.580, 70.040], ["M9", 16.580, 78.040],
    ["M9", 11.180, 62.040], ["M9", 11.180, 70.040], ["M9", 11.180, 78.040],
    ["M9", 5.780, 62.040], ["M9", 5.780, 70.040], ["M9", 5.780, 78.040],
    ["M9", 70.580, 62.040], ["M9", 70.580, 70.040], ["M9", 70.580, 78.040],
    ["M9", 65.180, 62.040], ["M9", 65.180, 70.040], ["M9", 65.180, 78.040],
    ["M9", 59.780, 62.040], ["M9", 59.780, 70.040], ["M9", 59.780, 78.040],
    ["M9", 119.180, 62.040], ["M9", 119.180, 70.040], ["M9", 119.180, 78.040],
    ["M9", 113.780, 62.040], ["M9", 113.780, 70.040], ["M9", 113.780, 78.040],
    ["M9", 108.380, 62.040], ["M9", 108.380, 70.040], ["M9", 108.380, 78.040],
    ["M9", 167.780, 62.040], ["M9", 167.780, 70.040], ["M9", 167.780, 78.040],
    ["M9", 162.380, 62.040], ["M9", 162.380, 70.040], ["M9", 162.380, 78.040],
    ["M9", 156.980, 62.040], ["M9", 156.980, 70.040], ["M9", 156.980, 78.040],
    ["M9", 216.380, 62.040], ["M9", 216.380, 70.040], ["M9", 216.380, 78.040],
    ["M9", 210.980, 62.040], ["M9", 210.980, 70.040], ["M9", 210.980, 78.040],
    ["M9", 205.580, 62.040], ["M9", 205.580, 70.040], ["M9", 205.580, 78.040],
    ["M9", 270.380, 62.040], ["M9", 270.380, 70.040], ["M9", 270.380, 78.040],
    ["M9", 264.980, 62.040], ["M9", 264.980, 70.040], ["M9", 264.980, 78.040],
    ["M9", 259.580, 62.040], ["M9", 259.580, 70.040], ["M9", 259.580, 78.040],
    ["M9", 318.980, 62.040], ["M9", 318.980, 70.040], ["M9", 318.980, 78.040],
    ["M9", 313.580, 62.040], ["M9", 313.580, 70.040], ["M9", 313.580, 78.040],
    ["M9", 308.180, 62.040], ["M9", 308.180, 70.040], ["M9", 308.180, 78.040],
    ["M9", 367.580, 62.040], ["M9", 367.580, 70.040], ["M9", 367.580, 78.040],
    ["M9", 362.180, 62.040], ["M9", 362.180, 70.040], ["M9", 362.180, 78.040],
    ["M9", 356.780, 62.040], ["M9", 356.780, 70.040], ["M9", 356.780, 78.040],
    ["M9", 416.180, 62.040], ["M9", 416.180, 70.040], ["M9", 416.180, 78.040],
    ["M9", 410.780, 62.040], ["M9", 410.780, 70.040], ["M9", 410.780, 78.040],
    ["M9", 43.580, 87.040], ["M9", 43.580, 95.040], ["M9", 43.580, 103.040],
    ["M9", 38.180, 87.040], ["M9", 38.180, 95.040], ["M9", 38.180, 103.040],
    ["M9", 32.780, 87.040], ["M9", 32.780, 95.040], ["M9", 32.780, 103.040],
    ["M9", 92.180, 87.040], ["M9", 92.180, 95.040], ["M9", 92.180, 103.040],
    ["M9", 86.780, 87.040], ["M9", 86.780, 95.040], ["M9", 86.780, 103.040],
    ["M9", 81.380, 87.040], ["M9", 81.380, 95.040], ["M9", 81.380, 103.040],
    ["M9", 146.180, 87.040], ["M9", 146.180, 95.040], ["M9", 146.180, 103.040],
    ["M9", 140.780, 87.040], ["M9", 140.780, 95.040], ["M9", 140.780, 103.040],
    ["M9", 135.380, 87.040], ["M9", 135.380, 95.040], ["M9", 135.380, 103.040],
    ["M9", 194.780, 87.040], ["M9", 194.780, 95.040], ["M9", 194.780, 103.040],
    ["M9", 189.380, 87.040], ["M9", 189.380, 95.040], ["M9", 189.380, 103.040],
    ["M9", 183.980, 87.040], ["M9", 183.980, 95.040], ["M9", 183.980, 103.040],
    ["M9", 243.380, 87.040], ["M9", 243.380, 95.040], ["M9", 243.380, 103.040],
    ["M9", 237.980, 87.040], ["M9", 237.980, 95.040], ["M9", 237.980, 103.040],
    ["M9", 232.580, 87.040], ["M9", 232.580, 95.040], ["M9", 232.580, 103.040],
    ["M9", 291.980, 87.040], ["M9", 291.980, 95.040], ["M9", 291.980, 103.040],
    ["M9", 286.580, 87.040], ["M9", 286.580, 95.040], ["M9", 286.580, 103.040],
    ["M9", 281.180, 87.040], ["M9", 281.180, 95.040], ["M9", 281.180, 103.040],
    ["M9", 345.980, 87.040], ["M9", 345.980, 95.040], ["M9", 345.980, 103.040],
    ["M9", 340.580, 87.040], ["M9", 340.580, 95.040], ["M9", 340.580, 103.040],
    ["M9", 335.180, 87.040], ["M9", 335.180, 95.040], ["M9", 335.180, 103.040],
    ["M9", 394.580, 87.040], ["M9", 394.580, 95.040], ["M9", 394.580, 103.040],
    ["M9", 389.180, 87.040], ["M9", 389.180, 95.040], ["M9", 389.180, 103.040],
    ["M9", 383.780, 87.040], ["M9", 383.780, 95.040], ["M9", 383.780, 103.040],
    ["M9", 443.180, 87.040], ["M9", 443.180, 95.040], ["M9", 443.180, 103.040],
    ["M9", 437.780, 87.040], ["M9", 437.780, 95.040], ["M9", 437.780, 103.040],
    ["M9", 432.380, 87.040], ["M9", 432.380, 95.040], ["M9", 432.380, 103.040],
    ["M9", 16.580, 112.040], ["M9", 16.580, 120.040], ["M9", 16.580, 128.040],
    ["M9", 11.180, 112.040], ["M9", 11.180, 120.040], ["M9", 11.180, 128.040],
    ["M9", 5.780, 112.040], ["M9", 5.780, 120.040], ["M9", 5.780, 128.040],
    ["M9", 70.580, 112.040], ["M9", 70.580, 120.040], ["M9", 70.580, 128.040],
    ["M9", 65.180, 112.040], ["M9", 65.180, 120.040], ["M9", 65.180, 128.040],
    ["M9", 59.780, 112.040], ["M9", 59.780, 120.040], ["M9", 59.780, 128.040],
    ["M9", 119.180, 112.040], ["M9", 119.180, 120.040], ["M9", 119.180, 128.040],
    ["M9", 113.780, 112.040], ["M9", 113.780, 120.040], ["M9", 113.780, 128.040],
    ["M9", 108.380, 112.040], ["M9", 108.380, 120.040], ["M9", 108.380, 128.040],
    ["M9", 167.780, 112.040], ["M9", 167.780, 120.040], ["M9", 167.780, 128.040],
    ["M9", 162.380, 112.040], ["M9", 162.380, 120.040], ["M9", 162.380, 128.040],
    ["M9", 156.980, 112.040], ["M9", 156.980, 120.040], ["M9", 156.980, 128.040],
    ["M9", 216.380, 112.040], ["M9", 216.380, 120.040], ["M9", 216.380, 128.040],
    ["M9", 210.980, 112.040], ["M9", 210.980, 120.040], ["M9", 210.980, 128.040],
    ["M9", 205.580, 112.040], ["M9", 205.580, 120.040], ["M9", 205.580, 128.040],
    ["M9", 270.380, 112.040], ["M9", 270.380, 120.040], ["M9", 270.380, 128.040],
    ["M9", 264.980, 112.040], ["M9", 264.980, 120.040], ["M9", 264.980, 128.040],
    ["M9", 259.580, 112.040], ["M9", 259.580, 120.040], ["M9", 259.580, 128.040],
    ["M9", 318.980, 112.040], ["M9", 318.980, 120.040], ["M9", 318.980, 128.040],
    ["M9", 313.580, 112.040], ["M9", 313.580, 120.040], ["M9", 313.580, 128.040],
    ["M9", 308.180, 112.040], ["M9", 308.180, 120.040], ["M9", 308.180, 128.040],
    ["M9", 367.580, 112.040], ["M9", 367.580, 120.040], ["M9", 367.580, 128.040],
    ["M9", 362.180, 112.040], ["M9", 362.180, 120.040], ["M9", 362.180, 128.040],
    ["M9", 356.780, 112.040], ["M9", 356.780, 120.040], ["M9", 356.780, 128.040],
    ["M9", 416.180, 112.040], ["M9", 416.180, 120.040], ["M9", 416.180, 128.040],
    ["M9", 410.780, 112.040], ["M9", 410.780, 120.040], ["M9", 410.780, 128.040],
    ["M9", 43.580, 137.040], ["M9", 43.580, 145.040], ["M9", 43.580, 153.040],
    ["M9", 38.180, 137.040], ["M9", 38.180, 145.040], ["M9", 38.180, 153.040],
    ["M9", 32.780, 137.040], ["M9", 32.780, 145.040], ["M9", 32.780, 153.040],
    ["M9", 92.180, 137.040], ["M9", 92.180, 145.040], ["M9", 92.180, 153.040],
    ["M9", 86.780, 137.040], ["M9", 86.780, 145.040], ["M9", 86.780, 153.040],
    ["M9", 81.380, 137.040], ["M9", 81.380, 145.040], ["M9", 81.380, 153.040],
    ["M9", 146.180, 137.040], ["M9", 146.180, 145.040], ["M9", 146.180, 153.040],
    ["M9", 140.780, 137.040], ["M9", 140.780, 145.040], ["M9", 140.780, 153.040],
    ["M9", 135.380, 137.040], ["M9", 135.380, 145.040], ["M9", 135.380, 153.040],
    ["M9", 194.780, 137.040], ["M9", 194.780, 145.040], ["M9", 194.780, 153.040],
    ["M9", 189.380, 137.040], ["M9", 189.380, 145.040], ["M9", 189.380, 153.040],
    ["M9", 183.980, 137.040], ["M9", 183.980, 145.040], ["M9", 183.980, 153.040],
    ["M9", 243.380, 137.040], ["M9", 243.380, 145.040], ["M9", 243.380, 153.040],
    ["M9", 237.980, 137.040], ["M9", 237.980, 145.040], ["M9", 237.980, 153.040],
    ["M9", 232.580, 137.040], ["M9", 232.580, 145.040], ["M9", 232.580, 153.040],
    ["M9", 291.980, 137.040], ["M9", 291.980, 145.040], ["M9", 291.980, 153.040],
    ["M9", 286.580, 137.040], ["M9", 286.580, 145.040], ["M9", 286.580, 153.040],
    ["M9", 281.180, 137.040], ["M9", 281.180, 145.040], ["M9", 281.180, 153.040],
    ["M9", 345.980, 137.040], ["M9", 345.980, 145.040], ["M9", 345.980, 153.040],
    ["M9", 340.580, 137.040], ["M9", 340.580, 145.040], ["M9", 340.580, 153.040],
    ["M9", 335.180, 137.040], ["M9", 335.180, 145.040], ["M9", 335.180, 153.040],
    ["M9", 394.580, 137.040], ["M9", 394.580, 145.040], ["M9", 394.580, 153.040],
    ["M9", 389.180, 137.040], ["M9", 389.180, 145.040], ["M9", 389.180, 153.040],
    ["M9", 383.780, 137.040], ["M9", 383.780, 145.040], ["M9", 383.780, 153.040],
    ["M9", 443.180, 137.040], ["M9", 443.180, 145.040], ["M9", 443.180, 153.040],
    ["M9", 437.780, 137.040], ["M9", 437.780, 145.040], ["M9", 437.780, 153.040],
    ["M9", 432.380, 137.040], ["M9", 432.380, 145.040], ["M9", 432.380, 153.040],
    ["M9", 16.580, 162.040], ["M9", 16.580, 170.040], ["M9", 16.580, 178.040],
    ["M9", 11.180, 162.040], ["M9", 11.180, 170.040], ["M9", 11.180, 178.040],
    ["M9", 5.780, 162.040], ["M9", 5.780, 170.040], ["M9", 5.780, 178.040],
    ["M9", 70.580, 162.040], ["M9", 70.580, 170.040], ["M9", 70.580, 178.040],
    ["M9", 65.180, 162.040], ["M9", 65.180, 170.040], ["M9", 65.180, 178.040],
    ["M9", 59.780, 162.040], ["M9", 59.780, 170.040], ["M9", 59.780, 178.040],
    ["M9", 119.180, 162.040], ["M9", 119.180, 170.040], ["M9", 119.180, 178.040],
    ["M9", 113.780, 162.040], ["M9", 113.780, 170.040], ["M9", 113.780, 178.040],
    ["M9", 108.380, 162.040], ["M9", 108.380, 170.040], ["M9", 108.380, 178.040],
    ["M9", 167.780, 162.040], ["M9", 167.780, 170.040], ["M9", 167.780, 178.040],
    ["M9", 162.380, 162.040], ["M9", 162.380, 170.040], ["M9", 162.380, 178.040],
    ["M9", 156.980, 162.040], ["M9", 156.980, 170.040], ["M9", 156.980, 178.040],
    ["M9", 216.380, 162.040], ["M9", 216.380, 170.040], ["M9", 216.380, 178.040],
    ["M9", 210.980, 162.040], ["M9", 210.980, 170.040], ["M9", 210.980, 178.040],
    ["M9", 205.580, 162.040], ["M9", 205.580, 170.040], ["M9", 205.580, 178.040],
    ["M9", 270.380, 162.040], ["M9", 270.380, 170.040], ["M9", 270.380, 178.040],
    ["M9", 264.980, 162.040], ["M9", 264.980, 170.040], ["M9", 264.980, 178.040],
    ["M9", 259.580, 162.040], ["M9", 259.580, 170.040], ["M9", 259.580, 178.040],
    ["M9", 318.980, 162.040], ["M9", 318.980, 170.040], ["M9", 318.980, 178.040],
    ["M9", 313.580, 162.040], ["M9", 313.580, 170.040], ["M9", 313.580, 178.040],
    ["M9", 308.180, 162.040], ["M9", 308.180, 170.040], ["M9", 308.180, 178.040],
    ["M9", 367.580, 162.040], ["M9", 367.580, 170.040], ["M9", 367.580, 178.040],
    ["M9", 362.180, 162.040], ["M9", 362.180, 170.040], ["M9", 362.180, 178.040],
    ["M9", 356.780, 162.040], ["M9", 356.780, 170.040], ["M9", 356.780, 178.040],
    ["M9", 416.180, 162.040], ["M9", 416.180, 170.040], ["M9", 416.180, 178.040],
    ["M9", 410.780, 162.040], ["M9", 410.780, 170.040], ["M9", 410.780, 178.040],
]
sources.VSS = [
    ["M9", 46.280, 12.040], ["M9", 46.280, 20.040], ["M9", 46.280, 28.040],
    ["M9", 40.880, 12.040], ["M9", 40.880, 20.040], ["M9", 40.880, 28.040],
    ["M9", 35.480, 12.040], ["M9", 35.480, 20.040], ["M9", 35.480, 28.040],
    ["M9", 94.880, 12.040], ["M9", 94.880, 20.040], ["M9", 94.880, 28.040],
    ["M9", 89.480, 12.040], ["M9", 89.480, 20.040], ["M9", 89.480, 28.040],
    ["M9", 84.080, 12.040], ["M9", 84.080, 20.040], ["M9", 84.080, 28.040],
    ["M9", 143.480, 12.040], ["M9", 143.480, 20.040], ["M9", 143.480, 28.040],
    ["M9", 138.080, 12.040], ["M9", 138.080, 20.040], ["M9", 138.080, 28.040],
    ["M9", 132.680, 12.040], ["M9", 132.680, 20.040], ["M9", 132.680, 28.040],
    ["M9", 192.080, 12.040], ["M9", 192.080, 20.040], ["M9", 192.080, 28.040],
    ["M9", 186.680, 12.040], ["M9", 186.680, 20.040], ["M9", 186.680, 28.040],
    ["M9", 181.280, 12.040], ["M9", 181.280, 20.040], ["M9", 181.280, 28.040],
    ["M9", 246.080, 12.040], ["M9", 246.080, 20.040], ["M9", 246.080, 28.040],
    ["M9", 240.680, 12.040], ["M9", 240.680, 20.040], ["M9", 240.680, 28.040],
    ["M9", 235.280, 12.040], ["M9", 235.280, 20.040], ["M9", 235.280, 28.040],
    ["M9", 294.680, 12.040], ["M9", 294.680, 20.040], ["M9", 294.680, 28.040],
    ["M9", 289.280, 12.040], ["M9", 289.280, 20.040], ["M9", 289.280, 28.040],
    ["M9", 283.880, 12.040], ["M9", 283.880, 20.040], ["M9", 283.880, 28.040],
    ["M9", 343.280, 12.040], ["M9", 343.280, 20.040], ["M9", 343.280, 28.040],
    ["M9", 337.880, 12.040], ["M9", 337.880, 20.040], ["M9", 337.880, 28.040],
    ["M9", 332.480, 12.040], ["M9", 332.480, 20.040], ["M9", 332.480, 28.040],
    ["M9", 391.880, 12.040], ["M9", 391.880, 20.040], ["M9", 391.880, 28.040],
    ["M9", 386.480, 12.040], ["M9", 386.480, 20.040], ["M9", 386.480, 28.040],
    ["M9", 381.080, 12.040], ["M9", 381.080, 20.040], ["M9", 381.080, 28.040],
    ["M9", 445.880, 12.040], ["M9", 445.880, 20.040], ["M9", 445.880, 28.040],
    ["M9", 440.480, 12.040], ["M9", 440.480, 20.040], ["M9", 440.480, 28.040],
    ["M9", 435.080, 12.040], ["M9", 435.080, 20.040], ["M9", 435.080, 28.040],
    ["M9", 19.280, 37.040], ["M9", 19.280, 45.040], ["M9", 19.280, 53.040],
    ["M9", 13.880, 37.040], ["M9", 13.880, 45.040], ["M9", 13.880, 53.040],
    ["M9", 8.480, 37.040], ["M9", 8.480, 45.040], ["M9", 8.480, 53.040],
    ["M9", 67.880, 37.040], ["M9", 67.880, 45.040], ["M9", 67.880, 53.040],
    ["M9", 62.480, 37.040], ["M9", 62.480, 45.040], ["M9", 62.480, 53.040],
    ["M9", 57.080, 37.040], ["M9", 57.080, 45.040], ["M9", 57.080, 53.040],
    ["M9", 116.480, 37.040], ["M9", 116.480, 45.040], ["M9", 116.480, 53.040],
    ["M9", 111.080, 37.040], ["M9", 111.080, 45.040], ["M9", 111.080, 53.040],
    ["M9", 105.680, 37.040], ["M9", 105.680, 45.040], ["M9", 105.680, 53.040],
    ["M9", 170.480, 37.040], ["M9", 170.480, 45.040], ["M9", 170.480, 53.040],
    ["M9", 165.080, 37.040], ["M9", 165.080, 45.040], ["M9", 165.080, 53.040],
    ["M9", 159.680, 37.040], ["M9", 159.680, 45.040], ["M9", 159.680, 53.040],
    ["M9", 219.080, 37.040], ["M9", 219.080, 45.040], ["M9", 219.080, 53.040],
    ["M9", 213.680, 37.040], ["M9", 213.680, 45.040], ["M9", 213.680, 53.040],
    ["M9", 208.280, 37.040], ["M9", 208.280, 45.040], ["M9", 208.280, 53.040],
    ["M9", 267.680, 37.040], ["M9", 267.680, 45.040], ["M9", 267.680, 53.040],
    ["M9", 262.280, 37.040], ["M9", 262.280, 45.040], ["M9", 262.280, 53.040],
    ["M9", 256.880, 37.040], ["M9", 256.880, 45.040], ["M9", 256.880, 53.040],
    ["M9", 316.280, 37.040], ["M9", 316.280, 45.040], ["M9", 316.280, 53.040],
    ["M9", 310.880, 37.040], ["M9", 310.880, 45.040], ["M9", 310.880, 53.040],
    ["M9", 305.480, 37.040], ["M9", 305.480, 45.040], ["M9", 305.480, 53.040],
    ["M9", 370.280, 37.040], ["M9", 370.280, 45.040], ["M9", 370.280, 53.040],
    ["M9", 364.880, 37.040], ["M9", 364.880, 45.040], ["M9", 364.880, 53.040],
    ["M9", 359.480, 37.040], ["M9", 359.480, 45.040], ["M9", 359.480, 53.040],
    ["M9", 418.880, 37.040], ["M9", 418.880, 45.040], ["M9", 418.880, 53.040],
    ["M9", 413.480, 37.040], ["M9", 413.480, 45.040], ["M9", 413.480, 53.040],
    ["M9", 408.080, 37.040], ["M9", 408.080, 45.040], ["M9", 408.080, 53.040],
    ["M9", 46.280, 62.040], ["M9", 46.280, 70.040], ["M9", 46.280, 78.040],
    ["M9", 40.880, 62.040], ["M9", 40.880, 70.040], ["M9", 40.880, 78.040],
    ["M9", 35.480, 62.040], ["M9", 35.480, 70.040], ["M9", 35.480, 78.040],
    ["M9", 94.880, 62.040], ["M9", 94.880, 70.040], ["M9", 94.880, 78.040],
    ["M9", 89.480, 62.040], ["M9", 89.480, 70.040], ["M9", 89.480, 78.040],
    ["M9", 84.080, 62.040], ["M9", 84.080, 70.040], ["M9", 84.080, 78.040],
    ["M9", 143.480, 62.040], ["M9", 143.480, 70.040], ["M9", 143.480, 78.040],
    ["M9", 138.080, 62.040], ["M9", 138.080, 70.040], ["M9", 138.080, 78.040],
    ["M9", 132.680, 62.040], ["M9", 132.680, 70.040], ["M9", 132.680, 78.040],
    ["M9", 192.080, 62.040], ["M9", 192.080, 70.040], ["M9", 192.080, 78.040],
    ["M9", 186.680, 62.040], ["M9", 186.680, 70.040], ["M9", 186.680, 78.040],
    ["M9", 181.280, 62.040], ["M9", 181.280, 70.040], ["M9", 181.280, 78.040],
    ["M9", 246.080, 62.040], ["M9", 246.080, 70.040], ["M9", 246.080, 78.040],
    ["M9", 240.680, 62.040], ["M9", 240.680, 70.040], ["M9", 240.680, 78.040],
    ["M9", 235.280, 62.040], ["M9", 235.280, 70.040], ["M9", 235.280, 78.040],
    ["M9", 294.680, 62.040], ["M9", 294.680, 70.040], ["M9", 294.680, 78.040],
    ["M9", 289.280, 62.040], ["M9", 289.280, 70.040], ["M9", 289.280, 78.040],
    ["M9", 283.880, 62.040], ["M9", 283.880, 70.040], ["M9", 283.880, 78.040],
    ["M9", 343.280, 62.040], ["M9", 343.280, 70.040], ["M9", 343.280, 78.040],
    ["M9", 337.880, 62.040], ["M9", 337.880, 70.040], ["M9", 337.880, 78.040],
    ["M9", 332.480, 62.040], ["M9", 332.480, 70.040], ["M9", 332.480, 78.040],
    ["M9", 391.880, 62.040], ["M9", 391.880, 70.040], ["M9", 391.880, 78.040],
    ["M9", 386.480, 62.040], ["M9", 386.480, 70.040], ["M9", 386.480, 78.040],
    ["M9", 381.080, 62.040], ["M9", 381.080, 70.040], ["M9", 381.080, 78.040],
    ["M9", 445.880, 62.040], ["M9", 445.880, 70.040], ["M9", 445.880, 78.040],
    ["M9", 440.480, 62.040], ["M9", 440.480, 70.040], ["M9", 440.480, 78.040],
    ["M9", 435.080, 62.040], ["M9", 435.080, 70.040], ["M9", 435.080, 78.040],
    ["M9", 19.280, 87.040], ["M9", 19.280, 95.040], ["M9", 19.280, 103.040],
    ["M9", 13.880, 87.040], ["M9", 13.880, 95.040], ["M9", 13.880, 103.040],
    ["M9", 8.480, 87.040], ["M9", 8.480, 95.040], ["M9", 8.480, 103.040],
    ["M9", 67.880, 87.040], ["M9", 67.880, 95.040], ["M9", 67.880, 103.040],
    ["M9", 62.480, 87.040], ["M9", 62.480, 95.040], ["M9", 62.480, 103.040],
    ["M9", 57.080, 87.040], ["M9", 57.080, 95.040], ["M9", 57.080, 103.040],
    ["M9", 116.480, 87.040], ["M9", 116.480, 95.040], ["M9", 116.480, 103.040],
    ["M9", 111.080, 87.040], ["M9", 111.080, 95.040], ["M9", 111.080, 103.040],
    ["M9", 105.680, 87.040], ["M9", 105.680, 95.040], ["M9", 105.680, 103.040],
    ["M9", 170.480, 87.040], ["M9", 170.480, 95.040], ["M9", 170.480, 103.040],
    ["M9", 165.080, 87.040], ["M9", 165.080, 95.040], ["M9", 165.080, 103.040],
    ["M9", 159.680, 87.040], ["M9", 159.680, 95.040], ["M9", 159.680, 103.040],
    ["M9", 219.080, 87.040], ["M9", 219.080, 95.040], ["M9", 219.080, 103.040],
    ["M9", 213.680, 87.040], ["M9", 213.680, 95.040], ["M9", 213.680, 103.040],
    ["M9", 208.280, 87.040], ["M9", 208.280, 95.040], ["M9", 208.280, 103.040],
    ["M9", 267.680, 87.040], ["M9", 267.680, 95.040], ["M9", 267.680, 103.040],
    ["M9", 262.280, 87.040], ["M9", 262.280, 95.040], ["M9", 262.280, 103.040],
    ["M9", 256.880, 87.040], ["M9", 256.880, 95.040], ["M9", 256.880, 103.040],
    ["M9", 316.280, 87.040], ["M9", 316.280, 95.040], ["M9", 316.280, 103.040],
    ["M9", 310.880, 87.040], ["M9", 310.880, 95.040], ["M9", 310.880, 103.040],
    ["M9", 305.480, 87.040], ["M9", 305.480, 95.040], ["M9", 305.480, 103.040],
    ["M9", 370.280, 87.040], ["M9", 370.280, 95.040], ["M9", 370.280, 103.040],
    ["M9", 364.880, 87.040], ["M9", 364.880, 95.040], ["M9", 364.880, 103.040],
    ["M9", 359.480, 87.040], ["M9", 359.480, 95.040], ["M9", 359.480, 103.040],
    ["M9", 418.880, 87.040], ["M9", 418.880, 95.040], ["M9", 418.880, 103.040],
    ["M9", 413.480, 87.040], ["M9", 413.480, 95.040], ["M9", 413.480, 103.040],
    ["M9", 408.080, 87.040], ["M9", 408.080, 95.040], ["M9", 408.080, 103.040],
    ["M9", 46.280, 112.040], ["M9", 46.280, 120.040], ["M9", 46.280, 128.040],
    ["M9", 40.880, 112.040], ["M9", 40.880, 120.040], ["M9", 40.880, 128.040],
    ["M9", 35.480, 112.040], ["M9", 35.480, 120.040], ["M9", 35.480, 128.040],
    ["M9", 94.880, 112.040], ["M9", 94.880, 120.040], ["M9", 94.880, 128.040],
    ["M9", 89.480, 112.040], ["M9", 89.480, 120.040], ["M9", 89.480, 128.040],
    ["M9", 84.080, 112.040], ["M9", 84.080, 120.040], ["M9", 84.080, 128.040],
    ["M9", 143.480, 112.040], ["M9", 143.480, 120.040], ["M9", 143.480, 128.040],
    ["M9", 138.080, 112.040], ["M9", 138.080, 120.040], ["M9", 138.080, 128.040],
    ["M9", 132.680, 112.040], ["M9", 132.680, 120.040], ["M9", 132.680, 128.040],
    ["M9", 192.080, 112.040], ["M9", 192.080, 120.040], ["M9", 192.080, 128.040],
    ["M9", 186.680, 112.040], ["M9", 186.680, 120.040], ["M9", 186.680, 128.040],
    ["M9", 181.280, 112.040], ["M9", 181.280, 120.040], ["M9", 181.280, 128.040],
    ["M9", 246.080, 112.040], ["M9", 246.080, 120.040], ["M9", 246.080, 128.040],
    ["M9", 240.680, 112.040], ["M9", 240.680, 120.040], ["M9", 240.680, 128.040],
    ["M9", 235.280, 112.040], ["M9", 235.280, 120.040], ["M9", 235.280, 128.040],
    ["M9", 294.680, 112.040], ["M9", 294.680, 120.040], ["M9", 294.680, 128.040],
    ["M9", 289.280, 112.040], ["M9", 289.280, 120.040], ["M9", 289.280, 128.040],
    ["M9", 283.880, 112.040], ["M9", 283.880, 120.040], ["M9", 283.880, 128.040],
    ["M9", 343.280, 112.040], ["M9", 343.280, 120.040], ["M9", 343.280, 128.040],
    ["M9", 337.880, 112.040], ["M9", 337.880, 120.040], ["M9", 337.880, 128.040],
    ["M9", 332.480, 112.040], ["M9", 332.480, 120.040], ["M9", 332.480, 128.040],
    ["M9", 391.880, 112.040], ["M9", 391.880, 120.040], ["M9", 391.880, 128.040],
    ["M9", 386.480, 112.040], ["M9", 386.480, 120.040], ["M9", 386.480, 128.040],
    ["M9", 381.080, 112.040], ["M9", 381.080, 120.040], ["M9", 381.080, 128.040],
    ["M9", 445.880, 112.040], ["M9", 445.880, 120.040], ["M9", 445.880, 128.040],
    ["M9", 440.480, 112.040], ["M9", 440.480, 120.040], ["M9", 440.480, 128.040],
    ["M9", 435.080, 112.040], ["M9", 435.080, 120.040], ["M9", 435.080, 128.040],
    ["M9", 19.280, 137.040], ["M9", 19.280, 145.040], ["M9", 19.280, 153.040],
    ["M9", 13.880, 137.040], ["M9", 13.880, 145.040], ["M9", 13.880, 153.040],
    ["M9", 8.480, 137.040], ["M9", 8.480, 145.040], ["M9", 8.480, 153.040],
    ["M9", 67.880, 137.040], ["M9", 67.880, 145.040], ["M9", 67.880, 153.040],
    ["M9", 62.480, 137.040], ["M9", 62.480, 145.040], ["M9", 62.480, 153.040],
    ["M9", 57.080, 137.040], ["M9", 57.080, 145.040], ["M9", 57.080, 153.040],
    ["M9", 116.480, 137.040], ["M9", 116.480, 145.040], ["M9", 116.480, 153.040],
    ["M9", 111.080, 137.040], ["M9", 111.080, 145.040], ["M9", 111.080, 153.040],
    ["M9", 105.680, 137.040], ["M9", 105.680, 145.040], ["M9", 105.680, 153.040],
    ["M9", 170.480, 137.040], ["M9", 170.480, 145.040], ["M9", 170.480, 153.040],
    ["M9", 165.080, 137.040], ["M9", 165.080, 145.040], ["M9", 165.080, 153.040],
    ["M9", 159.680, 137.040], ["M9", 159.680, 145.040], ["M9", 159.680, 153.040],
    ["M9", 219.080, 137.040], ["M9", 219.080, 145.040], ["M9", 219.080, 153.040],
    ["M9", 213.680, 137.040], ["M9", 213.680, 145.040], ["M9", 213.680, 153.040],
    ["M9", 208.280, 137.040], ["M9", 208.280, 145.040], ["M9", 208.280, 153.040],
    ["M9", 267.680, 137.040], ["M9", 267.680, 145.040], ["M9", 267.680, 153.040],
    ["M9", 262.280, 137.040], ["M9", 262.280, 145.040], ["M9", 262.280, 153.040],
    ["M9", 256.880, 137.040], ["M9", 256.880, 145.040], ["M9", 256.880, 153.040],
    ["M9", 316.280, 137.040], ["M9", 316.280, 145.040], ["M9", 316.280, 153.040],
    ["M9", 310.880, 137.040], ["M9", 310.880, 145.040], ["M9", 310.880, 153.040],
    ["M9", 305.480, 137.040], ["M9", 305.480, 145.040], ["M9", 305.480, 153.040],
    ["M9", 370.280, 137.040], ["M9", 370.280, 145.040], ["M9", 370.280, 153.040],
    ["M9", 364.880, 137.040], ["M9", 364.880, 145.040], ["M9", 364.880, 153.040],
    ["M9", 359.480, 137.040], ["M9", 359.480, 145.040], ["M9", 359.480, 153.040],
    ["M9", 418.880, 137.040], ["M9", 418.880, 145.040], ["M9", 418.880, 153.040],
    ["M9", 413.480, 137.040], ["M9", 413.480, 145.040], ["M9", 413.480, 153.040],
    ["M9", 408.080, 137.040], ["M9", 408.080, 145.040], ["M9", 408.080, 153.040],
    ["M9", 46.280, 162.040], ["M9", 46.280, 170.040], ["M9", 46.280, 178.040],
    ["M9", 40.880, 162.040], ["M9", 40.880, 170.040], ["M9", 40.880, 178.040],
    ["M9", 35.480, 162.040], ["M9", 35.480, 170.040], ["M9", 35.480, 178.040],
    ["M9", 94.880, 162.040], ["M9", 94.880, 170.040], ["M9", 94.880, 178.040],
    ["M9", 89.480, 162.040], ["M9", 89.480, 170.040], ["M9", 89.480, 178.040],
    ["M9", 84.080, 162.040], ["M9", 84.080, 170.040], ["M9", 84.080, 178.040],
    ["M9", 143.480, 162.040], ["M9", 143.480, 170.040], ["M9", 143.480, 178.040],
    ["M9", 138.080, 162.040], ["M9", 138.080, 170.040], ["M9", 138.080, 178.040],
    ["M9", 132.680, 162.040], ["M9", 132.680, 170.040], ["M9", 132.680, 178.040],
    ["M9", 192.080, 162.040], ["M9", 192.080, 170.040], ["M9", 192.080, 178.040],
    ["M9", 186.680, 162.040], ["M9", 186.680, 170.040], ["M9", 186.680, 178.040],
    ["M9", 181.280, 162.040], ["M9", 181.280, 170.040], ["M9", 181.280, 178.040],
    ["M9", 246.080, 162.040], ["M9", 246.080, 170.040], ["M9", 246.080, 178.040],
    ["M9", 240.680, 162.040], ["M9", 240.680, 170.040], ["M9", 240.680, 178.040],
    ["M9", 235.280, 162.040], ["M9", 235.280, 170.040], ["M9", 235.280, 178.040],
    ["M9", 294.680, 162.040], ["M9", 294.680, 170.040], ["M9", 294.680, 178.040],
    ["M9", 289.280, 162.040], ["M9", 289.280, 170.040], ["M9", 289.280, 178.040],
    ["M9", 283.880, 162.040], ["M9", 283.880, 170.040], ["M9", 283.880, 178.040],
    ["M9", 343.280, 162.040], ["M9", 343.280, 170.040], ["M9", 343.280, 178.040],
    ["M9", 337.880, 162.040], ["M9", 337.880, 170.040], ["M9", 337.880, 178.040],
    ["M9", 332.480, 162.040], ["M9", 332.480, 170.040], ["M9", 332.480, 178.040],
    ["M9", 391.880, 162.040], ["M9", 391.880, 170.040], ["M9", 391.880, 178.040],
    ["M9", 386.480, 162.040], ["M9", 386.480, 170.040], ["M9", 386.480, 178.040],
    ["M9", 381.080, 162.040], ["M9", 381.080, 170.040], ["M9", 381.080, 178.040],
    ["M9", 445.880, 162.040], ["M9", 445.880, 170.040], ["M9", 445.880, 178.040],
    ["M9", 440.480, 162.040], ["M9", 440.480, 170.040], ["M9", 440.480, 178.040],
    ["M9", 435.080, 162.040], ["M9", 435.080, 170.040], ["M9", 435.080, 178.040],
]
