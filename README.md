# Rosemary-CLA: convolution line accumulator

The convolution line accumulator (CLA) sits between the MAC array and the
activation-and-pooling unit of a convolution core. Every cycle it can accept
one column of kernel-row sums for 64 output channels, adds them into INT32
partial-sum rows held in SRAM, and drains each finished output row to the
south on a 1,024-bit port. It is built in ASAP7 at 1.485 GHz as four
identical hardened partitions (`cla_part`, 16 lanes and 16
`fakeram7_64x256` each) and a top (`cla_top`) with the link control, the
sequencer, the AXI4-Lite registers and an eight-macro drain FIFO.

![Top, revision A, placed (run T01a)](runs/T01.png)

**Status: not signed off.** The specification, RTL, testbench and reference
model are in, and both levels are placed. The partition routes globally with
overflow and its clock tree is far from timing; no level is detail-routed,
so sign-off has not been run beyond its function and constraint checks.
The figures below come from the runs named in the table, and were
reproduced by `make ci` in a clean checkout of commit `7084605`
(bench and mutants on the same RTL in run S01).

## Targets and results

The table gives each target of the requirements and the specification's
limits, the measured figure and the run that gave it.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock, placed, partition | 673.4 ps, WNS >= -34 ps at placement | WNS -14.7 ps, TNS -122 ps (SS, 5% OCV) | C02a | met at placement |
| Core clock, placed, top | same | WNS +13.6 ps, hold +6.9 ps (ideal clocks) | T02a | met at placement |
| Core clock after clock tree, partition | WNS >= 0 | -220.5 ps, hold -4.3 ps; tree 369 to 397 ps | C02a | open |
| Global route overflow, partition | 0 | 18,429; 4 gcell edges short of tracks | C02a | open |
| Throughput | 128 cycles per row-pass | 128.000 | bench `workload` | met |
| Row latency | <= 12 cycles | 11 | bench `workload` | met |
| One-row layer after a row pair at P = 2 | never stalled | held about 250 cycles | bench `layers` | requirement conflict (review R23) |
| Cells, partition | ceiling 120,000 (estimate 60,000) | 29,632 synthesized, 51,857 at global route | synthesis, C02a | met |
| Cells, top | ceiling 60,000 (estimate 30,000) | 10,790 synthesized, 18,409 placed | T02a | met |
| LANES | 16 planned, 8 to 16 | 16 | synthesis | set |
| SLVT share | <= 25% per level | 12.6% partition (G07), 4.6% top | G07, T02a | met at placement |
| Partition utilization | about 62% in every region | 52.9% placed, 62.9% at global route (north band 79.9%) | C02a | open |
| Top aspect ratio | about 2:1 | 2.59 | T02a | open |
| Channels between partitions | <= 12 um | 11.232 um | T01a | met |
| Band utilization | 55% | 6.2% | T02a | cannot be met (review R8) |
| Idle power | <= 15% of full load | not measured | none | open |
| Static IR drop | partition 1.5%, top 1.4% | not measured | none | open |
| Routing layers | M6 partition, M7 top | set in the flow | config | not yet routed |
| Scan | 8 chains per partition, 4 at the top | 8 chains of 1,136 to 1,137 in the partition; top not stitched | G07 | partly |
| Pins of revision B | north, west, east unchanged; south order and x kept | 5,863 pins compared, equal | CI | met at placement |
| Control outputs after reset | none unknown (four states) | none unknown over 200 cycles | CI | met |
| Mutants | 85% over all modules, 70% in control logic | partition 90% and 80%, top 90% and 95% | S01 | met (partition 83.3% by the top's bench alone, the figure that binds at a release) |
| Equivalence | last netlist of each flow equal to the RTL | proved at both levels | CI | met |
| Sign-off | SIGNOFF PASS at every level | lock, design, bench, mutants and early checks pass; layout checks not run | S01 | open |

Open items stand with their figures in `signoff/pending`. The run table is
`runs/runs.csv`, and each run that decided something has a record in `runs/`.

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, budgets, verification plan, design review |
| `rtl/` | SystemVerilog RTL, one module per file, and the macro's behavioural model |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model; `tests/cases/` holds the cases it generates |
| `sdc/` | constraints by level and mode |
| `flow/` | floorplan, power grid, pin, scan, placement and report scripts per level, and the checks |
| `signoff/` | sign-off configurations, locked limits and the open list |
| `tools/` | tool names, versions, synthesis script and tool-specific hooks |
| `runs/` | run table, run records and layout pictures |

## Use

The test command is `make ci`. It runs the model's tests, the testbench and
its mutants at both levels through the sign-off command, the flow at full
size as far as it goes (partition to global route, top to placement) with
its stage gates, the four-state control-output check, the floorplan and scan checks, the
pin comparison of revisions A and B, early sign-off of both levels and the
equivalence proofs. `make views-part` writes the partition's
views for the top. The build folder `build/` is made by the flow.

The project needs the `signoff` command (sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in `tools/README.rst`.
