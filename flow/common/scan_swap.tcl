source $::env(FLOW_DIR)/common/load.tcl
set database [ord::get_db]

# scan enable
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}

# plain flops to scan twins
# ASAP7's SDFH has only QN, as DFFHQN has, so the swap keeps the data polarity. Flops with an asynchronous reset
# (the reset synchronizers) have other masters and stay as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
            lappend kept "[$inst getName] ($master_name)"
        }
        continue
    }
    set twin [$database findMaster SDFHx${drive}_$suffix]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach term {CLK D QN} {
        set net [dict get $nets $term]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $term] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] sequential cells kept"
foreach entry $kept {
    puts "  kept $entry"
}

source $::env(FLOW_DIR)/common/save.tcl
