source $::env(FLOW_DIR)/common/load_clocked.tcl

# layers
# Nothing routes above M6, and the floorplan's M6 obstruction keeps signal wires out of the free band.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# global route
file delete $::env(OUT)/congestion.rpt
global_route -congestion_report_file $::env(OUT)/congestion.rpt -verbose
source $::env(FLOW_DIR)/common/route_checks.tcl

# repair on the global routes
# The constraints are read again, so that the port budgets count from the mean arrival on these wires.
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/common/clocked_sdc.tcl
global_route -start_incremental
repair_timing -setup
set hold_margin 10
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
source $::env(PNR_OPTIONS)
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
source $::env(FLOW_DIR)/common/hold_ends.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental

# antennas
# The kit's technology LEF has neither antenna rules nor a diode cell, so any violation stops the stage.
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
    error "route: $antenna_violations antenna violations and no diode cell to repair them"
}

# detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $::env(OUT)/drc.rpt -verbose 1
source $::env(FLOW_DIR)/common/routed_hold.tcl
check_antennas
if {[file size $::env(OUT)/drc.rpt] > 0} {
    error "route: detailed routing left violations, see $::env(OUT)/drc.rpt"
}

# cells without a load
source $::env(FLOW_DIR)/common/loadless.tcl
check_loadless

source $::env(FLOW_DIR)/common/save.tcl
