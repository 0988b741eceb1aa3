proc fail {message} {
    puts "FAIL view_budgets: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc need {path} {
    if {![file exists $path]} {
        fail "missing $path"
    }
    return $path
}

set top [setting CHECK_TOP]
set out [setting CHECK_OUT]
set tolerance [setting CHECK_TOLERANCE_PS]
file mkdir $out

# the view, and the SRAM's library that the constraints derate
read_liberty [need [setting CHECK_LIB]]
read_liberty [need [setting FLOW_HOME]/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib]

# one copy of the view behind ports of the same names, taken from the level's netlist
set handle [open [need [setting CHECK_NETLIST]]]
set declarations {}
set names {}
set inside 0
while {[gets $handle line] >= 0} {
    if {[regexp "^module $top\\s*\\(" $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+);} $line -> kind range name]} {
        lappend declarations [string trim $line]
        lappend names $name
    } elseif {$inside && [regexp {^\s*(wire|endmodule)} $line]} {
        break
    }
}
close $handle
if {[llength $names] == 0} {
    fail "no ports of $top in [setting CHECK_NETLIST]"
}
set boundary $out/${top}_boundary.v
set handle [open $boundary w]
puts $handle "module ${top}_boundary ([join $names {, }]);"
foreach declaration $declarations {
    puts $handle "  $declaration"
}
puts $handle "  $top u_view ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $boundary
link_design ${top}_boundary

# hand-off constraints as the view was written, without the boundary's driving cells and with scan_en free
# Each budget's reference register lies inside the view, so the budget is counted from its clock's edge at the view's
# clock pin instead, and the register's arrival is added below. The clocks are propagated, because with an ideal
# clock the timer takes the view's clock tree path as a latency of its own and counts the insertion twice.
set handle [open [need [setting CHECK_SDC]]]
set lines [split [read $handle] \n]
close $handle
set lines [lsearch -all -inline -not $lines {set_driving_cell*}]
set lines [lsearch -all -inline -not $lines {set_case_analysis*scan_en*}]
set reference_option {\-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{([^{}]+)\}\]}
set references {}
set text {}
foreach line $lines {
    foreach {-> clock pin} [regexp -all -inline $reference_option $line] {
        dict set references $clock $pin
    }
    regsub -all {\s-reference_pin\s+\[get_pins\s+\{[^{}]+\}\]} $line {} line
    lappend text $line
}
if {[dict size $references] == 0} {
    fail "[setting CHECK_SDC] names no reference register"
}
set view_sdc $out/view.sdc
set handle [open $view_sdc w]
puts $handle [join $text \n]
close $handle
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# arrival of each reference register at the view's corner, timed on the final layout as the view was written
set corner [setting CHECK_CORNER]
set arrivals {}
set handle [open [need [setting CHECK_REFERENCE]]]
while {[gets $handle line] >= 0} {
    lassign $line kind clock arrival_corner early late pin
    if {$kind eq "reference" && $arrival_corner eq $corner && [dict exists $references $clock]
            && [dict get $references $clock] eq $pin} {
        dict set arrivals $clock [list $early $late]
    }
}
close $handle

# figures of the session that wrote the view
set handle [open [need [setting CHECK_PORTS]]]
set clocks {}
set groups {}
while {[gets $handle line] >= 0} {
    switch -- [lindex $line 0] {
        clock {
            dict set clocks [lindex $line 1] [lrange $line 3 5]
        }
        group {
            lappend groups [lrange $line 1 end]
        }
    }
}
close $handle
if {[llength $groups] == 0 || [dict size $clocks] == 0} {
    fail "[setting CHECK_PORTS] lists no clock or no port group"
}

# The session that wrote the view picked its own register near the mean, so both are shown: the constraints'
# register, then that of the figures, each early and late.
dict for {clock pin} $references {
    if {![dict exists $arrivals $clock]} {
        fail "[setting CHECK_REFERENCE] gives no arrival of $pin at $corner"
    }
    if {![dict exists $clocks $clock]} {
        fail "[setting CHECK_PORTS] gives no reference register of $clock"
    }
    lassign [dict get $clocks $clock] figure_early figure_late figure_pin
    puts "reference $clock: $pin, and $figure_pin in the figures"
    puts [format "FIGURE %s_reference_arrival_ps %.1f %.1f %.1f %.1f" $clock {*}[dict get $arrivals $clock] \
        $figure_early $figure_late]
}

# The layout's budgets start at the reference register's clock arrival, where the view's start at its clock pin: late
# for an input's setup and an output's hold, early for the other two. The view can't give the credit for the clock
# path that a register shares with the reference register, so it is compared with the layout's slack without that
# credit, and the credit is reported. The layout's figures count from the register of the session that wrote the
# view, so they are moved by the difference between its arrival and the constraints' register's before they are
# compared and printed.
# port groups that must meet hold through the view with an ideal edge
set hold_groups [expr {[info exists ::env(CHECK_HOLD_GROUPS)] ? $::env(CHECK_HOLD_GROUPS) : ""}]
set failures 0
foreach group $groups {
    lassign $group name clock direction layout_setup layout_hold plain_setup plain_hold ports
    if {![dict exists $arrivals $clock]} {
        fail "no reference register of $clock for the $name ports"
    }
    lassign [dict get $arrivals $clock] early late
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set view_slacks {}
    foreach delay {max min} {
        set path [lindex [find_timing_paths $side [get_ports $ports] -path_delay $delay] 0]
        if {$path eq ""} {
            fail "the view has no $delay path $side the $name ports"
        }
        lappend view_slacks [get_property $path slack]
    }
    lassign $view_slacks view_setup view_hold
    lassign [dict get $clocks $clock] figure_early figure_late
    if {$direction eq "input"} {
        set setup [expr {$view_setup - $late}]
        set hold [expr {$view_hold + $early}]
        set plain_setup [expr {$plain_setup + $figure_late - $late}]
        set plain_hold [expr {$plain_hold + $early - $figure_early}]
    } else {
        set setup [expr {$view_setup + $early}]
        set hold [expr {$view_hold - $late}]
        set plain_setup [expr {$plain_setup + $early - $figure_early}]
        set plain_hold [expr {$plain_hold + $figure_late - $late}]
    }
    puts [format "FIGURE %s_setup_slack_ps %.1f %.1f %.1f" $name $setup $plain_setup $layout_setup]
    puts [format "FIGURE %s_hold_slack_ps %.1f %.1f %.1f" $name $hold $plain_hold $layout_hold]
    if {$name in $hold_groups && $hold < 0} {
        puts [format "mismatch %s: hold %.1f ps through the view, which must meet it with an ideal edge" $name $hold]
        incr failures
    }
    set setup_gap [expr {$setup - $plain_setup}]
    set hold_gap [expr {$hold - $plain_hold}]
    if {abs($setup_gap) > $tolerance || abs($hold_gap) > $tolerance} {
        puts [format "mismatch %s: setup %.1f ps and hold %.1f ps from the layout's" $name $setup_gap $hold_gap]
        incr failures
    }
}
if {$failures > 0} {
    fail "$failures port groups differ from the layout's slack by more than $tolerance ps or miss hold"
}
puts "PASS view_budgets: the view gives every port group's slack within $tolerance ps of the layout's"
