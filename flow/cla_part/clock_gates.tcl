# ===========================================================================
# clock_gates.tcl  Clock gates copied down to the leaves
# ===========================================================================

# Each gate below the root gate drove 256 to 512 registers, so the tree
# builder set it near the root, 135 to 370 ps ahead of the mean register
# arrival, and every enable lost that time (lnk_beat into the align gates at
# -232 ps in run C10). Its registers are split here into clusters of at most
# PART_GATE_CLUSTER by halving the longer side of their box, and each cluster
# gets its own copy of the gate at its centre, fed by the same clock, enable
# and test enable. The tree then sets the copies one or two levels above the
# registers.

set block [ord::get_db_block]
set cluster_limit $::env(PART_GATE_CLUSTER)

proc part_split {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    concat [part_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [part_split [lrange $sorted $half end] $limit]
}

set copies 0
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ne "u_root_gate.u_icg"} {
        lappend gates $inst
    }
}

foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    set clusters [part_split $sinks $cluster_limit]
    if {[llength $clusters] < 2} continue

    set clock  [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test   [[$gate findITerm SE] getNet]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
        incr index
        set name "[$gate getName]_copy$index"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        set net  [odb::dbNet_create $block "[$gated getName]_copy$index"]
        $net setSigType CLOCK
        [$copy findITerm CLK] connect $clock
        [$copy findITerm ENA] connect $enable
        [$copy findITerm SE] connect $test
        [$copy findITerm GCLK] connect $net
        set x_sum 0
        set y_sum 0
        foreach sink $cluster {
            lassign $sink iterm x y
            $iterm disconnect
            $iterm connect $net
            incr x_sum $x
            incr y_sum $y
        }
        $copy setLocation [expr {$x_sum / [llength $cluster]}] [expr {$y_sum / [llength $cluster]}]
        $copy setPlacementStatus PLACED
        incr copies
    }

    # The original keeps the first cluster and moves to its centre
    set x_sum 0
    set y_sum 0
    foreach sink [lindex $clusters 0] {
        lassign $sink iterm x y
        incr x_sum $x
        incr y_sum $y
    }
    set first [llength [lindex $clusters 0]]
    $gate setLocation [expr {$x_sum / $first}] [expr {$y_sum / $first}]
}

# The enable logic was placed for the single gate, and the copies now stand
# at their clusters (lnk_beat reached the align gates' copies through 13
# buffers, run C16). Each enable net's driver and the single-fanout logic
# behind it, two levels deep, move to the centre of what they connect.
proc part_centre_of {inst} {
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            lassign [$cell getLocation] x y
            incr x_sum $x
            incr y_sum $y
            incr count
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            incr x_sum [$box xMin]
            incr y_sum [$box yMin]
            incr count
        }
    }
    if {$count == 0} { return {} }
    list [expr {$x_sum / $count}] [expr {$y_sum / $count}]
}

proc part_is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![regexp {^(SDF|DFF|ICG|TAP)} [$master getName]]}
}

set moved 0
set enables {}
foreach gate $gates {
    set net [[$gate findITerm ENA] getNet]
    if {$net ni $enables} { lappend enables $net }
}
foreach net $enables {
    set cone {}
    set frontier [list $net]
    for {set level 0} {$level < 3} {incr level} {
        set next {}
        foreach wire $frontier {
            foreach iterm [$wire getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {![part_is_logic $driver] || $driver in $cone} continue
                if {$level > 0 && [llength [$wire getITerms]] > 2} continue
                lappend cone $driver
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                }
            }
        }
        set frontier $next
    }
    foreach driver $cone {
        set centre [part_centre_of $driver]
        if {$centre eq {}} continue
        $driver setLocation {*}$centre
        $driver setPlacementStatus PLACED
        incr moved
    }
}

global_connect
detailed_placement
puts "clock_gates: $moved cells of the enable logic moved to what they connect"
puts "clock_gates: $copies copies of [llength $gates] clock gates, at most $cluster_limit registers each"
