# ===========================================================================
# pre_cts.tcl  Clock wires, root gate and SRAM clock pins
# ===========================================================================

# The platform prices clock wires at 51 ohm/um, which led to a tree of
# 490 ps. The trunks are routed on M4 to M6, and M5 has 19.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Root gate
# ---------------------------------------------------------------------------

# Every register lies below the root gate, and its enable comes from a port
# whose budget counts from the mean arrival, so the depth below the gate is
# taken from that path. The placer left the gate at the south pins. It is
# set in the middle of the gap between macro rows 1 and 2, at the centre of
# the sinks, and legalized. The tree builder may move it again.
source $::env(PART_FLOW_DIR)/geometry.tcl
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set geometry [part_read_geometry $::env(RESULTS_DIR)/cla_part_geometry.tcl]
lassign [dict get $geometry regions gap_1] x0 y0 x1 y1
set root_gate [$block findInst u_root_gate.u_icg]
$root_gate setLocation [expr {round(($x0 + $x1) / 2 * $dbu)}] [expr {round($y0 * $dbu)}]
$root_gate setPlacementStatus PLACED
detailed_placement

source $::env(PART_FLOW_DIR)/clock_gates.tcl

# ---------------------------------------------------------------------------
# Clock leads
# ---------------------------------------------------------------------------

# The SRAMs stay on the tree, which builds their lead on the registers from
# a pin latency (partition budgets, section 5). Hung by hand from a level
# of the finished tree, they arrived up to 56 ps after the mean (run C06),
# and a branch off an upper level delayed every register below it (C09).
set_clock_latency $::env(PART_SRAM_CLOCK_OFFSET) [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_64x256" *] -filter "name == clk"]

# The ingress registers lead the mean too, by less than the 30 ps that the
# plan allows, since their hold against the link's minimum budget took more
# buffers than any other class (3,633 in run C11b). A lead of 20 ps was
# built as 25 to 33 ps (C16).
set_clock_latency $::env(PART_INGRESS_CLOCK_OFFSET) [get_pins -of_objects [get_cells ingress*] -filter "name == CLK"]
