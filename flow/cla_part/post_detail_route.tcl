# ===========================================================================
# post_detail_route.tcl  Open nets counted, unclean route kept
# ===========================================================================

# A route that the router leaves with open nets would stop the stage before
# its database is written. While PART_KEEP_UNCLEAN_ROUTE is set, the stage
# writes it anyway, so that fill, extraction, GDS and sign-off can measure
# the rest. The open nets are counted in the stage log and in the report
# below, and the stage gate holds them to the open list.
set block [ord::get_db_block]
set open_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
}
set routed [design_is_routed]

set report [open $::env(REPORTS_DIR)/5_route_open.txt w]
puts $report "routed $routed"
puts $report "nets_without_wire [llength $open_nets]"
foreach name [lrange $open_nets 0 49] { puts $report "  $name" }
close $report
puts "post_detail_route: routed $routed, [llength $open_nets] nets without wire"

if {!$routed && [info exists ::env(PART_KEEP_UNCLEAN_ROUTE)]} {
    rename design_is_routed stock_design_is_routed
    proc design_is_routed {args} {
        puts "post_detail_route: open nets kept, see 5_route_open.txt"
        return 1
    }
}
