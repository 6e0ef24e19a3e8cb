# ===========================================================================
# port_loads.tcl  Top loads on the partition outputs
# ===========================================================================

# The partition is constrained with one load on its drn_data and scan_out
# pins. This session reads the top's final netlist and extracted wires and
# reports the total capacitance, pins and wire, that the top puts on each
# of those pins, against that load.
foreach file $::env(LOAD_LIBERTY) {
    read_liberty $file
}
read_verilog $::env(LOAD_NETLIST)
if {[link_design $::env(LOAD_TOP)] != 1} {
    puts "FAIL the top did not link"
    exit 1
}
read_spef $::env(LOAD_SPEF)

set limit   $::env(LOAD_LIMIT_FF)
set worst   0.0
set worst_pin ""
set counted 0
set over    {}
foreach pattern $::env(LOAD_PINS) {
    foreach pin [get_pins -quiet $pattern] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            puts "FAIL [get_full_name $pin] has no net"
            exit 1
        }
        with_output_to_variable text { report_net -digits 3 $net }
        if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
            puts "FAIL no total capacitance for [get_full_name $net]"
            exit 1
        }
        set load [expr {$high eq "" ? $low : max($low, $high)}]
        incr counted
        if {$load > $worst} {
            set worst $load
            set worst_pin [get_full_name $pin]
        }
        if {$load > $limit} { lappend over [get_full_name $pin] }
    }
}
if {$counted == 0} {
    puts "FAIL no pins match $::env(LOAD_PINS)"
    exit 1
}
puts [format "LOADS %d pins, worst %.1f fF at %s, limit %.1f fF" $counted $worst $worst_pin $limit]
if {[llength $over] > 0} {
    puts "FAIL [llength $over] pins over $limit fF, first [lindex $over 0]"
} else {
    puts PASS
}
