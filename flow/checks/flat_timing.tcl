# ===========================================================================
# flat_timing.tcl  Flat timing of the top with its partitions
# ===========================================================================

set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set top       $::env(FLAT_TOP)
set partition $::env(FLAT_PART)
set instances $::env(FLAT_INSTANCES)
set started   [clock milliseconds]

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc need_file {path what} {
    if {$path eq "" || ![file readable $path]} {
        fail "$what missing: '$path'"
    }
}

# ---------------------------------------------------------------------------
# Libraries of the corner
# ---------------------------------------------------------------------------

foreach file $::env(FLAT_LEFS) {
    need_file $file "LEF"
    read_lef $file
}
foreach file $::env(FLAT_LIBERTY) {
    need_file $file "Liberty"
    read_liberty $file
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

need_file $::env(FLAT_PART_NETLIST) "partition netlist"
need_file $::env(FLAT_TOP_NETLIST) "top netlist"
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)

# The hierarchy is kept, because read_spef -path takes a partition's nets
# that leave it by a port only in a hierarchical design.
if {[link_design -hier $top -no_black_boxes] != 1} {
    fail "link of $top"
}

# The hierarchical link gives every copy but the first a module of its own,
# named after the instance.
proc partition_copy {cell} {
    set name [get_full_name $cell]
    expr {[get_property $cell ref_name] in [list $::env(FLAT_PART) "$::env(FLAT_PART)_$name"]}
}

# A module of the same name in the top's netlist would replace the
# partition's, so every copy must hold the same, non-zero number of cells.
set partition_cells {}
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || ![partition_copy $cell]} {
        fail "instance $instance of $partition not found in $top"
    }
    lappend partition_cells [llength [get_cells -quiet $instance/*]]
}
if {[lindex [lsort -integer $partition_cells] 0] == 0 || [llength [lsort -unique $partition_cells]] != 1} {
    fail "copies of $partition hold [join $partition_cells {, }] cells"
}
set copies 0
foreach cell [get_cells -quiet *] {
    if {[get_property $cell is_hierarchical]} {
        if {![partition_copy $cell]} {
            fail "$top holds module [get_property $cell ref_name] ([get_full_name $cell]), not a copy of $partition"
        }
        incr copies
    }
}
if {$copies != [llength $instances]} {
    fail "$top holds $copies copies of $partition, not [llength $instances]"
}

# Every leaf cell needs a Liberty cell of the corner, except the physical
# cells, which have LEF alone.
set leaf_masters [dict create]
foreach cell [get_cells -hier *] {
    if {![get_property $cell is_hierarchical]} {
        dict incr leaf_masters [get_property $cell ref_name]
    }
}
set physical_count 0
foreach master [dict keys $leaf_masters] {
    if {[llength [get_lib_cells -quiet */$master]] > 0} continue
    set physical 0
    foreach pattern $::env(FLAT_PHYSICAL_CELLS) {
        if {[string match $pattern $master]} {
            set physical 1
        }
    }
    if {!$physical} {
        fail "cell $master ([dict get $leaf_masters $master] instances) has no Liberty cell at $corner"
    }
    incr physical_count [dict get $leaf_masters $master]
}
set leaf_count [tcl::mathop::+ {*}[dict values $leaf_masters]]

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------

