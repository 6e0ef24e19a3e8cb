# ===========================================================================
# floorplan.tcl  Die and core sized from the macro array and regions
# ===========================================================================

source $::env(PART_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# The stock floorplan step repairs timing after this hook without barring
# the platform's cells, so the list is set here
set_dont_use $::env(DONT_USE_CELLS)

# ---------------------------------------------------------------------------
# Register groups
# ---------------------------------------------------------------------------

# Each register belongs to a region by its name and takes along the logic
# that feeds it. Registers that match nothing are control, in the south band.
set ::part_register_regions {
    {{^ingress\[}                                             north}
    {{\.align[123]\[}                                         north}
    {{^drn_data\[}                                            south}
    {{^g_buffer\[(\d)\]\.g_half\[(\d)\]\.}                    channel}
    {{^macro_(?:enable|write|address)\[(\d)\]\[\d\]\[(\d)\]}  channel}
    {{^g_slot\[\d\]\.u_slot\.sum\[(\d+)\]}                    datapath}
}

proc region_of_register {name} {
    foreach rule $::part_register_regions {
        lassign $rule pattern kind
        if {![regexp $pattern $name -> first second]} continue
        switch $kind {
            channel  { return channel_${first}_$second }
            datapath { return datapath_[expr {$first / 256}] }
            default  { return $kind }
        }
    }
    return south
}

proc master_area {master} {
    lassign [part_master_size $master] width height
    expr {$width * $height}
}

proc is_boundary {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isSequential]}
}

# Claims the logic behind a pin, back to registers, macros and ports
proc claim_cone {start region} {
    set pending [list $start]
    while {[llength $pending]} {
        set iterm [lindex $pending end]
        set pending [lreplace $pending end end]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            if {[is_boundary $inst] || [info exists ::part_claimed($inst)]} continue
            set ::part_claimed($inst) $region
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend pending $input }
            }
        }
    }
}

proc add_area {region area} {
    if {![info exists ::part_area($region)]} { set ::part_area($region) 0.0 }
    set ::part_area($region) [expr {$::part_area($region) + $area}]
}

array unset ::part_claimed
array unset ::part_area

# ---------------------------------------------------------------------------
# Macro inputs
# ---------------------------------------------------------------------------

# The fast corner will put hold buffers in front of every macro input. The
# two banks of a buffer half share their write data, so a shared net is
# counted once.
set macros {}
set hold_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    regexp {u_buf(\d)_bank\d_half([ab])} [$inst getName] -> buffer half
    set region channel_${buffer}_[expr {$half eq "b"}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm isClocked]} continue
        claim_cone $iterm $region
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set hold_nets $region [$net getName] 1 }
    }
}

# ---------------------------------------------------------------------------
# Registers and their cones
# ---------------------------------------------------------------------------

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set region [region_of_register [string map {\\ {}} [$inst getName]]]
    set ::part_claimed($inst) $region
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![$iterm isClocked]} { claim_cone $iterm $region }
    }
}

# ---------------------------------------------------------------------------
# Area by region
# ---------------------------------------------------------------------------

# Flops are counted at the size of the scan flop that replaces them
set vt $::env(PRIMARY_VT_TAG)
set scan_gain [expr {[master_area [$db findMaster SDFHx1_ASAP7_75t_$vt]] \
    - [master_area [$db findMaster DFFHQNx1_ASAP7_75t_$vt]]}]
set buffer_area [master_area [$db findMaster $::env(HOLD_BUF_CELL)]]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set region [expr {[info exists ::part_claimed($inst)] ? $::part_claimed($inst) : "south"}]
    set area [master_area $master]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set area [expr {$area + $scan_gain}]
    }
    add_area $region $area
}

dict for {region nets} $hold_nets {
    add_area $region [expr {[dict size $nets] * $::env(PART_HOLD_BUFFERS) * $buffer_area}]
}

# One buffer a port bit, north for the link and south for the rest. The
# link data also need hold buffers, since their budget lets them change
# before the mean clock arrival.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    if {[string match lnk_data* [$bterm getName]]} {
        add_area north [expr {(1 + $::env(PART_LINK_HOLD_BUFFERS)) * $buffer_area}]
    } else {
        add_area [expr {[string match lnk_* [$bterm getName]] ? "north" : "south"}] $buffer_area
    }
}

# ---------------------------------------------------------------------------
# Die and core
# ---------------------------------------------------------------------------

lassign [part_master_size [[lindex $macros 0] getMaster]] macro_w macro_h
set geometry [part_geometry $::env(PART_ARRANGEMENT) $::env(PART_UTILIZATION) \
    [array get ::part_area] $macro_w $macro_h $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
    $::env(PART_CHANNEL_UTILIZATION)]

set width  [dict get $geometry width]
set height [dict get $geometry height]
set ::env(DIE_AREA)  "0 0 $width $height"
set ::env(CORE_AREA) "0 $::part_edge_y $width [expr {$height - $::part_edge_y}]"

set total 0.0
foreach region [lsort [array names ::part_area]] {
    set total [expr {$total + $::part_area($region)}]
    puts [format "floorplan: %-13s %8.1f um2" $region $::part_area($region)]
}
puts [format "floorplan: arrangement %s, %d macros, die %.3f x %.3f um, %.1f um2 of cells and hold buffers" \
    $::env(PART_ARRANGEMENT) [llength $macros] $width $height $total]

part_write_geometry $geometry $::env(RESULTS_DIR)/cla_part_geometry.tcl
