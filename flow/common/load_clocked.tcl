source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(IN)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# clock wires on M5, as the tree was built
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(FLOW_DIR)/common/clocked_sdc.tcl
