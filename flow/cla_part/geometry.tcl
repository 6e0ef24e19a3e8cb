# ===========================================================================
# geometry.tcl  Macro array, channels and bands of the partition
# ===========================================================================

# Macro origins sit on a 2.16 um grid in y, where M4 tracks (48 nm) and rows
# (270 nm) meet, so that every macro pin lies on a track. In x they sit on
# 0.432 um, where sites (54 nm) and M5 tracks (48 nm) meet.
set ::part_grid_x 0.432
set ::part_grid_y 2.16

# The two middle columns stand back to back. Snapped to the grid alone they
# stood 14 nm apart, closer than the spacing of the macros' obstructions on
# M1 to M4, which left the router 16 violations along the seam (run C17).
set ::part_macro_gap 0.1

# The rows stop short of the north and south edges, where the pins cut the
# straps, so that the outermost rails still meet a strap
set ::part_edge_y 1.08

# Supply straps, shared by the grid and by the pins that must keep clear.
# They stand at twice the platform's pitch, because vertical routes across
# the macro rows are what the partition runs short of.
set ::part_straps {
    M5 {width 0.120 spacing 0.072 pitch 10.8 offset 0.300}
    M6 {width 0.288 spacing 0.096 pitch 10.8 offset 0.513}
}

# Vertical pin layers with their track offset and pitch
set ::part_pin_tracks {
    M3 {offset 0.009 pitch 0.036}
    M5 {offset 0.012 pitch 0.048}
}

proc part_snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

