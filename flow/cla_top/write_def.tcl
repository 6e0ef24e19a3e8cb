# ===========================================================================
# write_def.tcl  DEF copy of a stage database of the top
# ===========================================================================

read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
