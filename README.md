# Rosemary-CLA: convolution line accumulator

The convolution line accumulator (CLA) sits between the MAC array and the
activation-and-pooling unit of a convolution core. Every cycle it can accept
one column of kernel-row sums for 64 output channels, adds them into INT32
partial-sum rows held in SRAM, and drains each finished output row to the
south on a 1,024-bit port. It is built in ASAP7 at 1.485 GHz as four
identical hardened partitions (`cla_part`, 16 lanes and 16
`fakeram7_64x256` each) and a top (`cla_top`) with the link control, the
sequencer, the AXI4-Lite registers and an eight-macro drain FIFO.

![Top, revision A, routed (run S03)](runs/S03_top_routed.png)

**Status: not signed off.** Both levels now go through every stage to GDS,
scan chains, clock trees and routing included, in both revisions of the
top, and the sign-off command has run in full on both levels (runs S02 and
S03, and S04 for the top after its clock balance): both fail. The
partition's route does not close (1,273 router violations, one open net)
and its setup misses by 105 ps at SS. The top's trees are now balanced to
the partition's insertion delay, and its setup misses by 210 ps at SS on
the link inputs into the partitions; its static drop is 3.1% once the
partitions draw their own power. Each miss stands in `signoff/pending`
with its figure and cause.

**RTL freeze** is declared at commit `671cb56`. From there CI also runs
coverage, and a later RTL change needs a reason from a report, a review or a
failing test.

The figures below come from the runs named in the table, on the layouts
built at commits `815ba38` (partition, run C06) and `0626063` (top, run
T03). `make ci` in a clean checkout of commit `0626063` reproduced the
partition's stage figures of run C06 and the top's of run T03a, and stopped
at the early sign-off on a missing exception reason; after the fixes of
commits `c34ac99` and the early run's open row, every CI step passed in
that checkout (about 35 minutes from an empty build folder to the early
sign-off). The runs are recorded in `runs/`.

## Targets and results

