source $::env(FLOW_DIR)/common/clock_root.tcl
source $::env(FLOW_DIR)/common/loadless.tcl
set block [ord::get_db_block]

# flops behind a pin, through a few levels of logic
# Buffers count no level: timing-driven global placement buffers nets before the chains are stitched, and one such
# buffer between a synchronizer's stages hid the pair, so that a chain ended on the first stage.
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
    set level [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] ? 0 : 1}]
    set found {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            lappend found {*}[driving_flops $term [expr {$depth - $level}]]
        }
    }
    return $found
}

proc flop_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {flops} {
    set x 0
    set y 0
    foreach inst $flops {
        lassign [flop_center $inst] flop_x flop_y
        incr x $flop_x
        incr y $flop_y
    }
    return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# serpentine through {x y item} entries, in bands of the given height
proc serpentine {entries band downward} {
    set rows {}
    foreach entry $entries {
        lassign $entry x y item
        dict lappend rows [expr {int($y / $band)}] [list $x $item]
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

proc flop_entries {flops} {
    return [lmap inst $flops {concat [flop_center $inst] [list $inst]}]
}

# halves of a set of flops across its longer side, until each holds at most size flops
proc split_by_location {flops size} {
    if {[llength $flops] <= $size} {
        return [list $flops]
    }
    set entries [flop_entries $flops]
    set xs [lsort -integer -index 0 $entries]
    set ys [lsort -integer -index 1 $entries]
    set width [expr {[lindex $xs end 0] - [lindex $xs 0 0]}]
    set height [expr {[lindex $ys end 1] - [lindex $ys 0 1]}]
    set sorted [expr {$width >= $height ? $xs : $ys}]
    set cut [expr {[llength $sorted] / 2}]
    set low [lmap entry [lrange $sorted 0 [expr {$cut - 1}]] {lindex $entry 2}]
    set high [lmap entry [lrange $sorted $cut end] {lindex $entry 2}]
    return [concat [split_by_location $low $size] [split_by_location $high $size]]
}

proc distance {a b} {
    lassign [flop_center $a] ax ay
    lassign [flop_center $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# whether a net reaches an output port, through buffers and inverters
proc reaches_port {net depth} {
    if {$net eq "NULL" || $depth == 0} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [reaches_port [$output getNet] [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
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
dict for {first_stage next} $second_stage {
    puts "scan stitch: [$first_stage getName] followed by [$next getName]"
}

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

# groups of flops on one clock net
# In shift mode the test enable opens every clock gate, so a link between flops of two gates sees the skew between
# their branches and needs hold buffers. Each gate's flops therefore run consecutively, and a gate with more than
# group_size flops is cut by location, as the tree builder's leaf clusters are.
set group_size 64
set flop_band [expr {8 * round(0.27 * $dbu)}]
set groups {}
dict for {clock flops} $domains {
    set by_net {}
    foreach inst $flops {
        dict lappend by_net [[[$inst findITerm CLK] getNet] getName] $inst
    }
    dict for {net members} $by_net {
        foreach part [split_by_location $members $group_size] {
            dict lappend groups $clock [concat [centroid $part] [list $part]]
        }
    }
    puts "scan stitch: [llength [dict get $groups $clock]] groups on [dict size $by_net] clock nets of $clock"
}

# chains by group
# Groups are dealt from west to east into strips of equal flop count, one a chain, and cut where a strip is full.
# Every chain runs down the west half of its strip and back up the east half, so that both its ends lie near the
# pin edge. Within a group the flops follow the chain's direction and start at the end nearer the previous flop.
dict for {clock clock_groups} $groups {
    set chains [dict get $::scan_chains $clock]
    set count [llength $chains]
    set total [llength [dict get $domains $clock]]
    set strips {}
    set strip {}
    set filled 0
    set index 0
    foreach group [lsort -integer -index 0 $clock_groups] {
        lassign $group x y members
        set members [lmap entry [lsort -integer -index 0 [flop_entries $members]] {lindex $entry 2}]
        while {[llength $members] > 0} {
            set room [expr {($index + 1) * $total / $count - $filled}]
            set taken [lrange $members 0 [expr {$room - 1}]]
            set members [lrange $members $room end]
            lappend strip [concat [centroid $taken] [list $taken]]
            incr filled [llength $taken]
            if {$filled == ($index + 1) * $total / $count} {
                lappend strips $strip
                set strip {}
                incr index
            }
        }
    }

    set orders {}
    foreach strip $strips {
        set strip [lsort -integer -index 0 $strip]
        set size 0
        foreach group $strip {
            incr size [llength [lindex $group 2]]
        }
        set west {}
        set east {}
        set counted 0
        foreach group $strip {
            if {$counted < $size / 2} {
                lappend west $group
            } else {
                lappend east $group
            }
            incr counted [llength [lindex $group 2]]
        }
        set order {}
        foreach half [list $west $east] downward {1 0} {
            if {[llength $half] == 0} {
                continue
            }
            set xs [lsort -integer [lmap group $half {lindex $group 0}]]
            set band [expr {max([lindex $xs end] - [lindex $xs 0], 4 * $flop_band)}]
            foreach members [serpentine $half $band $downward] {
                set path [serpentine [flop_entries $members] $flop_band $downward]
                if {[llength $order] > 0 && [distance [lindex $order end] [lindex $path end]] <
                        [distance [lindex $order end] [lindex $path 0]]} {
                    set path [lreverse $path]
                }
                lappend order {*}$path
            }
        }
        lappend orders $order
    }

    # a second stage moves behind its first stage, in whichever chain that lies
    foreach {first_stage next} $second_stage {
        for {set index 0} {$index < $count} {incr index} {
            set order [lindex $orders $index]
            set at [lsearch -exact $order $next]
            if {$at >= 0} {
                lset orders $index [lreplace $order $at $at]
            }
        }
        for {set index 0} {$index < $count} {incr index} {
            set order [lindex $orders $index]
            set at [lsearch -exact $order $first_stage]
            if {$at >= 0} {
                lset orders $index [linsert $order [expr {$at + 1}] $next]
            }
        }
    }

    # A chain that ends on a flop driving an output port would join that port's net to scan_out, so the nearest flop
    # that drives no port and belongs to no synchronizer moves to the end.
    set blocks_here [expr {$clock eq $blocks_clock ? $blocks : {}}]
    if {[llength $blocks_here] == 0} {
        set synchronizers [concat [dict keys $second_stage] [dict values $second_stage]]
        for {set index 0} {$index < $count} {incr index} {
            set order [lindex $orders $index]
            if {![reaches_port [[[lindex $order end] findITerm QN] getNet] 4]} {
                continue
            }
            for {set at [expr {[llength $order] - 2}]} {$at >= 0} {incr at -1} {
                set inst [lindex $order $at]
                if {[lsearch -exact $synchronizers $inst] < 0 && ![reaches_port [[$inst findITerm QN] getNet] 4]} {
                    lset orders $index [concat [lreplace $order $at $at] [list $inst]]
                    break
                }
            }
        }
    }

    foreach chain $chains order $orders {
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
        set changes 0
        set previous ""
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [term_net [$inst findITerm QN] "scan_chain${chain}_link$position"]
            set clock_net [[$inst findITerm CLK] getNet]
            if {$previous ne "" && $clock_net ne $previous} {
                incr changes
            }
            set previous $clock_net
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

        # The output's old net keeps its driver, a tie or the buffer behind one, which the removal below takes out.
        if {[$scan_out getNet] ne "NULL"} {
            $scan_out disconnect
        }
        $scan_out connect $net
        puts "scan chain $chain on $clock: [llength $order] flops, $changes changes of clock net, and [llength $blocks_here] blocks"
    }
}

# cells that the stitching left without a load
set removed [remove_loadless_cells $block]
puts "scan stitch: removed [llength $removed] cells without a load: [join $removed { }]"
