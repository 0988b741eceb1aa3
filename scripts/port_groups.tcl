proc fail {message} {
    puts "FAIL port_groups: $message"
    exit 1
}

foreach name {IN SPEF SDC CORNER OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [list $::env(IN) $::env(SPEF) $::env(SDC)] {
    if {![file exists $path]} {
        fail "missing $path"
    }
}

# one corner a session, as sign-off times it
source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(IN)
source $platform/setRC.tcl
read_spef $::env(SPEF)

# constraints on the built tree, with the boundary's driving cells or with an ideal edge as the views see it
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
if {[info exists ::env(IDEAL_EDGE)] && $::env(IDEAL_EDGE) eq "1"} {
    set lines [lsearch -all -inline -not $lines {set_driving_cell*}]
}
file mkdir [file dirname $::env(OUT)]
set sdc $::env(OUT).sdc
set target [open $sdc w]
puts $target [join $lines \n]
close $target
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# worst setup and hold slack of each port group
set report [open $::env(OUT) w]
foreach {group direction ports} {
    operand input {op_valid op_lane_en op_opcode op_a op_b op_c res_stall}
    result output {res_valid res_data res_flags op_ready}
    control_request input {ctl_req ctl_write ctl_addr ctl_wdata}
    control_response output {ctl_ack ctl_rdata}
} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
        set path [lindex [find_timing_paths $side [get_ports $ports] -path_delay $delay] 0]
        if {$path eq ""} {
            fail "no $delay path $side the $group ports"
        }
        lappend slacks [format %.1f [get_property $path slack]]
    }
    puts $report [list $group {*}$slacks]
}
close $report
puts "port_groups: [file tail $::env(OUT)] written"
