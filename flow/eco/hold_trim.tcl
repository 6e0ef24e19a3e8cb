# ===========================================================================
# hold_trim.tcl  Hold buffers taken off setup misses of the top
# ===========================================================================

# Hold repair and the port hold step pad paths at FF that also bound setup
# at SS. On the top of T20a sign-off read 25 to 45 ps of hold to spare at FF
# on the drn_ready paths that missed setup by up to 77 ps through their port
# hold buffers, and two hold buffers gave the worst drn_data path 79 ps at
# SS. A hold buffer on a path that misses setup at slow comes out where the
# worst hold slack through its output, less its own delay at slow, still
# leaves TRIM_HOLD_MARGIN_PS. Its delay at slow is more than it gives hold
# at either corner, so the bound holds at both. A setup repair, and a hold
# repair where hold then misses, follow. The stage times on the open
# extractor's parasitics of its input (TRIM_SPEF), which sign-off's
# extraction matches: the layout tool's own read drn_ready into a far output
# register of T25a 7.9 ps better than sign-off (-13.1 against -21.0 ps), so
# the ECO rounds before it, which repair on that extraction, left it. The
# changed nets are routed again, and the stage is judged on the layout
# tool's extraction before and after.

set platform $::env(TRIM_PLATFORM_DIR)
set reports  $::env(TRIM_REPORTS_DIR)
file mkdir $reports

proc record {args} {
    puts "trim: [join $args { }]"
}

define_corners slow fast
foreach file $::env(TRIM_SLOW_LIBS) { read_liberty -corner slow $file }
foreach file $::env(TRIM_FAST_LIBS) { read_liberty -corner fast $file }
read_db $::env(TRIM_INPUT_ODB)
record input $::env(TRIM_INPUT_ODB)
set block [ord::get_db_block]

unset -nocomplain ::env(SCAN_CONTROLS_FREE)
set ::clock_tree_built 1
source $::env(TRIM_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(TRIM_MIN_LAYER)-$::env(TRIM_MAX_LAYER)
set_dont_use [get_lib_cells $::env(TRIM_DONT_USE)]

proc extracted {name} {
    extract_parasitics -ext_model_file $::env(TRIM_RCX_RULES)
    write_spef $::env(TRIM_REPORTS_DIR)/$name.spef
    read_spef -corner slow $::env(TRIM_REPORTS_DIR)/$name.spef
    read_spef -corner fast $::env(TRIM_REPORTS_DIR)/$name.spef
    source $::env(TRIM_SDC)
}

proc figures {phase} {
    set values [dict create]
    foreach corner {slow fast} {
        foreach {key side command} {setup_wns_ps max worst_slack setup_tns_ps max total_negative_slack
                                    hold_wns_ps min worst_slack} {
            set value [format %.1f [$command -$side -corner $corner]]
            record $phase $corner $key $value
            dict set values $corner $key $value
        }
    }
    return $values
}

extracted trim_before
set before [figures before]

read_spef -corner slow $::env(TRIM_SPEF)
read_spef -corner fast $::env(TRIM_SPEF)
source $::env(TRIM_SDC)
figures open_before

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    lsort $pins
}
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [[$inst getMaster] getName]
}
set old_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set old_pins [$net getName] [net_pins $net]
}

# ---------------------------------------------------------------------------
# Hold buffers on setup misses
# ---------------------------------------------------------------------------

remove_fillers
global_route -start_incremental -allow_congestion

set margin $::env(TRIM_HOLD_MARGIN_PS)
set removed 0
for {set round 0} {$round < $::env(TRIM_ROUNDS)} {incr round} {
    # One buffer a round, on the worst path that has one to spare, since
    # the paths found before a removal may run through the removed cell
    set found ""
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set input_arrival ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] eq "input"} {
                set input_arrival $arrival
                continue
            }
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq "" || $input_arrival eq ""} continue
            set name [get_full_name $cell]
            if {![regexp {^(port_)?hold\d+$} $name]} continue
            if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} continue
            set hold [get_property $pin slack_min]
            if {![string is double -strict $hold]} continue
            set delay [expr {$arrival - $input_arrival}]
            if {$hold - $delay < $margin} continue
            set output_net [[[$block findInst $name] findITerm Y] getNet]
            if {[llength [$output_net getBTerms]] > 0} continue
            set found [list $name $delay $hold]
            break
        }
        if {$found ne ""} break
    }
    if {$found eq ""} break

    lassign $found name delay hold
    unset_dont_touch [get_cells $name]
    remove_buffers $name
    puts [format "trim: %s out, %.1f ps at slow, hold slack through it %.1f ps" $name $delay $hold]
    incr removed
}
record buffers_removed $removed

# ---------------------------------------------------------------------------
# Setup and hold repair
# ---------------------------------------------------------------------------

if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0 -hold_margin $margin -repair_tns 100 -skip_last_gasp -verbose
}
if {[worst_slack -min] < 0} {
    set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
    set_dont_use $delay_cells
}
figures open_after

# Only new and resized cells move in legalisation
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_cells $name]} { incr added; continue }
    if {[dict get $old_cells $name] ne [[$inst getMaster] getName]} { incr resized; continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
record cells_added $added
record cells_resized $resized

set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
record nets_rerouted $rerouted

global_route -end_incremental
detailed_route -output_drc $reports/trim_route_drc.rpt -bottom_routing_layer $::env(TRIM_MIN_LAYER) \
    -top_routing_layer $::env(TRIM_MAX_LAYER) -verbose 1

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

if {![file exists $reports/trim_route_drc.rpt]} { error "trim: the router wrote no report" }
set channel [open $reports/trim_route_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
record router_violations $router_violations
record antenna_nets [check_antennas -report_file $reports/trim_antennas.log]
set open_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr open_nets }
}
record nets_without_wire $open_nets

filler_placement $::env(TRIM_FILL_CELLS)
global_connect
extracted trim_after
set after [figures after]

# The stage is taken back where its router leaves a violation or a net
# without wire, where setup at slow ends worse, or where hold at either
# corner ends below zero and below where it began
set worse {}
if {$router_violations > 0 || $open_nets > 0} { lappend worse route }
if {[dict get $after slow setup_wns_ps] < [dict get $before slow setup_wns_ps]} { lappend worse setup_wns }
if {[dict get $after slow setup_tns_ps] < [dict get $before slow setup_tns_ps]} { lappend worse setup_tns }
foreach corner {slow fast} {
    set hold [dict get $after $corner hold_wns_ps]
    if {$hold < 0 && $hold < [dict get $before $corner hold_wns_ps]} { lappend worse ${corner}_hold }
}
if {[llength $worse]} {
    record taken_back [join $worse ,]
} else {
    write_db $::env(TRIM_OUTPUT_ODB)
    record output $::env(TRIM_OUTPUT_ODB)
}
record done
