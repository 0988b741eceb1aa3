# run in the router: LEVEL (lane_start, lane or cluster), DEF, and for the lane ABSTRACT, in the environment
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set failures 0

proc report {item ok detail} {
    puts [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# top signal layer that a stage script sets
proc routing_top {script} {
    set source [open $script]
    set text [read $source]
    close $source
    if {![regexp {set_routing_layers\s+-signal\s+M[0-9]+-(M[0-9]+)} $text -> top]} {
        return ""
    }
    return $top
}

# next elements of a scan chain behind a net: flops, blocks and output ports, through buffers and inverters
proc chain_next {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set term [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {$term eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $term -> chain]} {
            lappend found [list block $inst $chain]
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[chain_next [$output getNet]]
                }
            }
        }
    }
    return $found
}

proc trace_chains {block} {
    set chains {}
    set seen {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
            continue
        }
        set net [$bterm getNet]
        set flops 0
        set blocks 0
        set end ""
        for {set step 0} {$step < 200000} {incr step} {
            set next [chain_next $net]
            set links [lsearch -all -inline -not -index 0 $next port]
            set ports [lsearch -all -inline -index 0 $next port]
            if {[llength $links] == 1} {
                lassign [lindex $links 0] kind inst sub_chain
                if {[dict exists $seen $inst] && $kind eq "flop"} {
                    set end "a loop"
                    break
                }
                dict set seen $inst 1
                if {$kind eq "flop"} {
                    incr flops
                    set net [[$inst findITerm QN] getNet]
                } else {
                    incr blocks
                    set net [[$inst findITerm "scan_out\[$sub_chain\]"] getNet]
                }
            } elseif {[llength $links] == 0 && [llength $ports] == 1} {
                set end [lindex $ports 0 1]
                break
            } else {
                set end "a fork of [llength $next]"
                break
            }
        }
        dict set chains $chain [list $flops $blocks $end]
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL"} {
            incr scan_flops
        }
    }
    return [list $chains [dict size $seen] $scan_flops]
}

proc cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc core_area {block} {
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
    }
    return $area
}

# libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lef [split [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : ""}]] {
    read_lef $lef
}

read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

