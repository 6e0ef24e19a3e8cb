# Rosemary-CLA: convolution line accumulator

The convolution line accumulator (CLA) sits between the MAC array and the
activation-and-pooling unit of a convolution core. Every cycle it can accept
one column of kernel-row sums for 64 output channels, adds them into INT32
partial-sum rows held in SRAM, and drains each finished output row to the
south on a 1,024-bit port. It is built in ASAP7 at 1.485 GHz as four
identical hardened partitions (`cla_part`, 16 lanes and 16
`fakeram7_64x256` each) and a top (`cla_top`) with the link control, the
sequencer, the AXI4-Lite registers and an eight-macro drain FIFO.

![Top, revision A, routed (run T06a)](runs/T06a_top_routed.png)

**Status: not signed off; release 1.0 with the open items listed below.**
Both levels and both revisions of the top go through every stage to GDS,
and the sign-off command has run in full on each (runs S06, S07 and S08).
None passes. The partition's route now leaves 112 router violations with
no open net, against 1,273 and one open net before (run C20), and its setup
misses by 108.9 ps at SS. The top is balanced to the partition's mean clock
arrival and misses setup by 133.2 ps at SS (revision A); its grid,
electrical, crossing, routing, LVS and deck checks pass. Each miss stands
in `signoff/pending` with its figure and cause. The tools and their
versions are listed in `tools/README.rst`.

**Release 1.0** is the commit that carries this README (`git log -1`). Its
layouts were built at commit `ea30bdb`, and every figure below comes from
the runs named with it on those layouts; the commits after it change
documents and records only.

**RTL freeze** is declared at commit `671cb56`. After it, the RTL
assertions were made to wait for the synchronized reset (the gate-level
runs of S02 and S04 failed on them); the synthesized netlists stayed
byte-identical.

The runs are recorded in `runs/`: `runs/runs.csv` holds every run, and each
run that decided something has a record (C08 for the partition's closure
attempts, T04 and T06 for the top, H01 for the hand-off views, S02 for the
earlier sign-off runs), with short
excerpts of the sign-off reports (`runs/S06_cla_part.txt`,
`runs/S07_cla_top_a.txt`, `runs/S08_cla_top_b.txt`). `runs/signoff.csv` is
written by the sign-off command (`--record`).

## Targets and results

