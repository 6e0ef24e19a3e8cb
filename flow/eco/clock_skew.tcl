# ===========================================================================
# clock_skew.tcl  Clock tree Vt swaps for late setup ends
# ===========================================================================

# The clock buffers and clock gate copies take their Vt twins, which have the
# same footprint and pins, so a swap moves a group of registers' clock by a
# few ps without new placement or wires. A swap is kept only if setup at the
# slow corner gains and hold, clock slew, port register latency and the SLVT
# share stay within their limits; otherwise it is taken back.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set started      [clock seconds]
set clock_name   [setting SKEW_CLOCK clk]
set hold_margin  [setting SKEW_HOLD_MARGIN_PS 5.0]
set slew_limit   [setting SKEW_SLEW_LIMIT_PS 60.0]
set port_limit   [setting SKEW_PORT_LIMIT_PS 30.0]
set slvt_limit   [setting SKEW_SLVT_LIMIT_PCT 25.0]
set rounds       [setting SKEW_ROUNDS 12]
set max_regs     [setting SKEW_MAX_REGISTERS 0]
set check_only   [setting SKEW_CHECK_ONLY 0]
set port_inputs  [setting SKEW_PORT_INPUTS {lnk_data* lnk_beat seq_* drn_rd_*}]
set port_outputs [setting SKEW_PORT_OUTPUTS {drn_data*}]

# ---------------------------------------------------------------------------
# Session
# ---------------------------------------------------------------------------

define_corners slow fast
foreach file $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $file }
foreach file $::env(ECO_FAST_LIBS) { read_liberty -corner fast $file }
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]

# The wires come from the open extractor's SPEF of the same layout, which
# sign-off's extraction matches within 0.1 ps. The SDC is sourced after them
# because its port delays count from the register nearest the mean arrival.
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
set ::clock_tree_built 1
source $::env(ECO_PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
source $::env(ECO_SDC)
file mkdir $::env(ECO_REPORTS_DIR)

# ---------------------------------------------------------------------------
# Cells, registers and the clock tree
# ---------------------------------------------------------------------------

set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_count }
}

set register_pin [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set name [get_full_name $cell]
    dict set register_pin $name $pin
}

# Walk down from the clock port through buffers and clock gates. Each tree
# cell knows its driver in the tree ("" is the port) and the register and
# clock gate clock pins it drives, whose slew is limited. Buffer inputs inside
# the tree are not limited, many of them start at 60 to 90 ps.
set driver_of [dict create]
set tree_inst [dict create]
set children  [dict create]
set sinks     [dict create]
set loads     [dict create]
set odd_sinks 0
set queue [list [list "" [[$block findBTerm $clock_name] getNet]]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item driver net
    dict set children $driver {}
    dict set sinks $driver {}
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set name   [string map {\\ {}} [$inst getName]]
        set master [[$inst getMaster] getName]
        set input  [[$iterm getMTerm] getName]
        if {[dict exists $register_pin $name]} {
            lappend pins [dict get $register_pin $name]
        } elseif {[string match ICG* $master]} {
            lappend pins [get_pins $name/$input]
        }
        if {[regexp {^(BUF|INV)} $master] || ([string match ICG* $master] && $input eq "CLK")} {
            dict set driver_of $name $driver
            dict set tree_inst $name $inst
            dict lappend children $driver $name
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend queue [list $name [$output getNet]] }
            }
        } else {
            dict set driver_of $name $driver
            dict lappend sinks $driver $name
            if {![dict exists $register_pin $name] && ![[$inst getMaster] isBlock]} { incr odd_sinks }
        }
    }
    dict set loads $driver $pins
}
puts [format "skew: clock tree of %d cells over %d registers, %d other sinks" \
          [expr {[dict size $children] - 1}] [dict size $register_pin] $odd_sinks]

# Tree cells above a sink or a tree cell, root first
proc ancestors {name} {
    set found {}
    while {[dict exists $::driver_of $name] && [dict get $::driver_of $name] ne ""} {
        set name [dict get $::driver_of $name]
        set found [linsert $found 0 $name]
    }
    return $found
}

