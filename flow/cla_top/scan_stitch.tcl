# ===========================================================================
# scan_stitch.tcl  Top scan chains 32 to 35 stitched by location
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Clock of each flop
# ---------------------------------------------------------------------------

# A flop's clock is the port that its clock net comes from, through clock
# gates and buffers. Chains never mix the two clocks, so no lockup latch is
# needed.
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set input $iterm; break }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

# ---------------------------------------------------------------------------
# Order of the flops
# ---------------------------------------------------------------------------

# Neighbours in a chain share their clock gate where they can, since the
# skew between two gated branches would cost hold buffers on the shift path.
# Within a gate's flops a serpentine over bands 5.4 um high visits each once,
# and each clock's path is then cut into chains of equal length.
set band [expr {5.4 * $dbu}]
set groups {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} { error "scan_stitch: [$inst getName] has no clock" }
    set port [clock_port $clock_net]
    if {$port ni {clk aclk}} {
        error "scan_stitch: cannot trace the clock of [$inst getName] to clk or aclk"
    }
    set gate port
    if {[$clock_net getFirstOutput] ne "NULL"} {
        set gate [[[$clock_net getFirstOutput] getInst] getName]
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend groups [list $port $gate] [list $x $y $inst]
}

proc serpentine {groups port band} {
    set ranked {}
    dict for {key members} $groups {
        if {[lindex $key 0] ne $port} continue
        set sum 0
        foreach member $members { incr sum [lindex $member 1] }
        lappend ranked [list [expr {$sum / [llength $members]}] $key]
    }
    set flops {}
    foreach entry [lsort -integer -index 0 $ranked] {
        set ordered {}
        foreach member [dict get $groups [lindex $entry 1]] {
            lassign $member x y inst
            set row [expr {int($y / $band)}]
            lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
        lappend flops {*}[lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $entry 2 }]
    }
    return $flops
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

proc stitch {chain members} {
    set block [ord::get_db_block]

    # Begin at the end nearer the scan pins on the west edge
    if {[[[lindex $members end] getBBox] xMin] < [[[lindex $members 0] getBBox] xMin]} {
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
    return [llength $members]
}

set lengths {}
set clk_flops [serpentine $groups clk $band]
set chains $::env(TOP_SCAN_CHAINS)
set total [llength $clk_flops]
if {$total < [llength $chains]} { error "scan_stitch: only $total clk scan flops" }
set start 0
foreach chain $chains {
    set end [expr {([lsearch $chains $chain] + 1) * $total / [llength $chains]}]
    lappend lengths "$chain: [stitch $chain [lrange $clk_flops $start [expr {$end - 1}]]]"
    set start $end
}

set aclk_flops [serpentine $groups aclk $band]
if {[llength $aclk_flops] == 0} { error "scan_stitch: no aclk scan flops" }
lappend lengths "$::env(TOP_SCAN_ACLK_CHAIN): [stitch $::env(TOP_SCAN_ACLK_CHAIN) $aclk_flops]"

puts "scan_stitch: [expr {$total + [llength $aclk_flops]}] flops in chains [join $lengths {, }]"
