source $::env(FLOW_DIR)/common/clock_root.tcl
set block [ord::get_db_block]

# flops behind a pin, through a few levels of logic
proc driving_flops {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} {
        return {}
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
        return {}
    }
    if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
        return [list $inst]
    }
    set found {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            lappend found {*}[driving_flops $term [expr {$depth - 1}]]
        }
    }
    return $found
}

proc flop_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine through a set of flops, in bands of the given height
proc serpentine {flops band downward} {
    set rows {}
    foreach inst $flops {
        lassign [flop_center $inst] x y
        dict lappend rows [expr {int($y / $band)}] [list $x $inst]
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$downward} {
        set keys [lreverse $keys]
    }
    set order {}
    set eastward 1
    foreach key $keys {
        set row [lsort -real -index 0 [dict get $rows $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        foreach entry $row {
            lappend order [lindex $entry 1]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc term_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}
foreach clock [dict keys $domains] {
    if {![dict exists $::scan_chains $clock]} {
        error "scan stitch: [llength [dict get $domains $clock]] scan flops on clock '$clock', which has no chains"
    }
}

# synchronizer first stages
# A first stage is followed in its chain by its own second stage, so that no chain ends on it and its output reaches
# no other flop.
set second_stage {}
dict for {clock flops} $domains {
    foreach inst $flops {
        foreach source [driving_flops [$inst findITerm D] 3] {
            set source_clock [clock_root [$source findITerm CLK]]
            if {$source_clock ne "" && $source_clock ne $clock} {
                foreach next $flops {
                    set candidates [driving_flops [$next findITerm D] 2]
                    if {[lsearch -exact $candidates $inst] >= 0} {
                        dict set second_stage $inst $next
                        break
                    }
                }
            }
        }
    }
}

puts "scan stitch: [dict size $second_stage] synchronizer first stages, each followed by its second stage"

# hardened blocks that chains of their clock pass through, ordered down and up the columns
set blocks {}
set blocks_clock ""
if {[info exists ::scan_blocks]} {
    lassign $::scan_blocks blocks_master blocks_clock
    set entries {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $blocks_master} {
            lappend entries [concat [flop_center $inst] [list $inst]]
        }
    }
    set upward 0
    set columns {}
    foreach entry [lsort -integer -index 0 $entries] {
        dict lappend columns [lindex $entry 0] $entry
    }
    foreach x [lsort -integer [dict keys $columns]] {
        set column_entries [lsort -integer -index 1 [dict get $columns $x]]
        if {!$upward} {
            set column_entries [lreverse $column_entries]
        }
        foreach entry $column_entries {
            lappend blocks [lindex $entry 2]
        }
        set upward [expr {!$upward}]
    }
}

# chains by location
# Each domain's flops are cut into strips of equal count from west to east, one a chain, and every chain runs down
# the west half of its strip and back up the east half, so that both its ends lie near the pin edge.
set band [expr {8 * round(0.27 * $dbu)}]
dict for {clock flops} $domains {
    set chains [dict get $::scan_chains $clock]
    set count [llength $chains]
    set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [flop_center $inst] 0] $inst}]]
    set total [llength $by_x]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set strip [lmap entry [lrange $by_x $first $last] {lindex $entry 1}]
        set half [expr {[llength $strip] / 2}]
        set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
                          [serpentine [lrange $strip $half end] $band 0]]

        foreach {first_stage next} $second_stage {
            set at [lsearch -exact $order $first_stage]
            set next_at [lsearch -exact $order $next]
            if {$at >= 0 && $next_at >= 0} {
                set order [lreplace $order $next_at $next_at]
                set at [lsearch -exact $order $first_stage]
                set order [linsert $order [expr {$at + 1}] $next]
            }
        }

        set chain [lindex $chains $index]
        set blocks_here [expr {$clock eq $blocks_clock ? $blocks : {}}]
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan stitch: no port for chain $chain"
        }
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_chain$chain"]
            $scan_in connect $net
        }
        set position 0
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [term_net [$inst findITerm QN] "scan_chain${chain}_link$position"]
            incr position
        }

        # through the blocks' own chain of the same number, column by column
        foreach inst $blocks_here {
            set block_in [$inst findITerm "scan_in\[$chain\]"]
            set block_out [$inst findITerm "scan_out\[$chain\]"]
            if {$block_in eq "NULL" || $block_out eq "NULL"} {
                error "scan stitch: [$inst getName] has no chain $chain"
            }
            $block_in disconnect
            $block_in connect $net
            set net [term_net $block_out "scan_chain${chain}_[$inst getName]"]
        }

        # the tie that held the output low
        set old [$scan_out getNet]
        if {$old ne "NULL"} {
            foreach iterm [$old getITerms] {
                set tie [$iterm getInst]
                $iterm disconnect
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    set used 0
                    foreach term [$tie getITerms] {
                        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
                            set used 1
                        }
                    }
                    if {!$used} {
                        odb::dbInst_destroy $tie
                    }
                }
            }
            $scan_out disconnect
            odb::dbNet_destroy $old
        }
        $scan_out connect $net
        puts "scan chain $chain on $clock: [llength $order] flops and [llength $blocks_here] blocks"
    }
}
