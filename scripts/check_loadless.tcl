proc fail {message} {
    puts "FAIL loadless: $message"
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

# design, from a database or from netlists on the kit's views
if {[setting CHECK_DB none] ne "none"} {
    if {![file exists $env(CHECK_DB)]} {
        fail "missing $env(CHECK_DB)"
    }
    read_db $env(CHECK_DB)
} else {
    set platform [setting FLOW_HOME]/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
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

set flow [file join [file dirname [info script]] .. flow]
source $flow/common/loadless.tcl

# cells judged and set aside, a spare that an ECO took among the judged
set judged 0
set spares 0
set taken 0
foreach inst [$block getInsts] {
    if {[loadless_judged $inst]} {
        incr judged
        if {[string match spare_* [$inst getName]]} {
            incr taken
        }
    } elseif {[string match spare_* [$inst getName]]} {
        incr spares
    }
}
if {$judged == 0} {
    fail "no standard cell was found"
}

set found [loadless_cells $block]
puts "FIGURE judged_cells $judged"
puts "FIGURE spare_cells $spares"
puts "FIGURE taken_spare_cells $taken"
puts "FIGURE loadless_cells [llength $found]"
foreach inst $found {
    puts "loadless [$inst getName] [[$inst getMaster] getName]"
}
if {[catch {check_loadless} message]} {
    puts "FAIL $message"
    exit 1
}
puts "PASS loadless: none of $judged standard cells ($taken of them spares in use) is without a load, $spares unused spare\
    cells set aside"
