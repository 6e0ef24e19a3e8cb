# ===========================================================================
# macro_place.tcl  Row buffer macros in their 4 x 4 array
# ===========================================================================

source $::env(PART_FLOW_DIR)/geometry.tcl

set geometry [part_read_geometry $::env(RESULTS_DIR)/cla_part_geometry.tcl]
set block [ord::get_db_block]

# Row b holds buffer b. Each macro is placed on its grid point and fixed,
# so that the macro placer that follows leaves it there.
dict for {key place} [dict get $geometry macros] {
    lassign $key b e h
    lassign $place x y orient
    set name [part_macro_name $b $e $h]
    if {[$block findInst $name] eq "NULL"} {
        error "macro_place: no instance $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

puts "macro_place: [dict size [dict get $geometry macros]] macros placed"
