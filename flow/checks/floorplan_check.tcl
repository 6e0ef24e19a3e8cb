# ===========================================================================
# floorplan_check.tcl  Floorplan and scan targets of a placed level
# ===========================================================================

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

set config_file [open $::env(CHECK_CONFIG)]
set config [read $config_file]
close $config_file

# ---------------------------------------------------------------------------
# Reporting and geometry
# ---------------------------------------------------------------------------

set violations 0

# A violation of a range gives its figure after the text, as
# "[figure KEY VALUE below|above]", so that the gate of CI can hold it to
# the open list's row for KEY
proc violation {text {key {}} {value {}} {side {}}} {
    incr ::violations
    if {$key eq ""} {
        puts "VIOLATION $text"
    } else {
        puts "VIOLATION $text \[figure $key $value $side\]"
    }
}

# Checks VALUE, printed with FORMAT and UNIT, against the range LOW to HIGH
proc range_check {label key value format low high {unit ""}} {
    set shown [format $format $value]
    if {$value >= $low && $value <= $high} return
    set side [expr {$value < $low ? "below" : "above"}]
    violation "$label $shown$unit lies $side the range $low to $high$unit" $key $shown $side
}

proc figure {name value} {
    puts [format "FIGURE %-30s %s" $name $value]
}

# One line per broken rule, naming the first few offenders
proc report_names {text names} {
    if {[llength $names] == 0} return
    set shown [lrange [lsort -dictionary $names] 0 4]
    if {[llength $names] > 5} { lappend shown ... }
    violation "$text: [llength $names] ([join $shown {, }])"
}

proc setting {name} {
    if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*\\S)" $::config -> value]} {
        violation "no $name in $::env(CHECK_CONFIG)"
        return ""
    }
    return $value
}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc box_area {box} {
    lassign $box x1 y1 x2 y2
    expr {max(0.0, $x2 - $x1) * max(0.0, $y2 - $y1)}
}

proc clip {box frame} {
    lassign $box x1 y1 x2 y2
    lassign $frame fx1 fy1 fx2 fy2
    list [expr {max($x1, $fx1)}] [expr {max($y1, $fy1)}] [expr {min($x2, $fx2)}] [expr {min($y2, $fy2)}]
}

proc inside {box frame} {
    lassign $box x1 y1 x2 y2
    lassign $frame fx1 fy1 fx2 fy2
    expr {$x1 >= $fx1 - 1e-6 && $y1 >= $fy1 - 1e-6 && $x2 <= $fx2 + 1e-6 && $y2 <= $fy2 + 1e-6}
}

# Area of the union of boxes, over the grid that their edges make
proc covered_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2}]
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                    set area [expr {$area + ([lindex $xs $i] - [lindex $xs $i-1]) * ([lindex $ys $j] - [lindex $ys $j-1])}]
                    break
                }
            }
        }
    }
    return $area
}

proc free_area {frame keepouts} {
    set clipped {}
    foreach box $keepouts {
        set box [clip $box $frame]
        if {[box_area $box] > 0} { lappend clipped $box }
    }
    expr {[box_area $frame] - [covered_area $clipped]}
}

proc bloat {box dx dy} {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 - $dx}] [expr {$y1 - $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]
}

# ---------------------------------------------------------------------------
# Die, cells and pins
# ---------------------------------------------------------------------------

