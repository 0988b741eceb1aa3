proc fail {message} {
    puts "FAIL power_ratios: $message"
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

# kit views at the power corner
set platform [setting FLOW_HOME]/platforms/asap7
set corner [setting POWER_CORNER]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# final netlists with constraints and parasitics
foreach netlist [setting POWER_NETLISTS] {
    read_verilog [need $netlist]
}
# kept hierarchical, so that a lane's parasitics can be read onto each of its instances
link_design -hier [setting POWER_TOP]
read_sdc [need [setting POWER_SDC]]
foreach spef [setting POWER_SPEF] {
    set parts [split $spef @]
    if {[llength $parts] == 2} {
        read_spef -path [lindex $parts 1] [need [lindex $parts 0]]
    } else {
        read_spef [need $spef]
    }
}

# every driver with parasitics
# An output that drives no other pin, such as the unused sum or carry of an adder cell, has no wire to extract.
# A net that leaves its level has a port, or a block pin of its own name.
set parasitics_file [file join [setting POWER_OUT] parasitics.txt]
report_parasitic_annotation -report_unannotated > $parasitics_file
set handle [open $parasitics_file]
set parasitics [read $handle]
close $handle
if {![regexp {Found ([0-9]+) unannotated drivers} $parasitics -> listed_drivers] ||
        ![regexp {Found ([0-9]+) partially unannotated drivers} $parasitics -> partial_drivers]} {
    fail "cannot read $parasitics_file"
}
set unannotated_drivers {}
set unloaded_drivers 0
set section {}
foreach line [split $parasitics \n] {
    set name [string trim $line]
    if {[regexp {^Found [0-9]+ (unannotated|partially unannotated) drivers} $name -> section]} {
        continue
    }
    if {$name eq "" || $section ne "unannotated"} {
        continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin ne "" && ($net eq "" || ([llength [get_pins -quiet -of_objects $net]] < 2 &&
            [get_ports -quiet -of_objects $net] eq "" && [get_pins -quiet [get_full_name $net]] eq ""))} {
        incr unloaded_drivers
    } else {
        lappend unannotated_drivers $name
    }
}
if {[llength $unannotated_drivers] + $unloaded_drivers != $listed_drivers} {
    fail "$parasitics_file lists [expr {[llength $unannotated_drivers] + $unloaded_drivers}] of $listed_drivers drivers"
}
puts "FIGURE unloaded_drivers $unloaded_drivers"
puts "FIGURE unannotated_drivers [expr {[llength $unannotated_drivers] + $partial_drivers}]"
if {[llength $unannotated_drivers] + $partial_drivers > 0} {
    puts "unannotated [lrange $unannotated_drivers 0 9]"
    fail "[llength $unannotated_drivers] drivers have no parasitics and $partial_drivers have only some"
}

# activity of one bench run
# An activity given as FILE:BEGIN:END is read over that window only, in the dump's time steps.
set parts [split [setting POWER_ACTIVITY] :]
set activity [need [lindex $parts 0]]
set scope [setting POWER_SCOPE]
if {[string match *.saif $activity]} {
    if {[llength $parts] != 1} {
        fail "a window needs a VCD, not $activity"
    }
    read_saif -scope $scope $activity
} elseif {[llength $parts] == 3} {
    read_vcd -nets -scope $scope -begin_time [lindex $parts 1] -end_time [lindex $parts 2] $activity
} else {
    read_vcd -nets -scope $scope $activity
}

# share of pins that the run annotated
set annotation_file [file join [setting POWER_OUT] annotation.txt]
report_activity_annotation > $annotation_file
set handle [open $annotation_file]
set annotation [read $handle]
close $handle
set pins 0
set unannotated 0
foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
        incr pins $count
        if {$source eq "unannotated"} {
            incr unannotated $count
        }
    } elseif {[string trim $line] ne ""} {
        fail "cannot read the annotation line '$line'"
    }
}
if {$pins == 0} {
    fail "the activity annotation counted no pin"
}
set annotated_pct [expr {100.0 * ($pins - $unannotated) / $pins}]
puts [format "FIGURE annotated_pins_pct %.2f" $annotated_pct]
if {$annotated_pct < [setting POWER_MIN_ANNOTATED_PCT]} {
    fail [format "the activity of %s annotates only %.2f%% of the pins (scope %s)" $activity $annotated_pct $scope]
}

