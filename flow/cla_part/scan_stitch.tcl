# ===========================================================================
# scan_stitch.tcl  Eight balanced scan chains stitched by location
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_count 8

# ---------------------------------------------------------------------------
# Order of the flops
# ---------------------------------------------------------------------------

# Neighbours in a chain share their clock gate where they can, since the
# skew between two gated branches would cost hold buffers on the shift path.
# Within a gate's flops a serpentine over bands 5.4 um high visits each once,
# and the whole path is then cut into chains of equal length.
set band [expr {5.4 * $dbu}]
set groups {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set gate port
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [$clock getFirstOutput] ne "NULL"} {
        set gate [[[$clock getFirstOutput] getInst] getName]
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend groups $gate [list $x $y $inst]
}

# Gates in the order of their flops' mean place, south to north
set ranked {}
dict for {gate members} $groups {
    set sum 0
    foreach member $members { incr sum [lindex $member 1] }
    lappend ranked [list [expr {$sum / [llength $members]}] $gate]
}

set flops {}
foreach entry [lsort -integer -index 0 $ranked] {
    set ordered {}
    foreach member [dict get $groups [lindex $entry 1]] {
        lassign $member x y inst
        set row [expr {int($y / $band)}]
        lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lappend flops {*}[lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
}
set total [llength $flops]
if {$total < $chain_count} {
    error "scan_stitch: only $total scan flops"
}

# ---------------------------------------------------------------------------
# Nets
# ---------------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# A scan output that the source ties low is cut from its tie cell first
proc free_output {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach inst $drivers {
            if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        odb::dbNet_destroy $net
    }
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

set start 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count}]
    set members [lmap entry [lrange $flops $start [expr {$end - 1}]] { lindex $entry 2 }]
    set start $end

    # Begin at the end nearer the scan pins on the south edge
    if {[[[lindex $members end] getBBox] yMin] < [[[lindex $members 0] getBBox] yMin]} {
        set members [lreverse $members]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
        set input [$inst findITerm SI]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $previous
        set previous [output_net $inst]
    }

    set port "scan_out\[$chain\]"
    free_output $port
    [$block findBTerm $port] connect $previous
    lappend lengths [llength $members]
}

puts "scan_stitch: $total flops in $chain_count chains of [join $lengths {, }]"
