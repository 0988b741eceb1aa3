source $::env(FLOW_DIR)/common/signoff_timing.tcl
file mkdir $::env(OUT)

# committed constraints as sign-off evaluates them
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# reference register that the constraints chose for each clock, and its arrival
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set notes {}
set options {}
foreach line $lines {
    if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        continue
    }
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] == 0} {
        dict set options $variable "-clock $clock"
        continue
    }
    if {[llength $chosen] > 1} {
        error "handoff_sdc: the constraints chose [llength $chosen] reference registers for $clock"
    }
    set reference [get_full_name $::clock_arrival::chosen([lindex $chosen 0])]
    dict set options $variable "-clock $clock -reference_pin \[get_pins {$reference}\]"
    sta::redirect_string_begin
    report_arrival -digits 3 [get_pins $reference]
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
        error "handoff_sdc: no rising $clock arrival at $reference at $corner"
    }
    lappend notes [format "# %s: %s, mean %.1f, register %.1f to %.1f" $clock $reference \
        [mean_clock_arrival $clock] $early $late]
}

# committed lines with every variable written out
# The sign-off procedures are left out, and each budget names its reference register directly, so that any timer
# reads the file. A set that names objects or a number, such as the period, is written into each line that uses it.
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
                "# Each is the register that sign-off takes as nearest the mean clock arrival at the registers, timed" \
                "# on sign-off's extraction of $corner alone, and the budgets hold for this corner only. The mean and" \
                "# the register's early and late arrival are in ps after the clock edge, which reaches the clock port" \
                "# through the driving cell above." \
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
    if {[regexp {^\s*set\s+(\w+)\s+(\[.*\]|-?[0-9.]+)\s*$} $line -> variable value]} {
        dict set values $variable $value
        continue
    }
    lappend text $line
}
set target [open $::env(OUT)/[file rootname [file tail $::env(SDC)]]_$corner.sdc w]
puts -nonewline $target [join $text \n]
close $target