if {$level eq "lane_start"} {
    # starting utilization and outline, from the floorplan before scan
    # The outline is frozen at 107.082 x 72.36 um, sized for 54% from the netlist at RTL freeze, so a later netlist
    # moves the starting utilization within about a point of it.
    set utilization [expr {100.0 * [cell_area $block] / [core_area $block]}]
    report utilization [expr {abs($utilization - 54.0) <= 1.0}] [format "%.1f%% at the start, about 54%% wanted" $utilization]
    set ratio [expr {double([$die dx]) / [$die dy]}]
    set frozen [expr {[$die dx] == round(107.082 * $dbu) && [$die dy] == round(72.36 * $dbu)}]
    report outline [expr {$frozen && $ratio > 1.4 && $ratio < 1.6}] \
        [format "%.3f x %.3f um, %.2f:1, long edge horizontal, frozen at 107.082 x 72.360 um" [microns [$die dx]] \
        [microns [$die dy]] $ratio]
} elseif {$level eq "lane"} {
    # pins on the north edge on M5
    set misplaced {}
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr signal_pins
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M5" || [$box yMax] != [$die yMax]} {
                    lappend misplaced [$bterm getName]
                }
            }
        }
    }
    report pins [expr {[llength $misplaced] == 0}] \
        "$signal_pins signal pins, [llength $misplaced] off the north edge or off M5 [lrange $misplaced 0 4]"

    # free band on M6
    set third [expr {[$die dy] / 3.0}]
    set band {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6"} {
            set band $box
        }
    }
    set tolerance [expr {0.27 * $dbu}]
    set band_ok [expr {$band ne "" && [$band xMin] <= [$die xMin] && [$band xMax] >= [$die xMax]
        && abs([$band yMin] - $third) <= $tolerance && abs([$band yMax] - 2 * $third) <= $tolerance}]
    report keep-out:m6-band $band_ok [expr {$band eq "" ? "no M6 blockage" :
        [format "M6 blocked from %.2f to %.2f um" [microns [$band yMin]] [microns [$band yMax]]]}]
    set straps_in_band 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {$band ne "" && [$box getTechLayer] eq [$band getTechLayer] && ![$box isVia]
                    && [$box yMax] > [$band yMin] && [$box yMin] < [$band yMax]} {
                    incr straps_in_band
                }
            }
        }
    }
    report keep-out:m6-straps [expr {$straps_in_band == 0}] "$straps_in_band M6 supply shapes in the band"

    # abstract: the band open on M6, nothing above M6
    set source [open $::env(ABSTRACT)]
    set abstract [read $source]
    close $source
    set layers [lsort -unique [regexp -all -inline {M[0-9]+(?= ;)} $abstract]]
    set above [lsearch -all -inline -regexp $layers {M[7-9]}]
    set m6_obs [regexp -inline {LAYER M6 ;\s+RECT[^;]+;\s+RECT[^;]+;\s+END} $abstract]
    report abstract [expr {[llength $above] == 0 && [llength $m6_obs] == 1}] \
        "metal [join $layers {, }], M6 blocked in two parts"

    # routing layers
    set top [routing_top $::env(FLOW_DIR)/lane/floorplan.tcl]
    report routing-layers [expr {$top eq "M6"}] "signals up to $top, M6 wanted"

    # scan chains
    lassign [trace_chains $block] chains stitched scan_flops
    set complete [expr {[dict size $chains] == 4 && $stitched == $scan_flops}]
    dict for {chain entry} $chains {
        lassign $entry flops blocks end
        if {$end ne "scan_out\[$chain\]"} {
            set complete 0
        }
    }
    report scan-chains $complete "[dict size $chains] chains, $stitched of $scan_flops scan flops: $chains"
} else {
    # blocks by query
    set lanes {}
    set memories {}
    foreach inst [$block getInsts] {
        set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
        set index [expr {[llength $numbers] == 2 ? 2 * [lindex $numbers 0] + [lindex $numbers 1] : [lindex $numbers 0]}]
        switch -- [[$inst getMaster] getName] {
            vfma_lane { dict set lanes $index $inst }
            fakeregfile_64x64 { dict set memories $index $inst }
        }
    }
    set spine_low 0
    set spine_high [$die yMax]
    dict for {index inst} $lanes {
        set box [$inst getBBox]
        if {$index % 2 == 0} {
            set spine_low [expr {max($spine_low, [$box yMax])}]
        } else {
            set spine_high [expr {min($spine_high, [$box yMin])}]
        }
    }

    # lanes: R0 in the south row, MX in the north row, both of a column above each other
    set wrong {}
    dict for {index inst} $lanes {
        set box [$inst getBBox]
        set partner [dict get $lanes [expr {$index ^ 1}]]
        set wanted [expr {$index % 2 ? "MX" : "R0"}]
        if {[$inst getOrient] ne $wanted || [$box xMin] != [[$partner getBBox] xMin]} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
    }
    report lanes [expr {[dict size $lanes] == 8 && [llength $wrong] == 0}] \
        "[dict size $lanes] lanes, [llength $wrong] misplaced $wrong"
    set south [lsort -integer [lmap {index inst} $lanes {expr {$index % 2 ? [continue] : [[$inst getBBox] xMin]}}]]
    set widest 0
    for {set column 1} {$column < [llength $south]} {incr column} {
        set gap [expr {[lindex $south $column] - [lindex $south [expr {$column - 1}]]
            - [[[dict get $lanes 0] getBBox] dx]}]
        set widest [expr {max($widest, $gap)}]
    }
    report channels [expr {$widest <= 10 * $dbu}] [format "widest %.3f um, 10 um allowed" [microns $widest]]

    # SRAMs: upright in their column's spine slice, pin edges turned inward
    set wrong {}
    dict for {index inst} $memories {
        set box [$inst getBBox]
        set column_box [[dict get $lanes $index] getBBox]
        set wanted [expr {$index % 2 ? "R0" : "MY"}]
        if {[$inst getOrient] ne $wanted || [$box xMin] < [$column_box xMin] || [$box xMax] > [$column_box xMax]
            || [$box yMin] < $spine_low || [$box yMax] > $spine_high} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
    }
    report srams [expr {[dict size $memories] == 8 && [llength $wrong] == 0}] \
        "[dict size $memories] SRAMs, [llength $wrong] misplaced $wrong"

    # keep-outs around the blocks
    set halo [expr {round(1.08 * $dbu)}]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach macro [concat [dict values $lanes] [dict values $memories]] {
            set keep [$macro getBBox]
            if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
                && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
                incr intruders
            }
        }
    }
    report keep-out:halo [expr {$intruders == 0}] "$intruders cells within 1.08 um of a lane or SRAM"

    # bus pins south on M7 under their column, the rest west
    set misplaced {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[regexp {^(op|res)_} $name]} {
                    set ok [expr {$layer eq "M7" && [$box yMin] == [$die yMin]}]
                    if {[regexp {^(op_[abc]|res_data)\[([0-9]+)\]$} $name -> bus bit]} {
                        set column_box [[dict get $lanes [expr {2 * ($bit / 128)}]] getBBox]
                        set ok [expr {$ok && [$box xMin] >= [$column_box xMin] && [$box xMax] <= [$column_box xMax]}]
                    }
                } else {
                    set ok [expr {[$box xMin] == [$die xMin]}]
                }
                if {!$ok} {
                    lappend misplaced $name
                }
            }
        }
    }
    report pins [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

    # routing layers
    set top [routing_top $::env(FLOW_DIR)/cluster/floorplan.tcl]
    report routing-layers [expr {$top eq "M7"}] "signals up to $top, M7 wanted"

    # scan chains through the lanes
    lassign [trace_chains $block] chains stitched scan_flops
    set complete [expr {[dict size $chains] == 5 && $stitched == $scan_flops + [dict size $lanes]}]
    dict for {chain entry} $chains {
        lassign $entry flops blocks end
        if {$end ne "scan_out\[$chain\]" || ($chain < 4 && $blocks != 8)} {
            set complete 0
        }
    }
    report scan-chains $complete \
        "[dict size $chains] chains through [expr {$stitched - [dict size $lanes]}] of $scan_flops scan flops and [dict size $lanes] lanes: $chains"
}

puts "$level: $failures failed"
exit [expr {$failures > 0}]