# standard-cell power, macros and pads left out
set report [file join [setting POWER_OUT] power.txt]
report_power -digits 4 > $report
set handle [open $report]
set lines [split [read $handle] \n]
close $handle
foreach line $lines {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
            -> group internal switching leakage total]} {
        if {![string is double -strict $total]} {
            fail "cannot read the power report line '$line'"
        }
        set power($group) $total
    }
}
foreach group {Total Macro Pad} {
    if {![info exists power($group)]} {
        fail "the power report $report has no $group line"
    }
}
set cell_mw [expr {1000.0 * ($power(Total) - $power(Macro) - $power(Pad))}]
puts [format "FIGURE macro_power_mw %.4f" [expr {1000.0 * $power(Macro)}]]
puts [format "FIGURE cell_power_mw %.4f" $cell_mw]

# power by part and group
# Each leaf cell is counted in the power report's own group: macros, then the clock network (cells whose every
# output carries a clock), then registers, then the rest. Its part is the lane copy that holds it, or the spine.
set scene [sta::cmd_scene]
set lanes {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} {
        lappend lanes [get_full_name $cell]
    }
}
set groups {clock registers combinational sram}
foreach part [concat $lanes spine] {
    foreach group [concat $groups leakage] {
        set share($part,$group) 0.0
    }
}
foreach group $groups {
    set group_total($group) 0.0
}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] eq ""} {
        continue
    }
    set name [get_full_name $cell]
    set part spine
    set slash [string first / $name]
    if {$slash > 0 && [string range $name 0 $slash-1] in $lanes} {
        set part [string range $name 0 $slash-1]
    }
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        set group sram
    } else {
        set group clock
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {![sta::is_clock $pin]} {
                set group [expr {[get_property $cell is_sequential] ? "registers" : "combinational"}]
                break
            }
        }
    }
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    set group_total($group) [expr {$group_total($group) + $total}]
    if {$group eq "sram"} {
        set share($part,sram) [expr {$share($part,sram) + $total}]
    } else {
        set share($part,$group) [expr {$share($part,$group) + $internal + $switching}]
        set share($part,leakage) [expr {$share($part,leakage) + $leakage}]
    }
}

# the groups must add up to the power report's own
lassign [sta::design_power $scene] - - - - - - - sequential - - - combinational - - - clock - - - macro
foreach {group reported} [list clock $clock registers $sequential combinational $combinational sram $macro] {
    if {abs($group_total($group) - $reported) > 1e-6 * max(abs($reported), 1e-6)} {
        fail [format "the cells counted as %s add up to %.6f mW, and the power report gives %.6f mW" $group \
            [expr {1000.0 * $group_total($group)}] [expr {1000.0 * $reported}]]
    }
}

# table in mW: dynamic power of each group, the standard cells' leakage, and the SRAMs' whole power
set rows [list lanes $lanes spine spine cluster [concat $lanes spine]]
foreach lane $lanes {
    lappend rows $lane [list $lane]
}
set columns [concat $groups leakage total]
set breakdown [file join [setting POWER_OUT] breakdown.txt]
set handle [open $breakdown w]
puts $handle [format "%-10s %10s %10s %14s %10s %10s %10s" part clock registers combinational SRAMs leakage total]
foreach {row members} $rows {
    if {[llength $members] == 0} {
        continue
    }
    foreach column $columns {
        set sum($column) 0.0
    }
    foreach member $members {
        foreach group [concat $groups leakage] {
            set sum($group) [expr {$sum($group) + 1000.0 * $share($member,$group)}]
            set sum(total) [expr {$sum(total) + 1000.0 * $share($member,$group)}]
        }
    }
    puts $handle [format "%-10s %10.3f %10.3f %14.3f %10.3f %10.3f %10.3f" $row \
        {*}[lmap column $columns {set sum($column)}]]
    if {$row in {lanes spine cluster}} {
        foreach column $columns {
            puts [format "FIGURE %s_%s_mw %.4f" $row $column $sum($column)]
        }
    }
}
close $handle
