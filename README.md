# Rosemary-CLA: convolution line accumulator

The convolution line accumulator (CLA) sits between the MAC array and the
activation-and-pooling unit of a convolution core. Every cycle it can accept
one column of kernel-row sums for 64 output channels, adds them into INT32
partial-sum rows held in SRAM, and drains each finished output row to the
south on a 1,024-bit port. It is built in ASAP7 at 1.485 GHz as four
identical hardened partitions (`cla_part`, 16 lanes and 16
`fakeram7_64x256` each) and a top (`cla_top`) with the link control, the
sequencer, the AXI4-Lite registers and an eight-macro drain FIFO.

![Top, revision A, routed (run T12a)](runs/T12a_top_routed.png)

Revision B: `runs/T12b_top_routed.png`. Partition: `runs/E06_part_routed.png`.

**Status: not signed off.** Both levels and both revisions of the top go
through every stage to GDS, and the sign-off command has run in full on
each final layout (runs S20, S27 and S28). None passes. The tops were
built again (T12) with their clock and hold cells chosen by how their
delay scales between FF and SS (record T11): the balance of the register
tree against the partitions is set at SS, and it now holds at FF as well,
so the link no longer misses hold there, and the hold delay that the
ports need at FF costs less setup at SS. Revision A's setup went from
-98.3 ps over 3,875 ends (S21) to -66.8 ps over 2,090 (S27), revision B's
from -90.5 ps over 4,695 (S22) to -57.6 ps over 974 (S28), and hold is met
in both modes at both revisions (it missed by 12.1 and 2.4 ps). The
partition is unchanged since the last release: setup 7.9 ps short over 16
ends, 74 router violations (S20). Three attempts at the partition's die
area goal failed the route (C23 to C25). Each miss stands in
`signoff/pending` with its figure and cause. The tools and their versions
are listed in `tools/README.rst`.

**Figures.** The layouts of record were built at commit `8d21762`: the
partition as at release 1.0 (built at `8d57dfc`, its flow unchanged since),
both tops by the flow of `8d21762`. Every figure below comes from the runs
named with it on those layouts. The tops' layouts were built twice, in an
experiment folder and from the committed flow, and the final DEF files
were the same byte for byte. A clean-checkout `.ci/run` of `ab4d8cb` (run K01, the
flow of `8d21762` with documents and records after it) passed in 61
minutes and wrote the same DEF files, byte for byte, for the final
partition, the final top of revision A (after its ECO round) and the routed
top of revision B (CI runs no ECO round at B). The commits after `ab4d8cb`
change documents only.

**RTL freeze** is declared at commit `671cb56`. After it, the RTL
assertions were made to wait for the synchronized reset (the gate-level
runs of S02 and S04 failed on them); the synthesized netlists stayed
byte-identical.

The runs are recorded in `runs/`: `runs/runs.csv` holds every run, and each
run that decided something has a record (C08 for the partition's closure
attempts, C23 for its outline attempts, C27 for router calls on its final
database, V02 for its Vt stage (V02, V03), E04 for its sizing rounds (E04
to E07), T04, T06, T07, T08, T10 and T11 for the top (T11 covers T11 and
T12), H01 for the hand-off views, S02 for the earlier sign-off runs), with
short excerpts of the sign-off reports (`runs/S20_cla_part.txt`,
`runs/S27_cla_top_a.txt`, `runs/S28_cla_top_b.txt`, and the earlier S06
to S22) and of the release runs of release 1.0 (`runs/R02_cla_part.txt` to
`runs/R04_cla_top_b.txt`, and the earlier R01). `runs/signoff.csv` is
written by the sign-off command (`--record`).

## Targets and results