set die [box_um [$block getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set die_width  [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
figure die_um [format "%.3f x %.3f" $die_width $die_height]

if {![[$block getDieAreaPolygon] isRect]} {
    violation "die is not a rectangle"
}

# Standard cells as centre and area, macros and partitions by master
set cells {}
set unplaced 0
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict lappend blocks [$master getName] $inst
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    lappend cells [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [expr {($x2 - $x1) * ($y2 - $y1)}]]
}
figure unplaced_cells $unplaced

proc cell_area {frame} {
    lassign $frame x1 y1 x2 y2
    set area 0.0
    foreach cell $::cells {
        lassign $cell x y size
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { set area [expr {$area + $size}] }
    }
    return $area
}

proc instances {master} {
    expr {[dict exists $::blocks $master] ? [dict get $::blocks $master] : {}}
}

# Signal pins with their box, the die edge they lie on and their layers
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set layers {}
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
        foreach shape [$bpin getBoxes] {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    if {!$placed || [llength $layers] == 0} {
        violation "pin $name is not placed"
        continue
    }
    set box [box_um [$bterm getBBox]]
    lassign $box x1 y1 x2 y2
    set edge inside
    if {abs($y2 - $die_y2) < 1e-6} {
        set edge north
    } elseif {abs($y1 - $die_y1) < 1e-6} {
        set edge south
    } elseif {abs($x2 - $die_x2) < 1e-6} {
        set edge east
    } elseif {abs($x1 - $die_x1) < 1e-6} {
        set edge west
    }
    dict set pins $name [list $box $edge [lsort -unique $layers]]
}

proc pin_x {name} {
    lassign [lindex [dict get $::pins $name] 0] x1 y1 x2 y2
    expr {($x1 + $x2) / 2}
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set expected_layer [expr {[$block getName] eq "cla_top" ? "M7" : "M6"}]
set top_layer [setting MAX_ROUTING_LAYER]
figure max_routing_layer $top_layer
if {$top_layer ne "" && $top_layer ne $expected_layer} {
    violation "MAX_ROUTING_LAYER is $top_layer, not $expected_layer"
}

# The decoder holds the layer of the wire at each step, and a via leaves it
# on the layer the via leads to, so every layer that a wire touches is seen.
set highest [[$tech findLayer $expected_layer] getRoutingLevel]
set routed 0
set high_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} continue
        if {[[$decoder getLayer] getRoutingLevel] > $highest} {
            lappend high_nets [$net getName]
            break
        }
    }
    odb::delete_dbWireDecoder $decoder
}
figure routed_nets $routed
report_names "nets with wires above $expected_layer" $high_nets

# ---------------------------------------------------------------------------
# Halos and stage
# ---------------------------------------------------------------------------

lassign [setting MACRO_PLACE_HALO] halo_x halo_y
if {![string is double -strict $halo_x] || ![string is double -strict $halo_y]} {
    violation "MACRO_PLACE_HALO does not give two numbers"
    set halo_x 0.0
    set halo_y 0.0
}

# Stage from the stock flow's file names: 3_3_place_gp and every later
# stage come after global placement. A name outside that scheme is taken
# as placed.
set after_global_place 1
if {[regexp {^(\d+)_(?:(\d+)_)?} [file tail $::env(CHECK_DEF)] -> major minor]} {
    set after_global_place [expr {$major > 3 || ($major == 3 && ($minor eq "" || $minor >= 3))}]
}

set level [$block getName]
if {$level ni {cla_part cla_top}} {
    violation "design $level is neither cla_part nor cla_top"
}

# ===========================================================================
# Partition
# ===========================================================================

