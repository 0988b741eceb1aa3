proc fail {message} {
    puts "FAIL flat_timing: $message"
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

# worst slack of a report_checks report, or nothing when it found no path
proc report_slack {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        return $slack
    }
    return ""
}

set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
set out [setting CHECK_OUT]
set checks [setting CHECK_PATHS "setup hold"]
file mkdir $out

# kit views of one corner
# Where the kit holds two releases of a library, the older one is read, as the layout flow does.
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

# memory macros, typical view at every corner
# The constraints derate these cells by 10%, since they have no view of their own at SS or FF.
foreach macro [setting CHECK_MACROS none] {
    if {$macro ne "none"} {
        read_lef [need $platform/lef/$macro.lef]
        read_liberty [need $platform/lib/NLDM/$macro.lib]
    }
}

# both levels' final netlists, kept hierarchical so that each lane copy takes the lane's parasitics
foreach netlist [setting CHECK_NETLISTS] {
    read_verilog [need $netlist]
}
link_design -hier [setting CHECK_TOP]
if {[ord::get_db_block] eq "NULL"} {
    fail "no design was linked"
}

# extracted parasitics, the lane's once for each copy
set blocks {}
foreach spef [setting CHECK_SPEFS] {
    set parts [split $spef @]
    if {[llength $parts] == 2} {
        lassign $parts file instance
        if {[llength [get_cells -quiet $instance]] != 1} {
            fail "no instance $instance for $file"
        }
        read_spef -path $instance [need $file]
        lappend blocks $instance
    } else {
        read_spef [need $spef]
    }
}

# constraints of the mode on the built tree
# The port budgets count from the mean clock arrival, which the constraints measure once the clocks are
# propagated and the parasitics are read.
set ::clock_tree_built 1
read_sdc [need [setting CHECK_SDC]]
set_propagated_clock [all_clocks]
if {[info commands mean_clock_arrival] eq ""} {
    fail "the constraints do not source the port budgets' helper, so the mean clock arrival is unknown"
}
foreach clock [all_clocks] {
    puts [format "FIGURE %s_mean_arrival_ps %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

set failures {}

# drivers without parasitics
# A driver whose net has no load times nothing, so it is counted apart (an unused adder output, say).
set annotation_file $out/parasitics.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set handle [open $annotation_file]
set annotation [read $handle]
close $handle
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated_count] ||
        ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial_count]} {
    fail "cannot read $annotation_file"
}
set unannotated {}
set unloaded {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        fail "cannot find the driver $name of $annotation_file"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set loads 0
    if {$net ne "NULL"} {
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
    }
    if {$loads == 0} {
        lappend unloaded $name
    } else {
        lappend unannotated $name
    }
}
if {[llength $unannotated] + [llength $unloaded] != $unannotated_count + $partial_count} {
    fail "$annotation_file lists [expr {[llength $unannotated] + [llength $unloaded]}] drivers, not\
        [expr {$unannotated_count + $partial_count}]"
}
foreach name [lrange $unannotated 0 19] {
    puts "unannotated $name"
}
foreach name [lrange $unloaded 0 9] {
    puts "unloaded $name"
}
puts "FIGURE unannotated_drivers [llength $unannotated]"
puts "FIGURE unloaded_drivers [llength $unloaded]"
if {[llength $unannotated] > 0} {
    lappend failures "[llength $unannotated] drivers with loads have no parasitics or only some (see $annotation_file)"
}

