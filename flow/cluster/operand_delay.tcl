# operand inputs padded beside their registers, one delay cell a port
# An operand end misses hold by the derates on the whole insertion of the reference and the capturing register,
# about 27 ps at FF, since the reference is nearest the mean arrival and the capture registers are half the spine's
# registers. Each port that misses takes one of the kit's hold cells on the net into its two registers, the
# smallest that covers its own miss, where buffer repair put two to four buffers on each end. The aim lies 12 ps past
# the margin, for the driving cell that the views leave out and for what the extracted wires take, so that hold is
# met with an ideal edge as the views see it. Setup keeps a floor well inside the port's budget. A new cell is left
# free, so that a second one can follow it in series, and the route stage checks hold again on the extracted wires.
set delay_cells {HB1xp67_ASAP7_75t_L 12 HB1xp67_ASAP7_75t_R 14 HB2xp67_ASAP7_75t_L 18 HB2xp67_ASAP7_75t_R 21
    HB3xp67_ASAP7_75t_L 24 HB3xp67_ASAP7_75t_R 28 HB4xp67_ASAP7_75t_L 31 HB4xp67_ASAP7_75t_R 37}
set delay_aim [expr {$hold_margin + 12}]
set delay_setup_floor 40

proc port_slack {port kind} {
    set worst ""
    foreach path [find_timing_paths -path_delay $kind -from $port -group_path_count 1] {
        set worst [expr {[$path slack] * 1e12}]
    }
    return $worst
}

# the net behind the port's single repeaters, which reaches its registers, and the delay cell on it from an earlier
# round, if any
proc register_net {net} {
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return [list $net ""]
        }
        set inst [[lindex $loads 0] getInst]
        if {[string match operand_delay* [$inst getName]]} {
            return [list [[$inst findITerm Y] getNet] $inst]
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [list $net ""]
        }
        set net [[$inst findITerm Y] getNet]
    }
}

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set padded 0
set left 0
if {![info exists operand_ports]} {
    set operand_ports {op_a* op_b* op_c*}
}
foreach port [get_ports $operand_ports] {
    set hold [port_slack $port min]
    if {$hold eq "" || $hold >= $delay_aim} {
        continue
    }
    set setup [port_slack $port max]
    lassign [register_net [$block findNet [get_full_name [get_nets -of_objects $port]]]] net earlier
    set need [expr {$delay_aim - $hold}]
    set have 0
    if {$earlier ne ""} {
        set have [dict get $delay_cells [[$earlier getMaster] getName]]
    }
    set chosen ""
    foreach {cell delay} $delay_cells {
        if {$delay >= $have + $need} {
            set chosen $cell
            break
        }
    }

    # a miss beyond what the largest cell covers takes a second cell in series
    set grow [expr {$earlier ne ""}]
    if {$chosen eq ""} {
        set grow 0
        set chosen [lindex $delay_cells end-1]
        foreach {cell delay} $delay_cells {
            if {$delay >= $need} {
                set chosen $cell
                break
            }
        }
    }
    if {$setup eq "" || $setup - 2 * $need < $delay_setup_floor} {
        incr left
        continue
    }

    # a cell from an earlier round grows, so that a port keeps one where one is enough
    if {$grow} {
        set smaller [[$earlier getMaster] getName]
        $earlier setDoNotTouch 0
        replace_cell [get_cells [$earlier getName]] [lindex [get_lib_cells */$chosen] 0]
        if {[port_slack $port max] < $delay_setup_floor} {
            replace_cell [get_cells [$earlier getName]] [lindex [get_lib_cells */$smaller] 0]
            incr left
        } else {
            incr padded
        }
        $earlier setDoNotTouch 1
        continue
    }
    set x 0
    set y 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
            incr loads
        }
    }
    insert_buffer -buffer_cell $chosen -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
        -buffer_name operand_delay -net_name operand_delayed \
        -location [list [expr {double($x) / $loads / $dbu}] [expr {double($y) / $loads / $dbu}]]
    # The new cell drives the loads on the old net, and the port's side moves to the new net.
    set inserted ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match operand_delay* [[$iterm getInst] getName]]} {
            set inserted [$iterm getInst]
        }
    }
    if {$inserted eq ""} {
        error "operand delay: no delay cell drives [$net getName] after its insertion"
    }

    # The setup estimate above counts a hold cell at twice its FF delay, but an HB1 cell on op_lane_en[5] took 93 ps
    # at SS and left the IR gate's enable 0.3 ps. A cell that breaks the port's setup floor is taken out again, and
    # the port's side goes back onto the old net, for hold repair.
    if {[port_slack $port max] < $delay_setup_floor} {
        set driving [[$inserted findITerm A] getNet]
        set name [$inserted getName]
        foreach iterm [$driving getITerms] {
            if {[[$iterm getInst] getName] ne $name} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        foreach bterm [$driving getBTerms] {
            $bterm disconnect
            $bterm connect $net
        }
        odb::dbInst_destroy $inserted
        odb::dbNet_destroy $driving
        incr left
        continue
    }
    incr padded
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
puts "operand delay: $padded ports padded, $left left to hold repair"
