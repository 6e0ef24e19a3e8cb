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
