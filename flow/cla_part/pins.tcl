# ===========================================================================
# pins.tcl  Link pins north, all other pins south
# ===========================================================================

source $::env(PART_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set ::die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------

proc on_track {layer x} {
    set track [dict get $::part_pin_tracks $layer]
    set offset [dict get $track offset]
    set pitch  [dict get $track pitch]
    expr {$offset + round(($x - $offset) / $pitch) * $pitch}
}

# An M5 pin must keep one track clear of both straps of a pair
proc clear_of_straps {x} {
    dict with ::part_straps M5 {
        set start [expr {$offset - 0.072}]
        set end   [expr {$offset + 2 * $width + $spacing + 0.072}]
    }
    set phase [expr {fmod($x, [dict get $::part_straps M5 pitch])}]
    expr {$phase < $start || $phase > $end}
}

# Pins alternate between M3 and M5 from west to east. Where an M5 place
# would meet a strap, the pin takes M3 instead.
proc place_row {names y} {
    set count [llength $names]
    set step [expr {$::die_width / $count}]
    set index 0
    foreach name $names {
        set x [expr {($index + 0.5) * $step}]
        set layer [expr {$index % 2 ? "M5" : "M3"}]
        if {$layer eq "M5" && ![clear_of_straps [on_track M5 $x]]} { set layer M3 }
        place_pin -pin_name $name -layer $layer -location [list [on_track $layer $x] $y] \
            -force_to_die_boundary
        incr index
    }
}

proc bus {name first last} {
    set bits {}
    if {$first <= $last} {
        for {set i $first} {$i <= $last} {incr i} { lappend bits "$name\[$i\]" }
    } else {
        for {set i $first} {$i >= $last} {incr i -1} { lappend bits "$name\[$i\]" }
    }
    return $bits
}

proc bus_width {name} {
    llength [get_ports "$name\[*\]"]
}

# ---------------------------------------------------------------------------
# North edge
# ---------------------------------------------------------------------------

# Bits rise from west to east so that lane j sits above its lane of the
# array. The beat flag stands between the two lane halves.
set link_bits [bus_width lnk_data]
set half_bits [expr {$link_bits / 2}]
set north [concat [bus lnk_data 0 [expr {$half_bits - 1}]] lnk_beat \
    [bus lnk_data $half_bits [expr {$link_bits - 1}]]]
place_row $north $die_height

# ---------------------------------------------------------------------------
# South edge
# ---------------------------------------------------------------------------

# The clock takes the middle. Controls and scan flank it, and the drain word
# spreads over the rest of the edge.
set drain_bits [bus_width drn_data]
set drain_half [expr {$drain_bits / 2}]
set west_controls [concat [bus scan_in 0 7] scan_en test_mode rst_n seq_clk_en seq_plan_load \
    [bus seq_plan 0 11]]
set east_controls [concat drn_rd_en [bus drn_rd_buf 0 1] [bus drn_rd_col 0 6] drn_rd_half \
    [bus scan_out 0 7]]

# Both sides get the same count, so that the clock lands on the middle
while {[llength $west_controls] > [llength $east_controls] + 1} {
    set east_controls [linsert $east_controls 0 [lindex $west_controls end]]
    set west_controls [lrange $west_controls 0 end-1]
}
while {[llength $east_controls] > [llength $west_controls]} {
    lappend west_controls [lindex $east_controls 0]
    set east_controls [lrange $east_controls 1 end]
}

set south [concat [bus drn_data 0 [expr {$drain_half - 1}]] $west_controls clk $east_controls \
    [bus drn_data $drain_half [expr {$drain_bits - 1}]]]
place_row $south 0.0

puts "pins: [llength $north] north, [llength $south] south"
