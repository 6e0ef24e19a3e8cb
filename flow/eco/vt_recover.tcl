# ===========================================================================
# vt_recover.tcl  SLVT swaps and pin strip fill on the final partition
# ===========================================================================

# The twins of an ASAP7 cell in the other Vt flavours have the same
# footprint and pins, so a swap needs no new placement or wires, only a new
# GDS. First the LVT and RVT cells on failing setup paths go to their SLVT
# twins; then the SLVT cells with the most setup slack go to their LVT twins,
# until the SLVT share is at VT_TARGET_PCT. The second swap is kept only if
# setup and hold end no worse, within the tolerances below.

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

# An unclean route is refused by extraction. The stage then reads the
# parasitics that the open extractor wrote from the same layout's DEF
# (ECO_SPEF), which takes the shorts as they stand; without them it takes
# global route estimates, which read the worst path of sign-off run S09
# (-95.5 ps on a scan input) as passing.
if {[catch {extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)} message]} {
    if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
        puts "vt: extraction refused ($message), parasitics read from $::env(ECO_SPEF)"
        read_spef -corner slow $::env(ECO_SPEF)
        read_spef -corner fast $::env(ECO_SPEF)
    } else {
        puts "vt: extraction refused ($message), global route estimates used"
        estimate_parasitics -global_routing
    }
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

# ---------------------------------------------------------------------------
# SLVT on failing setup paths
# ---------------------------------------------------------------------------

# The route stage repairs no setup, and an ECO round's reroute did not
# converge (runs E02, E03), so the cells of the failing paths at the slow
# corner take their SLVT twins where the route stays as it is. The clock
# tree, the clock gates, the macros and cells held dont_touch are left
# alone, and a hold buffer only where its output keeps VT_HOLD_KEEP_PS of
# hold slack at both corners, since its SLVT twin is faster.
proc setup_swaps {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set chosen [dict create]
    set paths [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                   -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $chosen $name]} continue
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match clkbuf* $name]} continue
            set master [[$inst getMaster] getName]
            if {[regexp {^(ICG|fakeram)} $master]} continue
            if {![regexp {_ASAP7_75t_[LR]$} $master]} continue
            set twin [$db findMaster [regsub {_[LR]$} $master {_SL}]]
            if {$twin eq "NULL"} continue
            if {[string match HB* $master]} {
                set hold [get_property [get_pins $name/Y] slack_min]
                if {![string is double -strict $hold] || $hold < $::env(VT_HOLD_KEEP_PS)} continue
            }
            dict set chosen $name [list $inst $twin]
        }
    }
    dict for {name entry} $chosen {
        lassign $entry inst twin
        dict set ::vt_setup_swapped $name [list $inst [$inst getMaster]]
        $inst swapMaster $twin
    }
    return [list [llength $paths] [dict size $chosen]]
}

# A hold path at the fast corner that now misses by more than it did takes
# back the swaps on it
proc hold_takebacks {floor} {
    set taken 0
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $floor \
                      -group_path_count 100000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set name [get_full_name [get_cells -of_objects $pin]]
            if {![dict exists $::vt_setup_swapped $name]} continue
            lassign [dict get $::vt_setup_swapped $name] inst master
            $inst swapMaster $master
            dict unset ::vt_setup_swapped $name
            incr taken
        }
    }
    return $taken
}

set start [figures]
set ::vt_setup_swapped [dict create]
for {set round 0} {$round < 8} {incr round} {
    lassign [setup_swaps] failing count
    if {$count == 0} break
}
set floor [expr {min(0.0, [lindex $start 2]) - 0.05}]
set taken 0
for {set pass 0} {$pass < 8} {incr pass} {
    set back [hold_takebacks $floor]
    incr taken $back
    if {$back == 0} break
}
set end [figures]
puts [format "vt: %d cells of failing setup paths to SLVT in %d rounds, %d taken back for hold; slow setup WNS %.1f to %.1f ps, TNS %.1f to %.1f ps; fast hold WNS %.1f to %.1f ps, TNS %.1f to %.1f ps" \
    [dict size $::vt_setup_swapped] $round $taken [lindex $start 0] [lindex $end 0] [lindex $start 1] [lindex $end 1] \
    [lindex $start 2] [lindex $end 2] [lindex $start 3] [lindex $end 3]]
if {[lindex $end 2] < $floor} {
    error "vt: fast hold WNS [lindex $end 2] ps is worse than before the setup swaps"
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

# Kept only if no worst slack got worse by more than a rounding step, the
# hold TNS neither, and the setup TNS ends no worse than the stage's input
# by more than 1 ps: the swaps to LVT change slews next to the failing
# paths, and gave back 148 ps of the 16,485 ps of setup TNS that the swaps
# to SLVT had gained (trial on the layout of run C20)
set worse 0
foreach {index tolerance} {0 0.05 2 0.05 3 0.05} {
    if {[lindex $after $index] < [lindex $before $index] - $tolerance} { set worse 1 }
}
if {[lindex $after 1] < [lindex $start 1] - 1.0} { set worse 1 }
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