proc part_master_size {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# ---------------------------------------------------------------------------
# Array layout
# ---------------------------------------------------------------------------

# Columns from west to east: half A bank 0, half A bank 1, half B bank 0,
# half B bank 1. Bank 0 is mirrored so that its pins face the channel of its
# half, and the two halves stand back to back in the middle.
set ::part_columns {
    {0 0 MY}
    {0 1 R0}
    {1 0 MY}
    {1 1 R0}
}

# areas: cell area in um2 by region name (north, south, channel_B_H,
# datapath_H). Returns the die, the macro places and the region boxes.
proc part_geometry {arrangement utilization areas macro_w macro_h halo_x halo_y {channel_utilization {}}} {

    if {$channel_utilization eq {}} { set channel_utilization $utilization }

    set area [dict create north 0.0 south 0.0 datapath_0 0.0 datapath_1 0.0]
    foreach h {0 1} {
        dict set area channel_$h 0.0
        for {set b 0} {$b < 4} {incr b} { dict set area channel_${b}_$h 0.0 }
    }
    dict for {name value} $areas { dict set area $name $value }
    foreach h {0 1} {
        for {set b 0} {$b < 4} {incr b} {
            dict set area channel_$h [expr {[dict get $area channel_$h] + [dict get $area channel_${b}_$h]}]
        }
    }

    # Channels
    foreach h {0 1} {
        set content [dict get $area channel_$h]
        if {$arrangement == 1} {
            set content [expr {$content + [dict get $area datapath_$h]}]
        }
        set free [expr {$content / $channel_utilization / (4 * $macro_h)}]
        set channel($h) [part_snap_up [expr {$free + 2 * $halo_x}] $::part_grid_x]
    }

    set column_x(0) 0.0
    set column_x(1) [part_snap_up [expr {$macro_w + $channel(0)}] $::part_grid_x]
    set column_x(2) [part_snap_up [expr {$column_x(1) + $macro_w + $::part_macro_gap}] $::part_grid_x]
    set column_x(3) [part_snap_up [expr {$column_x(2) + $macro_w + $channel(1)}] $::part_grid_x]
    set width [part_snap_up [expr {$column_x(3) + $macro_w}] $::part_grid_x]

    # Rows of macros. In arrangement 2 the datapath takes the rows between
    # buffers 1 and 2, the middle of the array, because each adder reads all
    # four buffers and writes back to all four. The other rows of macros
    # stand apart by their halos alone.
    set gap(0) [expr {2 * $halo_y}]
    set gap(1) $gap(0)
    set gap(2) $gap(0)
    if {$arrangement == 2} {
        set content [expr {[dict get $area datapath_0] + [dict get $area datapath_1]}]
        set gap(1) [expr {$content / $utilization / $width + 2 * $halo_y}]
    }

    set south_free [expr {[dict get $area south] / $utilization / $width}]
    set row_y(0) [part_snap_up [expr {$::part_edge_y + $south_free + $halo_y}] $::part_grid_y]
    for {set b 1} {$b < 4} {incr b} {
        set row_y($b) [part_snap_up [expr {$row_y([expr {$b - 1}]) + $macro_h + $gap([expr {$b - 1}])}] $::part_grid_y]
    }
    set south $row_y(0)
    set array_top [expr {$row_y(3) + $macro_h}]
    set north_free [expr {[dict get $area north] / $utilization / $width}]
    set height [part_snap_up [expr {$array_top + $halo_y + $north_free + $::part_edge_y}] 0.54]

    # Macro places
    set macros {}
    for {set b 0} {$b < 4} {incr b} {
        foreach column {0 1 2 3} {
            lassign [lindex $::part_columns $column] h e orient
            dict set macros "$b $e $h" [list $column_x($column) $row_y($b) $orient]
        }
    }

    # Regions, each clear of macros and halos
    set regions {}
    dict set regions south [list 0.0 $::part_edge_y $width [expr {$south - $halo_y}]]
    dict set regions north [list 0.0 [expr {$array_top + $halo_y}] $width [expr {$height - $::part_edge_y}]]
    for {set b 0} {$b < 4} {incr b} {
        set y $row_y($b)
        dict set regions channel_${b}_0 [list [expr {$macro_w + $halo_x}] $y \
            [expr {$column_x(1) - $halo_x}] [expr {$y + $macro_h}]]
        dict set regions channel_${b}_1 [list [expr {$column_x(2) + $macro_w + $halo_x}] $y \
            [expr {$column_x(3) - $halo_x}] [expr {$y + $macro_h}]]
        if {$b < 3} {
            dict set regions gap_$b [list 0.0 [expr {$y + $macro_h + $halo_y}] \
                $width [expr {$row_y([expr {$b + 1}]) - $halo_y}]]
        }
    }

    # Cell area that each region was sized for
    set budget {}
    dict set budget south [dict get $area south]
    dict set budget north [dict get $area north]
    for {set b 0} {$b < 4} {incr b} {
        foreach h {0 1} {
            set content [dict get $area channel_${b}_$h]
            if {$arrangement == 1} {
                set content [expr {$content + [dict get $area datapath_$h] / 4}]
            }
            dict set budget channel_${b}_$h $content
        }
        if {$b < 3} { dict set budget gap_$b 0.0 }
    }
    if {$arrangement == 2} {
        dict set budget gap_1 [expr {[dict get $area datapath_0] + [dict get $area datapath_1]}]
    }

    dict create arrangement $arrangement width $width height $height \
        south $south channel_0 $channel(0) channel_1 $channel(1) datapath_gap $gap(1) \
        macro_w $macro_w macro_h $macro_h halo_x $halo_x halo_y $halo_y \
        macros $macros regions $regions budget $budget
}

# ---------------------------------------------------------------------------
# Exchange between the stages
# ---------------------------------------------------------------------------

proc part_write_geometry {geometry file} {
    set channel [open $file w]
    puts $channel "set part_geometry [list $geometry]"
    close $channel
}

proc part_read_geometry {file} {
    source $file
    return $part_geometry
}

# The macro instance of buffer b, bank e and lane half h
proc part_macro_name {b e h} {
    return "u_buf${b}_bank${e}_half[lindex {a b} $h].u_macro"
}

# Free area of a region box in um2. The boxes are drawn clear of macros and
# halos, so this is the area of the box.
proc part_region_free_area {box} {
    lassign $box x1 y1 x2 y2
    expr {max(0.0, ($x2 - $x1) * ($y2 - $y1))}
}
