# routed repair on extracted parasitics, both corners, ahead of fill; the
# delay cells are free for hold as after the tree
unset_dont_use [get_lib_cells */HB*_ASAP7*]
repair_routed_timing -setup_margin 0 -hold_margin 10 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
