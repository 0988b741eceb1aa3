source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(IN)
set block [ord::get_db_block]
source $::env(PATCH)
file mkdir $::env(OUT)

proc layers_of {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set layers {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [lsort [dict keys $layers]]
}

# pin moves, each net that loses or gains a pin is touched
set touched {}
proc move_pin {inst_name pin net_name} {
    global block touched
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    # The spare gates and their ties are dont_touch, which guards them against repair and is kept.
    set old [$iterm getNet]
    set inst_guard [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} {
            $inst setDoNotTouch $inst_guard
            return
        }
        dict set touched [$old getName] 1
        set net_guard [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $net_guard
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} {
            error "eco: no net $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
    }
    $iterm connect $net
    $inst setDoNotTouch $inst_guard
    dict set touched $net_name 1
}

foreach connection $eco_connections {
    move_pin {*}$connection
}

# the freeze register on the leaf, scan enable and chain of its neighbours
set before [$block findInst $eco_scan_before]
set after [$block findInst $eco_scan_after]
set clock [[$after findITerm CLK] getNet]
set link [[$before findITerm QN] getNet]
if {[[$after findITerm SI] getNet] ne $link} {
    error "eco: $eco_scan_after does not follow $eco_scan_before in its chain"
}
move_pin $eco_freeze CLK [$clock getName]
move_pin $eco_freeze SE [[[$before findITerm SE] getNet] getName]
move_pin $eco_freeze SI [$link getName]
move_pin $eco_scan_after SI [[[[$block findInst $eco_freeze] findITerm QN] getNet] getName]

# The leaf keeps its wires, and a short branch from the nearest sink reaches the new one, so that the tree's upper
# layers stay as they were. Every other touched net is routed again.
set freeze [$block findInst $eco_freeze]
lassign [[$freeze getBBox] getBox] freeze_x freeze_y
set nearest ""
set best 0
foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $freeze || ![$iterm isInputSignal]} {
        continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [[$freeze getBBox] xMin]) + abs([$box yMin] - [[$freeze getBBox] yMin])}]
    if {$nearest eq "" || $distance < $best} {
        set nearest $inst
        set best $distance
    }
}
dict unset touched [$clock getName]

set report [open $::env(OUT)/changes.rpt w]
set routed {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set layers [layers_of $net]
    set high [lsearch -all -inline -regexp $layers {^(M[5-9]|V[4-9])$}]
    puts $report [list net $name [llength [$net getITerms]] $layers]
    if {[llength $high] > 0} {
        puts "eco: net $name loses wires on [join $high {, }]"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend routed $name
    }
}
puts $report [list branch [$clock getName] [$nearest getName] [layers_of $clock]]

# spares taken, by group
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z]+[0-9]+)_(.*)$} [$inst getName] -> group function] || [string match tie* $function]} {
        continue
    }
    dict incr groups $group 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_${group}_* [$net getName]]} {
            dict incr groups $group
            puts $report [list spare [$inst getName] [[$inst getMaster] getName]]
            break
        }
    }
}
foreach group [lsort [dict keys $groups]] {
    puts $report [list group $group taken [dict get $groups $group]]
}
close $report

set target [open $::env(OUT)/nets.tcl w]
puts $target [list set eco_routed $routed]
puts $target [list set eco_branch [list [$clock getName] $eco_freeze [$nearest getName]]]
close $target
set target [open $::env(OUT)/routed.txt w]
puts $target [join $routed \n]
close $target
set target [open $::env(OUT)/clock.txt w]
puts $target [$clock getName]
close $target
puts "eco: [dict size $touched] nets touched, [llength $routed] to route, branch of [$clock getName] from [$nearest getName]"
write_def $::env(OUT)/edited.def