The table gives each target of the requirements and the specification's
limits, the measured figure and the run that gave it.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock, partition | 673.4 ps at SS with 5% OCV, hold at FF | setup -108.9 ps (345 ends), hold -1.5 ps at FF | S06 | open |
| Core clock, top A | same | setup -133.2 ps, hold -10.2 ps at FF on the link data into the partitions, minimum period 103.2 ps short at the partition pins | S07 | open |
| Core clock, top B | same | setup -121.1 ps, hold -4.3 ps at FF (-5.8 ps in shift) on the link data into the partitions | S08 | open |
| Flat timing over both levels | setup and hold met at SS and FF | SS setup -127.4 ps; hold met at SS, -37.6 ps at FF on the drain outputs, -72.2 ps at FF in shift on the AXI outputs | F03 | open |
| Routing, partition | clean, to M6 | 112 router violations, no open net; 8 deck violations; 69 shorts in LVS | S06 | open |
| Routing, top | clean, to M7 | 0 router violations; no deck violation in the 459 of 2,291 windows that the deck drew, at both revisions | S07, S08 | met |
| Top clock balance | partition registers at the top's mean | partition pins lead by 382 to 401 ps against the partition's mean of 399.3 ps | T06a | met |
| Port registers | within 30 ps of the mean arrival | all within 30 ps of the layout's mean (worst -24.7 ps, the ingress lead); 1,153 of 1,566 beyond 30 ps of the view's mean, which lies 10.6 ps late (worst -35.3 ps) | P03 | open |
| SRAM clock lead | 30 ps at SS, by design (budgets, section 5) | 5 to 43 ps, median 26 ps, at route | C20 | met |
| Throughput | 128 cycles per row-pass | 128.000 | bench `workload` | met |
| Row latency | <= 12 cycles | 11 | bench `workload` | met |
| One-row layer after a row pair at P = 2 | never stalled | held about 250 cycles | bench `layers` | requirement conflict (review R23) |
| Idle power at SS | <= 15% of full load | A 3.44% with no layer and 3.43% with a paused layer, B 3.47% and 3.46% (SS, 0.63 V, 100 C; TT 1.42% for A); final netlists with extracted wires, activity from the gate-level workload | I02 | met |
| Static IR drop | partition 1.5%, top 1.4% | 1.10% partition; 0.79% top A and 0.90% top B with each partition's 96.3 mW (429 mW in all); the grid was 3.12% in S04 | S06, S07b, S08 | met |
| SLVT share | <= 25% per level | 24.0% partition (after Vt recovery V01), 4.6% top A, 13.3% top B | V01, T06 | met |
| Cells, partition | ceiling 120,000 (estimate 60,000) | 29,437 synthesized, 51,648 routed | C20 | met |
| Cells, top | ceiling 60,000 (estimate 30,000) | 28,299 (A) and 28,048 (B) after the ECO round | T06 | met |
| Die area, partition | 38,300 um2 (the specification's goal) | 41,249 um2 (181.872 x 226.80 um) | C20 | open |
| Die area, top | 213,000 um2 (A), 208,800 um2 (B) | 226,857 um2 (A), 222,409 um2 (B) | T06 | open |
| Partition utilization | about 62% | 47.2% placed, 56.4% after global route; channels sized at 50% for their wires | C20 | open |
| Top aspect ratio | about 2:1 | 2.71 (784.512 x 289.17 um) | T06a | open |
| Channels between partitions | <= 12 um | 11.664 um | T06a | met |
| Band utilization | 55% (A), 65% (B) | 7.4% (A), 8.8% (B) by the floorplan check | H01 | cannot be met (review R8) |
| Scan | 8 chains per partition, 4 at the top | all 36 chains shift on the final netlists | scan-sim | met |
| Pins of revision B | north, west, east unchanged; south order and x kept | 5,863 pins compared on the final layouts, equal | check-pins | met |
| Control outputs after reset | none unknown (four states) | none unknown over 200 cycles | xcheck | met |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.72% and 99.64% | S06, S07 | met |
| Mutants | 85% over all modules, 70% in control logic | partition 90% and 80%, top 90% and 95% | S06, S07 | met (partition 83.3% by the top's bench alone, which binds at a release) |
| Equivalence | final netlist of each flow equal to the RTL | sign-off's check passes at every level; the project's own proofs pass at both levels (exit 0; the partition's layout netlist against the netlist of synthesis, with its clock gate copies allowed) | S06, S07, S08, equiv-part | met |
| Gate-level runs | pass from random and all-ones starts | pass at both levels | S06, S07 | met |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF FAIL at every level | S06, S07, S08 | open |

## Open

- **Partition route.** 112 router violations and no open net remain, most
  of them M6 shorts over the pin edge of the middle column of half B in
  macro rows 1 and 2, with 8 deck violations and 69 LVS shorts at the same
  places. The strips in front of the SRAM pin zones took the count from
  1,273 to about 100 (runs C13 to C20); two ECO rounds on the routed
  partition did not converge in their reroutes and were taken back (E02,
  E03).
- **Partition timing.** Setup misses by 108.9 ps at SS over 345 ends: the
  read words into the drain output and sum registers across the macro rows.
  Spreading the alignment registers towards the adders gained 60 to 120 ps
  at global route but tripled the overflow (C11, C12a, C15, C21). Hold
  misses by 1.5 ps at five ingress registers, and 29 pins exceed the slew
  limit, since the route stage repairs nothing and the ECO rounds were
  taken back.
- **Hold buffers.** 8,698 in the partition, 80% of them on the ingress and
  alignment registers. Their cause is the link's minimum budget of -20 ps
  and the alignment stages on separately gated branches; the budget was
  not changed.
- **Top timing.** Setup misses by 133.2 ps at SS (A) and 121.1 ps (B), on
  the partitions' outputs into the FIFO macros and the link into the
  partitions, and the partition view gives a minimum period 103.2 ps over
  the clock. Hold misses by 10.2 ps (A) and 4.3 ps (B) at FF on the link
  data into the partitions, which the flow's hold repair read as met.
  Flat timing adds hold misses at FF on the drain outputs (-37.6 ps) and,
  in shift, on the AXI outputs (-72.2 ps).
- **Port registers.** Within 30 ps of the layout's mean, but the ingress
  registers lie up to 35.3 ps before the view's mean, which is timed on
  global route estimates (P03).
- **Revision B** misses a port buffer on three AXI write-data ports.
- **Outline.** The die areas miss the specification's goals by 7.7%
  (partition) and 6.5% (both tops); utilization is 47.2% against 62%, the
  aspect ratio 2.71, and the band utilization cannot reach its target
  (review R8). No outline attempt was made in this round. The one-row layer
  case conflicts with the latency bound (review R23).
- **Release bars.** The partition's mutants are caught at 83.3% by the top
  testbench alone against 85%; the five survivors cannot reach the top's
  ports (verification plan, mutant survivors).
- **Not run.** `signoff run --release` was not run, since every level has
  open items. A clean-checkout run of `make ci` was not repeated on these
  commits.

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
