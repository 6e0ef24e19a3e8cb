# ===========================================================================
# route_mend.tcl  Route mend of a routed database: the nets at the router's
#                 last violations are routed again
# ===========================================================================
#
# The partition's route ends with a few dozen violations where its wires
# crowd (M6 shorts over the pin edges of the middle macros). The router,
# started again on the whole database, keeps most of them; taking up only
# the nets named in the violations keeps most as well, since the wires
# around them hold their places. This stage takes up every net with wire
# within MEND_RADIUS_UM of a violation (the list of MEND_NETS), routes
# those nets globally and in detail around the rest, and changes no cell.

set platform $::env(MEND_PLATFORM_DIR)
set reports  $::env(MEND_REPORTS_DIR)
file mkdir $reports

proc record {args} {
    puts "mend: [join $args { }]"
}

foreach name {MEND_SLOW_LIBS MEND_FAST_LIBS MEND_FILL_CELLS} {
    if {[llength $::env($name)] == 0} { error "mend: $name is empty" }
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

# ---------------------------------------------------------------------------
# Nets to route again
# ---------------------------------------------------------------------------

set channel [open $::env(MEND_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
if {[llength $names] == 0} { error "mend: no net to route again" }

set nets {}
set missing 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "mend: no net $name in the database"
        incr missing
        continue
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
}
if {$missing} { error "mend: $missing nets of the list are not in the database" }
record nets_listed [llength $names]
record nets_rerouted [llength $nets]

# Cells stay where they are; only the fillers leave for the route
set cells_before [llength [$block getInsts]]
remove_fillers
global_route -start_incremental -allow_congestion
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $reports/mend_route_drc.rpt -bottom_routing_layer $::env(MEND_MIN_LAYER) \
    -top_routing_layer $::env(MEND_MAX_LAYER) -verbose 1

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

if {![file exists $reports/mend_route_drc.rpt]} { error "mend: the router wrote no report" }
set channel [open $reports/mend_route_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
record router_violations $router_violations
record antenna_nets [check_antennas -report_file $reports/mend_antennas.log]

set open_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr open_nets }
}
record nets_without_wire $open_nets
set channel [open $reports/5_route_open.txt w]
puts $channel "routed [expr {$router_violations == 0 && $open_nets == 0}]"
puts $channel "nets_without_wire $open_nets"
close $channel

filler_placement $::env(MEND_FILL_CELLS)
global_connect
write_db $::env(MEND_OUTPUT_ODB)
record output $::env(MEND_OUTPUT_ODB)

# Timing after the stage, on extracted wires where extraction takes the
# route, else on global route estimates
if {[catch {extract_parasitics -ext_model_file $::env(MEND_RCX_RULES)} message]} {
    puts "Extraction refused the route ($message), so global route estimates are used instead."
    estimate_parasitics -global_routing
    record parasitics global_route
} else {
    write_spef $reports/mend_after.spef
    read_spef -corner slow $reports/mend_after.spef
    read_spef -corner fast $reports/mend_after.spef
    record parasitics extraction
}
source $::env(MEND_SDC)
foreach corner {slow fast} {
    record $corner setup_wns_ps [format %.1f [worst_slack -max -corner $corner]]
    record $corner setup_tns_ps [format %.1f [total_negative_slack -max -corner $corner]]
    record $corner hold_wns_ps [format %.1f [worst_slack -min -corner $corner]]
}
record done
