# threshold-voltage recovery
# Synthesis and repair spend SLVT cells freely where they win a little time. Every SLVT cell whose worst path keeps
# the floor goes back to its LVT twin, which has the same footprint and pins, so no wire moves and the leakage falls.
# Cells are taken in order of falling slack, and a swap is undone at once where the cell's own worst path then keeps
# less than the floor, so that many swaps on one path cannot add up to a miss.
proc logic_cell {inst} {
    set master [$inst getMaster]
    return [expr {![regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]] && ![$master isBlock]}]
}

proc worst_output_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            return ""
        }
        set pin [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

set recovery_floor 20
set candidates {}
foreach inst [$block getInsts] {
    if {![logic_cell $inst] || ![string match *_SL [[$inst getMaster] getName]]} {
        continue
    }
    set slack [worst_output_slack $inst]
    if {$slack ne "" && $slack >= $recovery_floor} {
        lappend candidates [list $slack [$inst getName]]
    }
}
set recovered 0
set undone 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set inst [$block findInst [lindex $candidate 1]]
    set master [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} [$master getName] _L]]
    set slack [worst_output_slack $inst]
    if {$slack eq "" || $slack < $recovery_floor} {
        $inst swapMaster $master
        incr undone
        continue
    }
    incr recovered
}
puts [format "recovery: %d SLVT cells swapped to LVT, %d swaps undone, setup %.2f ps, hold %.2f ps" $recovered \
    $undone [sta::worst_slack -max] [sta::worst_slack -min]]
