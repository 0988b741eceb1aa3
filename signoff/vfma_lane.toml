include = "signoff/vfma_lane.limits.toml"
design = "designs/vfma_lane.json"

[files]
synth = "build/vfma_lane/synth/vfma_lane.v"
def = "build/vfma_lane/final/vfma_lane.def"
gds = "build/vfma_lane/final/vfma_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/vfma_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfma_lane_shift.sdc"]

# the accumulator SRAM sits in the rest of the cluster that the bench simulates
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# budgets from the top's timing, in the specification's lane port section
# The addend selects come ahead of the other in_* ports, since the first entry that names a port binds it.
[[timing.port]]
name = ["in_loop_sel", "in_add_sel_lo", "in_add_sel_hi"]
modes = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = ["acc_word"]
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = ["stall"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.700]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [-0.110, 0.300]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
