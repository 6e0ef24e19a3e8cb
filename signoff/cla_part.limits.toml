# cla_part: limits of the specification for one partition
kind = "block"
kit = "asap7"
cells = 120000                     # ceiling: twice the 60,000-cell estimate

[limits]
ir_drop_pct = 1.5                  # this level's share; with the top's 1.4, under 3%

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6734                 # 1.485 GHz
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

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 3.0

# Outline at RTL freeze: the 16 macros with their halos and the core margins
# as floorplanned (29,477 um2), plus the placed standard-cell area of 5,463 um2
# at the specification's 62% utilization (8,811 um2).
[[goal]]
figure = "die_area_um2"
max = 38300.0
