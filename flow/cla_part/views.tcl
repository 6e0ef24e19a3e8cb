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
    # An unclean route is refused by extraction, and takes estimates
    if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
        puts "views: extraction refused ($message), global route estimates used"
        estimate_parasitics -global_routing
    }
} else {
    estimate_parasitics -placement
}

# Views
write_timing_model $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
