# cla_top_a: limits of the specification for the top, revision A
kind = "block"
kit = "asap7"
cells = 60000                      # ceiling: twice the top's own 30,000-cell estimate

[limits]
ir_drop_pct = 1.4                  # this level's share; with the partition's 1.5, under 3%

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6734                 # 1.485 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.3468                 # 742.5 MHz, divided from clk
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["lnk_*"]
modes = ["func"]
input_ns = [0.0, 0.300]            # MAC array abuts on the north edge
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = ["drn_*"]
modes = ["func"]
input_ns = [0.0, 0.270]            # post-processing abuts on the south edge
output_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.740]            # far fabric, on aclk
output_ns = [0.0, 0.740]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 3.0

[[goal]]
figure = "bench_row_pass_cycles"   # FIGURE row_pass_cycles, sustained workload
max = 128.0

[[goal]]
figure = "bench_drain_latency_cycles"   # FIGURE drain_latency_cycles
max = 12.0

# Outline at RTL freeze: four partitions at their 38,300 um2 outline; the west
# and east margins and three channels, 5 x 10.368 um beside a 211 um partition
# height (10,938 um2); and along the 777.6 um width the FIFO row (51.30 um, the
# least that the macros allow, since 55% of the band cannot be reached at this
# width), the strip that revision B gives up (5.40 um) and the link corridor
# (5.94 um), 48,709 um2 in all.
[[goal]]
figure = "die_area_um2"
max = 213000.0

