source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(IN)
source $platform/setRC.tcl
set block [ord::get_db_block]

# extracted wires where the stage has them, else the placement estimate with clock wires on M5
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# lane gate, the clock gate that the clock port reaches through buffers alone
proc buffered_from_port {iterm port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set iterm [[$driver getInst] findITerm A]
    }
    return 0
}
set lane_gate ""
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [buffered_from_port [$inst findITerm CLK] core_clk]} {
        lappend lane_gate [$inst getName]
    }
}
if {[llength $lane_gate] != 1} {
    error "lane gate: [llength $lane_gate] clock gates behind core_clk's buffers, one expected"
}
set gate_clock [get_pins $lane_gate/CLK]
set gate_early [get_property $gate_clock arrival_min_rise]
set gate_late [get_property $gate_clock arrival_max_rise]

# rising-edge flops, clock gates left out
# Each arrival is taken midway between its early and late values, as the port budgets count it.
set arrivals {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 \
            || abs($late) > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
}
set count [llength $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
set variance 0.0
foreach arrival $arrivals {
    set variance [expr {$variance + ($arrival - $mean) ** 2}]
}
set deviation [expr {sqrt($variance / $count)}]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set gate_mid [expr {($gate_early + $gate_late) / 2.0}]

# worst path from the stall pin to the lane gate's enable
set paths [find_timing_paths -path_delay max -through [get_ports stall] -to [get_pins $lane_gate/ENA]]
if {[llength $paths] == 0} {
    error "lane gate: no path from stall to $lane_gate/ENA"
}
set path [lindex $paths 0]
set enable_slack [get_property $path slack]
set enable_arrival [get_property $path arrival]
set enable_required [get_property $path required]
report_checks -path_delay max -through [get_ports stall] -to [get_pins $lane_gate/ENA] -format full_clock_expanded \
    -fields {slew cap fanout} > $::env(OUT)/lane_gate.rpt

set summary [open $::env(OUT)/lane_gate.txt w]
foreach line [list \
    "lane gate $lane_gate" \
    [format "gate clock arrival %.1f ps late, %.1f early, %.1f midway" $gate_late $gate_early $gate_mid] \
    [format "register clock arrival %.1f ps mean over %d flops, %.1f to %.1f, spread %.1f, deviation %.1f" \
        $mean $count $earliest $latest [expr {$latest - $earliest}] $deviation] \
    "flops without a clock arrival [llength $unclocked] [lrange $unclocked 0 9]" \
    [format "insertion below the gate %.1f ps mean" [expr {$mean - $gate_mid}]] \
    [format "stall to enable: arrival %.1f ps, required %.1f, slack %.1f" $enable_arrival $enable_required \
        $enable_slack]] {
    puts $line
    puts $summary $line
}
close $summary
