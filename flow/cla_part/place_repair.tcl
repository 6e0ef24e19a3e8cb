# ===========================================================================
# place_repair.tcl  Setup repair of the placed netlist, before the tree
# ===========================================================================

# Hold waits for the tree, whose skew sets it
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
