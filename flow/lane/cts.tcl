source $::env(FLOW_DIR)/common/load.tcl

# lane gate, the clock gate on the clock port's own net
set lane_gate ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set lane_gate [[$iterm getInst] getName]
    }
}
if {$lane_gate eq ""} {
    error "cts: no clock gate on core_clk"
}

# tree under the lane gate and the stage gate copies
# The platform's clock wire estimate is nearly three times M5's resistance, which the tree's upper levels use. The
# skew bound keeps the builder from trading skew for slack, since port registers must stay near the mean arrival.
# At 30 ps the builder left 12 ps of skew, and a loop path lost 14 ps to its late launching leaf; at 15 ps it
# balances to about 7 ps.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 15

# clock buffers that the tree left without sinks
source $::env(FLOW_DIR)/common/loadless.tcl
puts "cts: removed cells without a load: [remove_loadless_cells]"

# repair against the tree: slew and load with scan_en free, setup at SS, hold at SS and FF
# Setup repair runs at high effort, which rebuilds the loop's cones where normal effort left the lane 0.4 to 17 ps
# short, whichever small change the netlist had seen before. It keeps 10 ps in hand and gives the slack beyond that
# back as area and power, and the logic that its rebuilt cones leave without a load is removed.
# The hold margin covers the few picoseconds that the lane loses in flat timing at the top. Hold repair pads only
# the ends under it, and takes the kit's hold cells as well as buffers, one cell where buffers took a chain.
estimate_parasitics -placement
source $::env(FLOW_DIR)/common/clocked_sdc.tcl
repair_design

set setup_margin 10
source $::env(PNR_OPTIONS)
{*}$setup_effort_settings
repair_timing -setup -setup_margin $setup_margin
puts "cts: removed cells without a load: [remove_loadless_cells]"

# faster cells on late paths
# The repair follows the loop's worst end, which no setting closes, and gives the slack of other paths back as
# power, so the ends that it leaves under the margin get their faster flavours after it, the loop's last.
source $::env(FLOW_DIR)/common/vt_upgrade.tcl
puts "cts: [upgrade_late_paths $block $setup_margin $::env(LAST_ENDS) 32] on late paths"

# stall paths of the lane gate in LVT
# The lane alone leaves these paths slack to spare, but at the top the stall register's wire, these paths and the
# tree's insertion share one cycle, so their RVT cells take their LVT twins.
set stall_swaps 0
foreach path [find_timing_paths -path_delay max -through [get_ports stall] -to [get_pins $lane_gate/ENA] \
        -endpoint_path_count 8] {
    incr stall_swaps [swap_path_cells $block $path R L ""]
}
puts "cts: $stall_swaps RVT cells to LVT on the lane gate's stall paths"

set hold_margin 10
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
source $::env(FLOW_DIR)/common/hold_ends.tcl

# spare groups for metal-only ECOs on a grid of four columns and two rows, placed once the tree and its repair stand
set spare_groups {
    {g0 14 18} {g1 40 18} {g2 67 18} {g3 93 18}
    {g4 14 54} {g5 40 54} {g6 67 54} {g7 93 54}
}
source $::env(FLOW_DIR)/common/spares.tcl
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
source $::env(FLOW_DIR)/common/timing_report.tcl

# lane gate enable from the stall pin and from the arriving operation, at SS
set enable_pin [get_pins $lane_gate/ENA]
report_checks -path_delay max -corner SS -through [get_ports stall] -to $enable_pin -format full_clock_expanded \
    > $::env(OUT)/enable.rpt
report_checks -path_delay max -corner SS -through [get_ports in_valid] -to $enable_pin -format full_clock_expanded \
    >> $::env(OUT)/enable.rpt
report_checks -path_delay max -corner SS -to $enable_pin -format end

# cells without a load
check_loadless

source $::env(FLOW_DIR)/common/save.tcl
