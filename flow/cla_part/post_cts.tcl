# ===========================================================================
# post_cts.tcl  Port budgets against the built tree, then timing repair
# ===========================================================================

# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
source $::env(PART_SDC)

repair_timing_helper

detailed_placement
check_placement -verbose
