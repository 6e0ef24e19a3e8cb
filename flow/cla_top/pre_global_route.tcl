# ===========================================================================
# pre_global_route.tcl  Estimates, delay cells and port budgets for repair
# ===========================================================================

# ---------------------------------------------------------------------------
# Wire estimates
# ---------------------------------------------------------------------------

# Global route estimates put the clk tree about 100 ps later against aclk
# than the routed extraction, and hold repair then padded the crossing
# paths from aclk that setup later missed. Estimates are taken from the
# extraction rules instead, kept in force against the platform's own
# set_wire_rc.
set_extraction_rules_file -flow $::env(RCX_RULES)

# ---------------------------------------------------------------------------
# Delay cells
# ---------------------------------------------------------------------------

# The stage bars every cell of the *xp* pattern before its repair. Delay
# cells are freed for hold repair alone, since setup and slew repair take
# them as buffers on the worst paths (hold_repair_cells, port_hold.tcl).
# Hold from the clk ports is mended first, at its endpoints.
source $::env(DESIGN_DIR)/port_hold.tcl

rename repair_timing_helper stock_repair_timing_helper
proc repair_timing_helper {args} {
    stock_repair_timing_helper -setup {*}$args
    repair_port_hold global_routing
    set_dont_touch [get_cells -quiet port_hold*]
    hold_repair_cells {
        stock_repair_timing_helper -hold {*}$args
    }
}

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Routed clock wires move the mean arrival that the port budgets count from,
# so the constraints are read again once the routes are estimated, before
# the stage's first repair.
rename repair_design_helper stock_repair_design_helper
proc repair_design_helper {} {
    set ::clock_tree_built 1
    source $::env(TOP_SDC_FILE)
    stock_repair_design_helper
}
