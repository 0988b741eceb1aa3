# cells judged by the check
# Taps, fill, decap, blocks and SRAMs drive nothing by design or are judged in their own layout. Spare cells have
# tied inputs and open outputs on purpose, until an ECO moves an input off the ties.
proc loadless_tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc loadless_judged {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    if {[string match spare_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![loadless_tied $iterm]} {
                return 1
            }
        }
        return 0
    }
    set type [$master getType]
    return [expr {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}]
}

proc loadless_signal {net} {
    return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

# standard cells whose outputs reach no load
# A cell is live when one of its outputs reaches an output port, a block, an SRAM or a spare cell, directly or
# through other cells. Everything else that drives a signal is loadless, so a tie cell behind dead buffers is found
# with them. A flop that drives only the next flop's scan input is live, since its chain ends at a scan output.
proc loadless_cells {{block ""}} {
    if {$block eq ""} {
        set block [ord::get_db_block]
    }

    # roots
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT} && [loadless_signal [$bterm getNet]]} {
            lappend nets [$bterm getNet]
        }
    }
    foreach inst [$block getInsts] {
        if {[loadless_judged $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] in {INPUT INOUT} && [loadless_signal [$iterm getNet]]} {
                lappend nets [$iterm getNet]
            }
        }
    }

    # drivers, backward from the roots
    set seen {}
    set live {}
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lreplace $nets end end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ni {OUTPUT INOUT}} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $live $inst] || ![loadless_judged $inst]} {
                continue
            }
            dict set live $inst 1
            foreach input [$inst getITerms] {
                if {[$input getIoType] in {INPUT INOUT} && [loadless_signal [$input getNet]]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }

    set found {}
    foreach inst [$block getInsts] {
        if {[dict exists $live $inst] || ![loadless_judged $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# removal of loadless cells, with the nets that they leave empty
# The search repeats until it finds nothing, and the names of the removed cells are returned. It serves stages
# before routing only, because the nets that lose a pin keep their wires.
proc remove_loadless_cells {{block ""}} {
    if {$block eq ""} {
        set block [ord::get_db_block]
    }
    set removed {}
    while {[llength [set found [loadless_cells $block]]] > 0} {
        foreach inst $found {
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[loadless_signal [$iterm getNet]]} {
                    lappend nets [$iterm getNet]
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            foreach net [lsort -unique $nets] {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
    }
    return $removed
}

# stop the stage on any loadless cell
proc check_loadless {} {
    set found [loadless_cells]
    if {[llength $found] == 0} {
        puts "loadless: no cell without a load"
        return
    }
    set names [lmap inst [lrange $found 0 9] {format "%s (%s)" [$inst getName] [[$inst getMaster] getName]}]
    set more [expr {[llength $found] > 10 ? ", ..." : ""}]
    error "loadless: [llength $found] cells without a load: [join $names {, }]$more"
}
