# ===========================================================================
# place_repair.tcl  Setup repair before the tree, strong south port buffers
# ===========================================================================

source $::env(PART_FLOW_DIR)/geometry.tcl

set_dont_use $::env(DONT_USE_CELLS)

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# The top loads drn_data and scan_out with up to 31.8 fF (budgets, section
# 3). Each of these ports gets a strong buffer right at its pin, kept from
# later repair, so that the load is driven at the pin and not by a repair
# buffer up to 200 um away.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port_buffer [get_lib_cells $::env(PART_PORT_BUFFER)]
set port_master [[ord::get_db] findMaster $::env(PART_PORT_BUFFER)]

set swapped 0
set inserted 0
foreach port [concat [get_ports drn_data*] [get_ports scan_out*]] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set pin_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set net [$bterm getNet]

    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }

    # A buffer that drives the port alone is sized up and moved, any other
    # driver gets a new buffer
    if {$driver ne "" && [[$driver getMaster] getName] ne $::env(PART_PORT_BUFFER)
        && [string match BUF* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 1} {
        $driver swapMaster $port_master
        incr swapped
    } elseif {$driver eq "" || [[$driver getMaster] getName] ne $::env(PART_PORT_BUFFER)} {
        set driver [insert_buffer -net [$net getName] -buffer_cell $port_buffer \
            -buffer_name port_buffer -net_name port_net]
        set driver [$block findInst [get_full_name $driver]]
        incr inserted
    }
    $driver setLocation [expr {round($pin_x * $dbu)}] [expr {round($::part_edge_y * $dbu)}]
    $driver setPlacementStatus PLACED
    set_dont_touch [get_cells [$driver getName]]
}
puts "place_repair: port buffers $swapped sized up, $inserted inserted"

# ---------------------------------------------------------------------------
# Setup repair
# ---------------------------------------------------------------------------

# The wires from the drain registers to the port buffers are new, so slew is
# repaired again ahead of setup. Hold waits for the tree, whose skew sets it.
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup

detailed_placement
check_placement
