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
    } else {
        # Timing reads the extracted wires only from a SPEF
        set spef [file rootname $::env(STAGE_ODB)].spef
        write_spef $spef
        read_spef $spef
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

# ---------------------------------------------------------------------------
# Clock leads
# ---------------------------------------------------------------------------

# The SRAMs and the ingress registers lead the mean register arrival by the
# offsets set in the flow's settings. Slow corner, as built.
puts "== clock lead against the mean register arrival, slow corner"
if {$::env(CLOCK_TREE_BUILT)} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_64x256"} continue
        dict set arrivals [get_full_name $pin] $arrival
    }
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[dict values $arrivals]]] / [dict size $arrivals]}]
    puts [format "register mean %.1f ps over %d clock pins" $mean [dict size $arrivals]]
    set srams [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_64x256" *] -filter "name == clk"] {
        expr {[get_property $pin arrival_max_rise] - $mean}
    }]
    set ingress [lmap {name arrival} $arrivals {
        if {![string match ingress* $name]} continue
        expr {$arrival - $mean}
    }]
    foreach {label leads} [list "SRAM clock pins" $srams "ingress registers" $ingress] {
        if {[llength $leads] == 0} { error "timing_report: no $label found" }
        set sorted [lsort -real $leads]
        puts [format "%-18s %4d  min %+.1f  median %+.1f  max %+.1f ps" $label [llength $sorted] \
            [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
    }
} else {
    puts "ideal clocks before the tree, no lead to measure"
}
