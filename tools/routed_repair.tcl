# routed repair on extracted parasitics, both corners, ahead of fill; the
# delay cells are free for hold as after the tree. Nets left in violation
# are routed again before the repair extracts and after it has rerouted.
source [file join [file dirname [info script]] .. flow common route_cleanup.tcl]
route_cleanup

# The port budgets count from the register nearest the tree's mean arrival.
# Chosen on the placement estimate after the tree, that register read the
# top's input hold 10 ps better than the routed reading does, so the
# constraints are read again on the extracted wires. extract_parasitics
# alone leaves the timer on the earlier estimate (the register chosen so read
# the top's stream inputs 13 ps better than sign-off), so the extraction is
# written and read back first.
set ::clock_tree_built 1
extract_parasitics -ext_model_file $::env(RCX_RULES)
set repair_spef $::env(RESULTS_DIR)/5_2_repair_start.spef
write_spef $repair_spef
read_spef $repair_spef
source $::env(FLOW_SDC_FILE)
puts "routed_repair: port budgets count from [get_full_name [lindex [at_mean_arrival clk] 3]]"

unset_dont_use [get_lib_cells */HB*_ASAP7*]

# The top's repair stopped 3 ps short on ctl_res_free, weighing each step's
# area against the period (RSZ-9933) with most of the head's rows free; at the
# top area counts for little, so it is weighed as the repair's message advises.
if {$::env(DESIGN_NAME) eq "inr_top"} {
  set_opt_config -area_per_period 20
}
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
route_cleanup