# A SPEF or SDC that names what the netlist lacks gives only warnings, so a
# warning while reading either fails the run. The timer's message for nets
# without parasitics (FLAT_UNANNOTATED_MESSAGE) is judged by the annotation
# check below instead.
proc read_cleanly {what command} {
    with_output_to_variable text {uplevel #0 $command}
    puts -nonewline $text
    set accepted [expr {[info exists ::env(FLAT_ACCEPT_WARNINGS)] ? $::env(FLAT_ACCEPT_WARNINGS) : {}}]
    foreach line [split $text "\n"] {
        if {![regexp {^\[(?:WARNING|ERROR) } $line] || [string match "*$::env(FLAT_UNANNOTATED_MESSAGE)*" $line]} continue
        if {[regexp {^\[WARNING ([A-Z]+-\d+)\]} $line -> id] && $id in $accepted} {
            puts "FLAT accepted as asked: $what: $line"
            continue
        }
        fail "$what read with warnings: $line"
    }
}

proc read_parasitics {} {
    read_cleanly "top SPEF" [list read_spef $::env(FLAT_TOP_SPEF)]
    foreach instance $::env(FLAT_INSTANCES) {
        read_cleanly "partition SPEF at $instance" [list read_spef -path $instance $::env(FLAT_PART_SPEF)]
    }
}

set parasitics $::env(FLAT_PARASITICS)
switch $parasitics {
    spef {
        need_file $::env(FLAT_TOP_SPEF) "top SPEF"
        need_file $::env(FLAT_PART_SPEF) "partition SPEF"
        read_parasitics
    }
    none {}
    default {
        fail "FLAT_PARASITICS is '$parasitics', not spef or none"
    }
}

# Scan controls are held by the mode's case analysis, as in sign-off
unset -nocomplain ::env(SCAN_CONTROLS_FREE)

set clocks $::env(FLAT_CLOCKS)
switch $clocks {
    propagated {
        set ::clock_tree_built 1
    }
    ideal {
        set ::clock_tree_built 0
    }
    default {
        fail "FLAT_CLOCKS is '$clocks', not propagated or ideal"
    }
}
need_file $::env(FLAT_SDC) "SDC"
read_cleanly "SDC" [list read_sdc $::env(FLAT_SDC)]
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# Loads that the SDC sets after a SPEF are timed wrongly until the SPEF is
# read again, so the files are read a second time.
if {$parasitics eq "spef"} {
    read_parasitics
}

# ---------------------------------------------------------------------------
# Completeness
# ---------------------------------------------------------------------------

with_output_to_variable setup_text {check_setup -no_clock -unconstrained_endpoints}
set unclocked 0
set unconstrained 0
foreach line [split $setup_text "\n"] {
    if {[regexp {^\[(?:INFO|WARNING) } $line]} {
        puts $line
    } elseif {[regexp {There (?:are|is) (\d+) (.*)\.} $line -> count what]} {
        if {[string match "*unconstrained*" $what]} {
            set unconstrained $count
        } else {
            incr unclocked $count
        }
    } elseif {[string trim $line] ne ""} {
        fail "check_setup line not understood: $line"
    }
}

# Drivers without parasitics pass only where their net has no load (unread
# inputs, unused outputs of adders, tie cells).
set unannotated_loaded 0
set annotation_text "not checked, no parasitics read"
if {$parasitics eq "spef"} {
    with_output_to_variable annotation_text {report_parasitic_annotation -report_unannotated}
    set section ""
    foreach line [split $annotation_text "\n"] {
        if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
            set section unannotated
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
            set allowed [expr {$::env(FLAT_OPEN_NET_MESSAGE) in [expr {[info exists ::env(FLAT_ACCEPT_WARNINGS)] ? $::env(FLAT_ACCEPT_WARNINGS) : {}}] ? 1 : 0}]
            if {$count > 0 && $allowed && $count <= [llength $::env(FLAT_INSTANCES)]} {
                puts "FLAT accepted as asked: $count drivers only partly annotated, at most the open net in each partition copy"
            } elseif {$count > 0} {
                fail "$count drivers are only partly annotated"
            }
            set section partial
        } elseif {[string trim $line] eq "" || [regexp {^\[(?:INFO|WARNING) } $line]} {
            continue
        } elseif {$section eq "unannotated"} {
            set name [string trim $line]
            set driver [get_pins -quiet $name]
            if {$driver eq ""} {
                set driver [get_ports -quiet $name]
            }
            if {$driver eq ""} {
                fail "unannotated driver $name not found"
            }
            set net [get_nets -quiet -of_objects $driver]
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {[llength $loads] > 0} {
                puts "unannotated driver with loads: $name"
                incr unannotated_loaded
            }
        } elseif {$section eq "partial" && [info exists allowed] && $allowed} {
            puts "FLAT partly annotated driver: [string trim $line]"
        } else {
            fail "report_parasitic_annotation line not understood: $line"
        }
    }
    if {$unannotated_loaded > 0} {
        fail "$unannotated_loaded drivers with loads have no parasitics"
    }
}

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

proc violators {side} {
    with_output_to_variable text {report_check_types -violators $side -format end}
    set endpoints [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+) .*\(VIOLATED\)\s*$} $line -> endpoint]} {
            dict set endpoints $endpoint 1
        }
    }
    return [dict size $endpoints]
}

