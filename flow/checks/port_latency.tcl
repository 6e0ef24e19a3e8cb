# ===========================================================================
# port_latency.tcl  Port register clock latency against the mean arrival
# ===========================================================================

proc fail {message} {
    puts "FAIL $message"
    puts "PORT LATENCY FAIL"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "setting $name is missing"
    }
    return $::env($name)
}

proc input_file {path what} {
    if {$path eq "" || ![file readable $path]} {
        fail "$what missing: '$path'"
    }
    return $path
}

# A read that names what the design lacks gives only warnings, so every
# warning fails the run unless its id is accepted by name.
proc read_cleanly {what command} {
    with_output_to_variable text {uplevel #0 $command}
    puts -nonewline $text
    foreach line [split $text "\n"] {
        if {![regexp {^\[(?:WARNING|ERROR) } $line]} continue
        if {[regexp {^\[WARNING ([A-Z]+-\d+)\]} $line -> id] && $id in $::accepted} {
            puts "PORT accepted as asked: $what: $line"
            continue
        }
        fail "$what gave a warning: $line"
    }
}

set top      [setting PORT_TOP]
set clock    [setting PORT_CLOCK]
set corner   [setting PORT_CORNER]
set limit    [setting PORT_LIMIT]
set classes  [setting PORT_CLASSES]
set accepted [expr {[info exists ::env(PORT_ACCEPT_WARNINGS)] ? $::env(PORT_ACCEPT_WARNINGS) : {}}]

# ---------------------------------------------------------------------------
# Libraries of the corner
# ---------------------------------------------------------------------------

foreach file [setting PORT_LEFS] {
    read_lef [input_file $file LEF]
}
foreach file [setting PORT_LIBERTY] {
    read_liberty [input_file $file Liberty]
}
source [input_file [setting PORT_TOOL_HOOK] "tool hook"]
if {[info commands all_fanout] eq "" || [info commands all_fanin] eq ""} {
    fail "no fanout commands in this tool"
}

# ---------------------------------------------------------------------------
# Layout, constraints and parasitics
# ---------------------------------------------------------------------------

set def_file  [input_file [setting PORT_DEF] DEF]
set sdc_file  [input_file [setting PORT_SDC] SDC]
set spef_file [input_file [setting PORT_SPEF] SPEF]
set view_file [input_file [setting PORT_VIEW_LIB] "timing view"]

read_def $def_file
set block [ord::get_db_block]
if {[$block getName] ne $top} {
    fail "the layout is of [$block getName], not $top"
}

# The views' session: one corner, the SDC without its driving cell, a built
# tree, then the wires
set ::clock_tree_built 1
read_cleanly SDC [list read_sdc $sdc_file]
read_cleanly SPEF [list read_spef $spef_file]
if {[llength [get_clocks -quiet $clock]] != 1} {
    fail "no clock $clock in $sdc_file"
}
set_propagated_clock [get_clocks $clock]

# The first timing update reports what the wires lack
read_cleanly "timing update" {report_worst_slack -max}

# Every driver on the clock network must have extracted wires
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
        set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
        set section partial
    } elseif {[string trim $line] eq "" || [regexp {^\[INFO } $line]} {
        continue
    } elseif {[regexp {^\[WARNING ([A-Z]+-\d+)\]} $line -> id]} {
        if {$id ni $accepted} {
            fail "parasitics with warnings: $line"
        }
        puts "PORT accepted as asked: parasitics: $line"
    } elseif {$section ne ""} {
        lappend unannotated [string trim $line]
    } else {
        fail "report_parasitic_annotation line not understood: $line"
    }
}
if {$section eq ""} {
    fail "report_parasitic_annotation not understood: $annotation"
}
if {[llength $unannotated] > 0} {
    set network [dict create]
    foreach pin [all_fanout -from [get_property [get_clocks $clock] sources] -trace_arcs all -flat] {
        dict set network [get_full_name $pin] 1
    }
    foreach name $unannotated {
        if {[dict exists $network $name]} {
            fail "clock driver $name has no extracted wires"
        }
    }
}

# ---------------------------------------------------------------------------
# Clock latency of every register
# ---------------------------------------------------------------------------

# A register's latency is the midpoint of its early and late arrival of the
# rising edge, as the constraints' mean takes it.
with_output_to_variable properties {report_clock_properties $clock}
if {![regexp -line "^\\s*$clock\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $properties -> period rise fall]
    || ![string is double -strict $rise]} {
    fail "clock properties of $clock not understood: [string trim $properties]"
}
set latency [dict create]
set register_of [dict create]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {[regexp -line {^\[(WARNING|ERROR) .*$} $text line]} {
        fail "arrival report for $name with a warning: $line"
    }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) " $text -> early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
        fail "unparsed arrival report for $name: [string trim $text]"
    }
    dict set latency $name [expr {($early + $late) / 2.0 - $rise}]
    dict set register_of [get_full_name [get_cells -of_objects $pin]] $name
}
set sinks [dict size $latency]
if {$sinks == 0} {
    fail "no register clocked by $clock"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / $sinks}]

