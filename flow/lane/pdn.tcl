source $::env(FLOW_DIR)/common/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# free band from the floorplan's M6 obstruction
set m6 [[ord::get_db_tech] findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
        lappend bands $box
    }
}
if {[llength $bands] != 1} {
    error "pdn: [llength $bands] M6 obstructions, 1 expected"
}
set band_low [expr {[[lindex $bands 0] yMin] / double($dbu)}]
set band_high [expr {[[lindex $bands 0] yMax] / double($dbu)}]

# M6 pairs on both edges of the band
# Cells in the band hang on the M5 straps alone, and their drop grows with the square of the span between the M6
# straps on either side. The M6 pitch is therefore fitted to the band, so that one pair ends just below it and another
# starts just above it, with as many pitches between them as are nearest to 5.4 um.
set m6_width 0.288
set m6_spacing 0.096
set band_gap 0.096
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
set band_span [expr {$band_high - $band_low + 2 * $band_gap + $m6_pair}]
set m6_pitch [expr {$band_span / round($band_span / 5.4)}]
set core_low [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set first_below [expr {$band_low - $band_gap - $m6_pair + $m6_width / 2 - $core_low}]
set m6_offset [expr {fmod($first_below, $m6_pitch)}]
puts [format "lane M6 straps: pitch %.4f um from %.4f um, band %.3f to %.3f um" $m6_pitch $m6_offset $band_low \
    $band_high]

# rails and straps
# Each net has an M5 strap every 2.7 um, because inside the band these straps alone carry the cells' current out to
# the M6 pairs. The M6 straps stop at the band, whose obstruction pdngen honours, and they are the lane's supply pins.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5
add_pdn_stripe -grid lane -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

source $::env(FLOW_DIR)/common/save.tcl