if {$level eq "cla_part"} {

    # -----------------------------------------------------------------------
    # Macro array
    # -----------------------------------------------------------------------

    set macros [instances fakeram7_64x256]
    figure macros [llength $macros]
    if {[llength $macros] != 16} {
        violation "[llength $macros] fakeram7_64x256 macros, not 16"
    }

    set keepouts {}
    set columns {}
    set rows {}
    set places {}
    foreach macro $macros {
        set name [$macro getName]
        set box [box_um [$macro getBBox]]
        lappend keepouts [bloat $box $halo_x $halo_y]
        dict set columns [format %.3f [lindex $box 0]] 1
        dict set rows [format %.3f [lindex $box 1]] 1
        dict set places [format "%.3f %.3f" [lindex $box 0] [lindex $box 1]] 1
        if {[$macro getOrient] ni {R0 MY}} {
            violation "macro $name has orientation [$macro getOrient], not R0 (N) or MY (FN)"
        }
        if {![inside $box $die]} {
            violation "macro $name lies outside the die"
        }
        if {![$macro isPlaced]} {
            violation "macro $name is not placed"
        }
    }
    figure macro_array "[dict size $columns] x [dict size $rows]"
    if {[dict size $columns] != 4 || [dict size $rows] != 4 || [dict size $places] != 16} {
        violation "macros stand in [dict size $columns] columns and [dict size $rows] rows, not a 4 x 4 array"
    }

    # -----------------------------------------------------------------------
    # Pins
    # -----------------------------------------------------------------------

    set off_north {}
    set wrong_layer {}
    set off_south {}
    dict for {name pin} $pins {
        lassign $pin box edge layers
        if {[regexp {^lnk_(data\[\d+\]|beat)$} $name]} {
            if {$edge ne "north"} { lappend off_north $name }
            foreach layer $layers {
                if {$layer ni {M3 M5}} { lappend wrong_layer $name }
            }
        } elseif {$edge ne "south"} {
            lappend off_south $name
        }
    }
    report_names "link pins off the north edge" $off_north
    report_names "link pins off M3 and M5" [lsort -unique $wrong_layer]
    report_names "other signal pins off the south edge" $off_south

    if {[dict exists $pins clk]} {
        set clock_offset [expr {[pin_x clk] - ($die_x1 + $die_x2) / 2}]
        figure clock_pin_offset_um [format %.3f $clock_offset]
        if {abs($clock_offset) > 1.0} {
            violation [format "clk is %.3f um from the middle of the south edge, more than 1 um" $clock_offset]
        }
    }

    # -----------------------------------------------------------------------
    # Utilization
    # -----------------------------------------------------------------------

    set core [box_um [$block getCoreArea]]
    set free [free_area $core $keepouts]
    set used [cell_area $core]
    set utilization [expr {100 * $used / $free}]
    figure free_area_um2 [format %.1f $free]
    figure cell_area_um2 [format %.1f $used]
    figure utilization_pct [format %.1f $utilization]
    range_check utilization utilization $utilization %.1f 55 70 %

    # Regions as the floorplan step wrote them beside its database
    set part_geometry {}
    source $::env(CHECK_GEOMETRY)
    set regions [dict get $part_geometry regions]
    if {[dict size $regions] == 0} {
        violation "no regions in $::env(CHECK_GEOMETRY)"
    }
    dict for {region box} $regions {
        set free [free_area $box $keepouts]
        set region_utilization [expr {$free > 0 ? 100 * [cell_area $box] / $free : 0.0}]
        figure utilization_${region}_pct [format %.1f $region_utilization]
        if {$region_utilization > 75} {
            set shown [format %.1f $region_utilization]
            violation "region $region at $shown%, above 75%" utilization_$region $shown above
        }
    }

    # -----------------------------------------------------------------------
    # Scan
    # -----------------------------------------------------------------------

    set flops 0
    set scan_flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|ASYNC_DFF|SDF)} $master]} { incr flops }
        if {[string match SDF* $master]} { incr scan_flops }
    }
    figure flops $flops
    figure scan_flops $scan_flops
    if {$scan_flops != $flops} {
        violation "[expr {$flops - $scan_flops}] of $flops flops are not scan flops"
    }

    # Scan inputs and outputs reached from a net, through the buffers and
    # inverters that repair puts on the shift path
    proc scan_successors {net} {
        set found {}
        set pending [list $net]
        set seen {}
        while {[llength $pending]} {
            set net [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} { lappend found "port $chain" }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found "flop $inst"
                } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && [$iterm isInputSignal]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend pending $output }
                }
            }
        }
        return $found
    }

    set lengths {}
    set chained 0
    set chain_errors {}
    set stitched 0
    for {set chain 0} {$chain < 8} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
            violation "no port scan_in\[$chain\] or scan_out\[$chain\]"
            continue
        }
        set net [$port getNet]
        set length 0
        set visited {}
        while 1 {
            set next [expr {$net eq "NULL" ? {} : [scan_successors $net]}]
            if {[llength $next] != 1} {
                if {$length > 0 || [llength $next] > 1} {
                    lappend chain_errors "chain $chain splits or breaks after $length flops"
                }
                break
            }
            lassign [lindex $next 0] kind target
            if {$kind eq "port"} {
                if {$target != $chain} {
                    lappend chain_errors "chain $chain ends at scan_out\[$target\]"
                }
                break
            }
            if {[dict exists $visited $target]} {
                lappend chain_errors "chain $chain loops at [$target getName]"
                break
            }
            dict set visited $target 1
            incr length
            set net [[$target findITerm QN] getNet]
        }
        if {$length > 0} { incr stitched }
        incr chained $length
        lappend lengths $length
    }
    figure scan_chain_lengths [join $lengths ,]

    if {$stitched == 0} {
        if {$after_global_place} {
            violation "scan chains are not stitched after global placement"
        } else {
            puts "NOTE scan chains not stitched yet, as expected before global placement"
        }
    } else {
        foreach error $chain_errors { violation $error }
        if {$chained != $scan_flops} {
            violation "[expr {$scan_flops - $chained}] scan flops lie outside the eight chains"
        }
    }
}

