# ===========================================================================
# pre_cts.tcl  Clock wires and macro clock pins before the tree
# ===========================================================================

# The platform prices clock wires at 51 ohm/um. The trunks are routed on M4
# to M6, and M5 has 19.
set_wire_rc -clock -layer M5

source $::env(DESIGN_DIR)/clock_gates.tcl

# ---------------------------------------------------------------------------
# FIFO macro clock pins
# ---------------------------------------------------------------------------

# The tree builder puts SRAMs and partitions on one macro tree and balances
# it against the registers with the partitions' insertion delay, which would
# clock the SRAMs that much early too. The SRAM clock pins are taken off
# here and driven from the register tree once it is built, next to the
# nearest register on the same net.
set block [ord::get_db_block]
set ::top_macro_clocks {}

foreach macro [$block getInsts] {
    if {!$::env(TOP_FIFO_CLOCKS_OFF)} break
    if {![string match fakeram* [[$macro getMaster] getName]]} continue
    set clock_pin [$macro findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    set box [$clock_pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set registers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        if {![regexp {^SDF|^DFF} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend registers [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [$inst getName]]
    }
    if {[llength $registers] == 0} {
        error "pre_cts: no register shares the clock net of [$macro getName]"
    }
    set nearest [lindex [lsort -integer -index 0 $registers] 0 1]

    $clock_pin disconnect
    lappend ::top_macro_clocks [list [$macro getName] $nearest $pin_x $pin_y]
}
puts "pre_cts: [llength $::top_macro_clocks] FIFO macro clock pins taken off the tree"

# ---------------------------------------------------------------------------
# Partition clock pins
# ---------------------------------------------------------------------------

# The partitions' clock pins leave the tree as well. Left on it, they hung
# behind the register trunk, and the tree builder lined their insertion
# delay up with its latest registers rather than the mean, on an estimate
# that put the register tree 55 ps later than the routed extraction. The
# routed pins then led the register mean by 340 to 370 ps against 408. The
# post-tree hook gives them a branch of their own from the clock port and
# delays the register tree to match the views.
set ::top_partition_clocks {}
foreach part [$block getInsts] {
    if {[[$part getMaster] getName] ne "cla_part"} continue
    set clock_pin [$part findITerm clk]
    if {[$clock_pin getNet] eq "NULL"} {
        error "pre_cts: the clock pin of [$part getName] is not connected"
    }
    set box [$clock_pin getBBox]
    lappend ::top_partition_clocks [list [$part getName] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    $clock_pin disconnect
}
if {[llength $::top_partition_clocks] != 4} {
    error "pre_cts: [llength $::top_partition_clocks] partition clock pins found, 4 expected"
}
puts "pre_cts: [llength $::top_partition_clocks] partition clock pins taken off the tree"

# ---------------------------------------------------------------------------
# Register tree root
# ---------------------------------------------------------------------------

# The register tree starts in the middle of the band, just below the
# partitions, where the partition branch splits. The trunk from the clk
# port to that point is then shared by both, and timing credits the derates
# on it between a partition's register and the top's. With the tree rooted
# at the port, the two shared no buffer, and the derates on about 1.6 ns of
# insertion cost the partitions' drn_data about 80 ps (S53).
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set root_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set root_y [expr {[tcl::mathfunc::min {*}[lmap entry $::top_partition_clocks { lindex $entry 2 }]] / double($dbu) - 4.0}]
insert_buffer -buffer_cell [get_lib_cells $::env(TOP_MACRO_CLOCK_BUFFER)] -net [[$block findBTerm clk] getNet] \
    -location [list $root_x $root_y] -buffer_name clk_root -net_name clk_root
puts [format "pre_cts: register tree root at %.1f, %.1f um" $root_x $root_y]
