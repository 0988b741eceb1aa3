proc fail {message} {
    puts "FAIL handoff_sdc: $message"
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

set out [setting CHECK_OUT]
set sdc [need [setting CHECK_SDC]]
file mkdir $out
set handle [open $sdc]
set lines [split [read $handle] \n]
close $handle

# constraints as the views were written, without the boundary's driving cells and with scan_en free
if {[info exists ::env(CHECK_VIEW_CONSTRAINTS)] && $::env(CHECK_VIEW_CONSTRAINTS) eq "1"} {
    set lines [lsearch -all -inline -not $lines {set_driving_cell*}]
    set lines [lsearch -all -inline -not $lines {set_case_analysis*scan_en*}]
    set sdc $out/view.sdc
    set handle [open $sdc w]
    puts $handle [join $lines \n]
    close $handle
}

# text that only the sign-off command can read
# Braced words are taken out first, because register names such as entry_c[44]$_DFF_P_ hold a dollar sign.
set commands [lsearch -all -inline -not -regexp $lines {^\s*(#|$)}]
set sources [llength [lsearch -all -regexp $commands {^\s*source\s}]]
set variables 0
set procedures 0
foreach command $commands {
    while {[regsub -all {\{[^{}]*\}} $command {} command]} {}
    incr variables [regexp -all {\$} $command]
    incr procedures [regexp -all {\m(at_mean_arrival|mean_clock_arrival|clock_arrival)\M} $command]
}

# reference registers written out in the constraints
set reference_option {\-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{([^{}]+)\}\]}
set references {}
foreach command $commands {
    foreach {-> clock pin} [regexp -all -inline $reference_option $command] {
        if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
            fail "$clock counts from two reference registers, [dict get $references $clock] and $pin"
        }
        dict set references $clock $pin
    }
}

# layout at the one corner of the constraints, as sign-off times it or as the views were written
if {[info exists ::env(SIGNOFF_DIR)] && $::env(SIGNOFF_DIR) ne ""} {
    source $::env(FLOW_DIR)/common/signoff_timing.tcl
} else {
    source $::env(FLOW_DIR)/common/platform.tcl
    if {[llength $corners] != 1} {
        fail "load one corner, not $corners"
    }
    read_db [need [setting IN]]
    source $platform/setRC.tcl
    read_spef [need [setting SPEF]]
    set ::clock_tree_built 1
}

# constraints on the built tree, in a session that has no sign-off procedure
# The timer defines some of its own commands on first use, so the procedures are looked for by name.
read_sdc $sdc
set_propagated_clock [all_clocks]
set added [namespace exists ::clock_arrival]
foreach command {at_mean_arrival mean_clock_arrival} {
    incr added [llength [info commands ::$command]]
}

# register that the sign-off procedures chose for each clock
if {[array exists ::clock_arrival::chosen]} {
    foreach key [array names ::clock_arrival::chosen] {
        set clock [lindex [split $key ,] 0]
        set pin [get_full_name $::clock_arrival::chosen($key)]
        if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
            fail "$clock counts from two reference registers, [dict get $references $clock] and $pin"
        }
        dict set references $clock $pin
    }
}

# checks and parasitics as sign-off times them
# The extraction is read again, because the timer keeps the reduced nets from the arrivals that the constraints
# asked for, and sign-off reads it again at this point too.
if {[info exists ::env(SIGNOFF_DIR)] && $::env(SIGNOFF_DIR) ne ""} {
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    read_spef $::env(SPEF)
}

# early and late arrival of each reference register
set figures [open $out/figures.txt w]
dict for {clock pin} $references {
    set found [get_pins -quiet $pin]
    if {[llength $found] != 1} {
        fail "the reference register $pin of $clock is not in the layout"
    }
    if {[info commands sta::redirect_string_begin] ne ""} {
        sta::redirect_string_begin
        report_arrival -digits 3 $found
        set text [sta::redirect_string_end]
    } else {
        with_output_to_variable text {report_arrival -digits 3 $found}
    }
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
        fail "no rising $clock arrival at $pin at $corner"
    }
    puts $figures [list reference $clock $corner [format %.3f $early] [format %.3f $late] $pin]
}

