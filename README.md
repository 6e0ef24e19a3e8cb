# Rosemary-CLA: convolution line accumulator

The convolution line accumulator (CLA) sits between the MAC array and the
activation-and-pooling unit of a convolution core. Every cycle it can accept
one column of kernel-row sums for 64 output channels, adds them into INT32
partial-sum rows held in SRAM, and drains each finished output row to the
south on a 1,024-bit port. It is built in ASAP7 at 1.485 GHz as four
identical hardened partitions (`cla_part`, 16 lanes and 16
`fakeram7_64x256` each) and a top (`cla_top`) with the link control, the
sequencer, the AXI4-Lite registers and an eight-macro drain FIFO.

![Top, revision A, routed (run T09a)](runs/T09a_top_routed.png)

Revision B: `runs/T09b_top_routed.png`. Partition: `runs/C20_part_routed.png`.

**Status: not signed off; release 1.0 with the open items listed below.**
Both levels and both revisions of the top go through every stage to GDS,
and the sign-off command has run in full on each final layout (runs S12,
S15 and S16). None passes. The partition's route leaves 112 router
violations with no open net (run C20), and its setup misses by 74.9 ps at
SS (108.9 ps in S06) after a Vt stage that swaps the cells of failing paths
to SLVT on the open extractor's parasitics (V03). The top misses setup by
77.5 ps at SS (revision A; 133.2 ps in S07) and hold by 4.0 ps at FF on the
link data into the partitions; its electrical, grid, crossing, routing, LVS,
IR and deck checks pass at both revisions. Each miss stands in
`signoff/pending` with its figure and cause. The tools and their versions
are listed in `tools/README.rst`.

**Release 1.0** is the commit that carries this README (`git log -1`). Its
layouts were built at commit `fa70fa5` (the partition's final layout at
`6f1757e`, which differs from `fa70fa5` only in the top's port hold
margins), and every figure below comes from the runs named with it on those
layouts; the commits after `fa70fa5` change the equivalence targets, which
now take each level's last netlist, and documents and records. The top's
ECO round, run again under its new make rule, wrote the same DEF and
netlist, byte for byte.

**RTL freeze** is declared at commit `671cb56`. After it, the RTL
assertions were made to wait for the synchronized reset (the gate-level
runs of S02 and S04 failed on them); the synthesized netlists stayed
byte-identical.

The runs are recorded in `runs/`: `runs/runs.csv` holds every run, and each
run that decided something has a record (C08 for the partition's closure
attempts, V02 for its Vt stage (V02, V03), T04, T06, T07 and T08 for the
top, H01 for the hand-off views, S02 for the earlier sign-off runs), with
short excerpts of the sign-off reports (`runs/S12_cla_part.txt`,
`runs/S15_cla_top_a.txt`, `runs/S16_cla_top_b.txt`, and the earlier S06 to
S11). `runs/signoff.csv` is written by the sign-off command (`--record`).

## Targets and results

