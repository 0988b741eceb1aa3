set options [dict create -threads 2 -blackbox {} -lib {}]
set sources [lrange $argv [expr {[lsearch -exact $argv --] + 1}] end]
foreach {name value} [lrange $argv 0 [expr {[lsearch -exact $argv --] - 1}]] {
    dict lappend options $name $value
}
set top [lindex [dict get $options -top] end]
set sdc [lindex [dict get $options -sdc] end]
set out [lindex [dict get $options -out] end]
set threads [lindex [dict get $options -threads] end]
file mkdir $out

# slow corner libraries
set libdir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $libdir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
foreach vt {SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $libdir/fakeregfile_64x64.lib
foreach lib [dict get $options -lib] {
    read_liberty $lib
}

# cells kept out of the netlist
# DFFHQx4 has no scan twin, and clock gates come only from the wrapper that the RTL instantiates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# registers as the RTL names them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

read_slang -top $top {*}$sources
foreach module [dict get $options -blackbox] {
    read_rtl -blackbox $module
}
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out/stages
write_netlist $out/$top.v
write_reference -findings $out/$top.ref.found $out/$top.ref.v
write_register_record $out/$top.registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_self_check > $out/self_check.txt
