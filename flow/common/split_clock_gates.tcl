set block [ord::get_db_block]
set group_size 64

proc center_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# groups of at most group_size sinks by recursive halving across the longer side
proc split_groups {iterms groups} {
    if {$groups <= 1} {
        return [list $iterms]
    }
    set points [lmap iterm $iterms {concat [center_of [list $iterm]] [list $iterm]}]
    set xs [lsort -integer -index 0 $points]
    set ys [lsort -integer -index 1 $points]
    set width [expr {[lindex $xs end 0] - [lindex $xs 0 0]}]
    set height [expr {[lindex $ys end 1] - [lindex $ys 0 1]}]
    set sorted [expr {$width >= $height ? $xs : $ys}]
    set west_groups [expr {$groups / 2}]
    set cut [expr {[llength $sorted] * $west_groups / $groups}]
    set low [lmap entry [lrange $sorted 0 [expr {$cut - 1}]] {lindex $entry 2}]
    set high [lmap entry [lrange $sorted $cut end] {lindex $entry 2}]
    return [concat [split_groups $low $west_groups] [split_groups $high [expr {$groups - $west_groups}]]]
}

proc place_at {inst center} {
    set master [$inst getMaster]
    lassign $center x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# stage gates: clock gates whose clock comes from another clock gate
set stage_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lappend stage_gates $inst
    }
}

# copies at the centroids of their groups
foreach gate $stage_gates {
    set name [$gate getName]
    set clock_out [[$gate findITerm GCLK] getNet]
    set sinks [lsearch -all -inline -not -exact [$clock_out getITerms] [$gate findITerm GCLK]]
    set groups [expr {([llength $sinks] + $group_size - 1) / $group_size}]
    set parts [split_groups $sinks $groups]
    place_at $gate [center_of [lindex $parts 0]]
    set index 1
    foreach part [lrange $parts 1 end] {
        set copy [odb::dbInst_create $block [$gate getMaster] "${name}_group$index"]
        foreach term {CLK ENA SE} {
            [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
        }
        set net [odb::dbNet_create $block "${name}_group${index}_clock"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $part {
            $iterm disconnect
            $iterm connect $net
        }
        place_at $copy [center_of $part]
        incr index
    }
    puts "clock gate $name: [llength $sinks] flops, groups: $groups"
}
