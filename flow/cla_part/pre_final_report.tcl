# ===========================================================================
# pre_final_report.tcl  Estimated wires for an unclean route
# ===========================================================================

# Extraction refuses a route with shorts (RCX-0577), which would stop the
# final report before the GDS. An unclean route kept by the route stage is
# therefore reported on global route estimates, and the final SPEF is left
# out, so that nothing downstream mistakes them for extracted wires.
set open_report $::env(REPORTS_DIR)/5_route_open.txt
if {[info exists ::env(PART_KEEP_UNCLEAN_ROUTE)] && [file exists $open_report]} {
    set channel [open $open_report]
    set routed [lindex [gets $channel] 1]
    close $channel
    if {!$routed} {
        puts "pre_final_report: unclean route, reported on global route estimates"
        set ::env(RCX_RULES) ""
        file delete -force $::env(RESULTS_DIR)/6_final.spef
    }
}
