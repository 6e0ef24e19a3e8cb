# ===========================================================================
# post_global_place.tcl  Band caps lifted, then scan chains stitched
# ===========================================================================

# The legalizer takes a capped blockage for a hard one and refuses the fixed
# ingress and tap cells under it, so the caps end with global placement
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

source $::env(PART_FLOW_DIR)/scan_stitch.tcl
