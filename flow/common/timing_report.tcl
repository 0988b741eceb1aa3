file mkdir $::env(OUT)

# paths at each corner
foreach report_corner $corners {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner $report_corner \
        > $::env(OUT)/setup_$report_corner.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner $report_corner \
        > $::env(OUT)/hold_$report_corner.rpt
    puts "corner $report_corner"
    report_check_types -max_delay -min_delay -corner $report_corner
    report_clock_latency -corner $report_corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT)/electrical.rpt

# clock tree
report_clock_skew > $::env(OUT)/clock.rpt
report_clock_skew -hold >> $::env(OUT)/clock.rpt

# summary
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_clock_skew
report_design_area
