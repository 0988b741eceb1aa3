source $::env(FLOW_DIR)/common/load.tcl

# first placement, for the chain order
global_placement -timing_driven -routability_driven -density 0.6

# chains 0 to 3 on core_clk through the spine and then each lane's chain of the same number, chain 4 on ctrl_clk
set scan_chains {core_clk {0 1 2 3} ctrl_clk {4}}
set scan_blocks {vfma_lane core_clk}
source $::env(FLOW_DIR)/common/scan_stitch.tcl
global_connect

# cells without a load
source $::env(FLOW_DIR)/common/loadless.tcl
check_loadless

source $::env(FLOW_DIR)/common/save.tcl
