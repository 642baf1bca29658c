# timing views and abstract of a placed or routed level, for the level above;
# run once for each corner, since with several corners loaded every view
# gets the slow clock to output
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

set ::env(BLOCK_VIEWS) 1
if {[string index $::env(VIEW_SOURCE) 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC_FILE)
source $::env(SET_RC_TCL)
if {$::env(VIEW_SOURCE) eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set views $::env(VIEW_DIR)
file mkdir $views
foreach corner $::env(CORNERS) {
  write_timing_model -scene $corner $views/$::env(DESIGN_NAME)_$corner.lib
}
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
