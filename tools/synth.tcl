# ===========================================================================
# synth.tcl  Synthesis script for gatesyn
# ===========================================================================

# ---------------------------------------------------------------------------
# Inputs from the make include
# ---------------------------------------------------------------------------

set top          $::env(SYNTH_TOP)
set rtl_files    $::env(SYNTH_RTL_FILES)
set sdc_file     $::env(SYNTH_SDC)
set out_dir      $::env(SYNTH_OUT_DIR)
set dont_use     $::env(SYNTH_DONT_USE)
set vt_order     $::env(SYNTH_VT_ORDER)
set macro_names  $::env(SYNTH_MACROS)
set extra_libs   [expr {[info exists ::env(SYNTH_EXTRA_LIBS)] ? $::env(SYNTH_EXTRA_LIBS) : ""}]
set extra_lefs   [expr {[info exists ::env(SYNTH_EXTRA_LEFS)] ? $::env(SYNTH_EXTRA_LEFS) : ""}]
set lib_dir      $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir      $::env(FLOW_HOME)/platforms/asap7/lef

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The first Liberty file sets the units and the flavour of flops and clock
# buffers, so LVT leads. Macro and block views come last.
set vt_tags {LVT L SLVT SL RVT R}
foreach vt $vt_order {
    read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
foreach macro $macro_names {
    read_liberty $lib_dir/$macro.lib
}
foreach file $extra_libs {
    read_liberty $file
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_order {
    read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach macro $macro_names {
    read_lef $lef_dir/$macro.lef
}
foreach file $extra_lefs {
    read_lef $file
}

set_dont_use $dont_use

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------

# Registers keep their names and their polarity, and equal or constant ones
# stay, so that the layout and the equivalence check see every register of
# the source, such as the four copies of the beat flag at the top.
set_register_policy -unreset keep
set_keep_registers
set_design_rules -same_polarity

# Each select of the write steering reaches 512 gates across both lane
# halves. One copy a lane keeps the tree behind it within that lane. The
# reset comes from a register, not from a port, so the policy above lets the
# copies count from the end of reset.
set_register_copies -max_fanout 32 {steer*}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates instantiated by the source stay, even where an enable is
# constant in this mode.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

file mkdir $out_dir
synthesize -stages $out_dir/stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_netlist $out_dir/$top.v
write_hints $out_dir/hints
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
