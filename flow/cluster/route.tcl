source $::env(FLOW_DIR)/common/load_clocked.tcl

# layers
# Signals route up to M7, over the lanes on M7 and in the lanes' free M6 band, and M8 and M9 carry power alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global route
file delete $::env(OUT)/congestion.rpt
global_route -congestion_report_file $::env(OUT)/congestion.rpt -verbose
source $::env(FLOW_DIR)/common/route_checks.tcl

# repair on the global routes
# The constraints are read again, so that the port budgets count from the mean arrival on these wires. Hold repair
# pads only the ends under the margin: left to itself it also padded ends that met it, and gave 2,499 buffers to
# the 521 ends that missed.
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/common/clocked_sdc.tcl
global_route -start_incremental
# The extracted hold of the routed stage came within 0.4 ps of sign-off's. A margin of 6 ps over the constraints'
# hold uncertainty is kept, since the top's own paths set the cluster's flat hold, which must stay over 5.1 ps. The
# operand ports take their delay cells on these wires before setup repair, and hold repair then has the kit's hold
# cells as well as buffers. Those cells are slow at SS, so hold repair keeps 50 ps of setup: without that it put
# 143 ps of them on the operation ports' path to op_ready, which kept 6.8 ps at sign-off.
set hold_margin 6
source $::env(FLOW_DIR)/cluster/operand_delay.tcl
repair_timing -setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
source $::env(PNR_OPTIONS)
repair_timing -hold -hold_margin $hold_margin -setup_margin 50 -max_buffer_percent 50 {*}$hold_repair_options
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
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(OUT)/drc.rpt -verbose 1
# The operand ports that the extracted wires leave short take a larger delay cell, or a first one, and so do the
# operation's opcode and lane enables, which hold repair met with the driving cell alone.
set operand_ports {op_a* op_b* op_c* op_opcode* op_lane_en*}
set extracted_repair $::env(FLOW_DIR)/cluster/operand_delay.tcl
source $::env(FLOW_DIR)/common/routed_hold.tcl

# The delay cells above sit on the operation's paths to op_ready and the wait register, which then keep little setup
# at 1000 MHz. Cells on paths under 10 ps take faster threshold voltages, whose twins keep every pin shape, so no
# wire moves.
set slvt_ceiling 32
source $::env(FLOW_DIR)/common/vt_upgrade.tcl
puts "route: [upgrade_late_paths $block 10 {} $slvt_ceiling] on late paths"
check_antennas
if {[file size $::env(OUT)/drc.rpt] > 0} {
    error "route: detailed routing left violations, see $::env(OUT)/drc.rpt"
}

# cells without a load
source $::env(FLOW_DIR)/common/loadless.tcl
check_loadless

source $::env(FLOW_DIR)/common/save.tcl