# A tree cell with all tree cells below it
proc subtree {name} {
    set found [list $name]
    for {set index 0} {$index < [llength $found]} {incr index} {
        lappend found {*}[dict get $::children [lindex $found $index]]
    }
    return $found
}

# ---------------------------------------------------------------------------
# Clock arrival, port registers and figures
# ---------------------------------------------------------------------------

# Midway between early and late arrival of the rising edge, one corner
proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp "\\($::clock_name \\^\\) r (\\S+):(\\S+)" $text -> early late]} { return "" }
    if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
    expr {($early + $late) / 2.0}
}

proc measure_arrivals {names} {
    set found [dict create]
    foreach corner {slow fast} {
        foreach name $names {
            set time [arrival [dict get $::register_pin $name] $corner]
            if {$time ne ""} { dict set found $corner $name $time }
        }
    }
    return $found
}

# Registers that an input reaches through logic alone, or that reach an
# output, walked on the netlist itself. Clock gates and macros end a walk.
proc logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} { return 0 }
    expr {![dict exists $::register_pin [string map {\\ {}} [$inst getName]]]}
}

proc port_walk {patterns direction} {
    set found {}
    set queue {}
    foreach bterm [$::block getBTerms] {
        set name [string map {\\ {}} [$bterm getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name] && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
        }
    }
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {$direction eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [string map {\\ {}} [$inst getName]]
            if {[dict exists $::register_pin $name]} {
                lappend found $name
            } elseif {[logic_cell $inst]} {
                foreach next [$inst getITerms] {
                    set side [expr {$direction eq "input" ? [$next isOutputSignal] : [$next isInputSignal]}]
                    if {$side && [$next getNet] ne "NULL"} { lappend queue [$next getNet] }
                }
            }
        }
    }
    return $found
}
set port_registers [lsort -unique [concat [port_walk $port_inputs input] [port_walk $port_outputs output]]]

proc mean_of {times} {
    expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}
}

# {corner {register offset}} of the port registers from the mean
proc port_offsets {arrivals} {
    set found [dict create]
    foreach corner {slow fast} {
        set times [dict get $arrivals $corner]
        set mean [mean_of $times]
        foreach name $::port_registers {
            if {[dict exists $times $name]} { dict set found $corner $name [expr {[dict get $times $name] - $mean}] }
        }
    }
    return $found
}

# The register that the SDC's at_mean_arrival picks: the one whose largest
# distance from the mean over both corners is least. A register with no
# arrival of this clock (one of another clock, at the top) is no candidate.
proc nearest_register {arrivals} {
    set means [dict map {corner times} $arrivals { mean_of $times }]
    set ranked {}
    dict for {name pin} $::register_pin {
        set off 0.0
        set known 1
        dict for {corner mean} $means {
            if {![dict exists $arrivals $corner $name]} {
                set known 0
                break
            }
            set off [expr {max($off, abs([dict get $arrivals $corner $name] - $mean))}]
        }
        if {!$known} continue
        lappend ranked [list $off [get_full_name $pin] $name]
    }
    lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2
}

proc worst_offset {offsets corner} {
    set worst 0.0
    foreach offset [dict values [dict get $offsets $corner]] {
        if {abs($offset) > abs($worst)} { set worst $offset }
    }
    return $worst
}

proc hold_below {corner margin} {
    set found [dict create]
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $found
}

proc failing_ends {} {
    find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100000 -endpoint_path_count 1
}

proc figures {} {
    dict create wns [worst_slack -max -corner slow] tns [total_negative_slack -max -corner slow] \
        ends [llength [failing_ends]] hold_slow [worst_slack -min -corner slow] \
        hold_fast [worst_slack -min -corner fast] setup_fast [worst_slack -max -corner fast]
}

proc share {count} { expr {100.0 * $count / $::cell_count} }

