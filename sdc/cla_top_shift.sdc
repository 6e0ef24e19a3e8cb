# ===========================================================================
# cla_top_shift.sdc  Scan shift constraints of the top, in ps and fF
# ===========================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

set scan_period 10000.0

# Both clock ports carry the scan clock during shift.
create_clock -name scan_clk -period $scan_period -waveform [list 0 [expr {$scan_period / 2}]] [get_ports {clk aclk}]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Test pins
# ---------------------------------------------------------------------------

# Shift mode: every chain shifts and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# The resets are held inactive through the shift, as the scan shift bench
# holds them, so their pins are constants of this mode.
set_case_analysis 1 [get_ports {rst_n aresetn}]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macro has a typical view alone, so it takes the wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ---------------------------------------------------------------------------
# Every port on the scan clock
# ---------------------------------------------------------------------------

set scan_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_outside -max 2000 [all_inputs -no_clocks]
set_input_delay  {*}$scan_outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$scan_outside -max 2000 [all_outputs]
set_output_delay {*}$scan_outside -min 0    [all_outputs]
