# ===========================================================================
# pre_global_route.tcl  Delay cells and port budgets for routed repair
# ===========================================================================

# ---------------------------------------------------------------------------
# Delay cells
# ---------------------------------------------------------------------------

# The stage bars every cell of the *xp* pattern again before its repair, so
# the pattern is replaced by the names it stands for, less the LVT and RVT
# delay cells (SLVT ones give the least delay for the most leakage). Slew
# repair must not take them as buffers (two of them lay on the worst
# path of run C02a), so they are barred again around it below. Setup and
# hold stay in one repair: run C04 repaired setup alone first, and that
# repair was taken back whole for the hold slack that it cost.
set barred {}
foreach pattern $::env(DONT_USE_CELLS) {
    if {$pattern ne "*xp*_ASAP7*"} {
        lappend barred $pattern
        continue
    }
    foreach cell [get_lib_cells $pattern] {
        set name [get_name $cell]
        if {![regexp {^HB\w*xp67_ASAP7_75t_[LR]$} $name]} { lappend barred $name }
    }
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]

# ---------------------------------------------------------------------------
# Layer adjustments
# ---------------------------------------------------------------------------

# M5 and M6 carry no cell pins and pass over the SRAMs, which block M1 to
# M4. Their straps are already counted as blockages, so they keep a smaller
# reserve than the pin layers, and traffic between the rows can leave the
# channels over the macros.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M6 0.15

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The constraints of the tree stage hold the port delays against the register
# that was nearest the mean arrival there. Routed clock wires move both that
# register and the mean, so the report after routing, which reads the
# constraints anew, and the repair judged different budgets. The constraints
# are read again once the routes are estimated, before the stage's first
# repair.
rename repair_design_helper stock_repair_design_helper
proc repair_design_helper {} {
    set ::clock_tree_built 1
    source $::env(PART_SDC)
    set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
    set_dont_use $delay_cells
    stock_repair_design_helper
    unset_dont_use $delay_cells
}