# ===========================================================================
# Top
# ===========================================================================

if {$level eq "cla_top"} {

    set aspect [expr {$die_width / $die_height}]
    figure aspect_ratio [format %.2f $aspect]
    range_check "aspect ratio" aspect $aspect %.2f 1.8 2.4

    # -----------------------------------------------------------------------
    # Partition row
    # -----------------------------------------------------------------------

    set parts {}
    foreach inst [instances cla_part] {
        lappend parts [list {*}[box_um [$inst getBBox]] [$inst getName]]
    }
    set parts [lsort -real -index 0 $parts]
    set order [lmap part $parts { lindex $part 4 }]
    if {$order ne {u_part0 u_part1 u_part2 u_part3}} {
        violation "partitions from west to east are [list $order], not u_part0 to u_part3"
    }
    set row_bottom [expr {[llength $parts] ? [lindex $parts 0 1] : $die_y2}]
    set channels {}
    foreach part $parts {
        lassign $part x1 y1 x2 y2 name
        set part_box($name) [list $x1 $y1 $x2 $y2]
        if {abs($y1 - $row_bottom) > 1e-6} {
            violation "partition $name stands out of the row"
        }
        if {![inside [list $x1 $y1 $x2 $y2] $die]} {
            violation "partition $name lies outside the die"
        }
        if {[info exists previous_x2]} {
            set channel [expr {$x1 - $previous_x2}]
            lappend channels [format %.3f $channel]
            if {$channel <= 0 || $channel > 12} {
                violation [format "channel west of %s is %.3f um, not within 0 to 12 um" $name $channel]
            }
        }
        set previous_x2 $x2
    }
    figure channels_um [join $channels ,]

    # -----------------------------------------------------------------------
    # FIFO row
    # -----------------------------------------------------------------------

    set macros [instances fakeram7_64x256]
    if {[llength $macros] != 8} {
        violation "[llength $macros] FIFO macros, not 8"
    }
    set keepouts {}
    set fifo_count {}
    set lowest $row_bottom
    foreach macro $macros {
        set name [$macro getName]
        set box [box_um [$macro getBBox]]
        lassign $box x1 y1 x2 y2
        set lowest [expr {min($lowest, $y1 - $halo_y)}]

        # Rows are cut up to the band's top above each FIFO macro, so its
        # keep-out reaches that edge
        lappend keepouts [list [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] [expr {$x2 + $halo_x}] $row_bottom]

        if {[$macro getOrient] ni {R0 MY}} {
            violation "macro $name has orientation [$macro getOrient], not R0 (N) or MY (FN)"
        }
        if {![inside $box [list $die_x1 $die_y1 $die_x2 $row_bottom]]} {
            violation "macro $name lies outside the band south of the partitions"
        }
        if {![regexp {part(\d+)} $name -> part] || ![info exists part_box(u_part$part)]} {
            violation "macro $name belongs to no partition"
        } elseif {![inside $box [lreplace $part_box(u_part$part) 1 1 $die_y1]]} {
            violation "macro $name does not stand below u_part$part"
        } else {
            dict incr fifo_count $part
        }
    }
    foreach part {0 1 2 3} {
        if {![dict exists $fifo_count $part] || [dict get $fifo_count $part] != 2} {
            violation "u_part$part does not have two FIFO macros below it"
        }
    }

    # -----------------------------------------------------------------------
    # Strip and band
    # -----------------------------------------------------------------------

    foreach row [$block getRows] {
        set lowest [expr {min($lowest, [um [[$row getBBox] yMin]])}]
    }
    # Revision B gives the strip to its neighbour
    set strip [expr {$lowest - $die_y1}]
    figure strip_height_um [format %.3f $strip]
    if {$::env(CHECK_REVISION) eq "B"} {
        if {$strip > 0} {
            violation "a strip south of the FIFO row at revision B"
        }
    } elseif {$strip <= 0} {
        violation "no strip south of the FIFO row"
    }

    set band [list $die_x1 $die_y1 $die_x2 $row_bottom]
    set free [free_area $band $keepouts]
    set used [cell_area $band]
    figure band_height_um [format %.3f [expr {$row_bottom - $die_y1}]]
    figure band_free_area_um2 [format %.1f $free]
    figure band_cell_area_um2 [format %.1f $used]
    set band_utilization [expr {100 * $used / $free}]
    figure band_utilization_pct [format %.1f $band_utilization]

    # The band's target is 55% at A and 65% at B; it is held to the range
    # that the partition's 62% is held to, 7 points below to 8 above
    set band_target [expr {$::env(CHECK_REVISION) eq "B" ? 65 : 55}]
    range_check "band utilization" band_utilization $band_utilization %.1f \
        [expr {$band_target - 7}] [expr {$band_target + 8}] %

    # -----------------------------------------------------------------------
    # Pins
    # -----------------------------------------------------------------------

    set floor [expr {$strip + 0.2 * ($die_y2 - $die_y1 - $strip)}]
    figure west_floor_um [format %.3f $floor]

    set link_bits  [dict size [dict filter $pins key {lnk_data\[*}]]
    set drain_bits [dict size [dict filter $pins key {drn_data\[*}]]
    set off_north {}
    set off_south {}
    set off_west {}
    set below_floor {}
    set misplaced_link {}
    set misplaced_drain {}
    dict for {name pin} $pins {
        lassign $pin box edge
        if {[string match lnk_* $name]} {
            if {$edge ne "north"} { lappend off_north $name }
        } elseif {[string match drn_* $name]} {
            if {$edge ne "south"} { lappend off_south $name }
        } elseif {$edge ne "west"} {
            lappend off_west $name
        } elseif {[lindex $box 1] < $floor} {
            lappend below_floor $name
        }

        # Bits of partition p lie within its width, above or below it
        foreach {pattern bits list} [list lnk_data $link_bits misplaced_link drn_data $drain_bits misplaced_drain] {
            if {![regexp "^$pattern\\\[(\\d+)\\\]$" $name -> bit]} continue
            set part u_part[expr {$bit / ($bits / 4)}]
            if {![info exists part_box($part)]} continue
            lassign $part_box($part) x1 y1 x2 y2
            set x [pin_x $name]
            if {$x < $x1 || $x > $x2} { lappend $list $name }
        }
    }
    report_names "lnk_* pins off the north edge" $off_north
    report_names "drn_* pins off the south edge" $off_south
    report_names "other signal pins off the west edge" $off_west
    report_names [format "west pins below the floor at %.3f um" $floor] $below_floor
    report_names "lnk_data pins not above their partition" $misplaced_link
    report_names "drn_data pins not below their partition" $misplaced_drain
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$violations} {
    puts "FAIL"
    exit 1
}
puts "PASS"
