source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(IN)
source $platform/setRC.tcl
set block [ord::get_db_block]
set design [$block getName]
file mkdir $::env(OUT)

# routed stage as extracted
# Nets that a repair changes are timed on their global routes, and all others keep the extracted values.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
estimate_parasitics -global_routing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/start.spef
read_spef $::env(OUT)/start.spef
source $::env(FLOW_DIR)/common/clocked_sdc.tcl

# Setup is judged with scan_en held at 0, as sign-off and the flat check hold it. The router's timer then takes more
# gate inputs as switching together than with scan_en free, which cost the loop 3.4 ps on the lane of RTL freeze.
# Hold repair alone sees scan_en free, so that the shift paths keep their hold.
set_case_analysis 0 [get_ports scan_en]
puts "eco start"
report_worst_slack -max
report_tns
report_worst_slack -min
remove_fillers

# master, place and pin connections of every cell
proc cell_records {block} {
    set records {}
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set records [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
    }
    return $records
}

# cells added, resized, swapped to another threshold voltage, rewired or removed since a record
# A swap between threshold voltages keeps the footprint and the pins, so such a cell keeps its place and its wires.
proc cell_changes {block records} {
    set changes [dict create added {} resized {} swapped {} rewired {} removed {}]
    dict for {name record} [cell_records $block] {
        if {![dict exists $records $name]} {
            dict lappend changes added $name
            continue
        }
        lassign [dict get $records $name] master location pins
        lassign $record new_master new_location new_pins
        if {$new_master ne $master} {
            if {[regsub {_(L|SL|R)$} $master {}] eq [regsub {_(L|SL|R)$} $new_master {}]} {
                dict lappend changes swapped $name
            } else {
                dict lappend changes resized $name
            }
        }
        if {$new_pins ne $pins} {
            dict lappend changes rewired $name
        }
    }
    dict for {name record} $records {
        if {[$block findInst $name] eq "NULL"} {
            dict lappend changes removed $name
        }
    }
    return $changes
}

