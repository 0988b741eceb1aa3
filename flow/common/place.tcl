source $::env(FLOW_DIR)/common/load.tcl

# repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# timing at the slow corner with ideal clocks
estimate_parasitics -placement
file mkdir $::env(OUT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(OUT)/setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(OUT)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT)/electrical.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

source $::env(FLOW_DIR)/common/save.tcl
