source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(IN)
source $platform/setRC.tcl
set design [[ord::get_db_block] getName]
file mkdir $::env(OUT)

# constraints without the boundary's driving cells
# write_timing_model counts a port's driving cell into every arc, which would hide hold at the top. scan_en is left
# free, so that the views keep the chains' arcs for the top's shift mode.
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set lines [lsearch -all -inline -not $lines {set_driving_cell*}]
set lines [lsearch -all -inline -not $lines {set_case_analysis*scan_en*}]
set views_sdc $::env(OUT)/$design.views.sdc
set target [open $views_sdc w]
puts $target [join $lines \n]
close $target

# parasitics: extracted from a routed lane, estimated from a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(OUT)/${design}_$corner.spef
    read_spef $::env(OUT)/${design}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $views_sdc
    set_propagated_clock [all_clocks]
} else {
    read_sdc $views_sdc
    estimate_parasitics -placement
}

# one corner a session
write_timing_model -library_name ${design}_$corner $::env(OUT)/${design}_$corner.lib

# mean clock arrival at the registers, in ps from the clock pin, for the top's tree
if {$routed} {
    set arrival [open $::env(OUT)/${design}_$corner.arrival w]
    puts $arrival [format %.1f [mean_clock_arrival core_clk]]
    close $arrival
}
if {$corner eq "SS"} {
    write_verilog $::env(OUT)/$design.v
}

# abstract, once
# The bloated abstract blocks all of M6, so its M6 obstruction is cut into the parts below and above the free band,
# which the top routes over.
if {$corner eq "SS"} {
    set abstract $::env(OUT)/$design.lef
    write_abstract_lef -bloat_occupied_layers $abstract
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6"} {
            set band_low [expr {double([$box yMin]) / $dbu}]
            set band_high [expr {double([$box yMax]) / $dbu}]
        }
    }
    set width [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]
    set source [open $abstract]
    set text [read $source]
    close $source
    set open_band "LAYER M6 ;\n     RECT  0 0 $width $band_low ;\n     RECT  0 $band_high $width $height ;"
    if {![regsub {LAYER M6 ;\s+RECT\s+0 0 [0-9.]+ [0-9.]+ ;} $text $open_band text]} {
        error "views: no M6 obstruction in $abstract"
    }
    set target [open $abstract w]
    puts -nonewline $target $text
    close $target
}
