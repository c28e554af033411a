# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(HARLESTON_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
