# A scratch session routes the ECO's nets while every other net stands as special wiring, which the router can't
# move, so that no other shape changes. The routes are then spliced into the edited DEF.
source $::env(FLOW_DIR)/common/platform.tcl
read_def $::env(IN)
set block [ord::get_db_block]
source $::env(NETS)

proc overlaps {box boxes} {
    foreach other $boxes {
        lassign $other layer x1 y1 x2 y2
        if {[$box getTechLayer] eq $layer && [$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 \
                && [$box yMax] >= $y1} {
            return 1
        }
    }
    return 0
}

# the branch of the clock leaf: the new sink and the nearest old one on a net of their own
lassign $eco_branch clock_name new_sink old_sink
set clock [$block findNet $clock_name]
set branch [odb::dbNet_create $block eco_branch]
set pin_boxes {}
foreach sink [list $new_sink $old_sink] {
    set inst [$block findInst $sink]
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $branch
    if {$sink eq $old_sink} {
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                lappend pin_boxes [list [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
}

# every other routed net as special wiring
# The leaf leaves out its shapes on the old sink's pin, where the branch lands.
set held 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getName] in $eco_routed} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set skip 0
            if {$net eq $clock} {
                foreach box [$via getBoxes] {
                    set rect [odb::Rect]
                    lassign [$shape getViaXY] x y
                    $rect init [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] \
                        [expr {[$box yMax] + $y}]
                    foreach other $pin_boxes {
                        lassign $other layer x1 y1 x2 y2
                        if {[$box getTechLayer] eq $layer && [$rect xMin] <= $x2 && [$rect xMax] >= $x1 \
                                && [$rect yMin] <= $y2 && [$rect yMax] >= $y1} {
                            set skip 1
                        }
                    }
                }
            }
            if {!$skip} {
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            }
        } else {
            set box [$shape getBox]
            if {$net eq $clock} {
                set layer [$shape getTechLayer]
                set skip 0
                foreach other $pin_boxes {
                    lassign $other pin_layer x1 y1 x2 y2
                    if {$layer eq $pin_layer && [$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 \
                            && [$box yMax] >= $y1} {
                        set skip 1
                    }
                }
                if {$skip} {
                    continue
                }
            }
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held as special wiring, [llength $eco_routed] nets and the leaf's branch to route"

# route on M2 to M4, the cheaper masks
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -congestion_report_file $::env(OUT)/congestion.rpt -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $::env(OUT)/route_drc.rpt -verbose 1
write_def $::env(OUT)/routed.def
