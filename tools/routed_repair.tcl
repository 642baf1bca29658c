# routed repair on extracted parasitics, both corners, ahead of fill; the
# delay cells are free for hold as after the tree. Nets left in violation
# are routed again before the repair extracts and after it has rerouted.
source [file join [file dirname [info script]] .. flow common route_cleanup.tcl]
route_cleanup

# The port budgets count from the register nearest the tree's mean arrival.
# Chosen on the placement estimate after the tree, that register read the
# top's input hold 10 ps better than the routed reading does, so the
# constraints are read again on the extracted wires.
set ::clock_tree_built 1
extract_parasitics -ext_model_file $::env(RCX_RULES)
source $::env(FLOW_SDC_FILE)

unset_dont_use [get_lib_cells */HB*_ASAP7*]
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
route_cleanup
