source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(IN)
source $platform/setRC.tcl
file mkdir $::env(OUT)

# extracted parasitics of the final stage at one corner
# Sign-off chooses each corner's reference register in a session of that corner alone. With several corners loaded,
# at_mean_arrival would take the one register nearest the mean at all of them, whose shared clock path with the
# ports' registers differs from that of sign-off's register at some corner.
if {[llength $corners] != 1} {
    error "handoff_sdc: load one corner, not $corners"
}
read_spef $::env(SPEF)

# committed constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# reference register of each clock that the budgets measure, and its arrival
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
    with_output_to_variable text {report_arrival -digits 3 [get_pins $reference]}
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
        error "handoff_sdc: no rising $clock arrival at $reference at $corner"
    }
    lappend notes [format "# %s: %s, mean %.1f, register %.1f to %.1f" $clock $reference \
        [mean_clock_arrival $clock] $early $late]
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
            lappend text "# clocks of the built tree" "set_propagated_clock \[all_clocks\]" "" \
                "# reference registers of the port budgets at $corner" \
                "# Each is the register nearest the mean clock arrival at the registers at $corner alone, and the" \
                "# budgets hold for this corner only. The mean and the register's early and late arrival are in" \
                "# ps after the clock edge, which reaches the clock port through the driving cell above." \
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
set target [open $::env(OUT)/[file rootname [file tail $::env(SDC)]]_$corner.sdc w]
puts -nonewline $target [join $text \n]
close $target
