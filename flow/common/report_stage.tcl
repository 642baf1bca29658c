# setup at the slow corner and hold at the fast one, on a saved stage
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb

if {[string index $::env(REPORT_STAGE) 0] >= 4} {
  set ::clock_tree_built 1
}
source $::env(SET_RC_TCL)
# a final database without SPEF (extraction refused its shorts) is read with
# the global route's estimate, and the report says so
set parasitics extracted
if {$::env(REPORT_STAGE) eq "6_final" && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[string index $::env(REPORT_STAGE) 0] >= 5} {
  estimate_parasitics -global_routing
  set parasitics global_route_estimate
} else {
  estimate_parasitics -placement
  set parasitics placement_estimate
}
# the port budgets count from the register nearest the mean clock arrival,
# so the constraints are read on these wires; read before them, the routed
# top's stream inputs read 13 ps better than at sign-off
read_sdc $::env(FLOW_SDC_FILE)

set report $::env(REPORT_FILE)
set out [open $report w]
puts $out "stage $::env(REPORT_STAGE)"
puts $out "parasitics $parasitics"
puts $out "setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $out "setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $out "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $out "hold_tns_ps [sta::format_time [sta::total_negative_slack_cmd min] 1]"
close $out

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $report.paths
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report.paths
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end >> $report.paths