The table gives each target of the requirements and the specification's
limits, the measured figure and the run that gave it.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock, partition | 673.4 ps at SS with 5% OCV, hold at FF | setup -7.9 ps (16 ends); hold met at every corner | S20 | open |
| Core clock, top A | same | setup -66.8 ps (2,090 ends: `drn_ready` into the FIFO macros to -66.8 ps, 53 ends; the partitions' `drn_data` into the FIFO macros, 319 ends, to -42.9 ps; the link data into the partitions, 1,374 ends, to -21.8 ps; the partitions' other outputs into the top's registers, 331 ends, to -24.2 ps), minimum period 7.9 ps short at the partition pins; hold met in both modes (+7.2 ps); setup at TT met (+32.0 ps) | S27 | open |
| Core clock, top B | same | setup -57.6 ps (974 ends: `drn_ready`, the partitions' `drn_data` into the FIFO macros, 442 ends, to -40.0 ps, their other outputs into the top, 421 ends, to -34.5 ps, the link, 50 ends, to -11.4 ps) and minimum period 7.9 ps short, as at A; hold met in both modes (+3.1 ps) | S28 | open |
| Flat timing over both levels | setup and hold met at SS and FF | SS setup -78.8 ps (4,468 ends); hold +2.1 ps at SS and -7.3 ps at FF (126 ends); in shift -11.6 ps at SS (34 ends, the AXI outputs) and -9.1 ps at FF (215 ends) | F06 | open |
| Routing, partition | clean, to M6 | 74 router violations, no open net; 4 deck violations in the 88 windows that the deck drew; 42 shorts in LVS | S20 | open |
| Routing, top | clean, to M7 | 0 router violations and LVS passes at both revisions; the deck's windows found 2 violations at A, the partition's own M5 violation in `u_part0`, and the same 2 at B | S27, S28 | open (the partition's) |
| Top clock balance | partition registers at the top's mean, within the budgets' 30 ps between the levels | partition pins lead by 378.2 to 389.8 ps at SS against the partition's mean of 390.2 ps, so its registers lie 0.4 to 12.0 ps after the top's; at FF 260.3 to 269.3 ps against 248.8 ps, 11.5 to 20.5 ps before (stage report of T12a, the layout tool's extraction) | T12a | met |
| Port registers | within 30 ps of the mean arrival | all 1,566 within 30 ps of the layout's mean and of the view's mean (worst -24.7 ps, the ingress lead; the view's mean 390.20 ps against 390.14 ps) | P05 | met |
| SRAM clock lead | 30 ps at SS, by design (budgets, section 5) | 5 to 43 ps, median 26 ps, at route | C20 | met |
| Throughput | 128 cycles per row-pass | 128.000 | bench `workload` | met |
| Row latency | <= 12 cycles | 11 | bench `workload` | met |
| One-row layer after a row pair at P = 2 | never stalled | held about 250 cycles | bench `layers` | requirement conflict (review R23) |
| Idle power at SS | <= 15% of full load | A 3.99% with no layer and 3.98% with a paused layer, B 3.86% and 3.85% (SS, 0.63 V, 100 C; TT 1.64% at A and 1.63% at B); final netlists with extracted wires, activity from the gate-level workload | I05 | met |
| Static IR drop | partition 1.5%, top 1.4% | 1.09% partition; 1.25% top A and 1.32% top B with each partition's 96.3 mW, worst at the root delay chain beside the `clk` port; the grid was 3.12% in S04 | S20, S27, S28 | met |
| SLVT share | <= 25% per level | 23.9% partition, 13.0% top A, 11.0% top B | vt-share on the final netlists | met |
| Cells, partition | ceiling 120,000 (estimate 60,000) | 29,437 synthesized, 51,823 routed | S20 | met |
| Cells, top | ceiling 60,000 (estimate 30,000) | 30,324 (A) and 26,943 (B) after the ECO round | T12a, T12b | met |
| Die area, partition | 38,300 um2 (the specification's goal) | 41,249 um2 (181.872 x 226.80 um); three attempts at the goal failed the route, the one that met it (C25, 38,249 um2) with 1,049 router violations | C20, C23 to C25 | open |
| Die area, top | 213,000 um2 (A), 208,800 um2 (B) | 226,857 um2 (A), 222,409 um2 (B); set by the partition's outline | T12 | open |
| Partition utilization | about 62% | 47.2% placed, 56.4% after global route; channels sized at 50% for their wires | C20 | open |
| Top aspect ratio | about 2:1 | 2.71 (784.512 x 289.17 um) | T12a | open |
| Channels between partitions | <= 12 um | 11.664 um | T12a | met |
| Band utilization | 55% (A), 65% (B) | 7.4% (A), 8.8% (B) by the floorplan check | H01 | cannot be met (review R8) |
| Scan | 8 chains per partition, 4 at the top | all 36 chains shift on the final netlists | scan-sim on the netlists of S20 and S27 | met |
| Pins of revision B | north, west, east unchanged; south order and x kept | 5,863 pins compared on the final layouts, equal | check-pins on T12 | met |
| Control outputs after reset | none unknown (four states) | none unknown over 200 cycles | xcheck | met |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.72% and 99.64% | S20, S27 | met |
| Mutants | 85% over all modules, 70% in control logic | partition 90% and 80%, top 90% and 95% | S20, S27 | met (partition 83.3% by the top's bench alone, which binds at a release) |
| Equivalence | final netlist of each flow equal to the RTL | sign-off's check passes at every level; the project's own proofs pass on the last netlist of each level (exit 0): the partition's after its second sizing round, against the netlist of synthesis with its clock gate copies allowed, and revision A's after its ECO round | S20, S27, S28, equiv-top on T12a | met |
| Gate-level runs | pass from random and all-ones starts | pass at both levels | S20, S27 | met |
| Sign-off | SIGNOFF PASS at every level | not signed off at any level: SIGNOFF OPEN (every miss listed) for the partition (23 checks pass, S20) and revision B (25 checks pass, S28); revision A ends SIGNOFF FAIL in S27 only on its record check, since the run had no --record (25 pass; its figures were renewed by S29 and S30, `--only` with `--record`) | S20, S27 to S30 | open |

## Open

- **Partition route.** 74 router violations and no open net remain, 42 of
  them M6 shorts and 59 of them over the pin edge of the middle column of
  half B in macro rows 1 and 2, with 4 deck violations in the sampled
  windows and 42 LVS shorts at the same places. The strips in front of the
  SRAM pin zones took the count from 1,273 to about 100 (runs C13 to C20),
  and the sizing rounds' reroutes to 74 (E04, E06). Further router calls
  on the final database reached 47 in the router's own count and were not
  adopted (C27). One of the partition's M5 violations lies in a window that
  the top's deck sampled, so the top shows it too.
- **Partition timing.** Setup misses by 7.9 ps at SS over 16 ends: a
  `drn_data` output register, the enable of the `g_slot[1]` alignment gate
  copy and sum registers. Each sizing round's reroute moves wires near the
  paths that it sized; a third round reached -6.6 ps over 7 ends and was not
  kept (E07), and the alignment gate enable misses by 6 to 7 ps after every
  round, since no cell size closes it.
- **Hold buffers.** 8,698 in the partition's route (C20), 80% of them on
  the ingress and alignment registers, and 154 more from the sizing rounds'
  repair of the ends that missed. Their cause is the link's minimum budget
  of -20 ps and the alignment stages on separately gated branches; the
  budget was not changed.
- **Top timing.** Setup misses by 66.8 ps at SS at A (2,090 ends) and by
  57.6 ps at B (974 ends): `drn_ready` into the FIFO macros' chip enables,
  which holds the macros' 50 ps of hold at FF through six port hold
  buffers kept to the flow's margin of 25 ps; the partitions' `drn_data`
  into the FIFO macros' write data, padded by hold repair for the same
  hold; the link data into the partitions and the partitions' other
  outputs into the top's registers, between which the place of the
  register tree trades. Each of these paths has about 1.2 ns of clock
  insertion on its two unshared ends at SS, on which the derates of 5% cost
  about 60 ps, and the timer gives the reference pin of an input delay no
  common-path credit (T11). The partition view's minimum period misses by
  7.9 ps. Hold is met in both modes at both revisions. Flat timing (F06)
  misses setup by 78.8 ps at SS and hold by 7.3 ps at FF, and in shift
  hold by 11.6 ps at SS (the AXI outputs) and by 9.1 ps at FF (scan, drain
  and link inputs). Two single trials after T12, repeaters 70 um apart
  on the partition branch and a port hold margin of 10 ps at FF, were not
  adopted (T11: the first grew the sum of the misses and thinned the hold
  margin to 1.2 ps, the second missed hold by 0.8 ps). Not run: a register
  tree with fewer than its 14 levels.
- **IR margin.** The top's static drop is 1.25% (A) and 1.32% (B) against
  its 1.4%, worst at the root delay chains beside the `clk` port, whose
  SLVT cells stand together there (S27, S28); it was 0.88% and 0.98% in
  S21 and S22.
- **Outline.** The die areas miss the specification's goals by 7.7%
  (partition) and 6.5% (both tops). Three attempts on the partition, by
  its channels, by its row gaps with the channels and by its bands with the
  row gaps, failed the route (C23 to C25); the top's outline follows from
  the partition's. Utilization is 47.2% against 62%, the aspect ratio 2.71,
  and the band utilization cannot reach its target (review R8). The
  one-row layer case conflicts with the latency bound (review R23).
- **Release bars.** The partition's mutants are caught at 83.3% by the top
  testbench alone against 85%; the five survivors cannot reach the top's
  ports (verification plan, mutant survivors).
- **Release runs.** `signoff run --release` ran on each level's final
  layout of release 1.0 (the tops of T10), and has not run on T12. R02
  on the partition (`runs/R02_cla_part.txt`) ends SIGNOFF FAIL with 23
  checks passing, and fails the mutant bar above with routing, drc, lvs,
  slack and goals. R03 on revision A (`runs/R03_cla_top_a.txt`) and R04 on
  revision B (`runs/R04_cla_top_b.txt`) end SIGNOFF FAIL with 26 checks
  passing, and fail drc (the partition's violation), slack, levels and
  goals. Under the release bars each open item above fails, and no other
  check does.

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
round). It passed in 61 minutes from a clean checkout on this machine
(commit `ab4d8cb`), and wrote the same final DEF files as the layouts of
record.

`make signoff` rebuilds both levels to GDS, with the partition's Vt stage
and sizing rounds and the top's ECO round, runs
the sign-off command on the partition and then on both revisions of the top
(`cla_top_a`, `cla_top_b`), and then the
project's own checks on their final netlists: the scan shift through every
chain (`scan-sim`), flat timing (`flat-timing-signoff`), the partition's
port register latency (`port-latency-signoff`), the idle power ratios of
both revisions at SS and TT (`idle-power-signoff`), the SLVT share
(`vt-share-signoff`), the pin comparison of the revisions' final layouts
(`check-pins`) and the four-state check (`xcheck`). Each own check has a
fault target that must fail. The build folder `build/` is made by the flow.

`make handoff` brings the layouts up to date (from a clean checkout it
builds both levels and both revisions first) and writes the hand-off views
of the partition and of both revisions from the final layouts into
`build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF and
the SDC of each mode (run H05).
The integration notes (`doc/integration.rst`) say how the block is
instanced and what the views rest on.

The project needs the `signoff` command (sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, and
the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in `tools/README.rst`.