# worst setup and hold slack of each port and bus
set groups {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    regsub {\[[0-9]+\]$} $name {} bus
    dict lappend groups [list $bus [get_property $port direction]] $name
}
set measured {}
dict for {key ports} $groups {
    set side [expr {[lindex $key 1] eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
        set path [lindex [find_timing_paths $side [get_ports $ports] -path_delay $delay] 0]
        if {$path eq ""} {
            lappend slacks none
        } else {
            lappend slacks [format %.3f [get_property $path slack]]
        }
    }
    dict set measured $key $slacks
    puts $figures [list group {*}$key {*}$slacks]
}
if {[info exists ::env(SIGNOFF_DIR)] && $::env(SIGNOFF_DIR) ne ""} {
    puts $figures [list worst [format %.3f [worst_slack -max]] [format %.3f [worst_slack -min]]]
}
puts $figures [list corner $corner]
close $figures

# written constraints against the committed ones
if {![info exists ::env(CHECK_AGAINST)] || $::env(CHECK_AGAINST) eq ""} {
    puts "measured [dict size $measured] port groups and [dict size $references] reference registers of $sdc"
    exit 0
}
set tolerance [setting CHECK_TOLERANCE_PS]
set committed {}
set chosen {}
set handle [open [need $::env(CHECK_AGAINST)]]
set committed_corner {}
while {[gets $handle line] >= 0} {
    switch -- [lindex $line 0] {
        group {
            dict set committed [lrange $line 1 2] [lrange $line 3 4]
        }
        reference {
            dict set chosen [lindex $line 1] [lindex $line 5]
        }
        corner {
            set committed_corner [lindex $line 1]
        }
    }
}
close $handle
if {$committed_corner ne $corner} {
    fail "the committed constraints' figures are of corner '$committed_corner', the session of $corner"
}

set findings 0
foreach figure {sources variables procedures added} {
    puts "FIGURE text_$figure [set $figure]"
    if {[set $figure] > 0} {
        incr findings
    }
}
if {[lsort [dict keys $measured]] ne [lsort [dict keys $committed]]} {
    fail "the port groups differ from the committed constraints' figures"
}
if {[dict size $chosen] == 0} {
    fail "the committed constraints' figures name no reference register"
}
set failures 0
dict for {clock pin} $chosen {
    set named [expr {[dict exists $references $clock] ? [dict get $references $clock] : "none"}]
    puts "FIGURE reference $clock $named"
    if {$named ne $pin} {
        puts "mismatch $clock: the constraints name $named, and the committed ones choose $pin at $corner"
        incr failures
    }
}
if {[lsort [dict keys $references]] ne [lsort [dict keys $chosen]]} {
    fail "the constraints name reference registers of [dict keys $references], the committed ones of [dict keys $chosen]"
}
set largest {setup 0.0 hold 0.0}
dict for {key slacks} $measured {
    foreach check {setup hold} written $slacks expected [dict get $committed $key] {
        if {$written eq "none" || $expected eq "none"} {
            if {$written ne $expected} {
                puts "mismatch [join $key]: $check slack $written, committed $expected"
                incr failures
            }
            continue
        }
        set gap [expr {abs($written - $expected)}]
        if {$gap > $tolerance} {
            puts [format "mismatch %s: %s slack %.3f ps, committed %.3f ps" [join $key] $check $written $expected]
            incr failures
        }
        if {$gap >= [dict get $largest $check]} {
            dict set largest $check $gap
        }
    }
}
puts [format "FIGURE largest_setup_gap_ps %.3f" [dict get $largest setup]]
puts [format "FIGURE largest_hold_gap_ps %.3f" [dict get $largest hold]]
puts "FIGURE port_groups [dict size $measured]"
if {$findings > 0 || $failures > 0} {
    fail "$findings kinds of text that need the sign-off procedures, and $failures registers or slacks that differ\
        at $corner"
}
puts "PASS handoff_sdc: $sdc reads without the sign-off procedures, names the reference registers that the committed\
    constraints choose at $corner, and gives every port group's slack within $tolerance ps of theirs"
