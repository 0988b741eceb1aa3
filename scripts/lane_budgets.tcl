proc fail {message} {
    puts "FAIL lane_budgets: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc need {path} {
    if {![file exists $path]} {
        fail "missing $path"
    }
    return $path
}

# a timing figure of a pin, or nothing where no path reaches it
proc figure {pin name} {
    set value [get_property $pin $name]
    if {$value in {INF -INF}} {
        return ""
    }
    if {![string is double -strict $value]} {
        fail "cannot read $name of [get_full_name $pin] ($value)"
    }
    return $value
}

proc write_lines {path lines} {
    set handle [open $path w]
    puts $handle [join $lines \n]
    close $handle
}

proc read_lines {path} {
    set handle [open [need $path]]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    return $lines
}

source [file dirname [info script]]/../flow/common/port_delays.tcl

set level [setting CHECK_LEVEL]
set corner [setting CHECK_CORNER]
set out [setting CHECK_OUT]
file mkdir $out

# kit views of one corner
set platform [setting FLOW_HOME]/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        if {[llength $files] == 0} {
            fail "no $group $vt library at corner $corner"
        }
        read_liberty [lindex $files 0]
    }
}
foreach macro [setting CHECK_MACROS none] {
    if {$macro ne "none"} {
        read_lef [need $platform/lef/$macro.lef]
        read_liberty [need $platform/lib/NLDM/$macro.lib]
    }
}

# final netlists and their parasitics, the lane's once for each copy
foreach netlist [setting CHECK_NETLISTS] {
    read_verilog [need $netlist]
}
link_design -hier [setting CHECK_TOP]
if {[ord::get_db_block] eq "NULL"} {
    fail "no design was linked"
}
set copies {}
foreach spef [setting CHECK_SPEFS] {
    set parts [split $spef @]
    if {[llength $parts] == 2} {
        lassign $parts file instance
        if {[llength [get_cells -quiet $instance]] != 1} {
            fail "no instance $instance for $file"
        }
        read_spef -path $instance [need $file]
        lappend copies $instance
    } else {
        read_spef [need $spef]
    }
}

# constraints on the built tree
set sdc [need [setting CHECK_SDC]]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[info commands mean_clock_arrival] eq ""} {
    fail "$sdc does not source the port budgets' procedure"
}
set clock [setting CHECK_CLOCK core_clk]

