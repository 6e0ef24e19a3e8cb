# ===========================================================================
# cla_part.sdc  Partition constraints, functional mode (ps, fF)
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name clk -period 673.4 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macro has a typical view only, so its delays carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

# Scan shift and test mode are off in functional timing. The layout flow sets
# SCAN_CONTROLS_FREE so that shift paths are repaired for hold as well.
if {![info exists ::env(SCAN_CONTROLS_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    # The shift enable settles over many cycles of the 100 MHz shift clock,
    # so the flow repairs its tree for hold and slew but not for setup.
    set_false_path -setup -from [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
# The top's wires to the drain FIFO and to the next scan segment load these
# pins with up to 31.8 fF (budgets, section 3)
set_load 40 [get_ports drn_data*]
set_load 40 [get_ports scan_out*]

# ---------------------------------------------------------------------------
# Link port
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set link_data [get_ports lnk_data*]
set_input_delay {*}$outside -max 355 $link_data
set_input_delay {*}$outside -min -20 $link_data

# ---------------------------------------------------------------------------
# Ports registered at the top
# ---------------------------------------------------------------------------

set registered_inputs [get_ports {lnk_beat rst_n seq_* drn_rd_* scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 190 $registered_inputs
set_input_delay {*}$outside -min -15 $registered_inputs

set registered_outputs [get_ports {drn_data* scan_out*}]
set_output_delay {*}$outside -max 190 $registered_outputs
set_output_delay {*}$outside -min -20 $registered_outputs
