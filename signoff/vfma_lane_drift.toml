include = "signoff/vfma_lane.limits.toml"
name = "vfma_lane_drift"
design = "designs/vfma_lane_drift.json"

# The lane's function checks with the control run's core period 0.3% off ten control cycles, so that the two clocks
# drift. Only the bench, mutants and coverage are run under this name (tb/pending, row vfma_lane:bench).

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
