# ===========================================================================
# scan_swap.tcl  Top flops become scan twins, test mode cells kept
# ===========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Twins
# ---------------------------------------------------------------------------

# Both kinds store the complement of D and show it on QN, so the function
# is kept while scan_en is low. The database refuses to swap masters whose
# pins differ, so each flop is built anew under its own name.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge size tail]} {
        return "SDF${edge}x${size}_$tail"
    }
    return ""
}

proc scan_excluded {name} {
    foreach pattern $::env(TOP_SCAN_EXCLUDE) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

set swapped 0
set kept {}
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[string match ICG* [$master getName]]} continue
    set name [$inst getName]
    if {[scan_excluded $name]} {
        lappend kept $name
        continue
    }
    set twin_name [scan_twin [$master getName]]
    set twin [expr {$twin_name eq "" ? "NULL" : [$db findMaster $twin_name]}]
    if {$twin eq "NULL"} {
        lappend left "$name ([$master getName])"
        continue
    }

    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

if {[llength $left]} {
    error "scan_swap: [llength $left] flops have no scan twin, such as [lindex $left 0]"
}
if {[llength $kept] == 0} {
    error "scan_swap: no flop matches TOP_SCAN_EXCLUDE ($::env(TOP_SCAN_EXCLUDE))"
}
puts "scan_swap: $swapped flops now scan flops, shift enable on scan_en"
puts "scan_swap: [llength $kept] synchronizer flops kept out: [join [lsort $kept] {, }]"

# ---------------------------------------------------------------------------
# Test mode cells
# ---------------------------------------------------------------------------

# Timing repair rebuilt the synchronizers' bypass muxes into cones that
# case analysis on test_mode no longer cuts, which opened a path from rst_n
# to lnk_ready. The cells that read test_mode keep their logic.
set kept_cells 0
foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    [$iterm getInst] setDoNotTouch 1
    incr kept_cells
}
puts "scan_swap: $kept_cells cells on test_mode kept as synthesized"
