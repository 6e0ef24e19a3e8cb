# ===========================================================================
# post_cts.tcl  SRAM clocks on the tree, port budgets, timing repair
# ===========================================================================

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# Each SRAM gets its own buffer on the net that feeds the leaf buffer of its
# nearest register, so that it sits one buffer level below that net like the
# registers beside it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set macro_buffer [get_lib_cells $::env(PART_MACRO_CLOCK_BUFFER)]

foreach entry $::part_macro_clocks {
    lassign $entry macro_name register_name pin_x pin_y
    set leaf [[[$block findInst $register_name] findITerm CLK] getNet]

    set source $leaf
    foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set source [[$driver findITerm A] getNet]
        }
    }

    set macro [$block findInst $macro_name]
    [$macro findITerm clk] connect $source
    set location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    set buffer [insert_buffer -buffer_cell $macro_buffer -load_pins [list "$macro_name/clk"] \
        -location $location -buffer_name macro_clock -net_name macro_clock]
    set_dont_touch $buffer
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
