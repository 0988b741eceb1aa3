source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(IN)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set database [ord::get_db]
source $::env(FLOW_DIR)/common/clocked_sdc.tcl
set_wire_rc -clock -layer M5
file mkdir $::env(OUT)

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc filler {inst} {
    return [regexp {^(TAPCELL|DECAP|FILLER)} [[$inst getMaster] getName]]
}

# start of the change record
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set touched_nets {}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# cells that drive nothing
# The scan outputs are tied low in the RTL and were buffered before the chains were stitched, which left a tie cell
# with a tree of buffers and no load. The clock tree builder also left leaf buffers without sinks, which stay,
# because taking them out reroutes their branches of the tree and moves the port budgets' reference arrival.
set removed_dead {}
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
            continue
        }
        set loaded 0
        set output_nets {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            lappend output_nets $net
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                set loaded 1
            }
        }
        if {$loaded} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isInputSignal]} {
                lappend touched_nets [$net getName]
            }
        }
        lappend removed_dead "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        foreach net $output_nets {
            odb::dbNet_destroy $net
        }
        set found 1
    }
}
puts "eco dead cells: [llength $removed_dead] removed"
foreach entry $removed_dead {
    puts "  removed $entry"
}
if {[llength $removed_dead] > 10} {
    error "eco: [llength $removed_dead] cells without loads, more than the known dead ends"
}

# the patch: new registers, the changed registers' cones, and the nets between them
source $::env(PATCH)

# Ports in the patch are taken where the start layout already brings them to the same control registers.
set port_sources [dict create \
    core_clk u_control_registers.u_op_count_gate.u_icg/CLK \
    scan_en u_control_registers.u_op_count_gate.u_icg/SE]

# The layout keeps the brackets of register names escaped, as the netlist reader left them.
proc layout_name {name} {
    return [string map {\\ {} [ \\[ ] \\]} $name]
}

proc layout_net {reference} {
    global block port_sources
    switch -- [lindex $reference 0] {
        net {
            set net [$block findNet [lindex $reference 1]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $reference 1]]
            }
            return $net
        }
        pin {
            set inst [$block findInst [layout_name [lindex $reference 1]]]
            if {$inst eq "NULL"} {
                error "eco: no instance [lindex $reference 1] in the start layout"
            }
            set net [[$inst findITerm [lindex $reference 2]] getNet]
        }
        dpin {
            set inst [$block findInst [layout_name [lindex $reference 1]]]
            set net [[$inst findITerm [lindex $reference 2]] getNet]
        }
        port {
            if {![dict exists $port_sources [lindex $reference 1]]} {
                error "eco: no source in the layout for the port [lindex $reference 1]"
            }
            lassign [split [dict get $port_sources [lindex $reference 1]] /] name term
            set net [[[$block findInst $name] findITerm $term] getNet]
        }
    }
    if {$net eq "NULL"} {
        error "eco: $reference has no net in the start layout"
    }
    return $net
}

set new_cells {}
foreach entry $eco_cells {
    lassign $entry name master_name pins
    set master [$database findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [layout_name $name]]
    lappend new_cells $inst
    foreach pin $pins {
        lassign $pin term kind
        set net [layout_net [lrange $pin 1 end]]
        [$inst findITerm $term] connect $net
        lappend touched_nets [$net getName]
    }
}

# changed registers take their next state from the new cones
set old_data_nets {}
foreach entry $eco_data_pins {
    lassign $entry name term reference
    set iterm [[$block findInst [layout_name $name]] findITerm $term]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_data_nets [$old getName]
        lappend touched_nets [$old getName]
    }
    $iterm disconnect
    set net [layout_net $reference]
    $iterm connect $net
    lappend touched_nets [$net getName]
}

# the old cones, swept from the rewired pins back to the cells that still have loads
set swept 0
set nets [lsort -unique $old_data_nets]
while {[llength $nets]} {
    set next {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} {
            continue
        }
        set inst [[lindex [$net getITerms] 0] getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal]} {
                lappend next [$input getName]
                lappend touched_nets [$input getName]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr swept
    }
    set nets [lsort -unique $next]
}
puts "eco cones: [llength $new_cells] cells added, [llength $eco_data_pins] data pins rewired, $swept cells swept"

# clock of the new registers
# The new clock gate hangs on the leaf of the counters' gates, and drives its registers through a buffer beside it,
# as every gate of the control registers does. A trial that hung it one level higher without the buffer, so that
# its registers met the tree's mean arrival, moved the port budgets' reference register further.
set gate [$block findInst u_control_registers.u_result_count_gate.u_icg]
set gated_net [[$gate findITerm GCLK] getNet]
set sibling_gate [$block findInst u_control_registers.u_op_count_gate.u_icg]
foreach iterm [[[$sibling_gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $sibling_gate} {
        set sibling_buffer [[$iterm getInst] getMaster]
    }
}
set clock_buffer [odb::dbInst_create $block $sibling_buffer clkbuf_0_result_count]
set register_clock [odb::dbNet_create $block clknet_0_result_count]
$register_clock setSigType CLOCK
$gated_net setSigType CLOCK
foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $gate} {
        $iterm disconnect
        $iterm connect $register_clock
    }
}
[$clock_buffer findITerm A] connect $gated_net
[$clock_buffer findITerm Y] connect $register_clock
lappend new_cells $clock_buffer
lappend touched_nets [$gated_net getName] [$register_clock getName]

