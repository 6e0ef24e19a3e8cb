# ===========================================================================
# extract_def.tcl  Parasitics of a routed layout from its DEF
# ===========================================================================

# The layout tool keeps no parasitics of a route with shorts (on
# the partition), so this session extracts the layout from its DEF with the
# platform's rules, as the hand-off does. The Liberty file sets the units of
# the SPEF alone.

set platform $::env(EXTRACT_PLATFORM_DIR)
foreach file $::env(EXTRACT_LIBS) { read_liberty $file }
foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance. They take those of the
# platform's RC settings, which are in kOhm there and in Ohm here.
set tech [ord::get_db_tech]
set cuts 0
set handle [open $platform/setRC.tcl]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
        set layer_object [$tech findLayer $layer]
        if {$layer_object eq "NULL"} { error "extract_def: no layer $layer" }
        $layer_object setResistance [expr {$value * 1000.0}]
        incr cuts
    }
}
close $handle
if {$cuts == 0} { error "extract_def: no cut resistance in $platform/setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract_def: $cuts cut layers, parasitics in $::env(EXTRACT_SPEF)"
