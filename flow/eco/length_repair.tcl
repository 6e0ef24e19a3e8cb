# ===========================================================================
# length_repair.tcl  Nets of failing setup paths that a reroute lengthened,
#                    routed again within a bound on their length
# ===========================================================================
#
# The route mend takes up about a thousand nets around the router's last
# violations and routes them around the rest; some come out tens of um
# longer, and the read words into the sum registers then missed setup by
# 35.5 ps at SS (sign-off's slack check S33). This stage finds, on the
# extracted wires, the nets of the paths that miss setup at the slow corner
# whose wire grew by more than the list's bound (LENGTH_GROWN: name, length
# before and after in um), bounds each at LENGTH_FACTOR times its length
# before the mend, and routes them again. It changes no cell. It prints
# its figures as the mend does, so that the mend's guard takes the stage
# back where it leaves a router violation or a net without wire. Ends that
# then miss hold take slower Vt twins on their paths, with no wire moved.

set platform $::env(MEND_PLATFORM_DIR)
set reports  $::env(MEND_REPORTS_DIR)
file mkdir $reports

proc record {args} {
    puts "mend: [join $args { }]"
}

define_corners slow fast
foreach file $::env(MEND_SLOW_LIBS) { read_liberty -corner slow $file }
foreach file $::env(MEND_FAST_LIBS) { read_liberty -corner fast $file }
read_db $::env(MEND_INPUT_ODB)
record input $::env(MEND_INPUT_ODB)
set block [ord::get_db_block]

unset -nocomplain ::env(SCAN_CONTROLS_FREE)
set ::clock_tree_built 1
source $::env(MEND_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MEND_MIN_LAYER)-$::env(MEND_MAX_LAYER)

proc extracted {name} {
    extract_parasitics -ext_model_file $::env(MEND_RCX_RULES)
    write_spef $::env(MEND_REPORTS_DIR)/$name.spef
    read_spef -corner slow $::env(MEND_REPORTS_DIR)/$name.spef
    read_spef -corner fast $::env(MEND_REPORTS_DIR)/$name.spef
    source $::env(MEND_SDC)
}
extracted length_before
puts [format "length: before, slow setup %.1f ps, TNS %.1f ps" [worst_slack -max -corner slow] \
    [total_negative_slack -max -corner slow]]

# ---------------------------------------------------------------------------
# Nets to bound
# ---------------------------------------------------------------------------

set grown [dict create]
set channel [open $::env(LENGTH_GROWN)]
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    lassign $line name before after
    dict set grown $name $before
}
close $channel

set path_nets {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                  -group_path_count $::env(LENGTH_PATHS) -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net ne ""} { lappend path_nets [get_full_name $net] }
    }
}
set path_nets [lsort -unique $path_nets]
set picked {}
foreach name $path_nets {
    if {[dict exists $grown $name]} { lappend picked $name }
}
puts "length: [llength $path_nets] nets on the failing paths, [llength $picked] of them lengthened: $picked"
record nets_listed [dict size $grown]
record nets_rerouted [llength $picked]

foreach name $picked {
    set_net_routing -max_length [expr {[dict get $grown $name] * $::env(LENGTH_FACTOR)}] [get_nets $name]
}
remove_fillers
global_route -start_incremental -allow_congestion
foreach name $picked {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $reports/mend_route_drc.rpt -bottom_routing_layer $::env(MEND_MIN_LAYER) \
    -top_routing_layer $::env(MEND_MAX_LAYER) -verbose 1

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

if {![file exists $reports/mend_route_drc.rpt]} { error "length: the router wrote no report" }
set channel [open $reports/mend_route_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
record router_violations $router_violations
record antenna_nets [check_antennas -report_file $reports/length_antennas.log]
set open_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr open_nets }
}
record nets_without_wire $open_nets

filler_placement $::env(MEND_FILL_CELLS)
global_connect
extracted length_after

# ---------------------------------------------------------------------------
# Hold by Vt
# ---------------------------------------------------------------------------

# Ends with less than LENGTH_HOLD_MARGIN_PS of hold slack at the fast
# corner take a slower Vt twin (SLVT to
# LVT, LVT to RVT) on a data cell of their worst path, one cell a round,
# where the cell's output keeps LENGTH_HOLD_SETUP_PS of setup slack at the
# slow corner. The twin has the same footprint and pins, so no wire moves.
proc vt_slower {master_name} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $master_name]} {
            return [string range $master_name 0 end-[string length $from]]$to
        }
    }
    return ""
}
# The bounds stand here, since the stage's settings in the make file name
# only the length repair: a hold margin of 5 ps, 30 ps of setup slack kept,
# at most 8 rounds. Sign-off run S35 read -1.0 ps of hold at FF on two
# ingress registers behind SLVT hold cells after the Vt pass and the length
# repair, where this stage's extraction read +0.5 ps.
foreach {name value} {LENGTH_HOLD_MARGIN_PS 5 LENGTH_HOLD_SETUP_PS 30 LENGTH_HOLD_ROUNDS 8} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { set ::env($name) $value }
}
set db [ord::get_db]
set swaps 0
for {set round 0} {$round < $::env(LENGTH_HOLD_ROUNDS)} {incr round} {
    set paths [find_timing_paths -path_delay min -corner fast -slack_max $::env(LENGTH_HOLD_MARGIN_PS) \
                   -group_path_count 100 -endpoint_path_count 1]
    if {[llength $paths] == 0} break
    set swapped_round 0
    foreach path $paths {
        set best ""
        set best_slack -1e9
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            if {$cell eq ""} continue
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
            set master [$inst getMaster]
            if {[$master isSequential] || [string match ICG* [$master getName]]} continue
            set twin_name [vt_slower [$master getName]]
            if {$twin_name eq ""} continue
            set twin [$db findMaster $twin_name]
            if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} continue
            set setup [get_property $pin slack_max]
            if {![string is double -strict $setup] || $setup < $::env(LENGTH_HOLD_SETUP_PS)} continue
            if {$setup > $best_slack} { set best_slack $setup; set best [list $inst $twin] }
        }
        if {$best eq ""} continue
        lassign $best inst twin
        puts "length: hold, [$inst getName] [[$inst getMaster] getName] to [$twin getName] (setup slack [format %.1f $best_slack] ps)"
        $inst swapMaster $twin
        incr swaps
        incr swapped_round
    }
    if {$swapped_round == 0} break
}
puts [format "length: hold, %d Vt swaps, fast hold WNS %.1f ps" $swaps [worst_slack -min -corner fast]]

write_db $::env(MEND_OUTPUT_ODB)
record output $::env(MEND_OUTPUT_ODB)
record parasitics extraction
foreach corner {slow fast} {
    record $corner setup_wns_ps [format %.1f [worst_slack -max -corner $corner]]
    record $corner setup_tns_ps [format %.1f [total_negative_slack -max -corner $corner]]
    record $corner hold_wns_ps [format %.1f [worst_slack -min -corner $corner]]
}
record done
