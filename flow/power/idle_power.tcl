# ===========================================================================
# idle_power.tcl  Idle to sustained standard-cell power ratios
# ===========================================================================

proc fail {message} {
    puts "ERROR $message"
    puts "IDLE POWER FAIL"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "setting $name is missing"
    }
    return $::env($name)
}

proc input_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    return $path
}

# ---------------------------------------------------------------------------
# Windows
# ---------------------------------------------------------------------------

set windows {workload idle_nolayer idle_paused}
set idle_windows {idle_nolayer idle_paused}

# Every figure must be given exactly once, as a number
proc window_figures {path} {
    set figures [dict create]
    set stream [open [input_file $path]]
    while {[gets $stream line] >= 0} {
        if {![regexp {^FIGURE (\S+)_(start|end)_ns (.*)$} $line -> window edge value]} {
            continue
        }
        if {![string is double -strict $value]} {
            fail "unparsed line in $path: $line"
        }
        if {[dict exists $figures $window $edge]} {
            fail "${window}_${edge}_ns is given twice in $path"
        }
        dict set figures $window $edge $value
    }
    close $stream
    foreach window $::windows {
        foreach edge {start end} {
            if {![dict exists $figures $window $edge]} {
                fail "no FIGURE ${window}_${edge}_ns in $path"
            }
        }
    }
    return $figures
}

set window_file [setting POWER_WINDOWS]
set gate_log    [setting POWER_GATE_LOG]
set expected    [window_figures $window_file]
set simulated   [window_figures $gate_log]

# The gate-level run must pass and must have seen the windows that it dumped
set stream [open [input_file $gate_log]]
set gate_text [read $stream]
close $stream
if {![regexp -line {^BENCH PASS$} $gate_text] || [regexp -line {^BENCH FAIL$} $gate_text]} {
    fail "the gate-level run in $gate_log did not pass"
}
foreach window $windows {
    foreach edge {start end} {
        set want [dict get $expected $window $edge]
        set seen [dict get $simulated $window $edge]
        if {$want != $seen} {
            fail "${window}_${edge}_ns is $seen ns in the gate-level run and $want ns in $window_file"
        }
    }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach library [setting POWER_LIBERTY] {
    read_liberty [input_file $library]
}

set top            [setting POWER_TOP]
set part_instances [setting POWER_PART_INSTANCES]
read_verilog [input_file [setting POWER_PART_NETLIST]]
read_verilog [input_file [setting POWER_TOP_NETLIST]]
if {![link_design -no_black_boxes $top]} {
    fail "$top does not link"
}
foreach instance $part_instances {
    if {[get_cells -quiet $instance] eq ""} {
        fail "no partition instance $instance"
    }
}

read_sdc [input_file [setting POWER_SDC]]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Synthesized netlists have no layout, so "none" for both files is taken
# and reported as a run without parasitics.
set top_spef  [setting POWER_TOP_SPEF]
set part_spef [setting POWER_PART_SPEF]
if {$top_spef eq "none" && $part_spef eq "none"} {
    set parasitics "none (pin loads only)"
} elseif {$top_spef eq "none" || $part_spef eq "none"} {
    fail "parasitics for one level only"
} else {
    read_spef [input_file $top_spef]
    foreach instance $part_instances {
        read_spef -path $instance [input_file $part_spef]
    }
    set parasitics "SPEF ($top_spef, $part_spef for each partition)"
}

# ---------------------------------------------------------------------------
# Activity checks
# ---------------------------------------------------------------------------

set saif_dir       [setting POWER_SAIF_DIR]
set saif_scope     [setting POWER_SAIF_SCOPE]
set min_annotated  [setting POWER_MIN_ANNOTATED]
set period_margin  0.01

# The clock ports' toggles in the file give the simulated periods, which must
# be the constraints' within the margin
proc check_clock_rates {path} {
    set scope_name [lindex [split $::saif_scope /] end]
    set stream [open $path]
    set duration ""
    set in_scope 0
    set rates [dict create]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\(TIMESCALE (\S+)\)$} $line -> timescale]} {
            if {$timescale ne "1ps"} {
                fail "timescale $timescale in $path, expected 1ps"
            }
        } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
        } elseif {[regexp "^\\s*\\(INSTANCE [string map {. \\.} $scope_name]\$" $line]} {
            set in_scope 1
        } elseif {$in_scope && [regexp {^\s*\(INSTANCE } $line]} {
            break
        } elseif {$in_scope && [regexp {^\s*\((\S+) \(T0 \d+\) \(T1 \d+\).*\(TC (\d+)\)\)$} $line -> net toggles]} {
            dict set rates $net $toggles
        }
    }
    close $stream
    if {$duration eq ""} {
        fail "no DURATION in $path"
    }
    foreach clock [get_clocks *] {
        set name [get_property $clock name]
        set period [get_property $clock period]
        foreach port [get_property $clock sources] {
            set port_name [get_full_name $port]
            if {![dict exists $rates $port_name] || [dict get $rates $port_name] == 0} {
                fail "clock port $port_name does not toggle in $path"
            }
            set simulated [expr {2.0 * $duration / [dict get $rates $port_name]}]
            if {abs($simulated - $period) > $::period_margin * $period} {
                fail [format "%s runs at %.1f ps in %s, the constraints give %.1f ps" \
                          $name $simulated $path $period]
            }
            puts [format "clock %-6s %8.1f ps simulated, %8.1f ps constrained" $name $simulated $period]
        }
    }
}

