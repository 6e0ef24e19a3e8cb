# ===========================================================================
# port_hold.tcl  Hold from the clk ports, mended at each endpoint
# ===========================================================================

# Port budgets count from the mean clock arrival, which in flat timing also
# holds the partitions' registers. There, hold from the clk inputs read up to
# 52 ps lower at SS and 18 ps lower at FF than in the top's sign-off, and to
# the clk outputs 48 ps lower at FF (runs F02 and T04). The flow's two-corner
# session reads these paths about 20 ps off against sign-off, and the margins
# take both in. A path that misses its margin gets a buffer at its own
# endpoint, or before its output port's driver, because repair_timing put
# the margin into the trunk from drn_ready and the far FIFO macros then
# missed setup. The shift controls are held by case analysis in sign-off,
# so their paths are left to the stage's repair.

# Input paths: {endpoint {miss pin}}. Output paths: {port {miss pin}}, with
# the driver's input pin to buffer.
proc port_hold_ends {direction margins} {
    set ends [dict create]
    foreach {corner margin} $margins {
        if {$direction eq "input"} {
            set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] { get_full_name $port }] \
                            {^(scan_en|test_mode)$}]
            set paths [find_timing_paths -from [get_ports $inputs] -path_delay min -corner $corner \
                           -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
        } else {
            set paths [find_timing_paths -to [all_outputs] -path_delay min -corner $corner \
                           -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
        }
        foreach path $paths {
            set clock [get_property $path [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
            if {$clock eq "" || [get_name $clock] ne "clk"} continue
            set start [get_property $path startpoint]
            set end [get_property $path endpoint]
            if {$direction eq "input"} {
                if {[get_property $end is_port]} continue
                if {[get_property [get_cells -of_objects $end] ref_name] eq "cla_part"} continue
                set pin $end
            } else {
                if {[get_property $start is_port]} continue
                if {[get_property [get_cells -of_objects $start] ref_name] eq "cla_part"} continue
                set driver [get_pins -quiet -of_objects [get_nets -of_objects $end] -filter "direction == output"]
                if {[llength $driver] != 1} continue
                set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
                if {[llength $inputs] != 1} continue
                set pin $inputs
            }
            set miss [expr {$margin - [get_property $path slack]}]
            set name [get_full_name $pin]
            if {![dict exists $ends $name] || $miss > [lindex [dict get $ends $name] 0]} {
                dict set ends $name [list $miss $pin]
            }
        }
    }
    return $ends
}

# Parasitics are estimated as the calling stage does it (placement or
# global_routing)
proc repair_port_hold {parasitics} {
    set buffer_cell [get_lib_cells $::env(TOP_PORT_HOLD_BUFFER)]
    foreach {direction margins} [list input $::env(TOP_PORT_HOLD_MARGIN_PS) output $::env(TOP_OUTPUT_HOLD_MARGIN_PS)] {
        set added 0
        for {set round 0} {$round < 8} {incr round} {
            set ends [port_hold_ends $direction $margins]
            if {[dict size $ends] == 0} break
            dict for {name entry} $ends {
                insert_buffer -buffer_cell $buffer_cell -load_pins [list [lindex $entry 1]] \
                    -buffer_name port_hold -net_name port_hold
                incr added
            }
            estimate_parasitics -$parasitics
        }
        set left [dict size [port_hold_ends $direction $margins]]
        puts "port_hold: $added buffers in $round rounds, $left $direction paths of clk under the margins ($margins ps)"
    }
}

# Hold repair runs with the delay cells of TOP_HOLD_DELAY_CELLS freed and the
# buffers of TOP_HOLD_BARRED_CELLS barred, those whose delay scales most
# between FF and SS. After it the stage's own list (DONT_USE_CELLS) is set
# again, which bars the delay cells once more.
proc hold_repair_cells {body} {
    set freed [get_lib_cells $::env(TOP_HOLD_DELAY_CELLS)]
    set barred [get_lib_cells $::env(TOP_HOLD_BARRED_CELLS)]
    set stage [get_lib_cells $::env(DONT_USE_CELLS)]
    if {[llength $freed] == 0 || [llength $barred] == 0 || [llength $stage] == 0} {
        error "hold_repair_cells: no cell matches TOP_HOLD_DELAY_CELLS, TOP_HOLD_BARRED_CELLS or DONT_USE_CELLS"
    }
    unset_dont_use $freed
    set_dont_use $barred
    set failed [catch {uplevel 1 $body} message options]
    unset_dont_use $barred
    set_dont_use $stage
    if {$failed} { return -options $options $message }
}