# The constraints' own figure must agree, or this is not the mean that the
# views count from
if {[info commands mean_clock_arrival] eq ""} {
    fail "the constraints in $sdc_file define no mean_clock_arrival"
}
set constraint_mean [mean_clock_arrival $clock]
if {![string is double -strict $constraint_mean] || abs($constraint_mean - $mean) > 0.01} {
    fail [format "mean %.3f ps over %d registers, the constraints give %s ps" $mean $sinks $constraint_mean]
}

set macro_cells [setting PORT_MACROS]
set flops {}
set macro_count 0
dict for {cell pin} $register_of {
    if {[get_property [get_cells $cell] ref_name] in $macro_cells} {
        incr macro_count
    } else {
        lappend flops [dict get $latency $pin]
    }
}
set flop_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]

# ---------------------------------------------------------------------------
# Clock figures of the views
# ---------------------------------------------------------------------------

# The first entry of each table is at zero input slew, as the views' SDC
# has no driving cell.
proc view_tree_paths {path clock} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set found [dict create]
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} {
        fail "no pin $clock in $path"
    }
    set text [string range $text $start end]
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^,"]+)} $side]
        if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
            fail "no ${side}_clock_tree_path of $clock in $path"
        }
        dict set found $side $value
    }
    return $found
}
set view_paths [view_tree_paths $view_file $clock]

# The top balances its tree to the mean arrival written beside the view
set mean_file [file rootname $view_file].mean
if {![file exists $mean_file]} {
    fail "no mean clock arrival $mean_file beside the view"
}
set stream [open $mean_file]
set view_delay [string trim [read $stream]]
close $stream
if {![string is double -strict $view_delay]} {
    fail "$mean_file holds no arrival"
}

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

set members [dict create]
foreach {class patterns direction} $classes {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
        fail "class $class matches no port ($patterns)"
    }
    switch $direction {
        input {
            set pins [all_fanout -from $ports -endpoints_only -flat]
        }
        output {
            set pins [all_fanin -to $ports -startpoints_only -flat]
        }
        default {
            fail "class $class has direction '$direction', not input or output"
        }
    }
    set registers {}
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set cell_name [get_full_name $cell]
        if {![dict exists $register_of $cell_name] || [get_property $cell ref_name] in $macro_cells} continue
        lappend registers $cell_name
    }
    set registers [lsort -unique $registers]
    if {[llength $registers] == 0} {
        fail "no register on the paths of class $class ($patterns)"
    }
    dict set members $class $registers
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

