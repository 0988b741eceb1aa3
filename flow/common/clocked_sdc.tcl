# Port budgets count from the mean arrival of the built tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The flow leaves scan_en free, so that the shift paths get hold repair. Sign-off's modes hold it by case analysis,
# so its own paths to the scan and clock gate enables are never timed there, and are left out here too.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