# scan enable of the new registers, from the enable net of the counter beside them
set scan_enable [[[$block findInst {u_control_registers.op_count[31]$_DFF_P_}] findITerm SE] getNet]
set new_registers {}
foreach inst $new_cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] connect $scan_enable
        lappend new_registers $inst
    }
}
lappend touched_nets [$scan_enable getName]

# placement
# New cells start at the mean place of the cells they connect to, and legalization then puts them into the gaps
# that the fill leaves free in the window around the control registers. Every start cell is locked until the last
# legalization, because repair also moves unlocked neighbours to make room for its buffers.
set window [lmap value [split $::env(ECO_WINDOW)] {expr {round($value * $dbu)}}]
lassign $window window_left window_bottom window_right window_top
set fill_removed 0
foreach inst [$block getInsts] {
    if {![regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $window_left && $x < $window_right && $y >= $window_bottom && $y < $window_top} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
set window_area [expr {double($window_right - $window_left) * ($window_top - $window_bottom)}]
set used_area 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] >= $window_left && [$box xMax] <= $window_right && [$box yMin] >= $window_bottom \
            && [$box yMax] <= $window_top} {
        set used_area [expr {$used_area + double([$box getDX]) * [$box getDY]}]
    }
}
set new_area 0.0
foreach inst $new_cells {
    set new_area [expr {$new_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
puts [format "eco window: %d fill cells removed, %.1f%% of the window used, the new cells take %.1f%% more" \
    $fill_removed [expr {100 * $used_area / $window_area}] [expr {100 * $new_area / $window_area}]]

# Taps sit beside the far driver that they buffer, in room made by taking out the fill next to it.
set tap_sources {}
set taps {}
foreach name $eco_taps {
    set inst [$block findInst $name]
    set source [[$inst findITerm A] getNet]
    lappend tap_sources [$source getName]
    lappend taps $inst
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
        }
    }
    foreach other [$block getInsts] {
        if {![regexp {^(DECAP|FILLER)} [[$other getMaster] getName]]} {
            continue
        }
        lassign [$other getLocation] other_x other_y
        if {abs($other_x - $x) <= 3 * $dbu && abs($other_y - $y) <= 1.5 * $dbu} {
            odb::dbInst_destroy $other
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set positions {}
foreach inst $new_cells {
    if {[lsearch -exact $taps $inst] >= 0} {
        continue
    }
    dict set positions [$inst getName] [list [expr {($window_left + $window_right) / 2}] \
        [expr {($window_bottom + $window_top) / 2}]]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        if {[lsearch -exact $taps $inst] >= 0} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || $net eq $scan_enable} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $positions [$neighbour getName]]} {
                    lassign [dict get $positions [$neighbour getName]] x y
                } else {
                    lassign [$neighbour getLocation] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            dict set positions [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_cells {
    if {[lsearch -exact $taps $inst] >= 0} {
        continue
    }
    lassign [dict get $positions [$inst getName]] x y
    set x [expr {min(max($x, $window_left), $window_right - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, $window_bottom), $window_top - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement

# the new registers join the chain of the counter beside them
# The link from op_count[31] to the next flop of its chain is cut, and the new registers are stitched into it in
# order of distance, starting next to op_count[31].
set chain_head [$block findInst {u_control_registers.op_count[31]$_DFF_P_}]
set head_output [[$chain_head findITerm QN] getNet]
set chain_tail ""
foreach iterm [$head_output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $chain_head} {
        set chain_tail $iterm
    }
}
if {$chain_tail eq ""} {
    error "eco: op_count\[31\] drives no scan input directly"
}
set previous $chain_head
set remaining $new_registers
set stitched 0
while {[llength $remaining]} {
    lassign [$previous getLocation] x y
    set best ""
    foreach inst $remaining {
        lassign [$inst getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    [$best findITerm SI] connect [[$previous findITerm QN] getNet]
    set previous $best
    set remaining [lsearch -all -inline -not -exact $remaining $best]
    incr stitched
}
$chain_tail disconnect
$chain_tail connect [[$previous findITerm QN] getNet]
lappend touched_nets [$head_output getName] [[[$previous findITerm QN] getNet] getName]
puts "eco scan: $stitched registers stitched after [$chain_head getName], before [[$chain_tail getInst] getName]"

# repair of the new logic
# The start cells and every net that the ECO left alone are marked untouchable, so that repair can only size the new
# cells, swap their threshold voltage, rebuild their cones and buffer the nets that the ECO made or changed. The nets
# that the taps read stay untouchable too, since they carry the start layout's own paths. The
# synthesized counter is a ripple chain, which needs that repair to meet the clock, as the counters of release 1.0
# did in the flow's own repair. The clock tree is left alone.
proc repair_new_logic {setup_margin} {
    global block start_cells touched_nets tap_sources
    set touched {}
    foreach name [lsort -unique $touched_nets] {
        if {$name ni $tap_sources} {
            lappend touched $name
        }
    }
    set held_cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {[lsearch -sorted -exact $touched [$net getName]] < 0} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    repair_design
    repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,vt_swap,buffer,remap" -remap -skip_last_gasp
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
}

# cells and nets that are not those of the start layout, or that changed size
proc changed_cells {} {
    global block start_cells touched_nets
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
            continue
        }
        lappend changed $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend touched_nets [[$iterm getNet] getName]
            }
        }
    }
    return $changed
}

# the worst setup and hold slack at the ends that the ECO made or rewired
proc eco_ends {} {
    global eco_data_pins chain_tail
    set ends {}
    foreach inst [changed_cells] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach entry $eco_data_pins {
        lappend ends "[lindex $entry 0]/[lindex $entry 1]"
    }
    lappend ends "[[$chain_tail getInst] getName]/SI"
    return $ends
}

proc worst_slacks {ends} {
    set worst_setup ""
    set worst_hold ""
    foreach end $ends {
        set pin [get_pins [string map {[ \\[ ] \\]} $end]]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {[string is double -strict $setup] && ($worst_setup eq "" || $setup < $worst_setup)} {
            set worst_setup $setup
        }
        if {[string is double -strict $hold] && ($worst_hold eq "" || $hold < $worst_hold)} {
            set worst_hold $hold
        }
    }
    return [list $worst_setup $worst_hold]
}

# routing of the touched nets only, the start cells still locked
proc route_touched {round} {
    global block touched_nets
    changed_cells
    detailed_placement
    check_placement -verbose
    set rerouted 0
    foreach name [lsort -unique $touched_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "eco routing, $round: $rerouted nets to route"
    global_route -end_incremental -congestion_report_file $::env(OUT)/congestion_$round.rpt
    file copy -force $::env(OUT)/congestion_$round.rpt $::env(OUT)/congestion.rpt
    source $::env(FLOW_DIR)/common/route_checks.tcl
    set antenna_violations [check_antennas]
    if {$antenna_violations > 0} {
        error "eco: $antenna_violations antenna violations and no diode cell to repair them"
    }
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(OUT)/drc.rpt -verbose 1
    if {[file size $::env(OUT)/drc.rpt] > 0} {
        error "eco: detailed routing left violations, see $::env(OUT)/drc.rpt"
    }
}

# first round on placement estimates
estimate_parasitics -placement
repair_new_logic 20

# hold at the changed ends
# Each end under the hold margin gets one buffer of its own, so that no start cell changes.
estimate_parasitics -placement
set hold_margin 5
unset_case_analysis [get_ports scan_en]
set padded 0
foreach end [eco_ends] {
    set pin [get_pins [string map {[ \\[ ] \\]} $end]]
    set hold [get_property $pin slack_min]
    if {[string is double -strict $hold] && $hold < $hold_margin} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name eco_hold -net_name eco_hold
        incr padded
    }
}
lassign [worst_slacks [eco_ends]] worst_setup worst_hold
set_case_analysis 0 [get_ports scan_en]
puts [format "eco ends, placement estimate: worst setup %.1f ps, worst hold %.1f ps, %d padded" $worst_setup \
    $worst_hold $padded]
route_touched placement

# second round on extracted wires
# The placement estimate put the counter's carry path 52 ps better than its extraction, so the new logic is
# repaired again on the extracted wires, where the start layout's own paths keep their sign-off slack.
set setup_target 20
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/routed.spef
read_spef $::env(OUT)/routed.spef
source $::env(FLOW_DIR)/common/clocked_sdc.tcl
lassign [worst_slacks [eco_ends]] worst_setup worst_hold
puts [format "eco ends, extracted: worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]
if {$worst_setup < $setup_target} {
    global_route -start_incremental
    repair_new_logic [expr {$setup_target + 10}]
    route_touched extracted
}

foreach inst [concat $locked [changed_cells]] {
    $inst setPlacementStatus PLACED
}

# record of the changes against the start layout
set report [open $::env(OUT)/changes.rpt w]
set counts [dict create added 0 removed 0 moved 0 resized 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        puts $report "added $name [[$inst getMaster] getName] [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]"
        dict incr counts added
        continue
    }
    lassign [dict get $start_cells $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
        puts $report "resized $name $master [[$inst getMaster] getName]"
        dict incr counts resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
        puts $report "moved $name [microns $x] [microns $y]"
        dict incr counts moved
    }
}
foreach name [dict keys $start_cells] {
    if {[$block findInst $name] eq "NULL"} {
        puts $report "removed $name [lindex [dict get $start_cells $name] 0]"
        dict incr counts removed
    }
}
close $report
puts "eco changes: [dict get $counts added] added, [dict get $counts removed] removed,\
    [dict get $counts resized] resized, [dict get $counts moved] moved"
if {[dict get $counts moved] > 0} {
    error "eco: [dict get $counts moved] start cells moved"
}

source $::env(FLOW_DIR)/common/save.tcl
