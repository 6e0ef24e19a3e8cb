# ===========================================================================
# estimate_spef.tcl  Estimated parasitics of a stage as SPEF
# ===========================================================================

# Liberty sets the units of the file, so it is read although the estimate
# itself goes by the layers' RC alone.
foreach file $::env(STAGE_LIBERTY) {
    read_liberty $file
}
read_db $::env(STAGE_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Global routes where the stage has them, else the placement
if {$::env(STAGE_ROUTED)} {
    estimate_parasitics -global_routing -spef_file $::env(STAGE_SPEF)
} else {
    estimate_parasitics -placement -spef_file $::env(STAGE_SPEF)
}
