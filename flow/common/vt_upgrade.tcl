# threshold-voltage upgrade on late paths
# Repair goes by the worst end, which leaves the cells of ends that are less late in their slower flavours. Here
# every RVT cell on the worst paths into an end under the margin takes its LVT twin, and then every LVT cell its SLVT
# twin, each with the same footprint and pins, so no cell or wire moves. LVT is not capped, so the first step spends
# nothing. In the second, ends that match none of the patterns in last_ends are taken first, and swaps stop once the
# SLVT share of the logic cells reaches the ceiling. Cells that are kept from repair keep their flavour, and so do
# cells whose faster twin has a layout but no timing view (the flops and clock gates, whose library is read in LVT
# alone).
proc slvt_share {block} {
    set logic 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]] || [$master isBlock]} {
            continue
        }
        incr logic
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $slvt $logic]
}

# one flavour to the next on the cells of one path, at most room of them
proc swap_path_cells {block path from to room} {
    set db [ord::get_db]
    set swapped 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
            continue
        }
        if {![regexp "^(.*_ASAP7_75t_)${from}\$" [[$inst getMaster] getName] -> stem]} {
            continue
        }
        set twin [$db findMaster ${stem}${to}]
        if {$twin eq "NULL" || [llength [get_lib_cells -quiet */${stem}${to}]] == 0} {
            continue
        }
        if {$room ne "" && $swapped >= $room} {
            break
        }
        $inst swapMaster $twin
        incr swapped
    }
    return $swapped
}

# one flavour to the next on the paths into the chosen ends, until a round swaps nothing or the limit is reached
proc swap_late_paths {block margin from to last_ends ends limit} {
    set swapped 0
    for {set round 0} {$round < 8} {incr round} {
        set round_swaps 0
        foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 \
                -endpoint_path_count 4 -sort_by_slack] {
            set end [get_full_name [get_property $path endpoint]]
            set late 0
            foreach pattern $last_ends {
                if {[string match $pattern $end]} {
                    set late 1
                }
            }
            if {($ends eq "first" && $late) || ($ends eq "last" && !$late)} {
                continue
            }
            set room [expr {$limit eq "" ? "" : $limit - $swapped}]
            set path_swaps [swap_path_cells $block $path $from $to $room]
            incr swapped $path_swaps
            incr round_swaps $path_swaps
            if {$limit ne "" && $swapped >= $limit} {
                return $swapped
            }
        }
        if {$round_swaps == 0} {
            break
        }
    }
    return $swapped
}

proc upgrade_late_paths {block margin last_ends ceiling} {
    set to_lvt [swap_late_paths $block $margin R L $last_ends all ""]
    set to_slvt 0
    foreach ends {first last} {
        lassign [slvt_share $block] slvt logic
        set room [expr {max(0, int($ceiling / 100.0 * $logic) - $slvt)}]
        incr to_slvt [swap_late_paths $block $margin L SL $last_ends $ends $room]
    }
    return "$to_lvt RVT cells to LVT and $to_slvt LVT cells to SLVT"
}
