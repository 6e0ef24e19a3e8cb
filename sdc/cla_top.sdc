# ===========================================================================
# cla_top.sdc  Functional constraints of the top, in ps and fF
# ===========================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set clk_period  673.4
set aclk_period 1346.8

# aclk is divided from clk outside the block and rises with every second clk
# edge at the ports, so the two clocks are timed as synchronous and no clock
# groups are set.
create_clock -name clk  -period $clk_period  -waveform [list 0 [expr {$clk_period / 2}]]  [get_ports clk]
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2}]] [get_ports aclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Test pins
# ---------------------------------------------------------------------------

# Functional mode holds scan shift off and keeps the reset synchronizers in
# circuit. The layout flow sets SCAN_CONTROLS_FREE, which frees scan_en, so
# that the shift paths between the flops are repaired for hold as well.
# test_mode stays held there, because the synchronizers' bypass would put
# the reset pins, unbudgeted, in front of every port and register.
if {![info exists ::env(SCAN_CONTROLS_FREE)]} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    set_case_analysis 0 [get_ports test_mode]
}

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

set link_inputs    [get_ports {lnk_valid lnk_data[*] lnk_row[*] lnk_pass[*]}]
set link_outputs   [get_ports lnk_ready]
set drain_inputs   [get_ports drn_ready]
set drain_outputs  [get_ports {drn_valid drn_data[*] drn_row[*] drn_col[*] drn_half}]
set axi_inputs     [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
                               s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*]
                               s_axi_rready}]
set axi_outputs    [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                               s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set scan_inputs    [get_ports {scan_in[*]}]
set scan_outputs   [get_ports {scan_out[*]}]

# Chain 35 holds the aclk flops, the other chains clk flops
set aclk_chain     35
set clk_scan_inputs  {}
set clk_scan_outputs {}
for {set chain 0} {$chain < $aclk_chain} {incr chain} {
    lappend clk_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set aclk_scan_inputs  [get_ports "scan_in\[$aclk_chain\]"]
set aclk_scan_outputs [get_ports "scan_out\[$aclk_chain\]"]

set_load 3.0 $link_outputs
set_load 3.0 $drain_outputs
set_load 5.0 $axi_outputs
set_load 5.0 $scan_outputs

# ---------------------------------------------------------------------------
# Link port on clk
# ---------------------------------------------------------------------------

set clk_outside [at_mean_arrival clk]

set_input_delay  {*}$clk_outside -max 300 $link_inputs
set_input_delay  {*}$clk_outside -min 0   $link_inputs
set_output_delay {*}$clk_outside -max 300 $link_outputs
set_output_delay {*}$clk_outside -min 0   $link_outputs

# ---------------------------------------------------------------------------
# Drain port on clk
# ---------------------------------------------------------------------------

set_input_delay  {*}$clk_outside -max 270 $drain_inputs
set_input_delay  {*}$clk_outside -min 0   $drain_inputs
set_output_delay {*}$clk_outside -max 270 $drain_outputs
set_output_delay {*}$clk_outside -min 0   $drain_outputs

# ---------------------------------------------------------------------------
# Register port and interrupt on aclk
# ---------------------------------------------------------------------------

set aclk_outside [at_mean_arrival aclk]

set_input_delay  {*}$aclk_outside -max 740 $axi_inputs
set_input_delay  {*}$aclk_outside -min 0   $axi_inputs
set_output_delay {*}$aclk_outside -max 740 $axi_outputs
set_output_delay {*}$aclk_outside -min 0   $axi_outputs

# ---------------------------------------------------------------------------
# Scan pins
# ---------------------------------------------------------------------------

# Each chain's pins are timed on the clock of its flops. Timed on clk, the
# aclk chain's scan-in reached its first flop across the clocks, where the
# false path below left it with no bound.
set_input_delay  {*}$clk_outside  -max 300 $clk_scan_inputs
set_input_delay  {*}$clk_outside  -min 0   $clk_scan_inputs
set_output_delay {*}$clk_outside  -max 300 $clk_scan_outputs
set_output_delay {*}$clk_outside  -min 0   $clk_scan_outputs
set_input_delay  {*}$aclk_outside -max 300 $aclk_scan_inputs
set_input_delay  {*}$aclk_outside -min 0   $aclk_scan_inputs
set_output_delay {*}$aclk_outside -max 300 $aclk_scan_outputs
set_output_delay {*}$aclk_outside -min 0   $aclk_scan_outputs

# The chains shift only in the shift mode, which times these ports against
# the specification's budgets. Here the scan inputs are held off by scan_en
# and the scan outputs show registers that nothing outside samples, but the
# partitions' views cannot see scan_en, so both sides are false paths.
if {![info exists ::env(SCAN_CONTROLS_FREE)]} {
    set_false_path -from $scan_inputs
    set_false_path -to $scan_outputs
} else {
    # In the flow only setup is dropped, so that the chain ends get hold
    # repair against the shift mode's budgets.
    set_false_path -setup -from $scan_inputs
    set_false_path -setup -to $scan_outputs
}

# The shift enable settles over many cycles of the 100 MHz shift clock, so
# the flow repairs its tree for hold and slew but not for setup. Its hold
# budget is that of the shift mode.
if {[info exists ::env(SCAN_CONTROLS_FREE)]} {
    set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# The reset pins' input delay counts from the clock's edge at the port, not
# from the mean arrival: the bound below ignores clock latency, so a delay
# that counted the tree would spend the bound on the tree (rst_n started
# 797 ps after the edge against 673.4 ps).
set_input_delay -clock clk  0 [get_ports rst_n]
set_input_delay -clock aclk 0 [get_ports aresetn]

# Both reset pins are asynchronous and reach only the first stage of their
# synchronizers here. Their wire is bounded to one period of the clock that
# samples them, and the hold check is dropped.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $aclk_period -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]