The table gives each target of the requirements and the specification's
limits, the measured figure and the run that gave it.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock, partition | 673.4 ps at SS with 5% OCV, hold at FF | setup -105.3 ps (751 ends), hold +3.2 ps, extracted | S02 | open |
| Core clock, top | same | setup -210.2 ps (link inputs into the partitions), hold met at every corner and mode | S04 | open |
| Flat timing over both levels | setup and hold met at SS and FF | SS setup -184.6 ps, SS hold -38.0 ps, FF hold -14.9 ps | F02 | open |
| Routing, partition | clean, to M6 | 1,273 router violations, 1 open net, 39 deck violations | S02 | open |
| Routing, top | clean, to M7 | 0 router violations; 159 deck violations, those of the partition | S03, S04 | open |
| Top clock balance | partition pins lead by the insertion delay, aclk meets clk | lead 401 to 420 ps (views 408), crossing gap +8.8 ps at SS | T03a | met at SS |
| Partition insertion delay | fixed, in the views | 408 to 440 ps at SS, 261 to 274 ps at FF (estimated wires) | C06 | recorded |
| Port registers | within 30 ps of the mean arrival | port skew 26.9 ps partition, 46.4 ps top (sign-off's clocks check passes at both) | S02, S04 | partition met, top open |
| Throughput | 128 cycles per row-pass | 128.000 | bench `workload` | met |
| Row latency | <= 12 cycles | 11 | bench `workload` | met |
| One-row layer after a row pair at P = 2 | never stalled | held about 250 cycles | bench `layers` | requirement conflict (review R23) |
| Idle power | <= 15% of full load | 1.42% with no layer, 1.42% with a paused layer (TT, final netlists, extracted) | S03 | met |
| Static IR drop | partition 1.5%, top 1.4% | 1.10% partition, 3.12% top with the partitions' own power | S02, S04 | partition met, top open |
| SLVT share | <= 25% per level | 23.2% partition, 10.5% top | S02, S03 | met |
| Cells, partition | ceiling 120,000 (estimate 60,000) | 29,437 synthesized, 51,395 placed | S02 | met |
| Cells, top | ceiling 60,000 (estimate 30,000) | 29,760 after the ECO round | S04 | met |
| Partition utilization | about 62% | 46.8% placed, 55.5% after global route; channels sized at 50% for their wires | C06 | open |
| Top aspect ratio | about 2:1 | 2.69 (777.6 x 289.17 um) | C06 views | open |
| Channels between partitions | <= 12 um | 10.368 um | C06 views | met |
| Band utilization | 55% | 6.9% | C06 views | cannot be met (review R8) |
| Scan | 8 chains per partition, 4 at the top | 8 of 1,136 to 1,137 flops; top 916, 916, 917 and 99 (aclk); all 36 shift | S02, S03 | met |
| Pins of revision B | north, west, east unchanged; south order and x kept | 5,863 pins compared, equal | CI | met |
| Control outputs after reset | none unknown (four states) | none unknown over 200 cycles | CI | met |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.71% and 99.63% | S02, coverage runs | met |
| Mutants | 85% over all modules, 70% in control logic | partition 90% and 80%, top 90% and 95% | S02, S03 | met (partition 83.3% by the top's bench alone, which binds at a release) |
| Equivalence | final netlist of each flow equal to the RTL | proved at both levels | CI | met |
| Gate-level runs | pass from random and all-ones starts | fail on RTL assertions armed before the first reset | S02, S03 | open |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF FAIL at both levels | S02, S03 | open |

The run table is `runs/runs.csv`, and each run that decided something has a
record in `runs/` (C03 for the partition's routes, T03 for the top's clock
balance, S02 for the sign-off runs), with short excerpts of the sign-off
reports (`runs/S02_cla_part.txt`, `runs/S03_cla_top_a.txt`,
`runs/S04_cla_top_a.txt`). `runs/signoff.csv` is written by the sign-off
command (`signoff run signoff/cla_part.toml --record`, run S02) and holds
the figures that its record check compares.

## Open

- The partition's route does not close: the router leaves 700 to 1,150
  violations where the channels meet the gaps between macro rows, and one
  ECO round did not converge in its reroute. Its setup misses on the reads
  and alignment registers into the sum registers across the macro rows.
- The top's setup misses on the link inputs into the partitions: the
  partition's input registers are clocked ahead of its mean, so the views'
  insertion delay is not where those registers sit. The top's grid drops
  3.1% once the partitions draw their own power. The ECO round of the top
  closes hold but no setup.
- The gate-level runs fail on RTL assertions that are armed from the first
  clock edge, before the synchronized reset reaches them.
- The top's deck check was not run again after run S03, and its crossing
  entries were last changed after run S04.
- Utilization, aspect ratio and band utilization miss their targets, and
  the one-row layer case conflicts with the latency bound (review R23).

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, budgets, integration notes, verification plan, design review |
| `rtl/` | SystemVerilog RTL, one module per file, and the macro's behavioural model |
| `tb/` | self-checking top-level testbench, partition testbench, four-state, scan shift and idle power benches |
| `model/` | reference model; `tests/cases/` holds the cases it generates |
| `sdc/` | constraints by level and mode |
| `flow/` | floorplan, power grid, pin, scan, placement, clock, routing and ECO scripts per level, and the checks |
| `signoff/` | sign-off configurations, locked limits and the open list |
| `tools/` | tool names, versions, synthesis script and tool-specific hooks |
| `runs/` | run table, run records, report excerpts and layout pictures |

## Use

The test command is `make ci`. It runs the model's tests, the testbench,
its coverage and mutants at both levels through the sign-off command, the
four-state control-output check, the flow at full size to GDS at both
levels (both revisions of the top) with its stage gates against the open
list, the floorplan, scan and pin checks, early sign-off of both levels and
the equivalence proofs of the final netlists. It takes about 35 minutes.

`make signoff` rebuilds both levels to GDS with the top's ECO round, runs
the sign-off command on the partition and then on both revisions of the top
(`cla_top_a`, `cla_top_b`), and then the
project's own checks on their final netlists: the scan shift through every
chain (`scan-sim`), flat timing (`flat-timing-signoff`), the partition's
port register latency (`port-latency-signoff`), the idle power ratios of
both revisions at SS and TT (`idle-power-signoff`), the SLVT share
(`vt-share-signoff`), the pin comparison of the revisions' final layouts
(`check-pins`) and the four-state check (`xcheck`). Each own check has a
fault target that must fail. The build folder `build/` is made by the flow.

`make handoff` writes the hand-off views of the partition and of both
revisions from the final layouts into `build/handoff/`: GDS, LEF, Liberty
at SS, TT and FF, the netlist, SPEF and the SDC of each mode (run H01).
The integration notes (`doc/integration.rst`) say how the block is
instanced and what the views rest on.

The project needs the `signoff` command (sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, and
the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in `tools/README.rst`.
