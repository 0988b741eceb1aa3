proc fail {message} {
    puts "FAIL vt_mix: $message"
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

# kit views
set platform [setting FLOW_HOME]/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [setting CHECK_LEFS none] {
    if {$lef ne "none"} {
        read_lef $lef
    }
}

# design, flat
if {[info exists env(CHECK_DEF)] && $env(CHECK_DEF) ne ""} {
    if {![file exists $env(CHECK_DEF)]} {
        fail "missing $env(CHECK_DEF)"
    }
    read_def $env(CHECK_DEF)
} else {
    foreach netlist [setting CHECK_NETLISTS] {
        if {![file exists $netlist]} {
            fail "missing $netlist"
        }
        read_verilog $netlist
    }
    link_design [setting CHECK_TOP]
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design was loaded"
}

# standard cells by threshold voltage
# Fill, decap (both CORE SPACER in the kit's LEF), tap and antenna cells are not counted, and neither are macros.
set opaque [setting CHECK_OPAQUE none]
array set count {SLVT 0 LVT 0 RVT 0 SRAM 0}
set skipped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
        set known 0
        foreach pattern $opaque {
            if {[string match $pattern $name]} {
                set known 1
            }
        }
        if {!$known} {
            fail "the cells inside [$inst getName] ($name) are not counted: read its netlist"
        }
        continue
    }
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        incr skipped
        continue
    }
    if {![string match CORE* $type]} {
        fail "$name of [$inst getName] has the LEF class $type"
    }
    switch -regexp -- $name {
        {_SL$} { incr count(SLVT) }
        {_L$} { incr count(LVT) }
        {_R$} { incr count(RVT) }
        {_SRAM$} { incr count(SRAM) }
        default { fail "the threshold voltage of $name is not known" }
    }
}

set cells [expr {$count(SLVT) + $count(LVT) + $count(RVT) + $count(SRAM)}]
if {$cells == 0} {
    fail "no standard cell was found"
}
set share [expr {100.0 * $count(SLVT) / $cells}]
set limit [setting CHECK_MAX_PCT]
puts "FIGURE counted_cells $cells"
puts "FIGURE uncounted_physical_cells $skipped"
foreach vt {SLVT LVT RVT SRAM} {
    puts "FIGURE [string tolower $vt]_cells $count($vt)"
}
puts [format "FIGURE slvt_cells_pct %.2f" $share]
if {$share > $limit} {
    fail [format "%.2f%% of standard cells are SLVT, above %s%%" $share $limit]
}
puts [format "PASS vt_mix: %.2f%% of %d standard cells are SLVT (at most %s%%)" $share $cells $limit]
