source $::env(FLOW_DIR)/common/platform.tcl
read_verilog $::env(NETLIST)
link_design vfma_lane
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# core of the frozen outline, long edge horizontal
# The outline was sized at RTL freeze for 54% starting utilization from the netlist of then, and stays fixed
# because the top is placed on the lane's abstract. A later netlist moves the starting utilization instead.
set site_width 0.054
set row_height 0.27
set sites 1943
set rows 260
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "lane core: %d sites x %d rows, %.2f x %.2f um, %.1f%% of it for %.1f um2 of cells" $sites $rows \
    $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}] $cell_area]

# margins hold the pins on the north edge and the grid's ends on the others
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# routing layers
set_routing_layers -signal M2-M6 -clock M4-M6

# free band on M6
# The middle third of the lane's height carries the top's operand broadcast, so the lane routes nothing there on M6.
set m6 [[ord::get_db_tech] findLayer M6]
set band_low [expr {round($die_height / 3.0 * $dbu)}]
set band_high [expr {round(2.0 * $die_height / 3.0 * $dbu)}]
odb::dbObstruction_create $block $m6 0 $band_low [expr {round($die_width * $dbu)}] $band_high

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# pin order along the north edge
# Bit k of every 64-bit bus forms one slice, inputs ahead of outputs, and the slices run from bit 0 in the west. The
# clock and the narrow control ports sit in the middle, where the lane's control fans out both ways.
set slices {}
set control {}
foreach port [lsort -dictionary [lmap item [get_ports *] {get_property $item full_name}]] {
    if {[regexp {^(.+)\[([0-9]+)\]$} $port -> bus bit] && [llength [get_ports $bus\[*\]]] == 64} {
        set direction [get_property [get_ports $port] direction]
        dict lappend slices $bit [list $direction $bus $port]
    } else {
        lappend control $port
    }
}
set order {}
set middle [expr {[dict size $slices] / 2}]
foreach bit [lsort -integer [dict keys $slices]] {
    if {$bit == $middle} {
        lappend order {*}$control
    }
    foreach entry [lsort -index 0 [lsort -index 1 [dict get $slices $bit]]] {
        lappend order [lindex $entry 2]
    }
}

# pins on M5 tracks, spread evenly over the core's width
set track 0.048
set track_offset 0.012
set pitch [expr {floor($core_width / [llength $order] / $track) * $track}]
set start [expr {$margin_x + ($core_width - $pitch * ([llength $order] - 1)) / 2.0}]
set start [expr {$track_offset + round(($start - $track_offset) / $track) * $track}]
set pin_length 0.4
set index 0
foreach port $order {
    set x [expr {$start + $index * $pitch}]
    place_pin -pin_name $port -layer M5 -location [list $x [expr {$die_height - $pin_length / 2}]] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    incr index
}
puts "lane pins: [llength $order] on M5 at a pitch of [format %.3f $pitch] um"

source $::env(FLOW_DIR)/common/save.tcl
