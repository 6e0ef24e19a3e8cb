# ===========================================================================
# sta_names.tcl  OpenSTA fanout commands under laypnr's names
# ===========================================================================

# laypnr has get_fanout and get_fanin, with OpenSTA's options, in place of
# all_fanout and all_fanin.
if {[info commands all_fanout] eq "" && [info commands get_fanout] ne ""} {
    interp alias {} all_fanout {} get_fanout
}
if {[info commands all_fanin] eq "" && [info commands get_fanin] ne ""} {
    interp alias {} all_fanin {} get_fanin
}
