source $::env(FLOW_DIR)/common/load.tcl

# SRAM clock pins off the tree
# The pins are held off while the tree is built, so that no macro tree of their own clocks the SRAMs apart from the
# registers, and join their clock gates' outputs again once the register tree stands.
set memory_clocks {}
set memory_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set gate [[$net getFirstOutput] getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} {
            lappend memory_clocks $iterm $net
            dict set memory_gates $gate $iterm
            $iterm disconnect
        }
    }
}
puts "cts: [expr {[llength $memory_clocks] / 2}] SRAM clock pins held off the tree"

# each SRAM's clock gate beside its clock pins, just outside the halo, so that its output wire stays short
set gap [expr {round(1.5 * $dbu)}]
dict for {gate iterm} $memory_gates {
    set pin [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$pin xMin] - [$macro xMin] < [$macro xMax] - [$pin xMax]} {
        set x [expr {[$macro xMin] - $gap - [[$gate getMaster] getWidth]}]
    } else {
        set x [expr {[$macro xMax] + $gap}]
    }
    $gate setLocation $x $y
}
detailed_placement

# tree from the west edge, balanced to the lanes' clock pins by their own insertion delay, and to the spine's registers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 30

foreach {iterm net} $memory_clocks {
    $iterm connect $net
}

# a clock buffer behind each SRAM gate and beside it, since the gate drives the SRAM's 50 fF of clock pins slowly
dict for {gate iterm} $memory_gates {
    set gated_clock [get_nets [string map {[ \\[ ] \\]} [[[$gate findITerm GCLK] getNet] getName]]]
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $gated_clock -buffer_name sram_clock -net_name sram_clock \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
estimate_parasitics -placement
source $::env(FLOW_DIR)/common/clocked_sdc.tcl

# SRAMs ahead of the registers at SS
# A gate at register level clocks its SRAM a gate and a buffer late, which costs hold buffers on every input pin. Each
# gate therefore takes its clock from higher up its branch of the register tree, at the net that brings its SRAM's
# clock pins nearest to the macro's hold time (50 ps) ahead of the registers' mean arrival, so that the launching
# flops' clock-to-output covers most of that hold time. Setup into the macro and from its read data has far more
# slack than the advance.
# The gate hangs on that net through a buffer of its own beside the net's driver. Its long wire on the net itself
# slowed every register below the net, by up to 44 ps at SS in the end columns.
proc clock_arrival {pin {scene SS}} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        error "cts: no rising core_clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}
proc timing_pin {iterm} {
    return [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}
proc hang_tap {tap net} {
    set input [$tap findITerm A]
    $input disconnect
    $input connect $net
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    $tap setLocation $x $y
    estimate_parasitics -placement
}
set mean [mean_clock_arrival core_clk SS]
set memory_advance 50
set target [expr {$mean - $memory_advance}]
dict for {gate iterm} $memory_gates {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set start [expr {[clock_arrival [timing_pin $iterm]] - $target}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [timing_pin $clock_pin] -buffer_name sram_tap \
        -net_name sram_tap
    set tap [[[$clock_pin getNet] getFirstOutput] getInst]
    set chosen ""
    set best ""
    while {1} {
        hang_tap $tap $net
        set miss [expr {[clock_arrival [timing_pin $iterm]] - $target}]
        if {$best eq "" || abs($miss) < abs($best)} {
            set chosen $net
            set best $miss
        }
        set driver [$net getFirstOutput]
        if {$miss < 0 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    hang_tap $tap $chosen
    puts [format "cts: %s %.1f ps from the aim at register level, %.1f ps through %s on %s" [$gate getName] $start \
        $best [$tap getName] [$chosen getName]]
}
estimate_parasitics -placement

# feeders ahead of their instruction registers
# Each column lane's feeder rank loads its operation from its queue lane's instruction registers over wires alone,
# and the two gates' branches part near the root, so the hold of these 208 transfers a lane rests on a few
# picoseconds between the branches. Each feeder gate therefore takes its clock from the net of its branch that brings
# the feeders' mean arrival at FF nearest to 10 ps ahead of the registers', through a buffer of its own as the SRAM
# gates do, or stays on its own net if that is nearer. The feeders' enables keep over 170 ps of setup and the lanes'
# inputs over 30 ps of hold at FF, so the advance costs no repair there (runs/reset_write_2_0.rst).
set feeder_advance 10
proc mean_arrival {pins scene} {
    set total 0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival $pin $scene]}]
    }
    return [expr {$total / [llength $pins]}]
}
for {set lane 0} {$lane < 8} {incr lane} {
    set column_lane "g_column\\\[[expr {$lane / 2}]\\\].u_column.g_lane\\\[[expr {$lane % 2}]\\\]"
    set gate [$block findInst "[string map {\\ {}} $column_lane].u_feeder_gate.u_icg"]
    set feeders [get_pins "$column_lane.feeder_*/CLK"]
    set registers [get_pins "u_queue.g_lane\\\[$lane\\\].lane_*/CLK"]
    if {$gate eq "NULL" || [llength $feeders] == 0 || [llength $registers] == 0} {
        error "cts: no feeder gate, feeders or instruction registers for lane $lane"
    }
    set clock_pin [$gate findITerm CLK]
    set target [expr {[mean_arrival $registers FF] - $feeder_advance}]
    # the feeders' mean follows the gate's clock pin, since the tree below the gate stays as it is
    set offset [expr {[mean_arrival $feeders FF] - [clock_arrival [timing_pin $clock_pin] FF]}]
    set start [expr {[clock_arrival [timing_pin $clock_pin] FF] + $offset - $target}]
    set net [$clock_pin getNet]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [timing_pin $clock_pin] -buffer_name feeder_tap \
        -net_name feeder_tap
    set tap [[[$clock_pin getNet] getFirstOutput] getInst]
    set chosen ""
    set best $start
    while {1} {
        hang_tap $tap $net
        set miss [expr {[clock_arrival [timing_pin $clock_pin] FF] + $offset - $target}]
        if {abs($miss) < abs($best)} {
            set chosen $net
            set best $miss
        }
        set driver [$net getFirstOutput]
        if {$miss < 0 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$chosen eq ""} {
        # no net is nearer than the gate's own: the tap goes again
        set tapped [$clock_pin getNet]
        set input [[$tap findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $input
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $tapped
        estimate_parasitics -placement
        puts [format "cts: lane %d feeders %.1f ps from the aim at FF, left on their net" $lane $start]
        continue
    }
    hang_tap $tap $chosen
    puts [format "cts: lane %d feeders %.1f ps from the aim at FF, %.1f ps through %s on %s" $lane $start $best \
        [$tap getName] [$chosen getName]]
}
estimate_parasitics -placement

# clock buffers that the tree left without sinks
# The SRAM gates' taps can empty a leaf that the tree builder gave a gate of its own.
source $::env(FLOW_DIR)/common/loadless.tcl
puts "cts: removed cells without a load: [remove_loadless_cells]"
estimate_parasitics -placement

# lanes' registers level with the spine's
# The tree builder balances a lane's clock pin by the latest register in the lane's view, so the lane's registers
# on average see the clock earlier than the spine's, and data that a port budget times from the spine's mean arrives
# that much early at every register of the other level. Delay buffers at each lane's clock pin close the gap at SS to
# within half a buffer.
set source [open $::env(BLOCK_ARRIVAL_SS)]
set lane_arrival [string trim [read $source]]
close $source
set mean [mean_clock_arrival core_clk SS]
foreach lane [get_cells -filter "ref_name == vfma_lane" *] {
    set name [get_full_name $lane]
    set iterm [$block findITerm "$name/core_clk"]
    set gap [expr {$mean - [clock_arrival [timing_pin $iterm]] - $lane_arrival}]
    set start $gap
    set added 0
    while {1} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [timing_pin $iterm] -buffer_name lane_clock_delay \
            -net_name lane_clock_delay
        estimate_parasitics -placement
        set next [expr {$mean - [clock_arrival [timing_pin $iterm]] - $lane_arrival}]
        if {abs($next) < abs($gap)} {
            set gap $next
            incr added
            continue
        }
        # the last buffer overshoots: the pin goes back to the buffer's input
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        set output [$iterm getNet]
        set input [[$buffer findITerm A] getNet]
        $iterm disconnect
        $iterm connect $input
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        break
    }
    puts [format "cts: %s registers %.1f ps before the spine's mean at SS, %.1f ps after %d delay buffers" $name \
        $start $gap $added]
}

# repair against the tree: slew and load with scan_en free, then setup at SS
# The operand ports are padded ahead of setup repair, which would otherwise pad their hold ends with buffers of its
# own. Hold is repaired on the global routes alone, since the tree's estimates put the operand ends up to 20 ps off.
# The nets of the data ports are kept as placement buffered them. At 1000 MHz the setup repair of the operation's
# path to op_ready otherwise hung a gate on the op_valid pin beside its buffer.
foreach port [get_ports -quiet *] {
    set bterm [$block findBTerm [get_property $port full_name]]
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}} {
        $net setDoNotTouch 1
    }
}

set hold_margin 6
repair_design
estimate_parasitics -placement
source $::env(FLOW_DIR)/cluster/operand_delay.tcl
repair_timing -setup
source $::env(FLOW_DIR)/cluster/lane_budgets.tcl

# spare groups for metal-only ECOs at the control registers and port, at the queue and at each column's results,
# placed once the tree and its repair stand
set spare_groups {
    {control0 u_control_registers.}
    {control1 u_control_port.}
    {queue0 u_queue.ir_ u_queue.queue_}
    {queue1 u_queue.}
    {result0 g_column[0].u_column.g_lane[0].result g_column[0].u_column.g_lane[1].result}
    {result1 g_column[1].u_column.g_lane[0].result g_column[1].u_column.g_lane[1].result}
    {result2 g_column[2].u_column.g_lane[0].result g_column[2].u_column.g_lane[1].result}
    {result3 g_column[3].u_column.g_lane[0].result g_column[3].u_column.g_lane[1].result}
}
source $::env(FLOW_DIR)/common/spares.tcl
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
source $::env(FLOW_DIR)/common/timing_report.tcl

# stall and arriving operation into the lanes, whose views carry the path on to the lane gate, at SS
set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == vfma_lane" *] -filter "name == stall"]
report_checks -path_delay max -corner SS -to $lane_pins -group_path_count 8 -endpoint_path_count 1 \
    -format full_clock_expanded > $::env(OUT)/enable.rpt
set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == vfma_lane" *] -filter "name == in_valid"]
report_checks -path_delay max -corner SS -to $lane_pins -group_path_count 8 -endpoint_path_count 1 \
    -format full_clock_expanded >> $::env(OUT)/enable.rpt
report_checks -path_delay max -corner SS -through [get_ports res_stall] -format end

# cells without a load
check_loadless

source $::env(FLOW_DIR)/common/save.tcl
