# ===========================================================================
# place_repair.tcl  Setup repair of the placed top, before the tree
# ===========================================================================

# The detailed placement step does not set the flow's list of cells to avoid,
# so repair would pick them without this.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Test mode cells
# ---------------------------------------------------------------------------

# The cells kept on test_mode are dont_touch, so port buffering passed by the
# ports that meet them, and case analysis holds their nets constant, so
# repair saw neither their slews nor their loads (an INVx1 drove 150 um at
# 0.446 ns). They are freed for this step alone, and repaired with test_mode
# free, which switches in test.
set kept [dict create]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
        dict set kept [$inst getName] $inst
        $inst setDoNotTouch 0
    }
}
if {[dict size $kept] == 0} { error "place_repair: no cell is held for test_mode" }

# Port buffers
set port_buffer [get_lib_cells $::env(TOP_PORT_BUFFER)]
set buffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set meets_kept 0
    foreach iterm [$net getITerms] {
        if {[dict exists $kept [[$iterm getInst] getName]]} { set meets_kept 1 }
    }
    if {!$meets_kept} continue
    set box [$bterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    insert_buffer -buffer_cell $port_buffer -net $net -location [list $x $y] \
        -buffer_name port_buffer -net_name port_buffer
    lappend buffered [$bterm getName]
}
puts "place_repair: port buffers on [join [lsort $buffered] {, }]"

unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]

foreach name [dict keys $kept] {
    [$block findInst $name] setDoNotTouch 1
}
puts "place_repair: [dict size $kept] test mode cells repaired for slew and load"

# ---------------------------------------------------------------------------
# Setup
# ---------------------------------------------------------------------------

# Hold is left to the tree stage, whose skew decides it.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Port buffers after setup repair
# ---------------------------------------------------------------------------

# Setup repair removes buffers, the ports' own among them: in revision B's
# layout three AXI write data inputs met logic with no buffer (sign-off run
# S08). A port whose net reaches a cell other than a buffer (BUF or HB) gets
# a buffer beside its pin again. Clock inputs, which the tree buffers, and
# outputs tied to a constant are left as they are.
set clock_inputs {}
foreach port [all_inputs] { lappend clock_inputs [get_full_name $port] }
foreach port [all_inputs -no_clocks] {
    set clock_inputs [lsearch -all -inline -not -exact $clock_inputs [get_full_name $port]]
}
set rebuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $clock_inputs} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch]} continue
        if {[string match "TIE*" [$master getName]]} { set bare 0; break }
        if {![regexp {^(BUF|HB)} [$master getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    insert_buffer -buffer_cell $port_buffer -net $net -location [list $x $y] \
        -buffer_name port_buffer -net_name port_buffer
    lappend rebuffered [$bterm getName]
}
puts "place_repair: [llength $rebuffered] ports buffered again after setup repair: [join [lsort $rebuffered] {, }]"

# Later repairs remove buffers too: in revision B the one on lnk_valid went
# after this step (check run on the layout of commit d6a9cf8). The buffers
# that an input port drives are therefore held from here on. Output buffers
# stay free, since port hold puts its buffers before them.
set held 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getName] in $clock_inputs} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
}
puts "place_repair: $held buffers on input ports held from here on"

# Link input buffers
# The held buffers of the link data are never sized again, and at BUFx2 they
# left 456 link ends 0.1 to 11.6 ps short at SS in sign-off (S62). Those
# that feed a partition's lnk_data pin take TOP_LINK_INPUT_BUFFER, which
# gains 6.4 ps on the worst of them.
set link_buffer [[ord::get_db] findMaster $::env(TOP_LINK_INPUT_BUFFER)]
if {$link_buffer eq "NULL"} { error "place_repair: no cell $::env(TOP_LINK_INPUT_BUFFER)" }
set sized 0
foreach bterm [$block getBTerms] {
    if {![string match lnk_data* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set feeds_link 0
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock] && [string match lnk_data* [[$load getMTerm] getName]]} {
                set feeds_link 1
            }
        }
        if {!$feeds_link} continue
        $inst setDoNotTouch 0
        $inst swapMaster $link_buffer
        $inst setDoNotTouch 1
        incr sized
    }
}
puts "place_repair: $sized link input buffers sized to $::env(TOP_LINK_INPUT_BUFFER)"
detailed_placement
check_placement
