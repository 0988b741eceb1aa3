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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "u_lane*/scan_in*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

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
reason = "core busy level, which holds the acknowledge low while the core is in reset"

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
