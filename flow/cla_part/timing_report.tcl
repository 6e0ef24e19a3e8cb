# ===========================================================================
# timing_report.tcl  Functional timing of a stage at both corners
# ===========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT SLVT RVT} {
        foreach file [lsort [glob $libraries/asap7sc7p5t_*_${vt}_${tag}_nldm_2201*.lib* \
                                 $libraries/asap7sc7p5t_*_${vt}_${tag}_nldm_211120.lib*]] {
            read_liberty -corner $corner $file
        }
    }
    read_liberty -corner $corner $libraries/fakeram7_64x256.lib
}

read_db $::env(STAGE_ODB)

# Scan controls are held as in sign-off, unlike in the flow
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
if {$::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(PART_SDC)
source $platform/setRC.tcl

# STAGE_ROUTED is 1 after global routing and 2 after detailed routing
set routed [expr {[info exists ::env(STAGE_ROUTED)] ? $::env(STAGE_ROUTED) : 0}]
if {$routed == 2} {
    # An unclean route is refused by extraction, and takes estimates
    if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
        puts "== extraction refused ($message), global route estimates used"
        estimate_parasitics -global_routing
    }
} elseif {$routed == 1} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

puts "== summary"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

puts "== setup paths, slow corner"
report_checks -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 \
    -digits 1 -format end
report_checks -path_delay max -corner slow -group_path_count 2 -fields {slew capacitance fanout input_pin} -digits 1

puts "== hold paths, fast corner"
report_checks -path_delay min -corner fast -group_path_count 12 -endpoint_path_count 1 -digits 1 -format end

# The layout tool's own breakdown of the failing paths, where it has one
if {[file exists $::env(TOOL_TIMING_HOOK)]} {
    source $::env(TOOL_TIMING_HOOK)
}
