# ===========================================================================
# cla_part.toml  Sign-off configuration of one partition
# ===========================================================================
include = "signoff/cla_part.limits.toml"
design  = "designs/cla_part.json"

[files]
synth = "build/cla_part/synth/cla_part.v"
def   = "build/cla_part/final/cla_part.def"
gds   = "build/cla_part/final/cla_part.gds"

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc  = ["sdc/cla_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/cla_part_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
