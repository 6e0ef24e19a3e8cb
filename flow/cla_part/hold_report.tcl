# ===========================================================================
# hold_report.tcl  Hold buffers of a stage by the endpoint they serve
# ===========================================================================

read_db $::env(STAGE_ODB)
set block [ord::get_db_block]

# Class of the cell that a hold buffer chain ends in
proc endpoint_class {iterm} {
    set inst   [$iterm getInst]
    set name   [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master]} {
        regsub {\[\d+\]} [[$iterm getMTerm] getName] "" pin
        return "sram $pin"
    }
    foreach {pattern class} {
        {^ingress}        ingress
        {^g_buffer}       {read data}
        {\.sum\[}         sum
        {\.align}         alignment
        {^drn_data}       {drain output}
    } {
        if {[regexp $pattern $name]} { return $class }
    }
    if {[regexp {^(SDF|DFF)} $master]} { return {other registers} }
    return logic
}

set classes [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total
    set current $inst
    set class logic
    for {set step 0} {$step < 32} {incr step} {
        set output ""
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        if {$output eq "" || $output eq "NULL"} break
        set next ""
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[string match hold* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            } else {
                set class [endpoint_class $iterm]
            }
        }
        if {[llength [$output getBTerms]]} { set class "output port" }
        if {$next eq ""} break
        set current $next
    }
    dict incr classes $class
}

puts "hold buffers by endpoint class, [file tail $::env(STAGE_ODB)]"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
    puts [format "  %-20s %6d" $class $count]
}
puts [format "  %-20s %6d" total $total]
