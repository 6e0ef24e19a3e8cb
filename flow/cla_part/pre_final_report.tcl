# ===========================================================================
# pre_final_report.tcl  Estimated wires for an unclean route
# ===========================================================================

# Extraction refuses a route with shorts, which would stop the
# final report before the GDS. An unclean route kept by the route stage is
# therefore reported on global route estimates, and the final SPEF is left
# out, so that nothing downstream mistakes them for extracted wires.
set open_report $::env(REPORTS_DIR)/5_route_open.txt
set drc_report  $::env(REPORTS_DIR)/5_route_drc.rpt
if {[info exists ::env(PART_KEEP_UNCLEAN_ROUTE)]} {
    set routed 1
    if {[file exists $open_report]} {
        set channel [open $open_report]
        set routed [lindex [gets $channel] 1]
        close $channel
    }
    set violations 0
    if {[file exists $drc_report] && [file size $drc_report] > 0} {
        set channel [open $drc_report]
        set violations [regexp -all -line {^violation type:} [read $channel]]
        close $channel
    }
    if {!$routed || $violations > 0} {
        puts "pre_final_report: unclean route ($violations router violations), reported on global route estimates"
        set ::env(RCX_RULES) ""
        file delete -force $::env(RESULTS_DIR)/6_final.spef
    }
}
