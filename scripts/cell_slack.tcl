source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(IN)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "cell_slack: no design in $::env(IN)"
}
read_spef $::env(SPEF)
source $::env(FLOW_DIR)/common/clocked_sdc.tcl

# Setup is timed with scan_en held at 0, as sign-off's functional mode holds it. Hold keeps scan_en free, so that
# the buffers on shift paths show the path they pad.
set check $::env(CHECK)
if {$check eq "setup"} {
    set_case_analysis 0 [get_ports scan_en]
    set property slack_max
    set delay max
} elseif {$check eq "hold"} {
    set property slack_min
    set delay min
} else {
    error "cell_slack: CHECK must be setup or hold, not $check"
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# worst slack through each logic cell's outputs, with the ends of that path for buffers that repair added
set table [open $::env(OUT)/cells_${check}_$corner.tsv w]
puts $table "cell\tmaster\tslack\tstart\tend"
set untimed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
        continue
    }
    set worst ""
    set worst_pin ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set pin [get_pins -quiet [escaped "[$inst getName]/[[$iterm getMTerm] getName]"]]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
            set worst_pin $pin
        }
    }
    set start -
    set end -
    if {$worst eq ""} {
        incr untimed
        set worst -
    } elseif {[regexp {^(hold|hold_end|rebuffer|split|wire|max_length|max_cap|load_slew)\d} [$inst getName]]} {
        set path [lindex [find_timing_paths -through $worst_pin -path_delay $delay -group_path_count 1] 0]
        if {$path ne ""} {
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
        }
    }
    puts $table "[$inst getName]\t[$master getName]\t$worst\t$start\t$end"
}
close $table
puts [format "cell_slack: %s at %s, worst %.2f ps, %d cells with no timed output" $check $corner \
    [expr {$check eq "setup" ? [sta::worst_slack -max] : [sta::worst_slack -min]}] $untimed]