# mean clock arrival of each copy
# The registers are those that the budgets' procedure averages: rising-edge registers of the clock, without macros and
# without cells that drive a clock. The mean of all of them must match the procedure's own figure.
set scopes [expr {[llength $copies] > 0 ? $copies : {{}}}]
set sums {}
set total 0.0
set count 0
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
        continue
    }
    set drives_clock 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[get_property $output is_clock]} {
            set drives_clock 1
        }
    }
    if {$drives_clock} {
        continue
    }
    set early [figure $pin arrival_min_rise]
    set late [figure $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        continue
    }
    set latency [expr {($early + $late) / 2.0}]
    set total [expr {$total + $latency}]
    incr count
    set name [get_full_name $pin]
    foreach scope $scopes {
        if {$scope eq "" || [string match $scope/* $name]} {
            dict lappend sums $scope $latency
        }
    }
}
if {$count == 0} {
    fail "no register of $clock"
}
set procedure_mean [mean_clock_arrival $clock]
if {abs($total / $count - $procedure_mean) > 0.5} {
    fail [format "the registers average %.1f ps where the procedure gives %.1f ps" [expr {$total / $count}] $procedure_mean]
}
set means {}
foreach scope $scopes {
    if {![dict exists $sums $scope]} {
        fail "no register of $clock in $scope"
    }
    set values [dict get $sums $scope]
    dict set means $scope [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "FIGURE mean_arrival_ps %s %.1f (%d registers)" [expr {$scope eq "" ? "lane" : $scope}] \
        [dict get $means $scope] [llength $values]]
}

set figure_names {arrival_max_rise arrival_max_fall slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
switch $level {
    lane {
        # budgets of the lane constraints, a group for each delay command
        if {[catch {read_port_delays $sdc} delays]} {
            fail $delays
        }
        set groups {}
        foreach delay $delays {
            lassign $delay direction patterns values
            dict for {side value} $values {
                if {![string is double -strict $value]} {
                    fail "cannot read the $side $direction delay $value of $patterns in $sdc"
                }
                dict set groups [list $direction $patterns] $side $value
            }
        }
        if {[dict size $groups] == 0} {
            fail "no port delays in $sdc"
        }

        # ports of each group, the last command that names a port binding it
        set sources {}
        foreach object [all_clocks] {
            lappend sources {*}[get_full_name [get_property $object sources]]
        }
        set members {}
        set unbudgeted {}
        foreach port [get_ports *] {
            set name [get_full_name $port]
            if {$name in $sources} {
                continue
            }
            regsub {\[[0-9]+\]$} $name {} base
            set direction [get_property $port direction]
            set bound ""
            foreach key [dict keys $groups] {
                lassign $key group_direction patterns
                if {$group_direction ne $direction} {
                    continue
                }
                foreach pattern $patterns {
                    if {[string match $pattern $base]} {
                        set bound $key
                    }
                }
            }
            if {$bound eq ""} {
                lappend unbudgeted $name
            } else {
                dict lappend members $bound $port
            }
        }
        puts "FIGURE unbudgeted_ports [llength $unbudgeted] $unbudgeted"

        # the lane's own cells at each pin and their timing alone
        # An input is measured where its net reaches the lane's cells, and an output at the inputs of the cell that
        # drives it, so that the driver's delay into the load that the top hangs on the pin counts against the top.
        set lines {}
        foreach key [dict keys $groups] {
            lappend lines [list group $key [dict get $groups $key]]
            if {![dict exists $members $key]} {
                continue
            }
            lassign $key direction
            foreach port [dict get $members $key] {
                set net [get_nets -quiet -of_objects $port]
                set leaves {}
                if {$net ne ""} {
                    if {$direction eq "input"} {
                        set leaves [get_pins -quiet -of_objects $net -filter "direction == input"]
                    } else {
                        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
                        if {[llength $driver] == 1} {
                            set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] \
                                -filter "direction == input"]
                            set leaves $driver
                            if {[llength $inputs] > 0 && 1 ni [lmap pin $inputs {get_property $pin is_register_clock}]} {
                                set leaves $inputs
                            }
                        }
                    }
                }
                set timing {}
                foreach leaf $leaves {
                    set figures {}
                    foreach name $figure_names {
                        lappend figures [figure $leaf $name]
                    }
                    lappend timing [list [get_full_name $leaf] $figures]
                }
                lappend lines [list port $key [get_full_name $port] $timing]
            }
        }
        write_lines $out/pins.txt $lines
        puts "PASS lane_budgets: the lane alone at $corner, [dict size $groups] groups of budgets, [llength [get_ports *]] ports"
    }

    cluster {
        # the lane's figures at the same corner
        set lane_figures [setting CHECK_LANE_FIGURES]
        set groups {}
        set ports {}
        foreach line [read_lines $lane_figures/pins.txt] {
            switch [lindex $line 0] {
                group {
                    dict set groups [lindex $line 1] [lindex $line 2]
                }
                port {
                    lappend ports [lrange $line 1 end]
                }
            }
        }
        if {[llength $ports] == 0} {
            fail "no ports in $lane_figures/pins.txt"
        }
        if {[llength $copies] == 0} {
            fail "no lane copies were read"
        }

        # each copy's pins against the lane alone
        # A pin's figure is its budget less the slack that the copy has beyond the lane alone, at the lane's own
        # cells on the pin, rise and fall apart, so that it counts from the mean clock arrival as the budget does.
        # It also takes in the derate on the copy's longer clock tree, which moves the lane's registers away from
        # the mean by more than in the lane alone. The latest arrival at those cells from the copy's mean is kept
        # beside it.
        set lines {}
        set untimed 0
        foreach copy $copies {
            set mean [dict get $means $copy]
            foreach entry $ports {
                lassign $entry key port timing
                lassign $key direction
                set budget [dict get $groups $key]
                set worst {}
                set arrival ""
                foreach leaf $timing {
                    lassign $leaf cell_pin alone
                    set pin [get_pins -quiet $copy/$cell_pin]
                    if {[llength $pin] != 1} {
                        fail "no pin $copy/$cell_pin"
                    }
                    foreach name $figure_names value $alone {
                        set flat [figure $pin $name]
                        if {$flat eq "" || $value eq ""} {
                            continue
                        }
                        if {[string match arrival* $name]} {
                            if {$direction eq "input" && ($arrival eq "" || $flat - $mean > $arrival)} {
                                set arrival [expr {$flat - $mean}]
                            }
                            continue
                        }
                        set side [expr {[string match *_min_* $name] ? "min" : "max"}]
                        if {![dict exists $budget $side]} {
                            continue
                        }
                        set gain [expr {$value - $flat}]
                        if {![dict exists $worst $side] || $gain > [dict get $worst $side]} {
                            dict set worst $side $gain
                        }
                    }
                }
                if {[dict size $worst] == 0} {
                    lappend lines [list $key none $copy/$port - -]
                    incr untimed
                }
                dict for {side gain} $worst {
                    set delivered [expr {$side eq "max" ? [dict get $budget max] + $gain : [dict get $budget min] - $gain}]
                    lappend lines [list $key $side $copy/$port [format %.1f $delivered] \
                        [expr {$arrival eq "" ? "-" : [format %.1f $arrival]}]]
                }
            }
        }
        write_lines $out/pins.txt $lines
        puts "FIGURE untimed_pins $untimed"
        puts "PASS lane_budgets: [llength $copies] lane copies at $corner against the lane alone"
    }

    default {
        fail "unknown level $level"
    }
}
