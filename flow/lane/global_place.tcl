source $::env(FLOW_DIR)/common/load.tcl

# first placement, for the chain order
global_placement -timing_driven -routability_driven -density 0.62

# stage gates split over their flops
source $::env(FLOW_DIR)/common/split_clock_gates.tcl

# four chains on core_clk, stitched after the split so that each gate copy's flops run consecutively
set scan_chains {core_clk {0 1 2 3}}
source $::env(FLOW_DIR)/common/scan_stitch.tcl
global_connect

# cells without a load
source $::env(FLOW_DIR)/common/loadless.tcl
check_loadless

source $::env(FLOW_DIR)/common/save.tcl