The table gives each target of the requirements and the specification's
limits, the measured figure and the run that gave it.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock, partition | 673.4 ps at SS with 5% OCV, hold at FF | setup -74.9 ps (99 ends), hold -1.6 ps at FF (5 ends) | S12 | open |
| Core clock, top A | same | setup -77.5 ps (4,772 ends), hold -4.0 ps at FF on the link data into the partitions (684 ends), minimum period 81.1 ps short at the partition pins | S15 | open |
| Core clock, top B | same | setup -85.7 ps (4,758 ends), hold -4.9 ps at FF (192 ends; -5.1 ps in shift) on the link data into the partitions | S16 | open |
| Flat timing over both levels | setup and hold met at SS and FF | SS setup -91.0 ps; hold met at SS, -41.7 ps at FF on the drain outputs; in shift -75.8 ps at FF and -7.6 ps at SS on the AXI outputs | F04 | open |
| Routing, partition | clean, to M6 | 112 router violations, no open net; 8 deck violations; 69 shorts in LVS | S12 | open |
| Routing, top | clean, to M7 | 0 router violations; no deck violation in the 459 of 2,291 windows that the deck drew; LVS passes, at both revisions | S15, S16 | met |
| Top clock balance | partition registers at the top's mean, within the budgets' 30 ps between the levels | partition pins lead by 378.7 to 386.0 ps at SS against the partition's mean of 388.7 ps, so its registers lie 2.7 to 10.0 ps after the top's; at FF 217.3 to 223.6 ps against 247.9 ps, 24.3 to 30.6 ps after (stage report, the layout tool's extraction) | T09a | met at SS; 0.6 ps over at FF for one partition |
| Port registers | within 30 ps of the mean arrival | all 1,566 within 30 ps of the layout's mean and of the view's mean (worst -24.7 ps, the ingress lead; the view's mean 388.70 ps against 388.68 ps) | P04 | met |
| SRAM clock lead | 30 ps at SS, by design (budgets, section 5) | 5 to 43 ps, median 26 ps, at route | C20 | met |
| Throughput | 128 cycles per row-pass | 128.000 | bench `workload` | met |
| Row latency | <= 12 cycles | 11 | bench `workload` | met |
| One-row layer after a row pair at P = 2 | never stalled | held about 250 cycles | bench `layers` | requirement conflict (review R23) |
| Idle power at SS | <= 15% of full load | A 3.56% with no layer and 3.56% with a paused layer, B 3.57% and 3.56% (SS, 0.63 V, 100 C; TT 1.50% for both); final netlists with extracted wires, activity from the gate-level workload | I03 | met |
| Static IR drop | partition 1.5%, top 1.4% | 1.10% partition; 1.17% top A and 0.91% top B with each partition's 96.3 mW (430.6 mW and 430.4 mW in all); the grid was 3.12% in S04 | S12, S15, S16 | met |
| SLVT share | <= 25% per level | 24.0% partition (Vt stage V03), 6.5% top A, 6.9% top B | V03, T09 | met |
| Cells, partition | ceiling 120,000 (estimate 60,000) | 29,437 synthesized, 51,648 routed | C20 | met |
| Cells, top | ceiling 60,000 (estimate 30,000) | 29,907 (A) and 30,684 (B) after the ECO round | T09 | met |
| Die area, partition | 38,300 um2 (the specification's goal) | 41,249 um2 (181.872 x 226.80 um) | C20 | open |
| Die area, top | 213,000 um2 (A), 208,800 um2 (B) | 226,857 um2 (A), 222,409 um2 (B) | T09 | open |
| Partition utilization | about 62% | 47.2% placed, 56.4% after global route; channels sized at 50% for their wires | C20 | open |
| Top aspect ratio | about 2:1 | 2.71 (784.512 x 289.17 um) | T09a | open |
| Channels between partitions | <= 12 um | 11.664 um | T09a | met |
| Band utilization | 55% (A), 65% (B) | 7.4% (A), 8.8% (B) by the floorplan check | H01 | cannot be met (review R8) |
| Scan | 8 chains per partition, 4 at the top | all 36 chains shift on the final netlists | scan-sim | met |
| Pins of revision B | north, west, east unchanged; south order and x kept | 5,863 pins compared on the final layouts, equal | check-pins | met |
| Control outputs after reset | none unknown (four states) | none unknown over 200 cycles | xcheck | met |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.72% and 99.64% | S12, S15 | met |
| Mutants | 85% over all modules, 70% in control logic | partition 90% and 80%, top 90% and 95% | S12, S15 | met (partition 83.3% by the top's bench alone, which binds at a release) |
| Equivalence | final netlist of each flow equal to the RTL | sign-off's check passes at every level; the project's own proofs pass on the last netlist of each level (exit 0): the partition's after its Vt stage, against the netlist of synthesis with its clock gate copies allowed, and the top's after its ECO round | S12, S15, S16, equiv-part, equiv-top | met |
| Gate-level runs | pass from random and all-ones starts | pass at both levels | S12, S15 | met |
| Sign-off | SIGNOFF PASS at every level | not signed off at any level: SIGNOFF OPEN (every miss listed) for the partition and both revisions of the top (22, 26 and 26 checks pass) | S12, S15, S16 | open |

## Open

- **Partition route.** 112 router violations and no open net remain, most
  of them M6 shorts over the pin edge of the middle column of half B in
  macro rows 1 and 2, with 8 deck violations and 69 LVS shorts at the same
  places. The strips in front of the SRAM pin zones took the count from
  1,273 to about 100 (runs C13 to C20); two ECO rounds on the routed
  partition did not converge in their reroutes and were taken back (E02,
  E03).
- **Partition timing.** Setup misses by 74.9 ps at SS over 99 ends: the
  read words into the sum registers across the macro rows. The Vt stage
  (V03) took the cells of the failing paths to SLVT where the route stays
  as it is (from -108.9 ps in S06 and -95.5 ps after V02 on estimates);
  their sizes were never repaired after the route, since the ECO rounds
  were taken back. Spreading the alignment registers towards the adders
  gained 60 to 120 ps at global route but tripled the overflow (C11, C12a,
  C15, C21). Hold misses by 1.6 ps at five ingress registers, and 25 pins
  exceed the slew limit.
- **Hold buffers.** 8,698 in the partition, 80% of them on the ingress and
  alignment registers. Their cause is the link's minimum budget of -20 ps
  and the alignment stages on separately gated branches; the budget was
  not changed.
- **Top timing.** Setup misses by 77.5 ps at SS (A) and 85.7 ps (B):
  `drn_ready` into the FIFO macros' enables, padded for the macros' 50 ps
  of hold; the link data into the partitions (4,509 ends at A), whose
  window the partitions' 203 ps of hold at FF and the clock's OCV on two
  unshared branches leave too narrow; and the partitions' `drn_data` into
  the FIFO macros. The partition view gives a minimum period 81.1 ps over
  the clock. Hold misses by 4.0 ps (A) and 4.9 ps (B) at FF on the link
  data into the partitions, where the layout tool's extraction reads the
  partition branch of the clock about 16 ps earlier than sign-off's (T07);
  two trials against it, a balance on both corners and a hold margin of
  25 ps in the ECO round, ended worse and were taken back (T07). Flat
  timing adds hold misses at FF on the drain outputs (-41.7 ps) and, in
  shift, on the AXI outputs (-75.8 ps at FF).
- **Outline.** The die areas miss the specification's goals by 7.7%
  (partition) and 6.5% (both tops); utilization is 47.2% against 62%, the
  aspect ratio 2.71, and the band utilization cannot reach its target
  (review R8). No outline attempt was made in this round. The one-row layer
  case conflicts with the latency bound (review R23).
- **Release bars.** The partition's mutants are caught at 83.3% by the top
  testbench alone against 85%; the five survivors cannot reach the top's
  ports (verification plan, mutant survivors).
- **Release run.** `signoff run --release` ran on the partition (run R01,
  `runs/R01_cla_part.txt`): SIGNOFF FAIL, with 22 checks passing and every
  open item failing under the release bars, the mutant bar among them. It
  was not run on the tops, whose open items (slack, levels, goals) stand
  above.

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
the equivalence proofs of the final netlists (the top's after its ECO
round). It took 48 minutes from a clean checkout on this machine (commit
`2d68307`, whose code differs from this release's in one comment of the
extraction script).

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
at SS, TT and FF, the netlist, SPEF and the SDC of each mode (run H03).
The integration notes (`doc/integration.rst`) say how the block is
instanced and what the views rest on.

The project needs the `signoff` command (sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, and
the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in `tools/README.rst`.
