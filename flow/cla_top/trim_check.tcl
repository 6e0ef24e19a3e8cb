# ===========================================================================
# trim_check.tcl  Clock root trim on a copy of a routed layout
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(DESIGN_DIR)/post_detail_route.tcl
