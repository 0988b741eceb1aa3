proc fail {message} {
    puts "FAIL gating_share: $message"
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
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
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

# hardened blocks
# A block whose netlist was not read hides its flops, so it fails the check unless CHECK_OPAQUE names it
# (a memory macro, say).
set opaque [setting CHECK_OPAQUE none]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set known 0
        foreach pattern $opaque {
            if {[string match $pattern [$master getName]]} {
                set known 1
            }
        }
        if {!$known} {
            fail "the flops inside [$inst getName] ([$master getName]) are not counted: read its netlist"
        }
    }
}

# clock path of every flop
# The walk passes cells with one input (buffers, inverters, delay cells) and stops at the first other driver.
set flops 0
set gated 0
set ungated {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    incr flops
    set iterm [sta::sta_to_db_pin $pin]
    set behind_gate 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set behind_gate 1
            break
        }
        set inputs {}
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
                lappend inputs $candidate
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set iterm [lindex $inputs 0]
    }
    if {$depth == 64} {
        fail "the clock path of [get_full_name $pin] passes more than 64 cells"
    }
    if {$behind_gate} {
        incr gated
    } else {
        lappend ungated [get_full_name $pin]
    }
}
if {$flops == 0} {
    fail "no flop was found"
}

set share [expr {100.0 * $gated / $flops}]
set limit [setting CHECK_MIN_PCT]
foreach name [lrange $ungated 0 19] {
    puts "ungated $name"
}
puts "FIGURE flops $flops"
puts "FIGURE gated_flops $gated"
puts [format "FIGURE gated_flops_pct %.2f" $share]
if {$share < $limit} {
    fail [format "%.2f%% of flops are behind a clock gate, below %s%%" $share $limit]
}
puts [format "PASS gating_share: %.2f%% of %d flops are behind a clock gate (at least %s%%)" $share $flops $limit]