proc annotated_fraction {} {
    sta::redirect_string_begin
    report_activity_annotation
    set text [sta::redirect_string_end]
    set total 0
    set unannotated ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
            incr total $count
            if {$source eq "unannotated"} {
                set unannotated $count
            }
        }
    }
    if {$total == 0 || $unannotated eq ""} {
        fail "unparsed activity annotation report: $text"
    }
    return [expr {double($total - $unannotated) / $total}]
}

# ---------------------------------------------------------------------------
# Power per window
# ---------------------------------------------------------------------------

set report_dir [setting POWER_REPORT_DIR]
file mkdir $report_dir

proc group_power {path} {
    set stream [open $path]
    set groups [dict create]
    while {[gets $stream line] >= 0} {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
                 $line -> group internal switching leakage total]} {
            foreach value [list $internal $switching $leakage $total] {
                if {![string is double -strict $value]} {
                    fail "unparsed power line in $path: $line"
                }
            }
            dict set groups $group $total
        }
    }
    close $stream
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $groups $group]} {
            fail "no $group row in $path"
        }
    }
    return $groups
}

proc instance_power {path} {
    set stream [open $path]
    set sum 0.0
    set count 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
            && [string is double -strict $total] && [string is double -strict $internal]} {
            set sum [expr {$sum + $total}]
            incr count
        }
    }
    close $stream
    return [list $count $sum]
}

set macro_cells [setting POWER_MACROS]
set macros {}
foreach cell $macro_cells {
    set macros [concat $macros [get_cells -hierarchical -quiet -filter "ref_name == $cell"]]
}
if {[llength $macros] == 0} {
    fail "no instance of $macro_cells"
}

set cell_power [dict create]
foreach window $windows {
    set saif [input_file $saif_dir/$window.saif]
    check_clock_rates $saif
    read_saif -scope $saif_scope $saif
    set fraction [annotated_fraction]
    if {$fraction < $min_annotated} {
        fail [format "%s: %.1f%% of the pins have simulated activity, below %.1f%%" \
                  $window [expr {100.0 * $fraction}] [expr {100.0 * $min_annotated}]]
    }

    set report $report_dir/power_$window.rpt
    report_power -digits 4 > $report
    set groups [group_power $report]
    report_power -instances $macros -digits 4 > $report_dir/macros_$window.rpt
    lassign [instance_power $report_dir/macros_$window.rpt] macro_count macro_sum

    # The macros' own report must account for the macro group, so that no
    # macro is counted among the standard cells
    set macro_group [dict get $groups Macro]
    if {$macro_count != [llength $macros] || abs($macro_sum - $macro_group) > 0.01 * $macro_group + 1e-9} {
        fail [format "%s: %d macros give %.4e W, the macro group %.4e W" \
                  $window $macro_count $macro_sum $macro_group]
    }
    set standard 0.0
    foreach group {Sequential Combinational Clock} {
        set standard [expr {$standard + [dict get $groups $group]}]
    }
    set total [dict get $groups Total]
    set rest [expr {$total - $standard - $macro_group - [dict get $groups Pad]}]
    if {abs($rest) > 0.01 * $total} {
        fail [format "%s: the groups leave %.4e W of the total unaccounted" $window $rest]
    }
    dict set cell_power $window standard $standard
    dict set cell_power $window macro $macro_group
    dict set cell_power $window annotated $fraction
}

# ---------------------------------------------------------------------------
# Ratios
# ---------------------------------------------------------------------------

set limit [setting POWER_LIMIT]
if {$limit ne "none" && ![string is double -strict $limit]} {
    fail "limit $limit is neither a number nor none"
}
set corner [setting POWER_CORNER]
set sustained [dict get $cell_power workload standard]
if {$sustained <= 0.0} {
    fail "no standard-cell power in the sustained window"
}

set lines {}
lappend lines "corner       $corner"
lappend lines "activity     gate-level workload run without delays, one SAIF file a window ($saif_dir)"
lappend lines "netlists     [setting POWER_TOP_NETLIST], [setting POWER_PART_NETLIST]"
lappend lines "parasitics   $parasitics"
lappend lines "libraries    [join [lmap library [setting POWER_LIBERTY] {file tail $library}] {, }]"
lappend lines "macros       [llength $macros] instances of $macro_cells, excluded"
lappend lines "limit        $limit"
lappend lines ""
lappend lines [format "%-14s %10s %10s %12s %12s %10s %8s" \
                   Window Start_ns End_ns Cells_mW Macros_mW Annotated Ratio]
set failed {}
foreach window $windows {
    set standard [dict get $cell_power $window standard]
    set ratio [expr {$standard / $sustained}]
    lappend lines [format "%-14s %10.3f %10.3f %12.4f %12.4f %9.1f%% %8.4f" $window \
                       [dict get $expected $window start] [dict get $expected $window end] \
                       [expr {1e3 * $standard}] [expr {1e3 * [dict get $cell_power $window macro]}] \
                       [expr {100.0 * [dict get $cell_power $window annotated]}] $ratio]
    if {$window in $idle_windows && $limit ne "none" && $ratio > $limit} {
        lappend failed [format "%s ratio %.4f above %.2f" $window $ratio $limit]
    }
}
lappend lines ""
set summary [list SUMMARY corner $corner]
foreach window $idle_windows {
    set ratio [expr {[dict get $cell_power $window standard] / $sustained}]
    lappend lines [format "RATIO %s %.4f" $window $ratio]
    lappend summary $window [format %.4f $ratio]
}
lappend summary workload_mW [format %.3f [expr {1e3 * $sustained}]] limit $limit
lappend summary verdict [expr {[llength $failed] > 0 ? "FAIL" : "PASS"}]
lappend lines [join $summary " "]

set stream [open $report_dir/idle_power.rpt w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]

if {[llength $failed] > 0} {
    fail [join $failed "; "]
}
puts "IDLE POWER PASS"
