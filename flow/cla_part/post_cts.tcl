# ===========================================================================
# post_cts.tcl  SRAM clock lead, port budgets, timing repair
# ===========================================================================

# ---------------------------------------------------------------------------
# SRAM clock lead
# ---------------------------------------------------------------------------

# The tree builds the SRAMs' and ingress registers' lead from pin latencies
# (pre_cts.tcl). The lead as built is printed against the mean register
# arrival at the slow corner.
estimate_parasitics -placement
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_64x256"} continue
    set total [expr {$total + $arrival}]
    incr count
}
set register_mean [expr {$total / $count}]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_64x256" *] -filter "name == clk"] {
    puts [format "post_cts: %s at %.1f ps, %+.1f ps from the register mean of %.1f ps" \
        [get_full_name $pin] [get_property $pin arrival_max_rise] \
        [expr {[get_property $pin arrival_max_rise] - $register_mean}] $register_mean]
}

# ---------------------------------------------------------------------------
# Port budgets and repair
# ---------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
source $::env(PART_SDC)

# Delay cells give more hold delay a cell than buffers, so the SRAM inputs
# and the link take fewer cells and nets. Setup repair must not take them
# as buffers: run C02a had two of them on its worst path, 130 ps of it.
# SLVT delay cells stay barred: they give the least delay and counted
# 2,886 of the partition's SLVT cells in run C05.
repair_timing_helper -setup

set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
