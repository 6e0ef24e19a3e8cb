# ===========================================================================
# shift_hold.tcl  Vt swaps for hold ends of the shift mode
# ===========================================================================

# A cell on the path of a shift mode hold miss takes its slower Vt twin,
# which has the same footprint and pins, so no cell moves and no wire
# changes. A swap is kept only if the end's hold gains and the functional
# mode's setup at the slow corner through the cell keeps its margin.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set hold_margin  [setting SHIFT_HOLD_MARGIN_PS 1.5]
set setup_margin [setting SHIFT_SETUP_MARGIN_PS 10.0]
set max_ends     [setting SHIFT_MAX_ENDS 50]

# ---------------------------------------------------------------------------
# Session
# ---------------------------------------------------------------------------

define_corners slow fast
foreach file $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $file }
foreach file $::env(ECO_FAST_LIBS) { read_liberty -corner fast $file }
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]

# The open extractor's parasitics of the same layout, as the clock skew
# stage reads them. Each mode's SDC redefines all that the other sets.
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
set ::clock_tree_built 1
source $::env(ECO_PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

proc use_mode {mode} {
    source [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(FUNC_SDC)}]
}

# Slower twins, in the order tried
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
proc slower_master {name} {
    foreach {from to} $::slower {
        if {[string match *$from $name]} {
            set twin [$::db findMaster [string range $name 0 end-[string length $from]]$to]
            if {$twin ne "NULL"} { return $twin }
        }
    }
    return ""
}

proc hold_ends {} {
    set found {}
    foreach path [find_timing_paths -path_delay min -slack_max $::hold_margin \
                      -group_path_count $::max_ends -endpoint_path_count 1] {
        lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    return $found
}

# Cells between the start and the end of the worst hold path to an end
proc path_cells {end} {
    set path  [lindex [find_timing_paths -path_delay min -to [get_pins $end]] 0]
    set cells {}
    foreach point [lrange [get_property $path points] 1 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set inst [$::block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [regexp {^(DFF|SDF|ICG|fakeram)} [[$inst getMaster] getName]]} continue
        lappend cells [list [get_full_name $cell] [get_full_name $pin]]
    }
    return $cells
}

# ---------------------------------------------------------------------------
# Ends and candidates
# ---------------------------------------------------------------------------

use_mode shift
set ends [hold_ends]
puts [format "shift_hold: before %d ends below %.1f ps at FF in shift" [llength $ends] $hold_margin]
foreach item $ends { puts [format "shift_hold:   %s %.2f ps" {*}$item] }

set candidates [dict create]
foreach item $ends {
    foreach cell [path_cells [lindex $item 0]] {
        dict set candidates [lindex $cell 0] [lindex $cell 1]
    }
}

# Setup slack of the functional mode through each candidate's output
use_mode func
set setup_before [worst_slack -max]
set setup_slack [dict create]
dict for {cell pin} $candidates {
    dict set setup_slack $cell [get_property [get_pins $pin] slack_max]
}

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------

# A swap is judged on the end's hold in the shift mode; its setup cost is
# judged afterwards in the functional mode, where a swap that leaves the
# cell's setup below the margin is taken back.
use_mode shift
set swapped {}
foreach item $ends {
    set end [lindex $item 0]
    foreach cell [lreverse [path_cells $end]] {
        set slack [get_property [get_pins $end] slack_min]
        if {$slack >= $hold_margin} break
        set name [lindex $cell 0]
        if {![dict exists $setup_slack $name] || [dict get $setup_slack $name] < $setup_margin + 5.0} continue
        set inst [$block findInst $name]
        set from [$inst getMaster]
        set to   [slower_master [$from getName]]
        if {$to eq ""} continue
        $inst swapMaster $to
        set after [get_property [get_pins $end] slack_min]
        if {$after > $slack} {
            lappend swapped [list $name [$from getName] [$to getName]]
            puts [format "shift_hold: %s %s to %s, %s %.2f to %.2f ps" $name [$from getName] [$to getName] $end $slack $after]
        } else {
            $inst swapMaster $from
        }
    }
}

use_mode func
set kept {}
foreach item $swapped {
    lassign $item name from to
    set inst [$block findInst $name]
    set pin  [dict get $candidates $name]
    if {[get_property [get_pins $pin] slack_max] < $setup_margin} {
        $inst swapMaster [$db findMaster $from]
        puts "shift_hold: $name taken back for setup"
    } else {
        lappend kept $item
    }
}
set setup_after [worst_slack -max]

use_mode shift
set left [hold_ends]
puts [format "shift_hold: after %d swaps kept, %d ends below %.1f ps at FF in shift" [llength $kept] [llength $left] $hold_margin]
foreach item $left { puts [format "shift_hold:   %s %.2f ps" {*}$item] }
puts [format "shift_hold: functional setup WNS %.2f ps before, %.2f ps after" $setup_before $setup_after]

write_db $::env(ECO_OUTPUT_ODB)
puts "shift_hold: done"
