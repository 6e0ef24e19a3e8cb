# ===========================================================================
# cla_top_b.toml  Sign-off configuration of the top, revision B
# ===========================================================================
include = "signoff/cla_top_b.limits.toml"
design  = "design.json"

# aclk is divided from clk outside the block and rises with every second clk
# edge, so the two have a fixed phase and are timed together
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/cla_top/synth/cla_top.v"
def   = "build/cla_top/final_b/cla_top.def"
gds   = "build/cla_top/final_b/cla_top.gds"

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

# Inputs and outputs that the register map leaves unused
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word at a word address, so the byte offset within a word is not decoded"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot"]
reason = "the interface gives protection attributes no effect; every access is served alike"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
          "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]",
          "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
          "s_axi_wstrb[3]"]
reason = "no writable field lies in these bits or in byte 3 of any register; reserved bits ignore writes"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the responses are OKAY (0) or SLVERR (2) alone, whose low bit is 0"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.capture"]
modes  = ["func"]
reason = "the core reset pin, synchronized in assertion and release by cla_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["aresetn"]
to     = ["u_axi_reset_sync.capture"]
modes  = ["func"]
reason = "the AXI reset pin, synchronized in assertion and release by cla_reset_sync"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
reason = "shift data: in the functional mode scan_en is held at 0, so no flop takes scan_in; the shift mode times it against the scan clock"