set references [list mean $mean views $view_delay]
set lines {}
lappend lines "Port register latency of $top, clock $clock, corner $corner"
lappend lines ""
lappend lines [format "%-24s %s" layout $def_file]
lappend lines [format "%-24s %s" parasitics $spef_file]
lappend lines [format "%-24s %s" constraints $sdc_file]
lappend lines [format "%-24s %s" "timing view" $view_file]
lappend lines [format "%-24s %s" limit "$limit ps"]
lappend lines ""
lappend lines [format "%-44s %10.2f ps" "mean over $sinks registers ($macro_count macros)" $mean]
lappend lines [format "%-44s %10.2f ps" "mean without the macros" $flop_mean]
lappend lines [format "%-44s %10.2f ps" "earliest register" [tcl::mathfunc::min {*}[dict values $latency]]]
lappend lines [format "%-44s %10.2f ps" "latest register" [tcl::mathfunc::max {*}[dict values $latency]]]
lappend lines [format "%-44s %10.2f ps" "views, mean arrival (balance target)" $view_delay]
lappend lines [format "%-44s %10.2f ps" "views, max_clock_tree_path" [dict get $view_paths max]]
lappend lines [format "%-44s %10.2f ps" "views, min_clock_tree_path" [dict get $view_paths min]]
lappend lines [format "%-44s %10.2f ps" "views' mean less the layout's" [expr {$view_delay - $mean}]]
lappend lines ""
lappend lines [format "%-10s %-6s %9s %9s %9s %9s %9s %7s" \
                   Class Ref Registers Min_ps Max_ps Mean_ps Worst_ps Over]

set failed {}
set offsets [dict create]
foreach {reference value} $references {
    set over_all {}
    set worst_all 0.0
    foreach class [dict keys $members] {
        set values {}
        set worst 0.0
        set over 0
        foreach cell [dict get $members $class] {
            set offset [expr {[dict get $latency [dict get $register_of $cell]] - $value}]
            dict set offsets $reference $cell $offset
            lappend values $offset
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
            if {abs($offset) > $limit} {
                incr over
                lappend over_all $cell
            }
        }
        if {abs($worst) > abs($worst_all)} {
            set worst_all $worst
        }
        lappend lines [format "%-10s %-6s %9d %9.2f %9.2f %9.2f %9.2f %7d" $class $reference [llength $values] \
                           [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                           [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $worst $over]
    }
    set over_all [lsort -unique $over_all]
    set count [dict size [dict get $offsets $reference]]
    lappend lines [format "WORST %-6s %8.2f ps, %d of %d port registers beyond %s ps" \
                       $reference $worst_all [llength $over_all] $count $limit]
    if {[llength $over_all] > 0} {
        lappend failed [format "%d of %d port registers beyond %s ps of the %s (%.2f ps), worst %+.2f ps" \
                            [llength $over_all] $count $limit $reference $value $worst_all]
    }
}

# Every port register, latest first
set summary_end [llength $lines]
lappend lines ""
lappend lines [format "%-56s %-28s %10s %9s %9s" Register Classes Latency_ps Mean_ps Views_ps]
set all_cells [lsort -unique [concat {*}[dict values $members]]]
set rows {}
foreach cell $all_cells {
    set in {}
    dict for {class registers} $members {
        if {$cell in $registers} {
            lappend in $class
        }
    }
    lappend rows [list $cell [join $in ,] [dict get $latency [dict get $register_of $cell]]]
}
foreach row [lsort -real -decreasing -index 2 $rows] {
    lassign $row cell in value
    lappend lines [format "%-56s %-28s %10.2f %+9.2f %+9.2f" $cell $in $value \
                       [dict get $offsets mean $cell] [dict get $offsets views $cell]]
}

set report [open [setting PORT_REPORT] w]
puts $report [join $lines "\n"]
close $report
foreach line [lrange $lines 0 $summary_end] {
    puts "PORT $line"
}

if {[llength $failed] > 0} {
    fail [join $failed "; "]
}
puts "PORT LATENCY PASS"
