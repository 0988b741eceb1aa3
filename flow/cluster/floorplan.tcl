source $::env(FLOW_DIR)/common/platform.tcl
read_verilog $::env(NETLIST)
link_design vfma_cluster
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# lane served, from the instance name: u_lane5, or column 2 and its lane 1 in g_column[2]...g_lane[1]
proc index_of {inst} {
    set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
    switch [llength $numbers] {
        1 { return [lindex $numbers 0] }
        2 { return [expr {2 * [lindex $numbers 0] + [lindex $numbers 1]}] }
    }
    error "floorplan: no lane index in [$inst getName]"
}

# blocks by query
set lanes {}
set memories {}
foreach inst [$block getInsts] {
    switch -- [[$inst getMaster] getName] {
        vfma_lane { dict set lanes [index_of $inst] $inst }
        fakeregfile_64x64 { dict set memories [index_of $inst] $inst }
    }
}
if {[dict size $lanes] != 8 || [dict size $memories] != 8} {
    error "floorplan: [dict size $lanes] lanes and [dict size $memories] SRAMs, 8 of each expected"
}
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set memory_master [[dict get $memories 0] getMaster]
set memory_width [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]

# grid of the block origins
# A lane's origin lies on both the site grid (0.054 um) and the M5 tracks (0.048 um), so that its pins meet the
# top's tracks in either orientation. Rows are 0.27 um high.
set place_step 0.432
set row_height 0.27
set channel [expr {[snap_up [expr {$lane_width + 6.0}] $place_step] - $lane_width}]
if {$channel > 10.0} {
    error "floorplan: channel of $channel um between lanes"
}
set edge_x [snap_up 5.0 $place_step]
set edge_y [snap_up 5.0 $row_height]

# spine height: the upright SRAMs and a routing margin of 4 um above and below them
set spine [snap_up [expr {$memory_height + 8.0}] $row_height]
set die_width [expr {2 * $edge_x + 4 * $lane_width + 3 * $channel}]
set die_height [expr {2 * $edge_y + 2 * $lane_height + $spine}]
set spine_low [expr {$edge_y + $lane_height}]
set spine_high [expr {$spine_low + $spine}]
puts [format "cluster die %.3f x %.3f um, channels %.3f um, spine %.2f um" $die_width $die_height $channel $spine]

set core_margin [expr {4 * $row_height}]
set core_margin_x [expr {20 * 0.054}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# lanes
# Column j holds lane 2j in the south row, turned R0 with its pins to the north, and lane 2j+1 in the north row,
# mirrored (MX) with its pins to the south, so both face the spine.
dict for {index inst} $lanes {
    set column [expr {$index / 2}]
    set x [expr {$edge_x + $column * ($lane_width + $channel)}]
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $x $edge_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $spine_high] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

# SRAMs
# Each column's two SRAMs stand upright at the ends of its spine slice with their pin edges turned inward, toward the
# slice's bypass and result logic between them: the SRAM of the south lane at the west end (MY), that of the north
# lane at the east end (R0).
set memory_inset 2.0
set memory_y [expr {round(($spine_low + ($spine - $memory_height) / 2) / $place_step) * $place_step}]
dict for {index inst} $memories {
    set column [expr {$index / 2}]
    set slice_x [expr {$edge_x + $column * ($lane_width + $channel)}]
    if {$index % 2 == 0} {
        set x [snap_up [expr {$slice_x + $memory_inset}] $place_step]
        set orientation MY
    } else {
        set x [expr {floor(($slice_x + $lane_width - $memory_inset - $memory_width) / $place_step) * $place_step}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $memory_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# rows kept clear of the blocks, and taps
# The SRAMs' halo leaves room for the buffers that hold time into their pins. Row pieces narrower or lower than
# 8 um (the channels and the strips along the die's edges) are dropped, so the top's cells all sit in the spine.
set halo 1.08
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $halo -halo_width_y $halo -row_min_width 8 -row_min_height 8
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# pins of the operand and result buses on the south edge
# Column j takes bits 128j+127:128j of every 512-bit bus and its lanes' share of the narrower per-lane buses, in bit
# order, with the inputs and outputs of one bit side by side. The port's control bits sit under the middle channel,
# below the queue control.
set column_pins {}
set middle_pins {}
set west_pins {}
foreach port [lsort -dictionary [lmap item [get_ports *] {get_property $item full_name}]] {
    set name $port
    set bit -1
    regexp {^(.+)\[([0-9]+)\]$} $port -> name bit
    set width [expr {$bit < 0 ? 1 : [llength [get_ports $name\[*\]]]}]
    if {![string match op_* $name] && ![string match res_* $name]} {
        lappend west_pins $port
    } elseif {$width >= 8 && $width % 8 == 0} {
        set lane [expr {$bit / ($width / 8)}]
        set slot [expr {$bit % ($width / 8)}]
        set direction [get_property [get_ports $port] direction]
        dict lappend column_pins [expr {$lane / 2}] [list [expr {$lane % 2}] $slot $direction $name $port]
    } else {
        lappend middle_pins $port
    }
}

proc place_row {ports layer start pitch y height} {
    set index 0
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list [expr {$start + $index * $pitch}] $y] \
            -pin_size [list 0.032 $height] -force_to_die_boundary
        incr index
    }
}

set pin_length 0.4
set m7_pitch 0.064
set m7_offset 0.016
dict for {column entries} $column_pins {
    set ordered [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 [lsort -index 3 $entries]]]]
    set ports [lmap entry $ordered {lindex $entry 4}]
    set slice_x [expr {$edge_x + $column * ($lane_width + $channel)}]
    set pitch [expr {floor($lane_width / [llength $ports] / $m7_pitch) * $m7_pitch}]
    set start [expr {$slice_x + ($lane_width - $pitch * ([llength $ports] - 1)) / 2}]
    set start [expr {$m7_offset + round(($start - $m7_offset) / $m7_pitch) * $m7_pitch}]
    place_row $ports M7 $start $pitch [expr {$pin_length / 2}] $pin_length
}
set pitch [expr {2 * $m7_pitch}]
set start [expr {$die_width / 2 - $pitch * ([llength $middle_pins] - 1) / 2}]
set start [expr {$m7_offset + round(($start - $m7_offset) / $m7_pitch) * $m7_pitch}]
place_row $middle_pins M7 $start $pitch [expr {$pin_length / 2}] $pin_length

# control port, clocks, resets and scan on the west edge, along the spine on M4
set m4_pitch 0.048
set pitch [expr {floor($spine / [llength $west_pins] / $m4_pitch) * $m4_pitch}]
set start [expr {$spine_low + ($spine - $pitch * ([llength $west_pins] - 1)) / 2}]
set start [expr {0.012 + round(($start - 0.012) / $m4_pitch) * $m4_pitch}]
set index 0
foreach port $west_pins {
    place_pin -pin_name $port -layer M4 -location [list [expr {$pin_length / 2}] [expr {$start + $index * $pitch}]] \
        -pin_size [list $pin_length 0.024] -force_to_die_boundary
    incr index
}
puts "cluster pins: [llength $west_pins] west, [llength $middle_pins] in the middle and [dict size $column_pins] column groups south"

source $::env(FLOW_DIR)/common/save.tcl
