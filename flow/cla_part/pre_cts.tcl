# ===========================================================================
# pre_cts.tcl  Clock wires, root gate and SRAM clock pins
# ===========================================================================

# The platform prices clock wires at 51 ohm/um, which led to a tree of
# 490 ps. The trunks are routed on M4 to M6, and M5 has 19.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Root gate
# ---------------------------------------------------------------------------

# Every register lies below the root gate, and its enable comes from a port
# whose budget counts from the mean arrival, so the depth below the gate is
# taken from that path. The placer left the gate at the south pins. It is
# set in the middle of the gap between macro rows 1 and 2, at the centre of
# the sinks, and legalized. The tree builder may move it again.
source $::env(PART_FLOW_DIR)/geometry.tcl
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set geometry [part_read_geometry $::env(RESULTS_DIR)/cla_part_geometry.tcl]
lassign [dict get $geometry regions gap_1] x0 y0 x1 y1
set root_gate [$block findInst u_root_gate.u_icg]
$root_gate setLocation [expr {round(($x0 + $x1) / 2 * $dbu)}] [expr {round($y0 * $dbu)}]
$root_gate setPlacementStatus PLACED
detailed_placement

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# An SRAM clock pin loads 25 fF, as much as fifty register clock pins. The
# tree is built for the registers alone, so the SRAM clock pins are taken
# off the clock net here and driven from the register tree once it is built,
# next to the nearest register on the same net.
set ::part_macro_clocks {}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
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
    if {[llength $registers] == 0} continue
    set nearest [lindex [lsort -integer -index 0 $registers] 0 1]

    $clock_pin disconnect
    lappend ::part_macro_clocks [list [$macro getName] $nearest $pin_x $pin_y]
}
puts "pre_cts: [llength $::part_macro_clocks] SRAM clock pins taken off the tree"
