set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cells of a group: function, master, count and the tie that holds its inputs
# And-type gates sit on the high tie and the rest on the low one, so that each tie carries about half the inputs
# and an ECO finds both constants in every group.
set spare_cells {
    inv INVx2_ASAP7_75t_L 4 low
    buf2 BUFx2_ASAP7_75t_L 1 low
    buf4 BUFx4_ASAP7_75t_L 1 low
    nand2 NAND2x1_ASAP7_75t_L 3 high
    nor2 NOR2x1_ASAP7_75t_L 2 low
    and2 AND2x2_ASAP7_75t_L 1 high
    or2 OR2x2_ASAP7_75t_L 1 low
    aoi21 AOI21x1_ASAP7_75t_L 1 high
    oai21 OAI21x1_ASAP7_75t_L 1 high
    ao22 AO22x1_ASAP7_75t_L 1 high
    xor2 XOR2x2_ASAP7_75t_L 1 low
    flop SDFHx1_ASAP7_75t_L 1 low
}
set group_width [expr {round(4.0 * $dbu)}]

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

# centre of the cells whose names start with one of the prefixes, read without the escapes of bus brackets
proc prefix_center {block prefixes} {
    set x 0
    set y 0
    set count 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string equal -length [string length $prefix] $prefix $name]} {
                set box [$inst getBBox]
                set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
                set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "spares: no cell starts with [join $prefixes { or }]"
    }
    return [list [expr {$x / $count}] [expr {$y / $count}] $count]
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set total 0
foreach group $spare_groups {

    # location, given in um or as the centre of some modules' cells
    set name [lindex $group 0]
    if {[llength $group] == 3 && [string is double -strict [lindex $group 1]]} {
        lassign [lrange $group 1 2] x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set source "given"
    } elseif {[llength $group] >= 2} {
        set prefixes [lrange $group 1 end]
        lassign [prefix_center $block $prefixes] x y count
        set source "centre of $count cells of [join $prefixes {, }]"
    } else {
        error "spares: group '$group' is neither {name x y} nor {name prefix...}"
    }
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        error "spares: group $name lies outside the core"
    }

    # ties
    set nets {}
    set cells {}
    foreach level {low high} master {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} pin {L H} {
        set tie [odb::dbInst_create $block [spare_master $master] "spare_${name}_tie$level"]
        set net [odb::dbNet_create $block "spare_${name}_$level"]
        [$tie findITerm $pin] connect $net
        $tie setDoNotTouch 1
        dict set nets $level $net
        lappend cells $tie
    }

    # gates and the flop, every input on its tie and every output open
    # The flop's clock is tied as well, so the tree builder passes it by. It stays free of dont_touch, because a
    # dont_touch flop stops the tree builder (ODB-0370).
    foreach {function master_name count level} $spare_cells {
        set master [spare_master $master_name]
        for {set index 1} {$index <= $count} {incr index} {
            set inst [odb::dbInst_create $block $master "spare_${name}_${function}_$index"]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [dict get $nets $level]
                }
            }
            if {$function ne "flop"} {
                $inst setDoNotTouch 1
            }
            lappend cells $inst
        }
    }
    foreach net [dict values $nets] {
        $net setDoNotTouch 1
    }

    # packed in rows about the location, for detailed placement to legalize
    set rows {}
    set row {}
    set width 0
    foreach inst $cells {
        set cell_width [[$inst getMaster] getWidth]
        if {$width > 0 && $width + $cell_width > $group_width} {
            lappend rows $row
            set row {}
            set width 0
        }
        lappend row $inst
        incr width $cell_width
    }
    lappend rows $row
    set height [expr {[llength $rows] * $row_height}]
    set left [expr {max([$core xMin], min($x - $group_width / 2, [$core xMax] - $group_width))}]
    set bottom [expr {max([$core yMin], min($y - $height / 2, [$core yMax] - $height))}]
    foreach row $rows {
        set at $left
        foreach inst $row {
            $inst setLocation $at $bottom
            $inst setPlacementStatus PLACED
            incr at [[$inst getMaster] getWidth]
        }
        incr bottom $row_height
    }
    puts [format "spares: group %s at %.2f %.2f um (%s), %d cells" $name [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] $source [llength $cells]]
    incr total [llength $cells]
}
puts "spares: [llength $spare_groups] groups, $total cells"
global_connect
