# ===========================================================================
# post_cts.tcl  Macro clocks, clock balance, port budgets and repair
# ===========================================================================

source $::env(DESIGN_DIR)/clock_balance.tcl
source $::env(DESIGN_DIR)/port_hold.tcl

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

# ---------------------------------------------------------------------------
# Partition clock branch
# ---------------------------------------------------------------------------

# The four partition pins hang on a balanced branch: one buffer beside each
# pin, one between each pair and its root in the central channel. The
# branch root and the register tree's root share a trunk from the clk port,
# with repeaters at most TOP_BRANCH_SPACING apart.
set ::top_branch_cell [get_lib_cells $::env(TOP_MACRO_CLOCK_BUFFER)]
set ::top_branch_spacing $::env(TOP_BRANCH_SPACING)
set clock_port  [$block findBTerm clk]
set clock_net   [$clock_port getNet]

# Buffers that must be held through repair. They are set dont_touch only
# once every branch and delay is in, because insert_buffer refuses to put a
# buffer before a load that is dont_touch.
set ::top_clock_buffers {}

proc branch_buffer {loads x y {name part_clock}} {
    set buffer [insert_buffer -buffer_cell $::top_branch_cell -load_pins $loads -location [list $x $y] \
        -buffer_name $name -net_name $name]
    lappend ::top_clock_buffers $buffer
    return "[get_full_name $buffer]/A"
}

proc branch_chain {load x_load x_source y {name part_clock}} {
    set x $x_load
    while {abs($x - $x_source) > $::top_branch_spacing} {
        set x [expr {$x_source > $x ? $x + $::top_branch_spacing : $x - $::top_branch_spacing}]
        set load [branch_buffer [list $load] $x $y $name]
    }
    return $load
}

# The tree builder buffers the port's net to the register tree's root as a
# tree of its own, from the port towards the root and back again. Those
# buffers come out, and the root hangs on the port's net until the trunk is
# built.
set register_root [get_full_name [get_cells clk_root*]]
set root_pin [[$block findInst $register_root] findITerm A]
set trunk_net [$root_pin getNet]
set stripped 0
while {[llength [$trunk_net getBTerms]] == 0} {
    if {[llength [$trunk_net getITerms]] > 2} {
        error "post_cts: [$trunk_net getName] between the clk port and the register root has other loads:\
            [lmap iterm [$trunk_net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]"
    }
    set driver ""
    foreach iterm [$trunk_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "post_cts: [$trunk_net getName] has no driver" }
    set input [[$driver findITerm A] getNet]
    foreach iterm [$trunk_net getITerms] {
        $iterm disconnect
    }
    odb::dbNet_destroy $trunk_net
    odb::dbInst_destroy $driver
    set trunk_net $input
    incr stripped
}
$root_pin connect $trunk_net
puts "post_cts: $stripped buffers taken off between the clk port and the register root"

set branch_pins {}
set branch_x {}
set branch_y {}
foreach entry [lsort -integer -index 1 $::top_partition_clocks] {
    lassign $entry part_name pin_x pin_y
    [[$block findInst $part_name] findITerm clk] connect $trunk_net
    lappend branch_pins $part_name/clk
    lappend branch_x [microns $pin_x]
    lappend branch_y [microns $pin_y]
}

# Buffers stand just south of the partitions' edge, in the band
set trunk_y [expr {[tcl::mathfunc::min {*}$branch_y] - 2.0}]
lassign $branch_x x0 x1 x2 x3
set west_x   [expr {($x0 + $x1) / 2}]
set east_x   [expr {($x2 + $x3) / 2}]
set center_x [expr {($west_x + $east_x) / 2}]

set leaves {}
foreach pin $branch_pins x $branch_x {
    lappend leaves [branch_buffer [list $pin] $x $trunk_y]
}
set west [branch_buffer [list [branch_chain [lindex $leaves 0] $x0 $west_x $trunk_y] \
                              [branch_chain [lindex $leaves 1] $x1 $west_x $trunk_y]] $west_x $trunk_y]
set east [branch_buffer [list [branch_chain [lindex $leaves 2] $x2 $east_x $trunk_y] \
                              [branch_chain [lindex $leaves 3] $x3 $east_x $trunk_y]] $east_x $trunk_y]
set branch_root [branch_buffer [list [branch_chain $west $west_x $center_x $trunk_y] \
                                     [branch_chain $east $east_x $center_x $trunk_y]] $center_x $trunk_y \
    part_clock_root]
puts "post_cts: partition branch of [llength [get_cells part_clock*]] buffers, root [file dirname $branch_root]"

set port_box [$clock_port getBBox]
set port_x [expr {[microns [$port_box xMax]] + 2.0}]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set node [branch_buffer [list $branch_root $register_root/A] $center_x $trunk_y clock_trunk]
set trunk_root [branch_buffer [list [branch_chain $node $center_x $port_x $trunk_y clock_trunk]] $port_x $port_y \
    clock_trunk_root]
puts "post_cts: clock trunk of [llength [get_cells clock_trunk*]] buffers from [file dirname $trunk_root]"

