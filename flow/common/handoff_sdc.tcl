source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(IN)
source $platform/setRC.tcl
file mkdir $::env(OUT)

# extracted parasitics of the final stage at every corner
if {[llength $corners] > 1} {
    foreach spef_corner $corners {
        read_spef -corner $spef_corner $::env(SPEF)
    }
} else {
    read_spef $::env(SPEF)
}

# committed constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# reference register of each clock that the budgets measure, and its arrivals at every corner
# With every corner loaded, at_mean_arrival takes the one register that stays nearest the mean at all of them, so
# one file serves each corner. Sign-off, which loads one corner a session, may pick a neighbour at each corner.
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set notes {}
set options {}
foreach line $lines {
    if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        continue
    }
    set words [at_mean_arrival $clock]
    if {![dict exists $words -reference_pin]} {
        dict set options $variable "-clock $clock"
        continue
    }
    set reference [get_full_name [dict get $words -reference_pin]]
    dict set options $variable "-clock $clock -reference_pin \[get_pins {$reference}\]"
    set arrivals {}
    foreach arrival_corner $corners {
        set scene [expr {[llength $corners] > 1 ? "-scene $arrival_corner" : ""}]
        with_output_to_variable text {report_arrival {*}$scene -digits 3 [get_pins $reference]}
        if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
            error "handoff_sdc: no rising $clock arrival at $reference at $arrival_corner"
        }
        lappend arrivals [format "%s %.1f (%.1f to %.1f)" $arrival_corner [mean_clock_arrival $clock $arrival_corner] \
            $early $late]
    }
    lappend notes "# $clock: $reference, [join $arrivals {, }]"
}

# committed lines with every variable written out
# The sign-off procedures are left out, and each budget names its reference register directly, so that any timer
# reads the file. A set that names objects is written into each line that uses it.
set values {}
set text {}
set noted 0
foreach line $lines {
    if {[regexp {^\s*source\s} $line]} {
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line -> variable]} {
        if {!$noted && [llength $notes] > 0} {
            set listed "[join [lrange $corners 0 end-1] {, }] and [lindex $corners end]"
            lappend text "# clocks of the built tree" "set_propagated_clock \[all_clocks\]" "" \
                "# reference registers of the port budgets" \
                "# Each is the register nearest the mean clock arrival at the registers at $listed." \
                "# That mean and the register's early and late arrival are in ps after the clock edge, which" \
                "# reaches the clock port through the driving cell above." \
                {*}$notes
            set noted 1
        }
        continue
    }
    dict for {variable words} $options {
        regsub -all "\\{\\*\\}\\\$$variable\\M" $line [string map {\\ \\\\ & \\&} $words] line
    }
    dict for {variable value} $values {
        regsub -all "\\\$$variable\\M" $line [string map {\\ \\\\ & \\&} $value] line
    }
    if {[regexp {^\s*set\s+(\w+)\s+(\[.*\])\s*$} $line -> variable value]} {
        dict set values $variable $value
        continue
    }
    lappend text $line
}
set target [open $::env(OUT)/[file tail $::env(SDC)] w]
puts -nonewline $target [join $text \n]
close $target
