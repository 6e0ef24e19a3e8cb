# ===========================================================================
# post_detail_route.tcl  Clock root trim on the routed extraction
# ===========================================================================

source $::env(DESIGN_DIR)/clock_balance.tcl

set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/5_2_balance.spef

# Nets without wire, for the stage gate
set open_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
}
set report [open $::env(REPORTS_DIR)/5_route_open.txt w]
puts $report "routed [design_is_routed]"
puts $report "nets_without_wire [llength $open_nets]"
foreach name [lrange $open_nets 0 49] { puts $report "  $name" }
close $report

# The tree step balanced its roots on placement estimates. Here the routed
# wires are extracted and each root is trimmed by whole delay cells, first
# the register tree against the partition branch, then aclk against clk at
# the crossing registers. Cells are added beside the clock ports, or taken
# off the chains that the tree step built there.
proc extract_routes {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    set ::clock_tree_built 1
    source $::env(TOP_SDC_FILE)
}

proc chain_cells {pattern} {
    lsort [lmap cell [get_cells -quiet $pattern] { get_full_name $cell }]
}

# Delay of one cell of the chains, at slow
proc chain_step {} {
    foreach pattern {clk_tree_delay* aclk_delay* clk_delay*} {
        set cells [chain_cells $pattern]
        if {[llength $cells]} {
            set cell [lindex $cells 0]
            return [expr {[slow_arrival $cell/Y] - [slow_arrival $cell/A]}]
        }
    }
    error "post_detail_route: no delay chain at the clock roots"
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
    }
    lsort $pins
}

# remove_buffers leaves buffers on clock nets in place, so a delay cell of a
# chain is taken out by hand: its loads move to its input net.
proc remove_chain_cell {pattern} {
    set cells [chain_cells $pattern]
    if {[llength $cells] == 0} { return 0 }
    set block [ord::get_db_block]
    set inst [$block findInst [lindex $cells end]]
    if {$inst eq "NULL"} { return 0 }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} continue
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $held
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return 1
}

set insertion [view_insertion $::env(TOP_PART_LIB_SLOW)]
set delay_cell [get_lib_cells $::env(TOP_DELAY_BUFFER)]
set register_root [get_cells -quiet clk_root*]
set branch_root [lindex [chain_cells part_clock_root*] 0]
if {$register_root eq "" || $branch_root eq ""} {
    error "post_detail_route: the clk tree has no root buffer of its own or no partition branch"
}

set rounds [expr {[info exists ::env(TOP_TRIM_ROUNDS)] ? $::env(TOP_TRIM_ROUNDS) : 3}]
set crossing {}
set balanced 0
for {set round 0} {$round < $rounds} {incr round} {
    extract_routes $spef
    if {$crossing eq ""} { set crossing [crossing_registers] }
    set lead [expr {[mean_clock_arrival clk slow] - [partition_arrival]}]
    set gap [expr {[crossing_arrival [dict get $crossing clk]] - [crossing_arrival [dict get $crossing aclk]]}]
    set step [chain_step]
    puts [format "post_detail_route: round %d, registers trail the partition pins by %.1f ps (views %.1f),\
        clk crossing registers trail aclk's by %.1f ps, %.1f ps a delay cell" $round $lead $insertion $gap $step]

    # The register tree ends at most one delay cell ahead of the views'
    # insertion and never behind it. Each ps by which it trails costs the
    # link about 1.05 ps of setup at SS and gives it about 0.6 ps of hold at
    # FF, and the link missed setup by far more than its hold margin
    # (run T11). Sign-off's extraction read the registers 12 ps further
    # behind than this one in T11a.
    if {$lead > $insertion} {
        set registers [expr {-int(ceil(($lead - $insertion) / $step))}]
    } else {
        set registers [expr {int(floor(($insertion - $lead) / $step))}]
    }
    set gap [expr {$gap + $registers * $step}]
    set clocks 0
    if {abs($gap) > $::env(TOP_ACLK_BALANCE_PS)} {
        set clocks [expr {round($gap / $step)}]
    }
    if {$registers == 0 && $clocks == 0} {
        set balanced 1
        break
    }
    if {$round == $rounds - 1} break
    puts "post_detail_route: register tree by $registers delay cells, aclk against clk by $clocks"

    set old_pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set old_pins [$net getName] [net_pins $net]
    }
    set old_cells [dict create]
    foreach inst [$block getInsts] {
        dict set old_cells [$inst getName] 1
    }
    global_route -start_incremental

    set new_cells {}
    for {set count 0} {$count < abs($registers)} {incr count} {
        if {$registers > 0 && [remove_chain_cell part_clock_delay*]} continue
        if {$registers < 0 && [remove_chain_cell clk_tree_delay*]} continue
        set load [expr {$registers > 0 ? "[get_full_name $register_root]/A" : "$branch_root/A"}]
        set name [expr {$registers > 0 ? "clk_tree_delay" : "part_clock_delay"}]
        lappend new_cells [insert_buffer -buffer_cell $delay_cell -load_pins [list $load] \
            -buffer_name $name -net_name $name]
    }
    for {set count 0} {$count < abs($clocks)} {incr count} {
        if {$clocks > 0 && [remove_chain_cell clk_delay*]} continue
        if {$clocks < 0 && [remove_chain_cell aclk_delay*]} continue
        lappend new_cells [port_delay [expr {$clocks > 0 ? "aclk" : "clk"}]]
    }

    # Only the new cells move in legalisation
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $old_cells [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach cell $new_cells {
        set_dont_touch $cell
    }

    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq [net_pins $net]} continue
        incr rerouted
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "post_detail_route: [llength $new_cells] cells added, $rerouted nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

if {!$balanced} {
    error "post_detail_route: the clock roots are out of balance after $rounds rounds"
}
puts "post_detail_route: clock roots balanced on the routed extraction"
