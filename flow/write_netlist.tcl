# ===========================================================================
# write_netlist.tcl  Netlist of a layout database
# ===========================================================================

read_db $::env(STAGE_ODB)
write_verilog $::env(STAGE_NETLIST)
