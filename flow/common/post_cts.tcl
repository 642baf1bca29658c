source [file join [file dirname [info script]] regfile_clocks.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]

# the port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing repair
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# the delay cells are freed for hold repair only from here on
unset_dont_use [get_lib_cells */HB*_ASAP7*]
repair_timing_helper
detailed_placement
check_placement -verbose
