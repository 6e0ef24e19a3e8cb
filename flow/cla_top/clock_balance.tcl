# ===========================================================================
# clock_balance.tcl  Arrivals shared by the clock balance hooks
# ===========================================================================

# Clock arrival at a pin, midway between early and late at a corner
proc corner_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_balance: no rising clock arrival at $pin at $scene"
    }
    expr {($early + $late) / 2}
}

proc slow_arrival {pin} {
    corner_arrival $pin slow
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------

# Mean register clock arrival of a partition view, which its port budgets
# count from, written beside the view. The view's max_clock_tree_path is its
# latest register, which put the partitions' registers about 60 ps ahead of
# the top's (run T03).
proc view_insertion {path} {
    set mean [file rootname $path].mean
    if {![file exists $mean]} { error "clock_balance: no mean clock arrival $mean beside $path" }
    set handle [open $mean]
    set value [string trim [read $handle]]
    close $handle
    if {![string is double -strict $value]} { error "clock_balance: $mean holds no arrival" }
    return $value
}

proc partition_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "cla_part"} { lappend pins [$inst getName]/clk }
    }
    if {[llength $pins] != 4} { error "clock_balance: [llength $pins] partition clock pins, 4 expected" }
    return $pins
}

proc partition_arrival {{scene slow}} {
    set pins [partition_pins]
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [corner_arrival $pin $scene]}]
    }
    expr {$total / [llength $pins]}
}

# ---------------------------------------------------------------------------
# Crossing registers
# ---------------------------------------------------------------------------

# Registers of each clock on a path to or from the other, as a dict by clock
proc crossing_registers {} {
    set found [dict create clk {} aclk {}]
    foreach {from to} {aclk clk clk aclk} {
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1] {
            foreach {clock point} [list $from [get_property $path startpoint] $to [get_property $path endpoint]] {
                if {[get_property $point is_port]} continue
                dict lappend found $clock [get_full_name [get_cells -of_objects $point]]
            }
        }
    }
    foreach clock {clk aclk} {
        dict set found $clock [lsort -unique [dict get $found $clock]]
        if {[llength [dict get $found $clock]] == 0} {
            error "clock_balance: no $clock register crosses to the other clock"
        }
    }
    return $found
}

proc crossing_arrival {cells} {
    set total 0.0
    foreach cell $cells {
        set total [expr {$total + [slow_arrival $cell/CLK]}]
    }
    expr {$total / [llength $cells]}
}

# ---------------------------------------------------------------------------
# Root delays
# ---------------------------------------------------------------------------

# Input pins on a net, but for the one named
proc root_loads {net skip} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$pin ne $skip} { lappend loads $pin }
    }
    return $loads
}

# A delay buffer after a clock port, beside its pin
# Place of the k-th delay buffer of a chain that starts at (x, y) beside a
# port: the chain winds through a grid of TOP_DELAY_COLUMNS columns,
# TOP_DELAY_PITCH um apart, towards the die's middle, so that consecutive
# buffers stand one pitch apart. Stacked at the port, the 22 BUFx16f_SL of
# the clk root chain drew the top's worst static drop, 1.411% on VDD against
# 1.4% (sign-off run S49). A vertical direction of -1 or 1 overrides the
# one towards the middle.
proc spread_location {x y k {sy 0}} {
    set pitch $::env(TOP_DELAY_PITCH)
    set columns $::env(TOP_DELAY_COLUMNS)
    set die [[ord::get_db_block] getDieArea]
    set sx [expr {$x < [microns [expr {([$die xMin] + [$die xMax]) / 2}]] ? 1 : -1}]
    if {$sy == 0} {
        set sy [expr {$y < [microns [expr {([$die yMin] + [$die yMax]) / 2}]] ? 1 : -1}]
    }
    set row [expr {$k / $columns}]
    set column [expr {$k % $columns}]
    if {$row % 2} { set column [expr {$columns - 1 - $column}] }
    list [expr {$x + $sx * $column * $pitch}] [expr {$y + $sy * $row * $pitch}]
}

set ::top_port_delays [dict create]
proc port_delay {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set x [expr {[microns [$box xMax]] + 2.0}]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict incr ::top_port_delays $port
    set k [expr {[dict get $::top_port_delays $port] - 1}]
    insert_buffer -buffer_cell [get_lib_cells $::env(TOP_DELAY_BUFFER)] -net [$bterm getNet] \
        -location [spread_location $x $y $k] -buffer_name ${port}_delay -net_name ${port}_delay
}
