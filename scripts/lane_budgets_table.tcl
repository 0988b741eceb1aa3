proc fail {message} {
    puts "FAIL lane_budgets: $message"
    exit 1
}

proc read_lines {path} {
    if {![file exists $path]} {
        fail "missing $path"
    }
    set handle [open $path]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    return $lines
}

lassign $argv folder margin hold_ports
if {![string is double -strict $margin] || $hold_ports eq ""} {
    fail "usage: lane_budgets_table.tcl FOLDER MARGIN_PS HOLD_PORTS"
}

# groups and budgets of the lane constraints
set groups {}
foreach line [read_lines $folder/lane-SS/pins.txt] {
    if {[lindex $line 0] eq "group"} {
        dict set groups [lindex $line 1] [lindex $line 2]
    }
}
if {[dict size $groups] == 0} {
    fail "no groups in $folder/lane-SS/pins.txt"
}

# worst pin of each group, side and corner
# Setup counts at SS. Minimum output delays are judged at SS and FF, and only on the ports named for hold.
set worst {}
set pins {}
set untimed {}
foreach corner {SS FF} {
    foreach line [read_lines $folder/cluster-$corner/pins.txt] {
        lassign $line key side pin delivered raw
        if {![dict exists $groups $key]} {
            fail "$pin belongs to no group of the lane constraints"
        }
        dict set pins $key [expr {[dict exists $pins $key] ? [dict get $pins $key] + 1 : 1}]
        if {$side eq "none"} {
            if {$corner eq "SS"} {
                dict lappend untimed $key $pin
            }
            continue
        }
        if {![string is double -strict $delivered]} {
            fail "cannot read the figure $delivered of $pin"
        }
        if {$side eq "max" && $corner ne "SS"} {
            continue
        }
        set entry [list $key $side $corner]
        if {![dict exists $worst $entry]
                || ($side eq "max" && $delivered > [lindex [dict get $worst $entry] 0])
                || ($side eq "min" && $delivered < [lindex [dict get $worst $entry] 0])} {
            dict set worst $entry [list $delivered $pin $raw]
        }
    }
}

# budgets against the delivered figures and the margin
set failures {}
set lines {}
lappend lines [format "%-28s %-10s %7s %10s %8s  %-32s %6s  %s" group delay budget delivered arrival "worst pin" rule \
    result]
dict for {key values} $groups {
    lassign $key direction patterns
    set label [expr {[llength $patterns] > 3 ? "[lindex $patterns 0] to [lindex $patterns end]" : $patterns}]
    if {![dict exists $pins $key]} {
        lappend failures "no lane pin of $label"
        continue
    }
    foreach side {max min} {
        if {![dict exists $values $side]} {
            continue
        }
        set budget [dict get $values $side]
        set judged 0
        foreach pattern $patterns {
            if {[string match $hold_ports $pattern]} {
                set judged 1
            }
        }
        if {$side eq "min" && ($direction eq "input" || !$judged)} {
            continue
        }
        set corners [expr {$side eq "max" ? "SS" : "SS FF"}]
        foreach corner $corners {
            set entry [list $key $side $corner]
            if {![dict exists $worst $entry]} {
                lappend failures "no timed pin of $label ($direction $side at $corner)"
                continue
            }
            lassign [dict get $worst $entry] delivered pin raw
            if {$side eq "max"} {
                set rule [expr {int(ceil(($delivered + $margin) / 10.0 - 1e-9)) * 10}]
                set covered [expr {$budget >= $delivered + $margin}]
            } else {
                set rule [expr {int(floor(($delivered - $margin) / 10.0 + 1e-9)) * 10}]
                set covered [expr {$budget <= $delivered - $margin}]
            }
            set result [expr {$covered ? "covered" : "short"}]
            lappend lines [format "%-28s %-10s %7s %10.1f %8s  %-32s %6d  %s" $label "$direction $side" $budget \
                $delivered $raw "$pin $corner" $rule $result]
            if {!$covered} {
                lappend failures [format "%s %s %s of %s ps does not cover %.1f ps at %s plus %s ps (rule %d ps)" \
                    $label $direction $side $budget $delivered $pin $margin $rule]
            }
        }
    }
    if {[dict exists $untimed $key]} {
        set names [dict get $untimed $key]
        lappend lines "    $label: [llength $names] pins untimed flat at SS, [lrange $names 0 3]"
    }
}

set handle [open $folder/budgets.txt w]
puts $handle [join $lines \n]
close $handle
foreach line $lines {
    puts "FIGURE $line"
}
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL lane_budgets: $failure"
    }
    exit 1
}
puts "PASS lane_budgets: every lane budget covers what the top delivers plus $margin ps ($folder/budgets.txt)"