# legalize, clear and route what changed since a record, then time the new wires
proc route_changes {block records step} {
    global platform

    # legalize the new and resized cells alone
    set changes [cell_changes $block $records]
    set placed [concat [dict get $changes added] [dict get $changes resized]]
    set statuses {}
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $placed} {
            dict set statuses [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
    check_placement -verbose

    # wires of every net whose pins changed or moved, before and after
    set touched {}
    foreach name [concat $placed [dict get $changes rewired] [dict get $changes removed]] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] 1
                }
            }
        }
        if {[dict exists $records $name]} {
            foreach {pin net_name} [lindex [dict get $records $name] 2] {
                if {[$block findNet $net_name] ne "NULL"} {
                    dict set touched $net_name 1
                }
            }
        }
    }
    foreach net_name [dict keys $touched] {
        set wire [[$block findNet $net_name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco $step: [llength [dict get $changes resized]] resized,\
        [llength [dict get $changes swapped]] threshold swaps, [llength [dict get $changes added]] added,\
        [llength [dict get $changes removed]] removed, [llength [dict get $changes rewired]] rewired,\
        [dict size $touched] nets to route again"

    # route the touched nets
    global_route -end_incremental
    set antenna_violations [check_antennas]
    if {$antenna_violations > 0} {
        error "eco: $antenna_violations antenna violations and no diode cell to repair them"
    }
    detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $::env(OUT)/route_drc.rpt -verbose 1
    if {[file size $::env(OUT)/route_drc.rpt] > 0} {
        error "eco: detailed routing left violations, see $::env(OUT)/route_drc.rpt"
    }

    # timing on the new wires
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(OUT)/round.spef
    estimate_parasitics -global_routing
    read_spef $::env(OUT)/round.spef
    source $::env(FLOW_DIR)/common/clocked_sdc.tcl
    set_case_analysis 0 [get_ports scan_en]
    puts [format "eco %s: setup %.2f ps, hold %.2f ps" $step [sta::worst_slack -max] [sta::worst_slack -min]]
}

set start_records [cell_records $block]
set early {}
global_route -start_incremental

# earlier launch at registers with time to spare at their inputs
# A register that starts a failing path moves from its leaf clock net to the net that feeds the leaf buffer, so it
# launches one buffer (about 30 ps at SS) earlier, which no sizing on the long loop paths can match. Only registers
# with a tenth of the period in hand at their own input move, because each one loads the upper net and delays the
# rest of its subtree, and their outputs must keep their hold. The moves are judged on the extracted wires, because
# the estimate of a clock net that has gained a pin is far too slow.
set leaf_delay 30
set input_spare [expr {0.1 * [get_property [get_clocks core_clk] period]}]
with_output_to_variable ends {report_checks -path_delay max -slack_max 0 -format end -group_path_count 1000}
foreach {line end_pin} [regexp -all -inline -line {^(\S+/\S+) \(} $ends] {
    set end [get_pins [string map {[ \\[ ] \\]} $end_pin]]
    foreach path [find_timing_paths -to $end -path_delay max -group_path_count 100 -endpoint_path_count 100 \
            -slack_max 0] {
        if {[catch {get_property [get_property [get_property $path startpoint] instance] full_name} launch]} {
            continue
        }
        set inst [$block findInst $launch]
        if {$launch in $early || $inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set leaf_driver [[$clock_pin getNet] getFirstOutput]
        if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
            continue
        }
        set leaf_buffer [$leaf_driver getInst]
        set register [get_cells [string map {[ \\[ ] \\]} $launch]]
        set input_slack [get_property [get_pins -of_objects $register -filter "name == D"] slack_max]
        set output_hold [get_property [get_pins -of_objects $register -filter "direction == output"] slack_min]
        if {$input_slack < $input_spare || $output_hold < $leaf_delay} {
            continue
        }

        # The leaf buffer slows once the register loads its input, so every register left on the leaf launches
        # later. A leaf that also launches a failing path keeps its registers.
        set crowded 0
        foreach sink [[$clock_pin getNet] getITerms] {
            set sink_inst [$sink getInst]
            if {$sink_inst eq $inst || [$sink_inst findITerm D] eq "NULL"} {
                continue
            }
            set sink_cell [get_cells [string map {[ \\[ ] \\]} [$sink_inst getName]]]
            set launch_slack [get_property [get_pins -of_objects $sink_cell -filter "direction == output"] slack_max]
            if {[string is double -strict $launch_slack] && $launch_slack < $leaf_delay} {
                set crowded 1
                break
            }
        }
        if {$crowded} {
            continue
        }
        $clock_pin disconnect
        $clock_pin connect [[$leaf_buffer findITerm A] getNet]
        lappend early $launch
    }
}
puts "eco early launch: [join $early { }]"
route_changes $block $start_records "early launch"

# later capture at registers with time to spare at their outputs
# A register that ends a path under the setup margin gets a buffer ahead of its clock pin and captures about 15 ps
# later at SS. It qualifies only where its outputs keep the setup margin and its data input keeps the hold margin
# after that delay. Its scan input may then fall under the hold margin, and the hold step below pads it. The
# registers of one leaf share the buffer. As with the earlier launch, each buffer is judged on the extracted wires
# and taken out again unless the worst slack gained. A second round takes the ends that the first left under the
# margin and did not try.
set late_delay 15
set setup_margin 5
set hold_margin 10
set late {}
set tried {}
foreach round {1 2} {
    set leaves [dict create]
    with_output_to_variable ends {report_checks -path_delay max -slack_max $setup_margin -format end -group_path_count 1000}
    foreach {line end_pin} [regexp -all -inline -line {^(\S+/\S+) \(} $ends] {
        set pin [get_pins [string map {[ \\[ ] \\]} $end_pin]]
        set register [get_cells -of_objects $pin]
        set inst [$block findInst [get_full_name $register]]
        if {[$inst getName] in $tried || [$inst findITerm CLK] eq "NULL" || [get_property $pin lib_pin_name] ne "D"} {
            continue
        }
        set leaf [[$inst findITerm CLK] getNet]
        set leaf_driver [$leaf getFirstOutput]
        if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
            continue
        }
        set output_setup [get_property [get_pins -of_objects $register -filter "direction == output"] slack_max]
        set input_hold [get_property $pin slack_min]
        if {$output_setup >= $late_delay + $setup_margin && $input_hold >= $late_delay + $hold_margin} {
            dict lappend leaves $leaf [$inst getName]
        }
    }
    dict for {leaf registers} $leaves {
        lappend tried {*}$registers
        set before [sta::worst_slack -max]
        set records [cell_records $block]
        global_route -start_incremental
        set pins [lmap name $registers {get_pins "[string map {[ \\[ ] \\]} $name]/CLK"}]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins -buffer_name late_capture -net_name late_capture
        set late_net [[[$block findInst [lindex $registers 0]] findITerm CLK] getNet]
        set late_buffer [[$late_net getFirstOutput] getInst]
        route_changes $block $records "later capture"
        if {[sta::worst_slack -max] > $before} {
            lappend late {*}$registers
            continue
        }
        set records [cell_records $block]
        global_route -start_incremental
        foreach name $registers {
            set clock_pin [[$block findInst $name] findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $leaf
        }
        odb::dbInst_destroy $late_buffer
        odb::dbNet_destroy $late_net
        route_changes $block $records "later capture undone"
    }
}
puts "eco later capture: [llength $late] registers: [join $late { }]"

# Sizing follows on the extracted clock nets of the moved registers.
set records [cell_records $block]
global_route -start_incremental

# setup repair, sizes and threshold voltages first
# Buffers are added only where sizing leaves a miss. The margin covers the small loss of the reroute, which the
# global routes underestimate.
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,vt_swap"
if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,vt_swap,buffer"
}

# hold, only where the changes took it under the margin
# The ends under the margin are padded one by one first, because the repair also pads hundreds of ends that meet
# the margin narrowly (365 buffers for a single scan input in one run).
unset_case_analysis [get_ports scan_en]
if {[sta::worst_slack -min] < $hold_margin} {
    source $::env(FLOW_DIR)/common/hold_ends.tcl
}
if {[sta::worst_slack -min] < $hold_margin} {
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    source $::env(PNR_OPTIONS)
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    source $::env(FLOW_DIR)/common/hold_ends.tcl
}
set_case_analysis 0 [get_ports scan_en]
route_changes $block $records "repair"

source $::env(FLOW_DIR)/common/vt_recovery.tcl

# record of the changes against the routed stage
set changes [cell_changes $block $start_records]
set report [open $::env(OUT)/changes.rpt w]
foreach kind {resized swapped added removed rewired} {
    foreach name [dict get $changes $kind] {
        set before [expr {[dict exists $start_records $name] ? [lindex [dict get $start_records $name] 0] : "-"}]
        set inst [$block findInst $name]
        set after [expr {$inst eq "NULL" ? "-" : [[$inst getMaster] getName]}]
        puts $report "$kind $name $before $after"
    }
}
close $report
puts "eco cells: [llength [dict get $changes resized]] resized, [llength [dict get $changes swapped]] threshold swaps,\
    [llength [dict get $changes added]] added, [llength [dict get $changes removed]] removed,\
    [llength [dict get $changes rewired]] rewired, [llength $early] launched earlier"

# share of SLVT among the logic cells
# Taps, decaps and fill are left out of the count, which the specification caps at 32%.
set logic 0
set slvt 0
foreach inst [$block getInsts] {
    if {![logic_cell $inst]} {
        continue
    }
    incr logic
    if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set slvt_share [expr {100.0 * $slvt / $logic}]
puts [format "eco SLVT: %d of %d logic cells, %.2f%%" $slvt $logic $slvt_share]
if {$slvt_share > 32.0} {
    error [format "eco: SLVT share %.2f%% over the limit of 32%%" $slvt_share]
}

# cells without a load
source $::env(FLOW_DIR)/common/loadless.tcl
check_loadless

# The final stage fills the rows and extracts again.
source $::env(FLOW_DIR)/common/save.tcl
puts [format "eco end: setup %.2f ps, hold %.2f ps, SLVT %.2f%%" [sta::worst_slack -max] [sta::worst_slack -min] $slvt_share]
