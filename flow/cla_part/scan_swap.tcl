# ===========================================================================
# scan_swap.tcl  Every flop becomes its scan twin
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

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[string match ICG* [$master getName]]} continue
    set twin_name [scan_twin [$master getName]]
    set twin [expr {$twin_name eq "" ? "NULL" : [$db findMaster $twin_name]}]
    if {$twin eq "NULL"} {
        lappend left "[$inst getName] ([$master getName])"
        continue
    }

    set name [$inst getName]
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
puts "scan_swap: $swapped flops now scan flops, shift enable on scan_en"
