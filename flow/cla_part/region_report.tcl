# ===========================================================================
# region_report.tcl  Utilization of each region of a placed partition
# ===========================================================================

source $::env(PART_FLOW_DIR)/geometry.tcl

read_db $::env(STAGE_ODB)
set geometry [part_read_geometry [file dirname $::env(STAGE_ODB)]/cla_part_geometry.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Cell area by region
# ---------------------------------------------------------------------------

set regions [dict get $geometry regions]
dict for {name box} $regions { set used($name) 0.0 }
set used(elsewhere) 0.0
set total 0.0
set macro_area 0.0

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set home elsewhere
    dict for {name region} $regions {
        lassign $region x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { set home $name; break }
    }
    set used($home) [expr {$used($home) + $area}]
    set total [expr {$total + $area}]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set width  [dict get $geometry width]
set height [dict get $geometry height]
set free_total 0.0

puts [format "%-14s %10s %10s %8s %8s" region free_um2 cells_um2 util sized]
dict for {name region} $regions {
    set free [part_region_free_area $region]
    set free_total [expr {$free_total + $free}]
    # Rows of macros that abut leave their gaps without area
    if {$free <= 0.0} {
        puts [format "%-14s %10.1f %10.1f %8s %8s" $name 0.0 $used($name) - -]
        continue
    }
    set sized [expr {[dict exists $geometry budget $name] ? [dict get $geometry budget $name] / $free : 0.0}]
    puts [format "%-14s %10.1f %10.1f %7.1f%% %7.1f%%" $name $free $used($name) \
        [expr {100.0 * $used($name) / $free}] [expr {100.0 * $sized}]]
}
puts [format "%-14s %10s %10.1f" elsewhere - $used(elsewhere)]
puts [format "arrangement %s: die %.2f x %.2f um, aspect %.2f, cells %.1f um2 over %.1f um2 free in regions (%.1f%%), macros %.1f um2" \
    [dict get $geometry arrangement] $width $height [expr {$height / $width}] $total $free_total \
    [expr {100.0 * ($total - $used(elsewhere)) / $free_total}] $macro_area]
