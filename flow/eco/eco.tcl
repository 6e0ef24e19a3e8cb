# ===========================================================================
# eco.tcl  Timing and limit repair on a routed database
# ===========================================================================

set platform $::env(ECO_PLATFORM_DIR)
set reports  $::env(ECO_REPORTS_DIR)
file mkdir $reports

proc record {args} {
    puts "eco: [join $args { }]"
}

# ---------------------------------------------------------------------------
# Libraries and database
# ---------------------------------------------------------------------------

foreach name {ECO_SLOW_LIBS ECO_FAST_LIBS ECO_FILL_CELLS} {
    if {[llength $::env($name)] == 0} { error "eco: $name is empty" }
}

define_corners slow fast
foreach file $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $file
}
foreach file $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $file
}

read_db $::env(ECO_INPUT_ODB)
record input $::env(ECO_INPUT_ODB)

set block [ord::get_db_block]

# Repair runs in the functional mode, with the scan controls held as in
# sign-off rather than free as in the flow
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
set ::clock_tree_built 1
source $::env(ECO_SDC)
source $platform/setRC.tcl

set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
set_dont_use [get_lib_cells $::env(ECO_DONT_USE)]

# ---------------------------------------------------------------------------
# Parasitics and figures
# ---------------------------------------------------------------------------

# One rule set serves both corners. Each corner reads the SPEF on its own,
# since a single read leaves the fast corner's hold a few ps off.
# Where extraction refuses a route's shorts, the open extractor's parasitics
# of the round's input (ECO_SPEF) stand in for the figures before the round
# and for its repairs, never for the figures after it, which they no longer
# describe.
set ::eco_parasitics extraction
proc extract_wires {spef {input_spef 1}} {
    if {[catch {extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)} message]} {
        if {$input_spef && [info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
            puts "Extraction refused the route ($message), so the input's parasitics are read from $::env(ECO_SPEF)."
            read_spef -corner slow $::env(ECO_SPEF)
            read_spef -corner fast $::env(ECO_SPEF)
            set ::eco_parasitics open_extraction
            return 1
        }
        puts "Extraction refused the route ($message), so global route estimates are used instead."
        return 0
    }
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    return 1
}

proc violations {type} {
    with_output_to_variable text [list report_check_types -$type -violators]
    regexp -all -line {\(VIOLATED\)} $text
}

proc failing_endpoints {side corner} {
    set paths [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
    set ends {}
    foreach path $paths {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    llength [lsort -unique $ends]
}

proc logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
        lappend cells $inst
    }
    return $cells
}

proc report_state {phase parasitics} {
    record $phase parasitics $parasitics
    foreach corner {slow fast} {
        foreach {side label} {max setup min hold} {
            record $phase $corner ${label}_wns_ps [format %.1f [worst_slack -$side -corner $corner]]
            record $phase $corner ${label}_tns_ps [format %.1f [total_negative_slack -$side -corner $corner]]
            record $phase $corner ${label}_endpoints [failing_endpoints $side $corner]
        }
    }
    record $phase limits slew [violations max_slew]
    record $phase limits capacitance [violations max_capacitance]
    record $phase limits fanout [violations max_fanout]

    set cells [logic_cells]
    set slvt 0
    foreach inst $cells {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
    }
    record $phase cells [llength $cells]
    record $phase slvt_share_pct [format %.1f [expr {100.0 * $slvt / max(1, [llength $cells])}]]
}

# ---------------------------------------------------------------------------
# Violations before
# ---------------------------------------------------------------------------

set extracted [extract_wires $reports/eco_before.spef]
if {$extracted} {
    # Port budgets follow the clock arrivals, so they are read again
    source $::env(ECO_SDC)
    report_state before $::eco_parasitics
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Repair works on the extracted wires where extraction took the route, and
# on global route estimates where it refused
remove_fillers
global_route -start_incremental
if {!$extracted} {
    estimate_parasitics -global_routing
    source $::env(ECO_SDC)
    report_state before global_route
}

# Placement and connections of every cell, to find what the repair changed
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName]]
    }
    lsort $pins
}

set old_masters [dict create]
foreach inst [$block getInsts] {
    dict set old_masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set old_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set old_pins [$net getName] [net_pins $net]
}

# A limit miss on a net that a hardened block drives follows the block's own
# output stage, which buffers at this level do not mend. Where every miss is
# of that kind, the buffers would only lengthen paths, so the step is left
# out.
proc repairable_limit_pins {} {
    set pins {}
    foreach type {max_slew max_capacitance max_fanout} {
        with_output_to_variable text [list report_check_types -$type -violators]
        foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
            if {$driver ne "" && [[[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]] getMaster] isBlock]} continue
            lappend pins $name
        }
    }
    lsort -unique $pins
}

