# ===========================================================================
# layout.tcl  Netlist and extracted parasitics of a final layout
# ===========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

foreach file $::env(HANDOFF_LIBS) {
    read_liberty $file
}
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Netlist without taps, fill and decaps
if {[info exists ::env(HANDOFF_NETLIST)]} {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
}

# Parasitics
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
