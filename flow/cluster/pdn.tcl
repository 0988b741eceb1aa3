source $::env(FLOW_DIR)/common/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# lanes by query
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vfma_lane"} {
        lappend lanes $inst
    }
}
if {[llength $lanes] != 8} {
    error "pdn: [llength $lanes] lanes, 8 expected"
}

# keep-outs outside the lanes' north and south edges
# An M8 strap across a lane edge takes vias from both grids, and pdngen stretches the lane's M7 straps over it until
# their V7 cuts meet those of the spine's M5 stacks. M8 straps are therefore kept 1.08 um (the rows' halo) outside
# these edges and the spine's M5 straps 0.54 um, so that no strap end hems in the lane pins above it. The bands only
# steer pdngen and are removed after it.
set m8 [[ord::get_db_tech] findLayer M8]
set m5 [[ord::get_db_tech] findLayer M5]
set core [$block getCoreArea]
set m8_keep_out [expr {round(1.08 * $dbu)}]
set m5_keep_out [expr {round(0.54 * $dbu)}]
set keep_outs {}
foreach inst $lanes {
    set outline [$inst getBBox]
    set below [$outline yMin]
    set above [$outline yMax]
    lappend keep_outs \
        [odb::dbObstruction_create $block $m8 [$core xMin] [expr {$below - $m8_keep_out}] [$core xMax] $below] \
        [odb::dbObstruction_create $block $m8 [$core xMin] $above [$core xMax] [expr {$above + $m8_keep_out}]] \
        [odb::dbObstruction_create $block $m5 [$outline xMin] [expr {$below - $m5_keep_out}] [$outline xMax] $below] \
        [odb::dbObstruction_create $block $m5 [$outline xMin] $above [$outline xMax] [expr {$above + $m5_keep_out}]]
}

# spine rails and straps, and the mesh on M8 and M9
# M5 straps stop at the lanes, which block M5, and M6 and M7 carry no straps over the spine, which leaves them to the
# operand broadcast and the buses. Vias through V6 use a cut pitch of 0.078 um and those to M9 0.114 um, to meet the
# kit's via spacing. M9 is thin (0.4 ohm a square), so the M8 and M9 pairs repeat every 5.4 um. A stack from M5 to
# M8 takes at most four rows of cuts, because its M6 pad spans the rows across M6's direction, where the deck allows
# 0.64 um; the full width of an M8 strap gave pads of 1.54 um.
define_pdn_grid -name cluster -voltage_domains CORE
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.216 -spacing 0.24 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid cluster -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid cluster -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# lanes: M7 straps from their M6 supply pins up to M8
# The pairs are centered on the span of the lane's supply pins, so that every strap lands on the pins and stays clear
# of the spine's straps in the channels, whatever the lane's width. The drop analysis hangs each lane's current on the
# middle of its supply pins, so the number of pairs is odd and the middle pair sits on the lane's center line.
set strap_width 0.544
set strap_spacing 0.5
set strap_pitch 10.8
set lane [lindex $lanes 0]
set pins_low {}
set pins_high {}
foreach name {VDD VSS} {
    set pin_box [[$lane findITerm $name] getBBox]
    lappend pins_low [$pin_box xMin]
    lappend pins_high [$pin_box xMax]
}
set lane_low [[$lane getBBox] xMin]
set pins_low [expr {double([tcl::mathfunc::min {*}$pins_low] - $lane_low) / $dbu}]
set pins_width [expr {double([tcl::mathfunc::max {*}$pins_high] - $lane_low) / $dbu - $pins_low}]
set pair [expr {2 * $strap_width + $strap_spacing}]
set pairs [expr {int(floor(($pins_width - $pair) / $strap_pitch)) + 1}]
if {$pairs % 2 == 0} {
    incr pairs -1
}
set pattern [expr {($pairs - 1) * $strap_pitch + $pair}]
set strap_offset [expr {$pins_low + ($pins_width - $pattern) / 2 + $strap_width / 2}]
puts [format "lane straps: %d pairs on M7 from %.3f um" $pairs $strap_offset]
define_pdn_grid -name lanes -macro -cells vfma_lane -halo 0 -voltage_domains CORE
add_pdn_stripe -grid lanes -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch 0.078

# SRAMs: M5 straps across their M4 supply pins
define_pdn_grid -name memories -macro -cells fakeregfile_64x64 -halo 1.0 -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.24 -pitch 2.16 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
pdngen
foreach obstruction $keep_outs {
    odb::dbObstruction_destroy $obstruction
}

# bumps as supply sources
# Bumps sit on a 25 um checkerboard, so each supply has a bump every 50 um along both axes. Each bump joins its net's
# M9 straps under a 16 um pad: those pieces of strap become the net's pins, and three points on each are written out
# as feed points for the drop analysis.
set die [$block getDieArea]
set bump_pitch 25.0
set pad 16.0
set m9 [[ord::get_db_tech] findLayer M9]
set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
                dict lappend straps $name [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
}
set terms {}
foreach name {VDD VSS} {
    set term [odb::dbBTerm_create [$block findNet $name] $name]
    $term setIoType INOUT
    $term setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    dict set terms $name $term
}
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set columns [expr {int(floor(($die_width - $pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad) / $bump_pitch)) + 1}]
set origin_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set origin_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set sources {VDD {} VSS {}}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [expr {$origin_x + $column * $bump_pitch}]
        set y [expr {$origin_y + $row * $bump_pitch}]
        foreach strap [dict get $straps $name] {
            lassign $strap low_x high_x low_y high_y
            set strap_x [expr {($low_x + $high_x) / 2.0 / $dbu}]
            if {abs($strap_x - $x) > $pad / 2} {
                continue
            }
            set bottom [expr {max($low_y, round(($y - $pad / 2) * $dbu))}]
            set top [expr {min($high_y, round(($y + $pad / 2) * $dbu))}]
            set pin [odb::dbBPin_create [dict get $terms $name]]
            odb::dbBox_create $pin $m9 $low_x $bottom $high_x $top
            $pin setPlacementStatus FIRM
            foreach point_y [list $bottom [expr {($bottom + $top) / 2}] $top] {
                dict lappend sources $name [format {["M9", %.3f, %.3f]} $strap_x [expr {$point_y / double($dbu)}]]
            }
        }
    }
}
file mkdir $::env(OUT)
set target [open $::env(OUT)/power_sources.toml w]
puts $target {[power]}
foreach name {VDD VSS} {
    puts $target "sources.$name = \["
    set points [dict get $sources $name]
    for {set index 0} {$index < [llength $points]} {incr index 3} {
        puts $target "    [join [lrange $points $index [expr {$index + 2}]] {, }],"
    }
    puts $target "\]"
}
close $target
puts "bumps: $rows rows of $columns, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"

# feed points in the sign-off configuration
# The drop analysis reads a copy of these points from the configuration, so the stage stops before the database is
# written when that copy differs from the bumps it has just made.
set configuration [file join [file dirname $::env(FLOW_DIR)] signoff vfma_cluster.toml]
set source [open $configuration]
set text [read $source]
close $source
foreach name {VDD VSS} {
    set committed {}
    if {[regexp [format {sources\.%s\s*=\s*\[((?:\s*\[[^]]*\]\s*,?)*)\s*\]} $name] $text -> list]} {
        set committed [lmap point [regexp -all -inline {\[[^]]*\]} $list] {regsub -all {\s+} $point { }}]
    }
    if {$committed ne [dict get $sources $name]} {
        error "pdn: the $name feed points in $configuration differ from this grid's, see $::env(OUT)/power_sources.toml"
    }
}

source $::env(FLOW_DIR)/common/save.tcl
