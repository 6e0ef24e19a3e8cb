# ===========================================================================
# report_stage.tcl  Timing, tree and scan enable figures of a stage
# ===========================================================================

set platform  $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
source [file join [file dirname [info script]] clock_balance.tcl]

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

define_corners slow fast
foreach {corner tag view} [list slow SS $::env(PART_LIB_SLOW) fast FF $::env(PART_LIB_FAST)] {
    foreach vt {LVT SLVT RVT} {
        foreach file [lsort [glob $libraries/asap7sc7p5t_*_${vt}_${tag}_nldm_2201*.lib* \
                                 $libraries/asap7sc7p5t_*_${vt}_${tag}_nldm_211120.lib*]] {
            read_liberty -corner $corner $file
        }
    }
    read_liberty -corner $corner $libraries/fakeram7_64x256.lib
    read_liberty -corner $corner $view
}

read_db $::env(STAGE_ODB)

# Scan controls are held as in sign-off's functional mode, unlike in the flow
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
source $platform/setRC.tcl

# The extraction reaches the timer only through a SPEF. Without it the
# final figures were timed with no wires at all. Each corner reads the file
# on its own, as in sign-off.
switch $::env(REPORT_PARASITICS) {
    placement      { set_wire_rc -clock -layer M5; estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extraction     {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $::env(REPORT_SPEF)
        read_spef -corner slow $::env(REPORT_SPEF)
        read_spef -corner fast $::env(REPORT_SPEF)
    }
    default        { error "report_stage: unknown REPORT_PARASITICS $::env(REPORT_PARASITICS)" }
}

# Port budgets follow the parasitics just estimated
read_sdc $::env(TOP_SDC_FILE)

proc figure {name value} {
    puts [format "figure: %-32s %s" $name $value]
}

# ---------------------------------------------------------------------------
# Slack at both corners
# ---------------------------------------------------------------------------

foreach corner {slow fast} {
    foreach {side label} {max setup min hold} {
        figure ${label}_wns_${corner}_ps [format %.1f [worst_slack -$side -corner $corner]]
        figure ${label}_tns_${corner}_ps [format %.1f [total_negative_slack -$side -corner $corner]]
    }
}

foreach clock {clk aclk} {
    foreach {side label corner} {max setup slow min hold fast} {
        set ends [find_timing_paths -path_group $clock -path_delay $side -corner $corner \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} { error "report_stage: no $label path in group $clock" }
        figure ${clock}_${label}_wns_${corner}_ps [format %.1f [get_property [lindex $ends 0] slack]]
    }
}

puts "== worst setup paths, slow corner"
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end
puts "== worst hold paths, fast corner"
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# Latency of the top's own registers, midway between early and late, as the
# port budgets count it
foreach clock {clk aclk} {
    set sinks [::clock_arrival::sinks $clock]
    foreach corner {slow fast} {
        if {![dict exists $sinks $corner]} { error "report_stage: no $clock registers at $corner" }
        set times [dict values [dict get $sinks $corner]]
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        figure ${clock}_latency_${corner}_ps [format "%.1f to %.1f, mean %.1f" $low $high $mean]
        figure ${clock}_spread_${corner}_ps [format %.1f [expr {$high - $low}]]
        set ::clock_mean($clock,$corner) $mean
    }
}

with_output_to_variable skew_text {report_clock_skew -digits 1}
puts $skew_text
foreach clock {clk aclk} {
    if {![regexp "Clock $clock\\s.*?(\[-0-9.\]+) setup skew" $skew_text -> skew]} {
        error "report_stage: report_clock_skew gives no setup skew for $clock"
    }
    figure ${clock}_skew_ps $skew
}

# The partitions' own insertion delay, as their timing views give it
set insertion(slow) [view_insertion $::env(PART_LIB_SLOW)]
set insertion(fast) [view_insertion $::env(PART_LIB_FAST)]

# Partition clock pins lead the top's registers by their insertion delay
proc corner_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "report_stage: no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

set block [ord::get_db_block]
foreach corner {slow fast} {
    set leads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "cla_part"} continue
        set arrival [corner_arrival [$inst getName]/clk $corner]
        lappend leads [format %.1f [expr {$::clock_mean(clk,$corner) - $arrival}]]
    }
    figure part_insertion_view_${corner}_ps $insertion($corner)
    figure part_pin_lead_${corner}_ps [join $leads " "]
}

# Registers that cross between clk and aclk, whose trees are balanced there
set crossing [crossing_registers]
foreach corner {slow fast} {
    set means {}
    foreach clock {clk aclk} {
        set times {}
        foreach cell [dict get $crossing $clock] {
            lappend times [corner_arrival $cell/CLK $corner]
        }
        lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    figure crossing_latency_${corner}_ps [format "clk %.1f, aclk %.1f, %d and %d registers" {*}$means \
        [llength [dict get $crossing clk]] [llength [dict get $crossing aclk]]]
    figure crossing_gap_${corner}_ps [format %.1f [expr {[lindex $means 0] - [lindex $means 1]}]]
}

foreach corner {slow fast} {
    set lags {}
    foreach inst [$block getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} continue
        lappend lags [format %.1f [expr {[corner_arrival [$inst getName]/clk $corner] - $::clock_mean(clk,$corner)}]]
    }
    figure fifo_clock_lag_${corner}_ps [join $lags " "]
}

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------

set pending [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set fanout 0
set loads {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr count
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            incr buffers
            lappend pending [[$inst findITerm Y] getNet]
        } else {
            lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    set fanout [expr {max($fanout, $count)}]
}
set worst_slew 0.0
foreach name $loads {
    set worst_slew [expr {max($worst_slew, [get_property [get_pins $name] slew_max])}]
}
figure scan_en_loads [llength $loads]
figure scan_en_buffers $buffers
figure scan_en_max_fanout $fanout
figure scan_en_worst_slew_ps [format %.1f $worst_slew]

# ---------------------------------------------------------------------------
# Limits and cells
# ---------------------------------------------------------------------------

with_output_to_variable limits_text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set violations [regexp -all -line {\(VIOLATED\)} $limits_text]
figure limit_violations $violations

set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    incr cells
}
figure cells $cells
