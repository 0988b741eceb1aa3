source $::env(FLOW_DIR)/common/load_clocked.tcl

# fill every gap in the rows
# Each threshold voltage has its own fill, so that the implant runs on beside cells of that flavour.
filler_placement {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# router's rule check on the filled layout
detailed_route -check_only -output_drc $::env(OUT)/drc.rpt
if {[file size $::env(OUT)/drc.rpt] > 0} {
    error "finish: the filled layout breaks the routing rules, see $::env(OUT)/drc.rpt"
}

# cells without a load
source $::env(FLOW_DIR)/common/loadless.tcl
check_loadless

# The final database is written before extraction, which drops the router's patches.
source $::env(FLOW_DIR)/common/save.tcl

# extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/$design.spef
read_spef $::env(OUT)/$design.spef
source $::env(FLOW_DIR)/common/clocked_sdc.tcl
source $::env(FLOW_DIR)/common/timing_report.tcl
