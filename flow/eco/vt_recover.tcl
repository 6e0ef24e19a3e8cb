# ===========================================================================
# vt_recover.tcl  SLVT swaps and pin strip fill on the final partition
# ===========================================================================

# The LVT twin of an ASAP7 cell has the same footprint and pins, so the swap
# needs no new placement or wires, only a new GDS. The cells with the most
# setup slack go first, until the SLVT share is at VT_TARGET_PCT. The swap
# is kept only if setup and hold end no worse, within the tolerances below.

set platform $::env(ECO_PLATFORM_DIR)

define_corners slow fast
foreach file $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $file }
foreach file $::env(ECO_FAST_LIBS) { read_liberty -corner fast $file }
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]

unset -nocomplain ::env(SCAN_CONTROLS_FREE)
set ::clock_tree_built 1
source $::env(ECO_SDC)
source $platform/setRC.tcl

# An unclean route is refused by extraction, and takes estimates
if {[catch {extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)} message]} {
    puts "vt: extraction refused ($message), global route estimates used"
    estimate_parasitics -global_routing
} else {
    set spef $::env(ECO_REPORTS_DIR)/vt_before.spef
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}
source $::env(ECO_SDC)

proc figures {} {
    list [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
         [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]
}

# Logic cells and their flavour
set cells {}
set slvt {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    lappend cells $inst
    if {[string match *_ASAP7_75t_SL [$master getName]]} { lappend slvt $inst }
}
set total [llength $cells]
set share [expr {100.0 * [llength $slvt] / $total}]
set target $::env(VT_TARGET_PCT)
set needed [expr {int(ceil(([llength $slvt] - $target / 100.0 * $total)))}]
puts [format "vt: SLVT share %.2f%% of %d cells, target %.2f%%, %d swaps needed" $share $total $target $needed]
if {$needed < 0} { set needed 0 }

# Setup slack of each SLVT cell at its output, at the drivers of its inputs
# and at the outputs of its loads, slow corner. A twin's input load and
# output slew differ a little, which moved the failing paths of its drivers
# and of its loads' other inputs (TNS 80 and 3.7 ps worse in two trials).
proc pin_slack {iterm} {
    set inst [$iterm getInst]
    set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    expr {[string is double -strict $slack] ? $slack : 1e9}
}
set ranked {}
foreach inst $slvt {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set worst [expr {min($worst, [pin_slack $iterm])}]
            if {[$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                foreach output [[$load getInst] getITerms] {
                    if {[$output isOutputSignal]} { set worst [expr {min($worst, [pin_slack $output])}] }
                }
            }
        } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal]} { set worst [expr {min($worst, [pin_slack $driver])}] }
            }
        }
    }
    set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
    if {$twin eq "NULL" || $worst < $::env(VT_MIN_SLACK_PS)} continue
    lappend ranked [list $worst $inst $twin]
}
puts "vt: [llength $ranked] SLVT cells have an LVT twin and $::env(VT_MIN_SLACK_PS) ps of setup slack"
if {[llength $ranked] < $needed} {
    error "vt: only [llength $ranked] cells may be swapped, $needed needed"
}

set before [figures]
set swapped {}
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$needed - 1}]] {
    lassign $entry slack inst twin
    lappend swapped [list $inst [$inst getMaster]]
    $inst swapMaster $twin
}
set after [figures]
puts [format "vt: %d cells swapped; slow setup WNS %.1f to %.1f ps, TNS %.1f to %.1f ps; fast hold WNS %.1f to %.1f ps, TNS %.1f to %.1f ps" \
    [llength $swapped] [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] \
    [lindex $before 2] [lindex $after 2] [lindex $before 3] [lindex $after 3]]

# Kept only if no worst slack got worse by more than a rounding step and the
# setup TNS by more than 1 ps, which slews merged two cells on can move
set worse 0
foreach {index tolerance} {0 0.05 1 1.0 2 0.05 3 0.05} {
    if {[lindex $after $index] < [lindex $before $index] - $tolerance} { set worse 1 }
}
if {$worse} {
    foreach entry $swapped {
        lassign $entry inst master
        $inst swapMaster $master
    }
    error "vt: the swap worsened timing, so it is taken back"
}

# ---------------------------------------------------------------------------
# Pin strips
# ---------------------------------------------------------------------------

# The strips in front of the SRAM pin zones were kept free of cells for
# placement and routing. Left empty, they cut the rows' wells off from the
# taps at the row ends, 368 wells in sign-off run S06. With the route done
# the blockages go, and the strips take fill cells.
set strips 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        incr strips
    }
}
filler_placement $::env(ECO_FILL_CELLS)
global_connect
puts "vt: $strips pin strips filled"

set count 0
foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr count }
}
puts [format "vt: SLVT share now %.2f%% of %d cells" [expr {100.0 * $count / $total}] $total]
write_db $::env(ECO_OUTPUT_ODB)
puts "vt: done"
