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

# Port budgets, derived from the top's in the partition budgets document
[[timing.port]]
name      = ["lnk_data"]
modes     = ["func"]
input_ns  = [-0.020, 0.355]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["lnk_beat", "rst_n", "seq_*", "drn_rd_*", "scan_en", "test_mode", "scan_in"]
modes     = ["func"]
input_ns  = [-0.015, 0.190]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["drn_data"]
modes     = ["func"]
output_ns = [-0.020, 0.190]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 40.0

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [-0.020, 0.190]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 40.0

[[timing.port]]
name      = ["clk"]
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [-0.020, 2.5]
output_ns = [-0.020, 2.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["drn_data", "scan_out"]
modes     = ["shift"]
output_ns = [-0.020, 2.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 40.0

# Partition bench, driving plans, beats and drain reads at the ports
[[extra_bench]]
top       = "cla_part_tb"
files     = ["tb/cla_tb_pkg.sv", "tb/cla_part_tb.sv"]
plusargs  = ["+seed=1", "+seed=2", "+seed=3"]
timescale = "1ns/1ps"

# The partition has no reset synchronizer or clock mux for test mode to
# bypass; the port stays for the top's scan wiring.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "nothing in the partition is bypassed in test mode; its reset comes registered from the top"
