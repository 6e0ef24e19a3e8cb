# ===========================================================================
# cla_top_a.toml  Sign-off configuration of the top, revision A
# ===========================================================================
include = "signoff/cla_top_a.limits.toml"
design  = "design.json"

[files]
synth = "build/cla_top/synth/cla_top.v"
def   = "build/cla_top/final/cla_top.def"
gds   = "build/cla_top/final/cla_top.gds"

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/fakeram7_64x256.sv"]

# The hardened partition, from its own level's views
[[macro]]
name  = "cla_part"
lef   = "build/cla_part/views/cla_part.lef"
gds   = "build/cla_part/final/cla_part.gds"
lib   = { slow = "build/cla_part/views/cla_part_slow.lib", fast = "build/cla_part/views/cla_part_fast.lib", typical = "build/cla_part/views/cla_part_TT.lib" }

[[mode]]
name = "func"
sdc  = ["sdc/cla_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/cla_top_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