proc report_state {label state offsets slvt} {
    puts [format "skew: %-6s SS setup WNS %7.2f ps, TNS %8.2f ps, %d failing ends; FF setup WNS %.2f ps" \
              $label [dict get $state wns] [dict get $state tns] [dict get $state ends] [dict get $state setup_fast]]
    puts [format "skew: %-6s hold WNS SS %.2f ps, FF %.2f ps" \
              $label [dict get $state hold_slow] [dict get $state hold_fast]]
    puts [format "skew: %-6s SLVT share %.2f%% (%d of %d cells)" \
              $label [share $slvt] $slvt $::cell_count]
    puts [format "skew: %-6s worst port register offset from the mean SS %+.2f ps, FF %+.2f ps over %d registers" \
              $label [worst_offset $offsets slow] [worst_offset $offsets fast] [llength $::port_registers]]
}

set arrivals [measure_arrivals [dict keys $register_pin]]
set offsets  [port_offsets $arrivals]
set start    [figures]
set reference [get_full_name [get_cells -of_objects [lindex [at_mean_arrival $clock_name] end]]]
puts "skew: port delays count from $reference"
set slvt_start $slvt_count
report_state [expr {$check_only ? "check" : "before"}] $start $offsets $slvt_count

if {$check_only} {
    report_checks -path_delay min -corner fast -group_path_count 10 -digits 2 > $::env(ECO_REPORTS_DIR)/hold_fast.rpt
    report_checks -path_delay max -corner slow -group_path_count 10 -digits 2 > $::env(ECO_REPORTS_DIR)/setup_slow.rpt
    puts "skew: [expr {[clock seconds] - $started}] s"
    puts "skew: done"
    return
}

# ---------------------------------------------------------------------------
# Limits held against the input
# ---------------------------------------------------------------------------

# An end that starts under the hold margin (the lnk_data ingress registers at
# FF) may not lose more, and no other end may fall under it. Slew and port
# offset limits take the same form.
set hold_floor [dict create]
foreach corner {slow fast} {
    dict set hold_floor $corner [dict create]
    dict for {end slack} [hold_below $corner $hold_margin] { dict set hold_floor $corner $end $slack }
}

proc hold_kept {} {
    foreach corner {slow fast} {
        dict for {end slack} [hold_below $corner $::hold_margin] {
            set floor $::hold_margin
            if {[dict exists $::hold_floor $corner $end]} {
                set floor [expr {min($floor, [dict get $::hold_floor $corner $end])}]
            }
            if {$slack < $floor - 0.01} { return [list 0 "hold $corner $end [format %.2f $slack] ps"] }
        }
    }
    return {1 {}}
}

set slew_start [dict create]
dict for {driver pins} $loads {
    foreach pin $pins { dict set slew_start [get_full_name $pin] [get_property $pin slew_max] }
}

proc slew_kept {cells} {
    foreach cell $cells {
        foreach pin [dict get $::loads $cell] {
            set name [get_full_name $pin]
            set slew [get_property $pin slew_max]
            if {$slew > max($::slew_limit, [dict get $::slew_start $name]) + 0.01} {
                return [list 0 "slew $name [format %.1f $slew] ps"]
            }
        }
    }
    return {1 {}}
}

set offset_start $offsets
proc offsets_kept {offsets} {
    dict for {corner values} $offsets {
        dict for {name offset} $values {
            set limit [expr {max($::port_limit, abs([dict get $::offset_start $corner $name]))}]
            if {abs($offset) > $limit + 0.01} { return [list 0 "port $corner $name [format %+.2f $offset] ps"] }
        }
    }
    return {1 {}}
}

# ---------------------------------------------------------------------------
# Greedy swaps
# ---------------------------------------------------------------------------

proc twin {master direction} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt]} { return NULL }
    set next [dict get {later {SL L L R R {}} earlier {R L L SL SL {}}} $direction $vt]
    if {$next eq ""} { return NULL }
    $::db findMaster $stem$next
}

# The port delays count from the register nearest the mean, so its own clock
# path is left alone. A swap that moves the mean far enough to change that
# register has the SDC read again before it is judged, as sign-off would.
proc hold_reference {} {
    set ::held [dict create]
    foreach cell [ancestors $::reference] { dict set ::held $cell 1 }
}
hold_reference

