# ===========================================================================
# post_cts.tcl  FIFO clocks, aclk balance, port budgets and repair
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# FIFO macro clock pins
# ---------------------------------------------------------------------------

# Each SRAM gets its own buffer on the net that feeds the leaf buffer of its
# nearest register, so that it sits one buffer level below that net like the
# registers beside it.
set macro_buffer [get_lib_cells $::env(TOP_MACRO_CLOCK_BUFFER)]
set macro_buffers {}

foreach entry $::top_macro_clocks {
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
    lappend macro_buffers [list $macro_name [get_full_name $buffer] $register_name]
}

# Clock arrival at a pin, midway between early and late at the slow corner
proc slow_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "post_cts: no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement
foreach entry $macro_buffers {
    lassign $entry macro_name buffer_name register_name
    set_dont_touch [get_cells $buffer_name]
    puts [format "post_cts: %s clocked %.1f ps after %s" $macro_name \
        [expr {[slow_arrival $macro_name/clk] - [slow_arrival $register_name/CLK]}] $register_name]
}

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# aclk against clk
# ---------------------------------------------------------------------------

# The tree builder balances each clock alone. The earlier of the two trees
# is delayed at its root, next to its west pin, until the mean register
# arrivals at the slow corner agree, since the crossing paths between them
# are timed as synchronous.
proc root_delay {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set x [expr {double([$box xMax]) / [$block getDbUnitsPerMicron] + 2.0}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / [$block getDbUnitsPerMicron]}]
    set buffer [insert_buffer -buffer_cell [get_lib_cells $::env(TOP_DELAY_BUFFER)] -net [$bterm getNet] \
        -location [list $x $y] -buffer_name ${port}_delay -net_name ${port}_delay]
    set_dont_touch $buffer
}

set delays 0
for {set round 0} {$round < 48} {incr round} {
    set clk_mean  [mean_clock_arrival clk slow]
    set aclk_mean [mean_clock_arrival aclk slow]
    set gap [expr {$clk_mean - $aclk_mean}]
    puts [format "post_cts: mean arrival at slow, clk %.1f ps, aclk %.1f ps" $clk_mean $aclk_mean]
    if {abs($gap) <= $::env(TOP_ACLK_BALANCE_PS)} break
    root_delay [expr {$gap > 0 ? "aclk" : "clk"}]
    incr delays
    estimate_parasitics -placement
}
puts "post_cts: $delays delay buffers at the clock roots"

# The references of the port budgets move with the balance
source $::env(TOP_SDC_FILE)

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Delay cells give more hold delay a cell than buffers. Setup repair must
# not take them as buffers, so they are freed for hold repair alone.
repair_timing_helper -setup

unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

detailed_placement
check_placement -verbose
