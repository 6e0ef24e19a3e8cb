# ===========================================================================
# place_repair.tcl  Setup repair of the placed top, before the tree
# ===========================================================================

# The detailed placement step does not set the flow's list of cells to avoid,
# so repair would pick them without this.
set_dont_use $::env(DONT_USE_CELLS)

# Hold is left to the tree stage, whose skew decides it.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