set setup_worst [worst_slack -max]
set setup_tns   [total_negative_slack -max]
set setup_count [violators -max_delay]
set hold_worst  [worst_slack -min]
set hold_tns    [total_negative_slack -min]
set hold_count  [violators -min_delay]
foreach value [list $setup_worst $setup_tns $hold_worst $hold_tns] {
    if {![string is double -strict $value]} {
        fail "slack figure '$value' is not a number"
    }
}

set paths [list -group_path_count $::env(FLAT_PATHS) -format full_clock_expanded -fields {slew cap} -digits 1]
with_output_to_variable setup_paths {report_checks -path_delay max {*}$paths}
with_output_to_variable hold_paths  {report_checks -path_delay min {*}$paths}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
if {$parasitics eq "spef"} {
    set parasitics_read "$::env(FLAT_TOP_SPEF) (top), $::env(FLAT_PART_SPEF) (each of $instances, by -path)"
} else {
    set parasitics_read "none, wires count as no load"
}

set report [open $::env(FLAT_REPORT) w]
puts $report "Flat timing of $top, corner $corner, mode $mode"
puts $report ""
puts $report "== inputs"
puts $report [format "%-22s %s" "top netlist" $::env(FLAT_TOP_NETLIST)]
puts $report [format "%-22s %s" "partition netlist" "$::env(FLAT_PART_NETLIST) ($partition as $instances)"]
puts $report [format "%-22s %s" "parasitics" $parasitics_read]
puts $report [format "%-22s %s" "constraints" $::env(FLAT_SDC)]
puts $report [format "%-22s %s" "clocks" $clocks]
puts $report [format "%-22s %s" "leaf cells" "$leaf_count ($physical_count physical, without Liberty)"]
puts $report [format "%-22s %s" "cells of each copy" [lindex $partition_cells 0]]
puts $report [format "%-22s %s" "Liberty files" [llength $::env(FLAT_LIBERTY)]]
foreach file $::env(FLAT_LIBERTY) {
    puts $report "  $file"
}
puts $report ""
puts $report "== summary (ps)"
puts $report [format "%-30s %12.1f" "setup worst slack" $setup_worst]
puts $report [format "%-30s %12.1f" "setup TNS" $setup_tns]
puts $report [format "%-30s %12d" "setup violating endpoints" $setup_count]
puts $report [format "%-30s %12.1f" "hold worst slack" $hold_worst]
puts $report [format "%-30s %12.1f" "hold TNS" $hold_tns]
puts $report [format "%-30s %12d" "hold violating endpoints" $hold_count]
puts $report [format "%-30s %12d" "unclocked register pins" $unclocked]
puts $report [format "%-30s %12d" "unconstrained endpoints" $unconstrained]
puts $report [format "%-30s %12.1f" "session time (s)" $seconds]
puts $report ""
puts $report "== check_setup"
puts $report [string trim $setup_text]
puts $report ""
puts $report "== parasitic annotation"
puts $report [string trim $annotation_text]
puts $report ""
puts $report "== setup paths"
puts $report $setup_paths
puts $report "== hold paths"
puts $report $hold_paths
close $report

if {$unclocked > 0} {
    fail "$unclocked register clock pins are unclocked or held constant (check_setup -no_clock)"
}

puts [format "FLAT %s %-5s setup %8.1f ps tns %10.1f ps %5d endpoints | hold %7.1f ps tns %8.1f ps %5d endpoints | unconstrained %d | %.1f s" \
    $corner $mode $setup_worst $setup_tns $setup_count $hold_worst $hold_tns $hold_count $unconstrained $seconds]
puts COMPLETE
