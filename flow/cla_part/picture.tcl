# ===========================================================================
# picture.tcl  Layout picture of a stage, drawn from its DEF
# ===========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(STAGE_DEF)

# Display controls need the GUI, which offscreen runs lack. The supply
# wires are taken out of this session instead, so that rails and straps do
# not hide the cells.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { $net destroySWires }
}

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
