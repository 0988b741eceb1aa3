source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(IN)
source $platform/setRC.tcl
set block [ord::get_db_block]

# ideal clocks on a placed stage, the built tree after it, and the final extraction where it is given
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
} elseif {$::env(CLOCKS) eq "propagated"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(SDC)
    estimate_parasitics -placement
}

# failing setup ends at SS, by register group
# The L6 accumulate loop (LOOP_ENDS) is judged apart from the rest, since only its restructure can close it. A group
# is the register's or port's name without its bit index.
set corner_option [expr {[llength $corners] > 1 ? [list -corner [lindex $corners 0]] : {}}]
with_output_to_variable ends {
    report_checks -path_delay max {*}$corner_option -slack_max 0 -format end -group_path_count 100000
}
set groups [dict create]
set sides [dict create loop {0 0.0 0} other {0 0.0 0}]
foreach {line end slack} [regexp -all -inline -line {^(\S+) \(.*\s(-[0-9.]+) \(VIOLATED\)} $ends] {
    set register [regsub {(\[[0-9]+\])?\$?_?DFF.*$} [regsub {/[A-Z]+$} $end {}] {}]
    set group [regsub {\[[0-9]+\]$} $register {}]
    set side [expr {[string match $::env(LOOP_ENDS) $end] ? "loop" : "other"}]
    lassign [expr {[dict exists $groups $group] ? [dict get $groups $group] : {0 0.0 0}}] count total worst
    dict set groups $group [list [incr count] [expr {$total + $slack}] [expr {min($worst, $slack)}]]
    lassign [dict get $sides $side] count total worst
    dict set sides $side [list [incr count] [expr {$total + $slack}] [expr {min($worst, $slack)}]]
}

set report [open $::env(OUT)/end_groups.rpt w]
foreach side {other loop} {
    lassign [dict get $sides $side] count total worst
    set line [format "%-5s worst %8.2f ps, total %10.2f ps, %5d failing ends" $side $worst $total $count]
    puts $line
    puts $report $line
}
puts $report ""
foreach entry [lsort -real -index 3 [lmap {group figures} $groups {list $group {*}$figures}]] {
    lassign $entry group count total worst
    puts $report [format "%-40s %8.2f %10.2f %5d" $group $worst $total $count]
}
close $report

# hold at the fast corner once the tree stands
if {[llength $corners] > 1} {
    puts [format "hold at %s: %.2f ps" [lindex $corners 1] [worst_slack -min -corner [lindex $corners 1]]]
}

# share of SLVT among the logic cells, taps, decaps and fill left out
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
puts [format "SLVT: %d of %d logic cells, %.2f%%" $slvt $logic [expr {100.0 * $slvt / $logic}]]
