include = "signoff/vfma_cluster.limits.toml"
name = "vfma_cluster_drift"
design = "designs/vfma_cluster_drift$queue.json"

# -D queue=_depth2 takes the design at QUEUE_DEPTH 2
[vars]
queue = ""

# The top's function checks with the control run's core period 0.3% off ten control cycles, so that the two clocks
# drift. Only the bench, its faults, mutants and coverage are run under this name (tb/pending, row vfma_cluster:bench).

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, which also rewires the lanes' scan inputs; those carry data only while scan_en is high"

# the bench on wrong copies of the counter freeze
[[fault]]
patch = "tests/faults/freeze_late.diff"
fails = "bench"

[[fault]]
patch = "tests/faults/freeze_missing.diff"
fails = "bench"
