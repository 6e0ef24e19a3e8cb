# ===========================================================================
# place_regions.tcl  Ingress registers under their pins, bands capped
# ===========================================================================

source $::env(PART_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Left to the placer, ingress registers drifted up to 220 um from their pins
# towards the adders, and the link inputs missed their budget. A fence over
# the north rows kept out the logic and buffers between the stages, so that
# thousands of nets crossed its edge. Each ingress register is therefore set
# in one of the top rows, right under its pin and in bit order, and fixed.

# ---------------------------------------------------------------------------
# Registers and their pins
# ---------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^ingress\[(\d+)\]} $name -> bit]} continue
    set pin [$block findBTerm "lnk_data\[$bit\]"]
    if {$pin eq "NULL"} { error "place_regions: no pin lnk_data\[$bit\]" }
    set box [$pin getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
}
set flops [lsort -integer -index 0 $flops]

# ---------------------------------------------------------------------------
# Rows
# ---------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -decreasing -index 0 $rows]

# Enough rows that each takes every n-th register with room to spare
set flop_width [[[lindex $flops 0 1] getMaster] getWidth]
set site [[[lindex $rows 0 1] getSite] getWidth]
set die_width [[$block getDieArea] xMax]
set row_count [expr {int(ceil(double($flop_width + 2 * $site) * [llength $flops] / $die_width)) + 1}]

# ---------------------------------------------------------------------------
# Places
# ---------------------------------------------------------------------------

# Tap and end cells already stand in the rows, so each register takes the
# first free place at or after the one under its pin
proc row_obstacles {row} {
    set box [$row getBBox]
    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin]} continue
        lappend taken [list [$cell xMin] [$cell xMax]]
    }
    lsort -integer -index 0 $taken
}

proc first_free {x width taken} {
    foreach span $taken {
        lassign $span start end
        if {$x + $width > $start && $x < $end} { set x $end }
    }
    return $x
}

set placed 0
for {set r 0} {$r < $row_count} {incr r} {
    set row [lindex $rows $r 1]
    set row_box [$row getBBox]
    set taken [row_obstacles $row]
    set next_free [$row_box xMin]
    for {set i $r} {$i < [llength $flops]} {incr i $row_count} {
        lassign [lindex $flops $i] pin_x inst
        set x [expr {max($next_free, (($pin_x - $flop_width / 2) / $site) * $site)}]
        set x [first_free $x $flop_width $taken]
        if {$x + $flop_width > [$row_box xMax]} continue
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus FIRM
        set next_free [expr {$x + $flop_width}]
        incr placed
    }
}

puts "place_regions: $placed of [llength $flops] ingress registers fixed in the top $row_count rows"

# ---------------------------------------------------------------------------
# Band density
# ---------------------------------------------------------------------------

# Unchecked, the placer kept much of the datapath in the bands next to the
# link and drain pins, which ended at 88% and 95% after hold repair while the
# channels stood at 40 to 55%. Both bands are capped at the target, so that
# the datapath takes the channels that were sized for it.
set geometry [part_read_geometry $::env(RESULTS_DIR)/cla_part_geometry.tcl]
foreach band {north south} {
    create_blockage -region [dict get $geometry regions $band] \
        -max_density [expr {round(100 * $::env(PART_UTILIZATION))}]
}

# ---------------------------------------------------------------------------
# Pin escape strips
# ---------------------------------------------------------------------------

# Every macro has its signal pins on consecutive M4 tracks in the lowest
# 25 um of its pin edge, and the router failed where cells crowded those
# pins (runs C05 to C07). A strip of PART_PIN_STRIP um beyond the halo in
# front of each pin zone takes no cells, so that the escapes can leave on M4
# and drop to M2 and M3 clear of cell pins.
set strip   $::env(PART_PIN_STRIP)
set zone    25.1
set halo_x  [dict get $geometry halo_x]
set macro_w [dict get $geometry macro_w]
set end_cap 0.324
dict for {key place} [dict get $geometry macros] {
    lassign $place x y orient
    # The rows' end caps stand against the halo, so each strip starts past them
    if {$orient eq "MY"} {
        set x0 [expr {$x + $macro_w + $halo_x + $end_cap}]
    } else {
        set x0 [expr {$x - $halo_x - $end_cap - $strip}]
    }
    if {$x0 < 0} continue
    create_blockage -region [list $x0 $y [expr {$x0 + $strip}] [expr {$y + $zone}]]
}