# Placement estimates are taken from the extraction rules from here on. The
# clock wires' own estimate put the register tree 55 ps later than the
# routed extraction and aclk 60 ps earlier against clk, and the rules come
# within about 20 ps of both, with the difference between trees kept.
set_extraction_rules_file $::env(RCX_RULES)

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
# Partition insertion delay
# ---------------------------------------------------------------------------

# The registers' mean arrival must trail the partition pins by the views'
# insertion delay (first entry of the rising max_clock_tree_path arc at the
# slow corner). Whichever side is early is delayed at its root, next to the
# clk port.
set insertion [view_insertion $::env(TOP_PART_LIB_SLOW)]
set delay_cell [get_lib_cells $::env(TOP_DELAY_BUFFER)]
set delays 0
for {set round 0} {$round < 64} {incr round} {
    set lead [expr {[mean_clock_arrival clk slow] - [partition_arrival]}]
    puts [format "post_cts: registers trail the partition pins by %.1f ps at slow, views %.1f ps" $lead $insertion]
    if {abs($lead - $insertion) <= $::env(TOP_PART_BALANCE_PS)} break
    # The chains wind down from the trunk's end, into the band
    if {$lead < $insertion} {
        set loads [list $register_root/A]
        set name clk_tree_delay
    } else {
        set loads [list $branch_root]
        set name part_clock_delay
    }
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $loads \
        -location [spread_location [expr {$center_x - 8.0}] [expr {$trunk_y - 4.0}] $delays -1] \
        -buffer_name $name -net_name $name]
    lappend ::top_clock_buffers $buffer
    incr delays
    estimate_parasitics -placement
}
puts "post_cts: $delays delay buffers between the register tree and the partition branch"
# The balance is set at slow. At fast it is only reported, against the fast
# view's mean arrival, since the link's hold at FF follows it.
puts [format "post_cts: registers trail the partition pins by %.1f ps at fast, views %.1f ps" \
    [expr {[mean_clock_arrival clk fast] - [partition_arrival fast]}] [view_insertion $::env(TOP_PART_LIB_FAST)]]

# ---------------------------------------------------------------------------
# FIFO macro clock lag
# ---------------------------------------------------------------------------

# The tree builder clocks the SRAMs behind the FIFO branch gate 70 to 110 ps
# ahead of the register mean, and it ignores set_clock_latency on pins.
# Each SRAM gets delay cells before its clock pin instead, until it comes
# within TOP_FIFO_BALANCE_PS of the mean.
set fifo_delay_cell [get_lib_cells $::env(TOP_FIFO_DELAY_BUFFER)]
set delays 0
foreach macro [$block getInsts] {
    if {![string match fakeram* [[$macro getMaster] getName]]} continue
    set pin [$macro getName]/clk
    set box [[$macro findITerm clk] getBBox]
    set location [list [microns [$box xMin]] [microns [$box yMax]]]
    for {set round 0} {$round < 16} {incr round} {
        set lag [expr {[slow_arrival $pin] - [mean_clock_arrival clk slow]}]
        if {$lag >= -$::env(TOP_FIFO_BALANCE_PS)} break
        set buffer [insert_buffer -buffer_cell $fifo_delay_cell -load_pins [list $pin] -location $location \
            -buffer_name fifo_clock_delay -net_name fifo_clock_delay]
        lappend ::top_clock_buffers $buffer
        incr delays
        estimate_parasitics -placement
    }
    puts [format "post_cts: %s clocked %.1f ps after the register mean" [$macro getName] $lag]
}
puts "post_cts: $delays delay buffers before the FIFO macro clock pins"

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again.
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# aclk against clk
# ---------------------------------------------------------------------------

# The tree builder balances each clock alone. The earlier of the two trees
# is delayed at its root, next to its west pin, until the mean arrivals at
# the registers that cross between them agree at the slow corner, since the
# crossing paths are timed as synchronous.
set crossing [crossing_registers]
puts "post_cts: [llength [dict get $crossing clk]] clk and [llength [dict get $crossing aclk]] aclk registers cross"
set delays 0
for {set round 0} {$round < 64} {incr round} {
    set clk_mean  [crossing_arrival [dict get $crossing clk]]
    set aclk_mean [crossing_arrival [dict get $crossing aclk]]
    set gap [expr {$clk_mean - $aclk_mean}]
    puts [format "post_cts: crossing registers at slow, clk %.1f ps, aclk %.1f ps" $clk_mean $aclk_mean]
    if {abs($gap) <= $::env(TOP_ACLK_BALANCE_PS)} break
    lappend ::top_clock_buffers [port_delay [expr {$gap > 0 ? "aclk" : "clk"}]]
    incr delays
    estimate_parasitics -placement
}
puts "post_cts: $delays delay buffers at the clock roots"

foreach buffer $::top_clock_buffers {
    set_dont_touch $buffer
}

# The references of the port budgets move with the balance
source $::env(TOP_SDC_FILE)

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Delay cells give more hold delay a cell than buffers. Setup repair must
# not take them as buffers, so they are freed for hold repair alone.
repair_timing_helper -setup

repair_port_hold placement
set_dont_touch [get_cells -quiet port_hold*]

hold_repair_cells {
    repair_timing_helper -hold
}

detailed_placement
check_placement -verbose
