# ===========================================================================
# view.tcl  Timing view, abstract and constraints at one corner
# ===========================================================================

set platform  $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
set corner    $::env(HANDOFF_CORNER)

# One corner per session: with several loaded, the fast view would carry the
# slow clock-to-output and hide hold misses above this level.
foreach vt {LVT SLVT RVT} {
    foreach file [lsort [glob $libraries/asap7sc7p5t_*_${vt}_${corner}_nldm_2201*.lib* \
                             $libraries/asap7sc7p5t_*_${vt}_${corner}_nldm_211120.lib*]] {
        read_liberty $file
    }
}
foreach file $::env(HANDOFF_MACRO_LIBS) {
    read_liberty $file
}

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Constraints, read again once the wires are annotated so that the port
# budgets count from the mean arrival on the extracted tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# Views
if {[info exists ::env(HANDOFF_LIB)]} {
    write_timing_model $::env(HANDOFF_LIB)
}
if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
    write_sdc -digits 4 $::env(HANDOFF_SDC_OUT)
}
