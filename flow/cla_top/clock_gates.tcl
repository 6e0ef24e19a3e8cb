# ===========================================================================
# clock_gates.tcl  Top clock gates copied down to their registers
# ===========================================================================

# The output and skid gates each drive about 1,040 registers spread over
# 655 um of the band, so the tree builder set them at its middle, 228 ps
# ahead of the mean register arrival at SS (T18a), and drn_ready missed the
# output gate's enable by 54.9 ps (S53). Their registers are split here into
# clusters of at most TOP_GATE_CLUSTER by halving the longer side of their
# box, and each cluster gets its own copy of the gate at its centre, fed by
# the same clock, enable and test enable. The FIFO branch gate keeps its
# single copy, since its macros are balanced one by one after the tree.

set block [ord::get_db_block]
set cluster_limit $::env(TOP_GATE_CLUSTER)

proc top_split {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    concat [top_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [top_split [lrange $sorted $half end] $limit]
}

proc top_centre {sinks} {
    set x_sum 0
    set y_sum 0
    foreach sink $sinks {
        lassign $sink iterm x y
        incr x_sum $x
        incr y_sum $y
    }
    list [expr {$x_sum / [llength $sinks]}] [expr {$y_sum / [llength $sinks]}]
}

# ---------------------------------------------------------------------------
# Gate copies
# ---------------------------------------------------------------------------

set copies 0
set enables {}
foreach name $::env(TOP_COPIED_GATES) {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} { error "clock_gates: no clock gate $name" }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    set clusters [top_split $sinks $cluster_limit]

    set clock  [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test   [[$gate findITerm SE] getNet]
    lappend enables $enable
    set index 0
    foreach cluster [lrange $clusters 1 end] {
        incr index
        set copy [odb::dbInst_create $block [$gate getMaster] "${name}_copy$index"]
        set net  [odb::dbNet_create $block "[$gated getName]_copy$index"]
        $net setSigType CLOCK
        [$copy findITerm CLK] connect $clock
        [$copy findITerm ENA] connect $enable
        [$copy findITerm SE] connect $test
        [$copy findITerm GCLK] connect $net
        foreach sink $cluster {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation {*}[top_centre $cluster]
        $copy setPlacementStatus PLACED
        incr copies
    }
    $gate setLocation {*}[top_centre [lindex $clusters 0]]
    puts "clock_gates: $name in [llength $clusters] copies of at most $cluster_limit registers"
}
puts "clock_gates: $copies gate copies"

# ---------------------------------------------------------------------------
# Enable drivers
# ---------------------------------------------------------------------------

# The enable's driver was placed for the single gate. It moves to the
# centre of its gates, so that repair buffers the net from there.
foreach enable $enables {
    set driver ""
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
        incr count
    }
    if {$driver eq "" || $count == 0} continue
    $driver setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
}
global_connect
detailed_placement
