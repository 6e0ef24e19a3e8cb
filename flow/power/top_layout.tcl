# ===========================================================================
# top_layout.tcl  Netlist and extracted wires of a final top
# ===========================================================================

proc fail {message} {
    puts "ERROR $message"
    exit 1
}

proc input_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    return $path
}

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

foreach lef $::env(LAYOUT_LEFS) {
    read_lef [input_file $lef]
}
read_def [input_file $::env(LAYOUT_DEF)]

set block [ord::get_db_block]
if {[$block getName] ne $::env(LAYOUT_TOP)} {
    fail "the layout is of [$block getName], not $::env(LAYOUT_TOP)"
}

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

write_verilog $::env(LAYOUT_NETLIST)

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

# A refused extraction stops the run. Estimated wires would not be the
# extracted figures that the check reports.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[catch {extract_parasitics -ext_model_file $::env(LAYOUT_RULES)} message]} {
    fail "extraction of $::env(LAYOUT_DEF) refused: $message"
}
write_spef $::env(LAYOUT_SPEF)
if {![file exists $::env(LAYOUT_SPEF)] || [file size $::env(LAYOUT_SPEF)] == 0} {
    fail "no SPEF written to $::env(LAYOUT_SPEF)"
}
puts "LAYOUT $::env(LAYOUT_TOP) [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
puts "LAYOUT COMPLETE"