set repairable [repairable_limit_pins]
record round limit_pins_repairable [llength $repairable]
if {"design" ni $::env(ECO_REPAIRS)} {
    puts "repair_design is left out: the round does not ask for it."
} elseif {[llength $repairable]} {
    repair_design -verbose
} else {
    puts "repair_design is left out: every limit miss is on a net that a hardened block drives."
}

# Delay cells of LVT and RVT may serve hold. SLVT ones stay barred, since
# the SLVT share of the level is bounded.
set margin_hold  $::env(ECO_HOLD_MARGIN)
# A round on a crowded route may repair only the ends that miss hold
if {[info exists ::env(ECO_HOLD_MARGIN_ROUND)] && $::env(ECO_HOLD_MARGIN_ROUND) ne ""} {
    set margin_hold $::env(ECO_HOLD_MARGIN_ROUND)
}
set margin_setup $::env(ECO_SETUP_MARGIN)
set hold_asked [expr {"hold" in $::env(ECO_REPAIRS)}]
record round hold_repair [expr {$hold_asked && [worst_slack -min] < 0}]
if {$hold_asked && [worst_slack -min] < 0} {
    set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin_hold -setup_margin $margin_setup -verbose
    set_dont_use $delay_cells
}
# A round may leave setup repair out: on the partition it resized 7,776
# cells and rerouted 18,222 nets, and the reroute stopped at 3,401
# violations (run E02)
set setup_asked [expr {"setup" in $::env(ECO_REPAIRS)}]
record round setup_repair [expr {$setup_asked && [worst_slack -max] < 0}]
if {$setup_asked && [worst_slack -max] < 0} {
    set setup_args [expr {[info exists ::env(ECO_SETUP_ARGS)] ? $::env(ECO_SETUP_ARGS) : ""}]
    repair_timing -setup -setup_margin $margin_setup -repair_tns 100 -verbose {*}$setup_args
}

# ---------------------------------------------------------------------------
# Legalisation of new and resized cells
# ---------------------------------------------------------------------------

set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_masters $name]} {
        incr added
        continue
    }
    if {[lindex [dict get $old_masters $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set removed 0
foreach name [dict keys $old_masters] {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_masters $name]} continue
    if {[lindex [dict get $old_masters $name] 1] ne [$inst getLocation]} { incr moved }
}
record round cells_added $added
record round cells_resized $resized
record round cells_removed $removed
record round cells_moved $moved

# ---------------------------------------------------------------------------
# Rerouting
# ---------------------------------------------------------------------------

set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq [net_pins $net]} continue
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
record round nets_rerouted [llength $rerouted]
set channel [open $reports/eco_rerouted_nets.txt w]
puts $channel [join $rerouted \n]
close $channel

# An unclean route is worked on again in full by the router, so its passes
# can be bounded (ECO_DROUTE_ARGS = -droute_end_iter N)
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $::env(ECO_MIN_LAYER) \
    -top_routing_layer $::env(ECO_MAX_LAYER) -verbose 1 {*}[expr {[info exists ::env(ECO_DROUTE_ARGS)] ? $::env(ECO_DROUTE_ARGS) : ""}]

# Each violation of the router's report opens with its type line
set router_violations 0
if {[file exists $reports/eco_route_drc.rpt]} {
    set channel [open $reports/eco_route_drc.rpt]
    set router_violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
record round router_violations $router_violations
record round antenna_nets [check_antennas -report_file $reports/eco_antennas.log]

# Open nets, as the partition's route stage lists them for its final report
set open_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr open_nets }
}
set routed [expr {$router_violations == 0 && $open_nets == 0}]
set channel [open $reports/5_route_open.txt w]
puts $channel "routed $routed"
puts $channel "nets_without_wire $open_nets"
close $channel
record round nets_without_wire $open_nets

filler_placement $::env(ECO_FILL_CELLS)
global_connect

# The database is written ahead of the last reports, so that a failing
# report leaves the repaired layout for inspection
write_db $::env(ECO_OUTPUT_ODB)
record output $::env(ECO_OUTPUT_ODB)

# ---------------------------------------------------------------------------
# Violations after
# ---------------------------------------------------------------------------

if {[extract_wires $reports/eco_after.spef 0]} {
    source $::env(ECO_SDC)
    report_state after extraction
} else {
    estimate_parasitics -global_routing
    source $::env(ECO_SDC)
    report_state after global_route
}
record done
