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
    ["M9", 8.480, 10.420], ["M9", 8.480, 18.420], ["M9", 8.480, 26.420],
    ["M9", 62.480, 10.420], ["M9", 62.480, 18.420], ["M9", 62.480, 26.420],
    ["M9", 51.680, 10.420], ["M9", 51.680, 18.420], ["M9", 51.680, 26.420],
    ["M9", 116.480, 10.420], ["M9", 116.480, 18.420], ["M9", 116.480, 26.420],
    ["M9", 105.680, 10.420], ["M9", 105.680, 18.420], ["M9", 105.680, 26.420],
    ["M9", 159.680, 10.420], ["M9", 159.680, 18.420], ["M9", 159.680, 26.420],
    ["M9", 213.680, 10.420], ["M9", 213.680, 18.420], ["M9", 213.680, 26.420],
    ["M9", 202.880, 10.420], ["M9", 202.880, 18.420], ["M9", 202.880, 26.420],
    ["M9", 256.880, 10.420], ["M9", 256.880, 18.420], ["M9", 256.880, 26.420],
    ["M9", 310.880, 10.420], ["M9", 310.880, 18.420], ["M9", 310.880, 26.420],
    ["M9", 364.880, 10.420], ["M9", 364.880, 18.420], ["M9", 364.880, 26.420],
    ["M9", 354.080, 10.420], ["M9", 354.080, 18.420], ["M9", 354.080, 26.420],
    ["M9", 408.080, 10.420], ["M9", 408.080, 18.420], ["M9", 408.080, 26.420],
    ["M9", 40.880, 35.420], ["M9", 40.880, 43.420], ["M9", 40.880, 51.420],
    ["M9", 30.080, 35.420], ["M9", 30.080, 43.420], ["M9", 30.080, 51.420],
    ["M9", 84.080, 35.420], ["M9", 84.080, 43.420], ["M9", 84.080, 51.420],
    ["M9", 138.080, 35.420], ["M9", 138.080, 43.420], ["M9", 138.080, 51.420],
    ["M9", 127.280, 35.420], ["M9", 127.280, 43.420], ["M9", 127.280, 51.420],
    ["M9", 192.080, 35.420], ["M9", 192.080, 43.420], ["M9", 192.080, 51.420],
    ["M9", 181.280, 35.420], ["M9", 181.280, 43.420], ["M9", 181.280, 51.420],
    ["M9", 235.280, 35.420], ["M9", 235.280, 43.420], ["M9", 235.280, 51.420],
    ["M9", 289.280, 35.420], ["M9", 289.280, 43.420], ["M9", 289.280, 51.420],
    ["M9", 278.480, 35.420], ["M9", 278.480, 43.420], ["M9", 278.480, 51.420],
    ["M9", 332.480, 35.420], ["M9", 332.480, 43.420], ["M9", 332.480, 51.420],
    ["M9", 386.480, 35.420], ["M9", 386.480, 43.420], ["M9", 386.480, 51.420],
    ["M9", 440.480, 35.420], ["M9", 440.480, 43.420], ["M9", 440.480, 51.420],
    ["M9", 429.680, 35.420], ["M9", 429.680, 43.420], ["M9", 429.680, 51.420],
    ["M9", 8.480, 60.420], ["M9", 8.480, 68.420], ["M9", 8.480, 76.420],
    ["M9", 62.480, 60.420], ["M9", 62.480, 68.420], ["M9", 62.480, 76.420],
    ["M9", 51.680, 60.420], ["M9", 51.680, 68.420], ["M9", 51.680, 76.420],
    ["M9", 116.480, 60.420], ["M9", 116.480, 68.420], ["M9", 116.480, 76.420],
    ["M9", 105.680, 60.420], ["M9", 105.680, 68.420], ["M9", 105.680, 76.420],
    ["M9", 159.680, 60.420], ["M9", 159.680, 68.420], ["M9", 159.680, 76.420],
    ["M9", 213.680, 60.420], ["M9", 213.680, 68.420], ["M9", 213.680, 76.420],
    ["M9", 202.880, 60.420], ["M9", 202.880, 68.420], ["M9", 202.880, 76.420],
    ["M9", 256.880, 60.420], ["M9", 256.880, 68.420], ["M9", 256.880, 76.420],
    ["M9", 310.880, 60.420], ["M9", 310.880, 68.420], ["M9", 310.880, 76.420],
    ["M9", 364.880, 60.420], ["M9", 364.880, 68.420], ["M9", 364.880, 76.420],
    ["M9", 354.080, 60.420], ["M9", 354.080, 68.420], ["M9", 354.080, 76.420],
    ["M9", 408.080, 60.420], ["M9", 408.080, 68.420], ["M9", 408.080, 76.420],
    ["M9", 40.880, 85.420], ["M9", 40.880, 93.420], ["M9", 40.880, 101.420],
    ["M9", 30.080, 85.420], ["M9", 30.080, 93.420], ["M9", 30.080, 101.420],
    ["M9", 84.080, 85.420], ["M9", 84.080, 93.420], ["M9", 84.080, 101.420],
    ["M9", 138.080, 85.420], ["M9", 138.080, 93.420], ["M9", 138.080, 101.420],
    ["M9", 127.280, 85.420], ["M9", 127.280, 93.420], ["M9", 127.280, 101.420],
    ["M9", 192.080, 85.420], ["M9", 192.080, 93.420], ["M9", 192.080, 101.420],
    ["M9", 181.280, 85.420], ["M9", 181.280, 93.420], ["M9", 181.280, 101.420],
    ["M9", 235.280, 85.420], ["M9", 235.280, 93.420], ["M9", 235.280, 101.420],
    ["M9", 289.280, 85.420], ["M9", 289.280, 93.420], ["M9", 289.280, 101.420],
    ["M9", 278.480, 85.420], ["M9", 278.480, 93.420], ["M9", 278.480, 101.420],
    ["M9", 332.480, 85.420], ["M9", 332.480, 93.420], ["M9", 332.480, 101.420],
    ["M9", 386.480, 85.420], ["M9", 386.480, 93.420], ["M9", 386.480, 101.420],
    ["M9", 440.480, 85.420], ["M9", 440.480, 93.420], ["M9", 440.480, 101.420],
    ["M9", 429.680, 85.420], ["M9", 429.680, 93.420], ["M9", 429.680, 101.420],
    ["M9", 8.480, 110.420], ["M9", 8.480, 118.420], ["M9", 8.480, 126.420],
    ["M9", 62.480, 110.420], ["M9", 62.480, 118.420], ["M9", 62.480, 126.420],
    ["M9", 51.680, 110.420], ["M9", 51.680, 118.420], ["M9", 51.680, 126.420],
    ["M9", 116.480, 110.420], ["M9", 116.480, 118.420], ["M9", 116.480, 126.420],
    ["M9", 105.680, 110.420], ["M9", 105.680, 118.420], ["M9", 105.680, 126.420],
    ["M9", 159.680, 110.420], ["M9", 159.680, 118.420], ["M9", 159.680, 126.420],
    ["M9", 213.680, 110.420], ["M9", 213.680, 118.420], ["M9", 213.680, 126.420],
    ["M9", 202.880, 110.420], ["M9", 202.880, 118.420], ["M9", 202.880, 126.420],
    ["M9", 256.880, 110.420], ["M9", 256.880, 118.420], ["M9", 256.880, 126.420],
    ["M9", 310.880, 110.420], ["M9", 310.880, 118.420], ["M9", 310.880, 126.420],
    ["M9", 364.880, 110.420], ["M9", 364.880, 118.420], ["M9", 364.880, 126.420],
    ["M9", 354.080, 110.420], ["M9", 354.080, 118.420], ["M9", 354.080, 126.420],
    ["M9", 408.080, 110.420], ["M9", 408.080, 118.420], ["M9", 408.080, 126.420],
    ["M9", 40.880, 135.420], ["M9", 40.880, 143.420], ["M9", 40.880, 151.420],
    ["M9", 30.080, 135.420], ["M9", 30.080, 143.420], ["M9", 30.080, 151.420],
    ["M9", 84.080, 135.420], ["M9", 84.080, 143.420], ["M9", 84.080, 151.420],
    ["M9", 138.080, 135.420], ["M9", 138.080, 143.420], ["M9", 138.080, 151.420],
    ["M9", 127.280, 135.420], ["M9", 127.280, 143.420], ["M9", 127.280, 151.420],
    ["M9", 192.080, 135.420], ["M9", 192.080, 143.420], ["M9", 192.080, 151.420],
    ["M9", 181.280, 135.420], ["M9", 181.280, 143.420], ["M9", 181.280, 151.420],
    ["M9", 235.280, 135.420], ["M9", 235.280, 143.420], ["M9", 235.280, 151.420],
    ["M9", 289.280, 135.420], ["M9", 289.280, 143.420], ["M9", 289.280, 151.420],
    ["M9", 278.480, 135.420], ["M9", 278.480, 143.420], ["M9", 278.480, 151.420],
    ["M9", 332.480, 135.420], ["M9", 332.480, 143.420], ["M9", 332.480, 151.420],
    ["M9", 386.480, 135.420], ["M9", 386.480, 143.420], ["M9", 386.480, 151.420],
    ["M9", 440.480, 135.420], ["M9", 440.480, 143.420], ["M9", 440.480, 151.420],
    ["M9", 429.680, 135.420], ["M9", 429.680, 143.420], ["M9", 429.680, 151.420],
    ["M9", 8.480, 160.420], ["M9", 8.480, 165.850], ["M9", 8.480, 171.280],
    ["M9", 62.480, 160.420], ["M9", 62.480, 165.850], ["M9", 62.480, 171.280],
    ["M9", 51.680, 160.420], ["M9", 51.680, 165.850], ["M9", 51.680, 171.280],
    ["M9", 116.480, 160.420], ["M9", 116.480, 165.850], ["M9", 116.480, 171.280],
    ["M9", 105.680, 160.420], ["M9", 105.680, 165.850], ["M9", 105.680, 171.280],
    ["M9", 159.680, 160.420], ["M9", 159.680, 165.850], ["M9", 159.680, 171.280],
    ["M9", 213.680, 160.420], ["M9", 213.680, 165.850], ["M9", 213.680, 171.280],
    ["M9", 202.880, 160.420], ["M9", 202.880, 165.850], ["M9", 202.880, 171.280],
    ["M9", 256.880, 160.420], ["M9", 256.880, 165.850], ["M9", 256.880, 171.280],
    ["M9", 310.880, 160.420], ["M9", 310.880, 165.850], ["M9", 310.880, 171.280],
    ["M9", 364.880, 160.420], ["M9", 364.880, 165.850], ["M9", 364.880, 171.280],
    ["M9", 354.080, 160.420], ["M9", 354.080, 165.850], ["M9", 354.080, 171.280],
    ["M9", 408.080, 160.420], ["M9", 408.080, 165.850], ["M9", 408.080, 171.280],
]
sources.VSS = [
    ["M9", 35.480, 13.080], ["M9", 35.480, 19.750], ["M9", 35.480, 26.420],
    ["M9", 89.480, 13.080], ["M9", 89.480, 19.750], ["M9", 89.480, 26.420],
    ["M9", 78.680, 13.080], ["M9", 78.680, 19.750], ["M9", 78.680, 26.420],
    ["M9", 132.680, 13.080], ["M9", 132.680, 19.750], ["M9", 132.680, 26.420],
    ["M9", 186.680, 13.080], ["M9", 186.680, 19.750], ["M9", 186.680, 26.420],
    ["M9", 240.680, 13.080], ["M9", 240.680, 19.750], ["M9", 240.680, 26.420],
    ["M9", 229.880, 13.080], ["M9", 229.880, 19.750], ["M9", 229.880, 26.420],
    ["M9", 283.880, 13.080], ["M9", 283.880, 19.750], ["M9", 283.880, 26.420],
    ["M9", 337.880, 13.080], ["M9", 337.880, 19.750], ["M9", 337.880, 26.420],
    ["M9", 327.080, 13.080], ["M9", 327.080, 19.750], ["M9", 327.080, 26.420],
    ["M9", 391.880, 13.080], ["M9", 391.880, 19.750], ["M9", 391.880, 26.420],
    ["M9", 381.080, 13.080], ["M9", 381.080, 19.750], ["M9", 381.080, 26.420],
    ["M9", 435.080, 13.080], ["M9", 435.080, 19.750], ["M9", 435.080, 26.420],
    ["M9", 13.880, 35.420], ["M9", 13.880, 43.420], ["M9", 13.880, 51.420],
    ["M9", 3.080, 35.420], ["M9", 3.080, 43.420], ["M9", 3.080, 51.420],
    ["M9", 57.080, 35.420], ["M9", 57.080, 43.420], ["M9", 57.080, 51.420],
    ["M9", 111.080, 35.420], ["M9", 111.080, 43.420], ["M9", 111.080, 51.420],
    ["M9", 165.080, 35.420], ["M9", 165.080, 43.420], ["M9", 165.080, 51.420],
    ["M9", 154.280, 35.420], ["M9", 154.280, 43.420], ["M9", 154.280, 51.420],
    ["M9", 208.280, 35.420], ["M9", 208.280, 43.420], ["M9", 208.280, 51.420],
    ["M9", 262.280, 35.420], ["M9", 262.280, 43.420], ["M9", 262.280, 51.420],
    ["M9", 251.480, 35.420], ["M9", 251.480, 43.420], ["M9", 251.480, 51.420],
    ["M9", 316.280, 35.420], ["M9", 316.280, 43.420], ["M9", 316.280, 51.420],
    ["M9", 305.480, 35.420], ["M9", 305.480, 43.420], ["M9", 305.480, 51.420],
    ["M9", 359.480, 35.420], ["M9", 359.480, 43.420], ["M9", 359.480, 51.420],
    ["M9", 413.480, 35.420], ["M9", 413.480, 43.420], ["M9", 413.480, 51.420],
    ["M9", 402.680, 35.420], ["M9", 402.680, 43.420], ["M9", 402.680, 51.420],
    ["M9", 35.480, 60.420], ["M9", 35.480, 68.420], ["M9", 35.480, 76.420],
    ["M9", 89.480, 60.420], ["M9", 89.480, 68.420], ["M9", 89.480, 76.420],
    ["M9", 78.680, 60.420], ["M9", 78.680, 68.420], ["M9", 78.680, 76.420],
    ["M9", 132.680, 60.420], ["M9", 132.680, 68.420], ["M9", 132.680, 76.420],
    ["M9", 186.680, 60.420], ["M9", 186.680, 68.420], ["M9", 186.680, 76.420],
    ["M9", 240.680, 60.420], ["M9", 240.680, 68.420], ["M9", 240.680, 76.420],
    ["M9", 229.880, 60.420], ["M9", 229.880, 68.420], ["M9", 229.880, 76.420],
    ["M9", 283.880, 60.420], ["M9", 283.880, 68.420], ["M9", 283.880, 76.420],
    ["M9", 337.880, 60.420], ["M9", 337.880, 68.420], ["M9", 337.880, 76.420],
    ["M9", 327.080, 60.420], ["M9", 327.080, 68.420], ["M9", 327.080, 76.420],
    ["M9", 391.880, 60.420], ["M9", 391.880, 68.420], ["M9", 391.880, 76.420],
    ["M9", 381.080, 60.420], ["M9", 381.080, 68.420], ["M9", 381.080, 76.420],
    ["M9", 435.080, 60.420], ["M9", 435.080, 68.420], ["M9", 435.080, 76.420],
    ["M9", 13.880, 85.420], ["M9", 13.880, 93.420], ["M9", 13.880, 101.420],
    ["M9", 3.080, 85.420], ["M9", 3.080, 93.420], ["M9", 3.080, 101.420],
    ["M9", 57.080, 85.420], ["M9", 57.080, 93.420], ["M9", 57.080, 101.420],
    ["M9", 111.080, 85.420], ["M9", 111.080, 93.420], ["M9", 111.080, 101.420],
    ["M9", 165.080, 85.420], ["M9", 165.080, 93.420], ["M9", 165.080, 101.420],
    ["M9", 154.280, 85.420], ["M9", 154.280, 93.420], ["M9", 154.280, 101.420],
    ["M9", 208.280, 85.420], ["M9", 208.280, 93.420], ["M9", 208.280, 101.420],
    ["M9", 262.280, 85.420], ["M9", 262.280, 93.420], ["M9", 262.280, 101.420],
    ["M9", 251.480, 85.420], ["M9", 251.480, 93.420], ["M9", 251.480, 101.420],
    ["M9", 316.280, 85.420], ["M9", 316.280, 93.420], ["M9", 316.280, 101.420],
    ["M9", 305.480, 85.420], ["M9", 305.480, 93.420], ["M9", 305.480, 101.420],
    ["M9", 359.480, 85.420], ["M9", 359.480, 93.420], ["M9", 359.480, 101.420],
    ["M9", 413.480, 85.420], ["M9", 413.480, 93.420], ["M9", 413.480, 101.420],
    ["M9", 402.680, 85.420], ["M9", 402.680, 93.420], ["M9", 402.680, 101.420],
    ["M9", 35.480, 110.420], ["M9", 35.480, 118.420], ["M9", 35.480, 126.420],
    ["M9", 89.480, 110.420], ["M9", 89.480, 118.420], ["M9", 89.480, 126.420],
    ["M9", 78.680, 110.420], ["M9", 78.680, 118.420], ["M9", 78.680, 126.420],
    ["M9", 132.680, 110.420], ["M9", 132.680, 118.420], ["M9", 132.680, 126.420],
    ["M9", 186.680, 110.420], ["M9", 186.680, 118.420], ["M9", 186.680, 126.420],
    ["M9", 240.680, 110.420], ["M9", 240.680, 118.420], ["M9", 240.680, 126.420],
    ["M9", 229.880, 110.420], ["M9", 229.880, 118.420], ["M9", 229.880, 126.420],
    ["M9", 283.880, 110.420], ["M9", 283.880, 118.420], ["M9", 283.880, 126.420],
    ["M9", 337.880, 110.420], ["M9", 337.880, 118.420], ["M9", 337.880, 126.420],
    ["M9", 327.080, 110.420], ["M9", 327.080, 118.420], ["M9", 327.080, 126.420],
    ["M9", 391.880, 110.420], ["M9", 391.880, 118.420], ["M9", 391.880, 126.420],
    ["M9", 381.080, 110.420], ["M9", 381.080, 118.420], ["M9", 381.080, 126.420],
    ["M9", 435.080, 110.420], ["M9", 435.080, 118.420], ["M9", 435.080, 126.420],
    ["M9", 13.880, 135.420], ["M9", 13.880, 143.420], ["M9", 13.880, 151.420],
    ["M9", 3.080, 135.420], ["M9", 3.080, 143.420], ["M9", 3.080, 151.420],
    ["M9", 57.080, 135.420], ["M9", 57.080, 143.420], ["M9", 57.080, 151.420],
    ["M9", 111.080, 135.420], ["M9", 111.080, 143.420], ["M9", 111.080, 151.420],
    ["M9", 165.080, 135.420], ["M9", 165.080, 143.420], ["M9", 165.080, 151.420],
    ["M9", 154.280, 135.420], ["M9", 154.280, 143.420], ["M9", 154.280, 151.420],
    ["M9", 208.280, 135.420], ["M9", 208.280, 143.420], ["M9", 208.280, 151.420],
    ["M9", 262.280, 135.420], ["M9", 262.280, 143.420], ["M9", 262.280, 151.420],
    ["M9", 251.480, 135.420], ["M9", 251.480, 143.420], ["M9", 251.480, 151.420],
    ["M9", 316.280, 135.420], ["M9", 316.280, 143.420], ["M9", 316.280, 151.420],
    ["M9", 305.480, 135.420], ["M9", 305.480, 143.420], ["M9", 305.480, 151.420],
    ["M9", 359.480, 135.420], ["M9", 359.480, 143.420], ["M9", 359.480, 151.420],
    ["M9", 413.480, 135.420], ["M9", 413.480, 143.420], ["M9", 413.480, 151.420],
    ["M9", 402.680, 135.420], ["M9", 402.680, 143.420], ["M9", 402.680, 151.420],
    ["M9", 35.480, 160.420], ["M9", 35.480, 168.420], ["M9", 35.480, 176.420],
    ["M9", 89.480, 160.420], ["M9", 89.480, 168.420], ["M9", 89.480, 176.420],
    ["M9", 78.680, 160.420], ["M9", 78.680, 168.420], ["M9", 78.680, 176.420],
    ["M9", 132.680, 160.420], ["M9", 132.680, 168.420], ["M9", 132.680, 176.420],
    ["M9", 186.680, 160.420], ["M9", 186.680, 168.420], ["M9", 186.680, 176.420],
    ["M9", 240.680, 160.420], ["M9", 240.680, 168.420], ["M9", 240.680, 176.420],
    ["M9", 229.880, 160.420], ["M9", 229.880, 168.420], ["M9", 229.880, 176.420],
    ["M9", 283.880, 160.420], ["M9", 283.880, 168.420], ["M9", 283.880, 176.420],
    ["M9", 337.880, 160.420], ["M9", 337.880, 168.420], ["M9", 337.880, 176.420],
    ["M9", 327.080, 160.420], ["M9", 327.080, 168.420], ["M9", 327.080, 176.420],
    ["M9", 391.880, 160.420], ["M9", 391.880, 168.420], ["M9", 391.880, 176.420],
    ["M9", 381.080, 160.420], ["M9", 381.080, 168.420], ["M9", 381.080, 176.420],
    ["M9", 435.080, 160.420], ["M9", 435.080, 168.420], ["M9", 435.080, 176.420],
]
