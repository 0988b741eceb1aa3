source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(IN)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set design [$block getName]
file mkdir $::env(OUT)

# constraints without the boundary's driving cells
# write_timing_model counts a port's driving cell into every arc, which would hide hold at the chip. scan_en is left
# free, as in the lane's views, so that the view keeps the chains' arcs for the chip's shift mode.
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set lines [lsearch -all -inline -not $lines {set_driving_cell*}]
set lines [lsearch -all -inline -not $lines {set_case_analysis*scan_en*}]
set views_sdc $::env(OUT)/$design.views.sdc
set target [open $views_sdc w]
puts $target [join $lines \n]
close $target

# parasitics of this corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/${design}_$corner.spef
read_spef $::env(OUT)/${design}_$corner.spef

# constraints on the built tree
# The port budgets count from the mean clock arrival at the registers, which the constraints measure once the
# clocks are propagated.
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# one corner a session
write_timing_model -library_name ${design}_$corner $::env(OUT)/${design}_$corner.lib

# clock arrival and port slack behind the view
# The view times a port from its clock pin, while the budgets count from the mean clock arrival at the registers,
# which timing takes as the early and late arrival at the register nearest that mean. Those arrivals and the port
# slack are written for the check of the view against the budgets.
set figures [open $::env(OUT)/${design}_$corner.ports.txt w]
puts $figures "# clock, mean arrival at the registers, early and late arrival at the reference register, that register"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference [lindex [at_mean_arrival $name] end]
    with_output_to_variable arrival {report_arrival -digits 3 $reference}
    if {![regexp {\((\S+) \^\) r ([0-9.]+):([0-9.]+)} $arrival -> seen early late] || $seen ne $name} {
        error "views: no rising $name arrival at [get_full_name $reference]"
    }
    puts $figures [list clock $name [format %.1f [mean_clock_arrival $name]] [format %.1f $early] [format %.1f $late] \
        [get_full_name $reference]]
}
puts $figures "# port group, clock, direction, setup and hold slack, the same without reconvergence credit, ports"
foreach {group clock direction ports} {
    operand core_clk input {op_valid op_lane_en op_opcode op_a op_b op_c res_stall}
    result core_clk output {res_valid res_data res_flags op_ready}
    control_request ctrl_clk input {ctl_req ctl_write ctl_addr ctl_wdata}
    control_response ctrl_clk output {ctl_ack ctl_rdata}
} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach crpr {1 0} {
        set ::sta_crpr_enabled $crpr
        foreach delay {max min} {
            set path [lindex [find_timing_paths $side [get_ports $ports] -path_delay $delay] 0]
            if {$path eq ""} {
                error "views: no $delay path $side the $group ports"
            }
            lappend slacks [format %.1f [get_property $path slack]]
        }
    }
    set ::sta_crpr_enabled 1
    puts $figures [list group $group $clock $direction {*}$slacks $ports]
}
close $figures

# abstract, once
# The bloated abstract blocks every layer in use. Its blockages are kept up to M7, where the top routes, and M8 and
# M9, which carry only the supply mesh, show that mesh as the shapes of the supply pins, so that the chip can route
# and join the mesh around them.
if {$corner eq "SS"} {
    set abstract $::env(OUT)/$design.lef
    write_abstract_lef -bloat_occupied_layers $abstract

    # supply straps on M8 and M9
    set mesh_layers {M8 M9}
    foreach name {VDD VSS} {
        set straps($name) {}
        foreach layer $mesh_layers {
            set rects {}
            foreach swire [[$block findNet $name] getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                        lappend rects [format "        RECT  %.4f %.4f %.4f %.4f ;" \
                            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
                    }
                }
            }
            if {[llength $rects] == 0} {
                error "views: $name has no strap on $layer"
            }
            lappend straps($name) "      LAYER $layer ;" {*}$rects
        }
    }

    # supply pins rewritten with the mesh, blockages on M8 and M9 left out
    set source [open $abstract]
    set lines [split [read $source] \n]
    close $source
    set text {}
    set skip_until {}
    set in_obstruction 0
    set dropped_layer 0
    set blocked {}
    set rewritten {}
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        if {$skip_until ne ""} {
            if {$words eq $skip_until} {
                set skip_until {}
            }
            continue
        }
        if {[lindex $words 0] eq "PIN" && [lindex $words 1] in {VDD VSS}} {
            set name [lindex $words 1]
            lappend text "  PIN $name" "    DIRECTION INOUT ;" \
                "    USE [expr {$name eq "VDD" ? "POWER" : "GROUND"}] ;" "    PORT" {*}$straps($name) "    END" \
                "  END $name"
            lappend rewritten $name
            set skip_until [list END $name]
            continue
        }
        if {$words eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && $words eq "END"} {
            set in_obstruction 0
        } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
            set dropped_layer [expr {[lindex $words 1] in $mesh_layers}]
            if {$dropped_layer} {
                continue
            }
            lappend blocked [lindex $words 1]
        } elseif {$in_obstruction && $dropped_layer} {
            continue
        }
        lappend text $line
    }
    if {[lsort $rewritten] ne {VDD VSS}} {
        error "views: the abstract's supply pins are [lsort $rewritten], not VDD and VSS"
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {$layer ni $blocked} {
            error "views: the abstract has no blockage on $layer"
        }
    }
    set target [open $abstract w]
    puts -nonewline $target [join $text \n]
    close $target
}
