set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
    read_lef $lef
}

# timing libraries of one corner, or of each corner in CORNERS
# Where the kit holds two releases of a library, the older one is read, as the platform does.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set corner [lindex $corners 0]
set corner_option {}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach library_corner $corners {
    if {[llength $corners] > 1} {
        set corner_option [list -corner $library_corner]
    }
    foreach vt {LVT SLVT RVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_*.lib*]] 0]
            read_liberty {*}$corner_option $file
        }
    }
    read_liberty {*}$corner_option [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${library_corner}_nldm_*.lib]

    # The accumulator SRAM has a typical view only, which serves every corner.
    read_liberty {*}$corner_option $platform/lib/NLDM/fakeregfile_64x64.lib
    set block_libs BLOCK_LIBS_$library_corner
    foreach lib [split [expr {[info exists ::env($block_libs)] ? $::env($block_libs) : ""}]] {
        read_liberty {*}$corner_option $lib
    }
}

# cells that repair must not pick
# DFFHQx4 has no scan twin, and clock gates and scan flops are placed by the flow's own scripts.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
