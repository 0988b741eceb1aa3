# hold on the extracted wires
# Global routes overestimate the long operand wires from the top's south edge, so some port paths lose their hold
# margin once the wires are extracted. Each such end gets a buffer, and only its nets are routed again.
# The extraction reaches the timer only through a written and read SPEF; without that the ends were judged on the
# global routes, and the top's final hold missed at FF by 2.4 ps.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/routed.spef
read_spef $::env(OUT)/routed.spef
source $::env(FLOW_DIR)/common/clocked_sdc.tcl
global_route -start_incremental
if {[info exists extracted_repair]} {
    source $extracted_repair
}
source $::env(FLOW_DIR)/common/hold_ends.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(OUT)/drc.rpt -verbose 1
