source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(IN)
if {[ord::get_db_block] eq "NULL"} {
    error "leakage: no design in $::env(IN)"
}
read_spef $::env(SPEF)
source $::env(FLOW_DIR)/common/clocked_sdc.tcl

# Leakage needs no activity, so the default activity of report_power serves.
with_output_to_variable report {report_power}
puts $report
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]} {
    error "leakage: no total in the power report"
}
puts [format "leakage at %s: %.4f mW" $corner [expr {$leakage * 1e3}]]