proc follow_reference {name} {
    if {$name eq $::reference} { return 0 }
    set ::reference $name
    uplevel #0 [list source $::env(ECO_SDC)]
    hold_reference
    return 1
}

# Tree cells that only the capture (later) or only the launch (earlier)
# clock passes, nearest the register first
proc candidates {path} {
    set end [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    set start [get_property $path startpoint]
    set capture [ancestors $end]
    set launch {}
    if {![get_property $start is_port]} { set launch [ancestors [get_full_name [get_cells -of_objects $start]]] }
    while {[llength $capture] && [llength $launch] && [lindex $capture 0] eq [lindex $launch 0]} {
        set capture [lrange $capture 1 end]
        set launch  [lrange $launch 1 end]
    }
    # A clock gate at the end has less setup time in its faster twin
    set found {}
    if {[dict exists $::tree_inst $end]} { lappend found [list $end earlier] }
    foreach later [lreverse $capture] earlier [lreverse $launch] {
        if {$later ne ""}   { lappend found [list $later later] }
        if {$earlier ne ""} { lappend found [list $earlier earlier] }
    }
    lmap entry $found {
        if {[dict exists $::held [lindex $entry 0]]} continue
        if {$::max_regs > 0 && [registers_below [lindex $entry 0]] > $::max_regs} continue
        set entry
    }
}

# Registers that a swap of a tree cell moves: those under its driver, whose
# whole fanout a twin's input load moves
set registers_moved [dict create]
proc registers_below {name} {
    if {![dict exists $::registers_moved $name]} {
        set count 0
        foreach cell [subtree [dict get $::driver_of $name]] {
            foreach sink [dict get $::sinks $cell] { if {[dict exists $::register_pin $sink]} { incr count } }
        }
        dict set ::registers_moved $name $count
    }
    dict get $::registers_moved $name
}

proc try_swap {name direction} {
    set inst [dict get $::tree_inst $name]
    if {[$inst isDoNotTouch]} { return {0 "dont_touch"} }
    set master [$inst getMaster]
    set next [twin [$master getName] $direction]
    if {$next eq "NULL"} { return {0 "no twin"} }
    set slvt [expr {$::slvt_count + [string match *_SL [$next getName]] - [string match *_SL [$master getName]]}]
    if {[share $slvt] > $::slvt_limit} { return {0 "SLVT share"} }
    incr ::tried

    $inst swapMaster $next
    set driver [dict get $::driver_of $name]
    set moved [subtree $driver]
    set registers {}
    foreach cell $moved {
        foreach sink [dict get $::sinks $cell] { if {[dict exists $::register_pin $sink]} { lappend registers $sink } }
    }
    set arrivals $::arrivals
    dict for {corner times} [measure_arrivals $registers] {
        dict for {sink time} $times { dict set arrivals $corner $sink $time }
    }
    set reference $::reference
    set moved_reference [follow_reference [nearest_register $arrivals]]

    set verdict {1 {}}
    set wns [worst_slack -max -corner slow]
    set tns [total_negative_slack -max -corner slow]
    if {$wns < $::wns - 0.001 || $tns <= $::tns + 0.01} {
        set verdict [list 0 [format "setup WNS %.2f TNS %.2f ps" $wns $tns]]
    }

    # A twin's input load moves its driver's whole fanout
    if {[lindex $verdict 0]} { set verdict [slew_kept $moved] }
    if {[lindex $verdict 0]} {
        set offsets [port_offsets $arrivals]
        set verdict [offsets_kept $offsets]
    }
    if {[lindex $verdict 0]} { set verdict [hold_kept] }

    if {![lindex $verdict 0]} {
        $inst swapMaster $master
        if {$moved_reference} { follow_reference $reference }
        return $verdict
    }
    set ::wns $wns
    set ::tns $tns
    set ::slvt_count $slvt
    set ::arrivals $arrivals
    set ::offsets $offsets
    lappend ::kept [list $name [$master getName] [$next getName] $wns $tns]
    return [list 1 [format "setup WNS %.2f TNS %.2f ps" $wns $tns]]
}

set wns [dict get $start wns]
set tns [dict get $start tns]
set tried 0
set kept {}
# A swap taken back is judged the same again as long as no swap has been kept
# since, so it is not tried again until then
set taken_back [dict create]
set repeats 0
set log [open $::env(ECO_REPORTS_DIR)/skew_trials.txt w]
for {set round 1} {$round <= $rounds} {incr round} {
    # Paths found are dropped by the next timing update, so the names come first
    set gained 0
    set ends [lmap path [failing_ends] { list [get_full_name [get_property $path endpoint]] [candidates $path] }]
    foreach item $ends {
        lassign $item end choices
        foreach entry $choices {
            lassign $entry name direction
            if {[dict exists $taken_back $entry]} {
                incr repeats
                continue
            }
            lassign [try_swap $name $direction] done reason
            puts $log [format "%2d %-50s %-44s %-8s %s %s" $round $end $name $direction \
                           [expr {$done ? "kept" : "back"}] $reason]
            if {$done} {
                set taken_back [dict create]
                incr gained
                break
            }
            dict set taken_back $entry 1
        }
    }
    flush $log
    puts [format "skew: round %d, %d swaps kept, SS setup WNS %.2f ps, TNS %.2f ps" $round $gained $wns $tns]
    if {$gained == 0} break
}
close $log

# ---------------------------------------------------------------------------
# End state
# ---------------------------------------------------------------------------

# Sign-off picks the reference register anew on the changed tree, so the SDC
# is read again before the end state is judged.
source $::env(ECO_SDC)
set picked [get_full_name [get_cells -of_objects [lindex [at_mean_arrival $clock_name] end]]]
puts "skew: port delays now count from $picked (foreseen $reference)"
set arrivals [measure_arrivals [dict keys $register_pin]]
set offsets  [port_offsets $arrivals]
set end      [figures]

puts "skew: swaps tried $tried, kept [llength $kept], $repeats repeats of a swap taken back left out"
if {$max_regs > 0} { puts "skew: tree cells that move more than $max_regs registers are left out" }
foreach entry $kept {
    lassign $entry name from to wns_after tns_after
    puts [format "skew: kept %-48s %-22s -> %-22s WNS %7.2f TNS %8.2f" $name $from $to $wns_after $tns_after]
}
report_state before $start $offset_start $slvt_start
report_state after $end $offsets $slvt_count

set worse {}
if {[dict get $end wns] < [dict get $start wns] - 0.001} { lappend worse "setup WNS" }
if {[dict get $end tns] < [dict get $start tns] - 0.001} { lappend worse "setup TNS" }
if {[share $slvt_count] > $slvt_limit} { lappend worse "SLVT share" }
foreach check [list [hold_kept] [slew_kept [dict keys $loads]] [offsets_kept $offsets]] {
    if {![lindex $check 0]} { lappend worse [lindex $check 1] }
}

set handle [open $::env(ECO_REPORTS_DIR)/skew_swaps.txt w]
foreach entry $kept { puts $handle [lrange $entry 0 2] }
close $handle
report_checks -path_delay max -corner slow -group_path_count 30 -digits 2 > $::env(ECO_REPORTS_DIR)/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 30 -digits 2 > $::env(ECO_REPORTS_DIR)/hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 30 -digits 2 > $::env(ECO_REPORTS_DIR)/hold_slow.rpt

if {[llength $worse]} {
    puts "skew: end state worse than the input ([join $worse {, }]), nothing written"
} elseif {![llength $kept]} {
    puts "skew: no swap kept, nothing written"
} else {
    write_db $::env(ECO_OUTPUT_ODB)
    if {[info exists ::env(ECO_OUTPUT_DEF)] && $::env(ECO_OUTPUT_DEF) ne ""} { write_def $::env(ECO_OUTPUT_DEF) }
    puts "skew: written $::env(ECO_OUTPUT_ODB)"
}
puts "skew: [expr {[clock seconds] - $started}] s"
puts "skew: done"
