source $::env(FLOW_DIR)/common/load.tcl

# delay on asynchronous resets from the pins
# In shift the tester drives the resets with no minimum delay and each synchronizer sits beside its pin, so removal
# at FF needs about 40 ps more than the wire gives. A chain of eight small buffers, kept from repair, adds that at
# every corner, and its first stage is the pin's buffer.
foreach port [get_ports -quiet [all_inputs -no_clocks]] {
    set net [[$block findBTerm [get_property $port full_name]] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set asynchronous 0
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets next]
        foreach load [$next getITerms] {
            set pin [[$load getMTerm] getName]
            set master [[[$load getInst] getMaster] getName]
            if {$pin in {RESETN SETN}} {
                set asynchronous 1
            } elseif {[string match BUF* $master] && $pin eq "A"} {
                lappend nets [[[$load getInst] findITerm Y] getNet]
            }
        }
    }
    if {!$asynchronous} {
        continue
    }
    for {set stage 0} {$stage < 8} {incr stage} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
            -buffer_name reset_delay -net_name reset_delayed
        set_dont_touch [get_cells [[[lindex [$net getITerms] 0] getInst] getName]]
    }
}

# a buffer at every port
# buffer_ports passes by clocks and inputs under case analysis (scan_en), so those get theirs by insert_buffer.
buffer_ports
foreach port [get_ports -quiet [all_inputs -no_clocks]] {
    set net [[$block findBTerm [get_property $port full_name]] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    set load_master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match BUF* [$load_master getName]]} {
        continue
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
        -buffer_name port_buffer -net_name port_buffered
}

# repair
# Setup is repaired here on ideal clocks so that the tree starts from a placement that meets the period; the
# clock stage repairs again once latencies are real. The repair also swaps threshold voltages, which keep every
# footprint and wire, and the routed stage's recovery takes back the swaps that end with slack to spare.
estimate_parasitics -placement
repair_design

# SLVT moved to late paths
# Synthesis spends SLVT on paths that do not need it, and the SLVT share is capped, so those cells go back to LVT
# first. The tree margin stands for the derate between the launch and capture branches of the tree to come, which
# ideal clocks do not show (14 to 22 ps at SS on the lane's tree of 200 ps), and the recovery floor adds the routed
# stage's own floor to it. LAST_ENDS names ends that go last.
set tree_margin 20
set recovery_floor [expr {$tree_margin + 20}]
source $::env(FLOW_DIR)/common/vt_recovery.tcl
set slvt_ceiling 32
source $::env(FLOW_DIR)/common/vt_upgrade.tcl
set last_ends [expr {[info exists ::env(LAST_ENDS)] ? $::env(LAST_ENDS) : ""}]
puts "place: [upgrade_late_paths $block $tree_margin $last_ends $slvt_ceiling] on late paths"
repair_timing -setup -setup_margin $tree_margin -sequence "vt_swap,unbuffer,sizeup,swap,buffer"

# The repair follows the worst end and buffers the wide selects for it, which can leave other paths late, so those
# get their faster flavours again.
puts "place: [upgrade_late_paths $block $tree_margin $last_ends $slvt_ceiling] on late paths after the repair"

# legalization
detailed_placement
check_placement -verbose
global_connect

# timing at the slow corner with ideal clocks
estimate_parasitics -placement
file mkdir $::env(OUT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(OUT)/setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(OUT)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT)/electrical.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

# cells without a load
source $::env(FLOW_DIR)/common/loadless.tcl
check_loadless

source $::env(FLOW_DIR)/common/save.tcl