# lane boundary
# Paths are split by where they cross a lane copy's edge, so that slack inside a lane can be compared with the
# lane's own sign-off and slack across its pins with the top's. Clock-gate enables are endpoints too.
set lane_inputs {}
set lane_outputs {}
set lane_starts {}
set lane_ends {}
foreach instance $blocks {
    set lane_inputs [concat $lane_inputs [get_pins -quiet -filter "direction == input" $instance/*]]
    set lane_outputs [concat $lane_outputs [get_pins -quiet -filter "direction == output" $instance/*]]
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" $instance/*]
    if {[llength $gates] > 0} {
        set lane_ends [concat $lane_ends \
            [get_pins -filter "direction == input && lib_pin_name != CLK" -of_objects $gates]]
    }
}
foreach register [all_registers -edge_triggered] {
    set name [get_full_name $register]
    foreach instance $blocks {
        if {[string match $instance/* $name]} {
            lappend lane_starts $register
            break
        }
    }
}
if {[llength $blocks] > 0 && ([llength $lane_inputs] == 0 || [llength $lane_starts] == 0)} {
    fail "the lane copies $blocks show no pins or registers"
}
if {[llength $lane_starts] > 0} {
    set lane_ends [concat $lane_ends \
        [get_pins -filter "direction == input && lib_pin_name != CLK" -of_objects $lane_starts]]
}
puts "FIGURE lane_copies [llength $blocks]"
puts "FIGURE lane_registers [llength $lane_starts]"

# slack of each check
foreach check $checks {
    switch $check {
        setup {set side max}
        hold {set side min}
        default {fail "unknown check $check"}
    }
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    puts [format "FIGURE %s_wns_ps %.1f" $check $worst]
    puts [format "FIGURE %s_tns_ps %.1f" $check $total]
    puts "FIGURE ${check}_failing_endpoints $failing"

    # worst paths, with the clock's arrival at both ends
    set report $out/$check.rpt
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $report
    set handle [open $report]
    set paths {}
    set edges {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            set edges {}
            set launch -
            set capture -
            set arrived 0
            set kind $check
            continue
        }
        regexp {^Endpoint: (\S+)} $line -> end
        regexp {^\s+\(([a-z ]+) check against} $line -> kind
        if {[regexp {(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
            lappend edges $time
        }
        if {[string match "*data arrival time*" $line]} {
            set arrived 1
        }
        if {[llength $edges] > 0 && [regexp {(-?[0-9.]+) [v^] (\S+)/[^/ ]+ \(} $line -> time instance]} {
            if {!$arrived && $instance eq $start && $launch eq "-"} {
                set launch [format %.1f [expr {$time - [lindex $edges 0]}]]
            }
            if {$arrived && $instance eq $end && $capture eq "-"} {
                set capture [format %.1f [expr {$time - [lindex $edges end]}]]
            }
        }
        if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            lappend paths [list $slack $kind $start $end $launch $capture]
        }
    }
    close $handle
    set paths [lsort -real -index 0 $paths]
    foreach path [lrange $paths 0 4] {
        lassign $path slack kind start end launch capture
        puts "path $kind $slack ps from $start (clock $launch ps) to $end (clock $capture ps)"
    }
    if {$worst < 0} {
        lassign [lindex $paths 0] slack kind start end
        lappend failures [format "%s in %s at %s misses by %.1f ps (failing endpoints %d, worst a %s check at %s)" \
            $check $mode $corner [expr {-$worst}] $failing $kind $end]
    }

    # the same slack inside the lanes and across their pins
    if {[llength $blocks] > 0} {
        set report $out/${check}_lane_inside.rpt
        report_checks -path_delay $side -from $lane_starts -to $lane_ends -format full_clock_expanded \
            -digits 1 > $report
        set classes [list lane_inside $report]
        set report $out/${check}_into_lanes.rpt
        report_checks -path_delay $side -through $lane_inputs -format full_clock_expanded -digits 1 > $report
        lappend classes into_lanes $report
        set report $out/${check}_out_of_lanes.rpt
        report_checks -path_delay $side -through $lane_outputs -format full_clock_expanded -digits 1 > $report
        lappend classes out_of_lanes $report
        foreach {class report} $classes {
            set slack [report_slack $report]
            if {$slack eq ""} {
                puts "FIGURE ${check}_${class}_ps none"
            } else {
                puts "FIGURE ${check}_${class}_ps $slack"
            }
        }
    }
}

if {[llength $failures] > 0} {
    fail [join $failures "; "]
}
puts "PASS flat_timing: $mode at $corner meets [join $checks { and }], with parasitics on every loaded net"
