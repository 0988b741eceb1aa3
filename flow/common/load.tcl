source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
