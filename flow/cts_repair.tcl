source [file join [file dirname [info script]] modes.tcl]

# port budgets follow the tree
set ::clock_tree_built 1
load_modes
report_modes "after the tree"

# test controls first, then setup at ss and hold at ss and ff in every mode
repair_test_nets
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_modes "after repair"
