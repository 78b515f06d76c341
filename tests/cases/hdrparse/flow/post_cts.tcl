# Port budgets count from the built tree, so the SDC is read again before timing repair.
set ::clock_tree_built 1
source $::env(HDRPARSE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
