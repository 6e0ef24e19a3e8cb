# ===========================================================================
# picture.tcl  Layout picture of the top from DEF
# ===========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

# Cells are far smaller than a pixel at this size and show only in the
# detailed view. Supplies and the layers above M4 are left out, and a routed
# picture keeps the signal layers up to M7.
set hidden {Nets/Power Nets/Ground {Shape Types/Pins}
            Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9}
if {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)} {
    set hidden {Nets/Power Nets/Ground {Shape Types/Pins} Layers/M8 Layers/M9}
}
set options [list -display_option [list {Misc/Detailed view} true]]
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
exit
