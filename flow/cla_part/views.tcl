# ===========================================================================
# views.tcl  Abstract and timing view of the partition, one corner
# ===========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
set corner $::env(VIEW_CORNER)

# One corner per session: with several loaded, the fast view would carry the
# slow clock-to-output and hide hold misses at the top.
foreach vt {LVT SLVT RVT} {
    foreach file [lsort [glob $libraries/asap7sc7p5t_*_${vt}_${corner}_nldm_2201*.lib* \
                             $libraries/asap7sc7p5t_*_${vt}_${corner}_nldm_211120.lib*]] {
        read_liberty $file
    }
}
read_liberty $libraries/fakeram7_64x256.lib

read_db $::env(STAGE_ODB)
if {$::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
if {$::env(CLOCK_TREE_BUILT)} {
    # The views read the open extractor's parasitics of the same layout
    # (VIEW_SPEF) where given, the extractor that the hand-off uses: on the
    # final partition they put the mean register arrival within 0.1 ps of
    # sign-off's extraction (check run P05), where the layout tool's
    # extraction put it 5.0 ps later (P06). Without them the layout tool
    # extracts; an unclean route, which it refuses, takes global route
    # estimates, which put the mean 10.6 ps later than extraction (P03).
    if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
        puts "views: parasitics read from $::env(VIEW_SPEF)"
        read_spef $::env(VIEW_SPEF)
    } elseif {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
        puts "views: extraction refused ($message), global route estimates used"
        estimate_parasitics -global_routing
    } else {
        # Timing reads the extracted wires only from a SPEF
        set spef [file rootname $::env(VIEW_LIB)].spef
        write_spef $spef
        read_spef $spef
    }
} else {
    estimate_parasitics -placement
}

# Mean register clock arrival, midway between early and late, which the
# port budgets count from and the top balances its tree to. The view's
# max_clock_tree_path is the latest register, 60 ps past the mean in run C06.
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_64x256"} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    if {abs($early) > 1e6 || abs($late) > 1e6} continue
    set total [expr {$total + ($early + $late) / 2}]
    incr count
}
if {$count == 0} { error "views: no register clock arrivals" }
set handle [open [file rootname $::env(VIEW_LIB)].mean w]
puts $handle [format "%.1f" [expr {$total / $count}]]
close $handle
puts [format "views: mean register clock arrival %.1f ps over %d registers" [expr {$total / $count}] $count]

# Views
write_timing_model $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
