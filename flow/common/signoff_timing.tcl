set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set signoff $::env(SIGNOFF_DIR)
foreach path [list $::env(IN) $::env(SPEF)] {
    if {![file exists $path]} {
        error "signoff_timing: missing $path, which make signoff writes"
    }
}

# libraries of the corner, in sign-off's order
# Sign-off reads its own copy of a library where it keeps one under liberty/ (the sequential cells), so the same
# copy is read here.
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        set copy $signoff/liberty[regsub {\.gz$} $file {}]
        read_liberty [expr {[file exists $copy] ? $copy : $file}]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
set block_libs BLOCK_LIBS_$corner
foreach lib [split [expr {[info exists ::env($block_libs)] ? $::env($block_libs) : ""}]] {
    read_liberty $lib
}

# layout, from sign-off's database or from the final DEF
if {[file extension $::env(IN)] eq ".odb"} {
    read_db $::env(IN)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_64x64.lef
    foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
        read_lef $lef
    }
    read_def $::env(IN)
}

# sign-off's extraction of the corner
read_spef $::env(SPEF)
set ::clock_tree_built 1
