source $::env(FLOW_DIR)/common/platform.tcl
read_def $::env(IN)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_wire_rc -clock -layer M5
source $::env(FLOW_DIR)/common/clocked_sdc.tcl

# router's rule check on the spliced layout
detailed_route -check_only -output_drc $::env(OUT)/drc.rpt
if {[file size $::env(OUT)/drc.rpt] > 0} {
    error "eco: the spliced layout breaks the routing rules, see $::env(OUT)/drc.rpt"
}

source $::env(FLOW_DIR)/common/loadless.tcl
check_loadless
source $::env(FLOW_DIR)/common/save.tcl

# extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/$design.spef
read_spef $::env(OUT)/$design.spef
source $::env(FLOW_DIR)/common/clocked_sdc.tcl
source $::env(FLOW_DIR)/common/timing_report.tcl
if {[regexp {VIOLATED} [read [set report [open $::env(OUT)/electrical.rpt]]]]} {
    error "eco: slew, capacitance or fanout limits are broken, see $::env(OUT)/electrical.rpt"
}
close $report
