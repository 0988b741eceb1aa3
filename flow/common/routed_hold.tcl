# hold on the extracted wires
# Global routes overestimate the long operand wires from the top's south edge, so some port paths lose their hold
# margin once the wires are extracted. Each such end gets a buffer, and only its nets are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
source $::env(FLOW_DIR)/common/clocked_sdc.tcl
global_route -start_incremental
source $::env(FLOW_DIR)/common/hold_ends.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(OUT)/drc.rpt -verbose 1
