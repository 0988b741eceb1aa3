# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                lappend inputs $term
            }
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set iterm $clock_pin
        } elseif {[llength $inputs] == 1} {
            set iterm [lindex $inputs 0]
        } else {
            return ""
        }
    }
    return ""
}
