# Rosemary-CLA: convolution line accumulator

The convolution line accumulator (CLA) sits between the MAC array and the
activation-and-pooling unit of a convolution core. Every cycle it can accept
one column of kernel-row sums for 64 output channels, adds them into INT32
partial-sum rows held in SRAM, and drains each finished output row to the
south on a 1,024-bit port. It is built in ASAP7 at 1.485 GHz as four
identical hardened partitions (`cla_part`, 16 lanes and 16
`fakeram7_64x256` each) and a top (`cla_top`) with the link control, the
sequencer, the AXI4-Lite registers and an eight-macro drain FIFO.

![Top, revision A, routed (run T26a)](runs/T26a_top_routed.png)

Revision B: `runs/T26b_top_routed.png`. Partition, final layout:
`runs/M01_part_routed.png` (the clock skew stage changed no cell's place).

**Status: not signed off.** Both levels and both revisions of the top go
through every stage to GDS, and the sign-off command has run in full on
each final layout (runs S64, S65 and S66). None passes. The partition's
timing is now met: a clock skew stage after the length repair swaps 21
clock buffers and gates to their Vt twins, with no cell moved and no wire
changed (record P08), and the partition ends SIGNOFF OPEN with 27 checks
passing (S64), open only on the specification's die area goal. At the top
the register tree now shares its trunk from the `clk` port with the
partition branch, the output and skid gates are copied down to their
registers, the drain FIFO's macro enables and clock gates no longer wait
for `drn_ready` (two RTL changes, through the testbench, coverage and
mutants), the link data's input buffers are sized, and a second ECO round
and a hold trim stage follow the first (record T19). Revision A ends
SIGNOFF OPEN with 26 checks passing (S65): setup misses by 21.0 ps over
659 ends, hold by 6.6 ps at FF in the shift mode on 11 AXI input ends, the
partition level is open on its die area and the top's die area misses its
goal. Revision B ends the same way (S66), with setup 27.5 ps short over 173
ends and hold 0.06 ps short on one end in the shift mode. Each miss stands
in `signoff/pending` with its figure and cause. The tools and their
versions are listed in `tools/README.rst`.

**Figures.** The layouts of record are the partition of the flow of
`c33e0ed` (its stages up to the length repair unchanged since `680503b`)
with its views, and both tops of the flow of `874ddb8` (T26a, and T26b,
whose hold trim was taken back, so that its layout is that of T25b). Every
figure below comes from the runs named with it on those layouts; the
commits after `874ddb8` change the open list, the records, the documents
and two own checks: flat timing now fails on slack misses, and the top's
equivalence proof goes in two steps.
The pictures were drawn from the final DEF files of T26 and M01.

**RTL freeze** was declared at commit `671cb56`. After it, the RTL
assertions were made to wait for the synchronized reset, and the drain
FIFO changed twice for timing (commits `35dc3b0` and `bb34e4d`, record
T19): a bypassed word is written into its slot as well, and the output
register's gate opens on a word on offer while `drn_ready` selects its
load. The port behaviour is unchanged, and the testbench, coverage and
mutant runs pass on both.

The runs are recorded in `runs/`: `runs/runs.csv` holds every run, and each
run that decided something has a record (C08 for the partition's closure
attempts, C23 for its outline attempts, C27 for router calls on its final
database, V02 for its Vt stage (V02, V03), E04 for its sizing rounds (E04
to E07), M01 for its route mend, Vt pass and length repair and the tops
built on them (T13 to T18), P08 for its clock skew stage, T19 for the tops
T19 to T26, T04, T06, T07, T08, T10 and T11 for earlier tops (T11 covers
T11 and T12), H01 for the hand-off views, S02 for the earlier sign-off
runs), with short excerpts of the sign-off reports
(`runs/S64_cla_part.txt`, `runs/S65_cla_top_a.txt`,
`runs/S66_cla_top_b.txt`, and the earlier S06 to S54) and of the release
runs of release 1.0 (`runs/R02_cla_part.txt` to `runs/R04_cla_top_b.txt`,
and the earlier R01). `runs/signoff.csv` is written by the sign-off command
(`--record`).

## Targets and results

The table gives each target of the requirements and the specification's
limits, the measured figure and the run that gave it.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock, partition | 673.4 ps at SS with 5% OCV, hold at FF | setup met (+0.07 ps), hold met at every corner (+1.8 ps); -12.2 ps over 15 ends before the clock skew stage (S36) | S64, P08 | met |
| Core clock, top A | same | setup -21.0 ps (659 ends, 4.45 ns in all: `drn_ready` into the output registers' load select and the FIFO's ring state, then the link data into the partitions); hold -6.6 ps at FF in the shift mode on 11 AXI input ends; minimum period met | S65, S71 | open |
| Core clock, top B | same | setup -27.5 ps (173 ends, 0.39 ns in all: `drn_ready` into the FIFO's ring state and the output registers' select, the partitions' `drn_data` into the FIFO macros, the link data); hold -0.06 ps at FF in the shift mode on one link end; minimum period met | S66, S70 | open |
| Flat timing over both levels | setup and hold met at SS and FF | SS setup -36.7 ps (4,535 ends); hold met at SS (+3.4 ps), -1.9 ps at FF (9 ends); in shift, hold -22.2 ps at SS (4 ends) and -12.8 ps at FF (35 ends) | F08 | open |
| Routing, partition | clean, to M6 | clean: no router violation and no open net; the deck's 88 windows pass and LVS passes | S64 | met |
| Routing, top | clean, to M7 | 0 router violations, LVS and the deck's windows pass at both revisions | S65, S66 | met |
| Top clock balance | partition registers at the top's mean, within the budgets' 30 ps between the levels | partition pins lead by 381.7 ps (A) and 376.9 ps (B) at SS on the routed extraction against the partition's mean of 390.2 ps; at FF 259.6 and 252.8 ps on placement estimates against 248.8 ps | T25a, T25b | met |
| Port registers | within 30 ps of the mean arrival | all 1,566 within 30 ps of the layout's mean and of the view's (worst -27.5 ps, a register behind `seq_*`; the view's mean 390.20 ps against 390.17 ps) | P09 | met |
| SRAM clock lead | 30 ps at SS, by design (budgets, section 5) | 5 to 43 ps, median 26 ps, at route | C20 | met |
| Throughput | 128 cycles per row-pass | 128.000 | bench `workload` | met |
| Row latency | <= 12 cycles | 11 | bench `workload` | met |
| One-row layer after a row pair at P = 2 | never stalled | held about 250 cycles | bench `layers` | requirement conflict (review R23) |
| Idle power at SS | <= 15% of full load | A 3.95% with no layer and with a paused layer, B 3.97% and 3.97% (SS, 0.63 V, 100 C; TT 1.60% at A and 1.62% at B); final netlists with extracted wires, activity from the gate-level workload | I07 | met |
| Static IR drop | partition 1.5%, top 1.4% | 1.09% partition; 0.64% top A and 0.65% top B with each partition's 96.3 mW (1.22% and 1.08% with the root delay chains beside the port, S53, S54) | S64, S65, S66 | met |
| SLVT share | <= 25% per level | 24.0% partition, 18.8% top A, 19.8% top B | vt-share on the final netlists of S64, S65 and S66 | met |
| Cells, partition | ceiling 120,000 (estimate 60,000) | 29,437 synthesized, 51,823 routed | S64 | met |
| Cells, top | ceiling 60,000 (estimate 30,000) | 11,740 synthesized; 26,194 (A) and 25,520 (B) placed | S65, S66 | met |
| Die area, partition | 38,300 um2 (the specification's goal) | 41,249 um2 (181.872 x 226.80 um); three attempts at the goal failed the route, the one that met it (C25, 38,249 um2) with 1,049 router violations | C20, C23 to C25 | open |
| Die area, top | 213,000 um2 (A), 208,800 um2 (B) | 226,857 um2 (A), 222,409 um2 (B); set by the partition's outline | T12 | open |
| Partition utilization | about 62% | 47.2% placed, 56.4% after global route; channels sized at 50% for their wires | C20 | open |
| Top aspect ratio | about 2:1 | 2.71 (784.512 x 289.17 um) | T12a | open |
| Channels between partitions | <= 12 um | 11.664 um | T12a | met |
| Band utilization | 55% (A), 65% (B) | 7.4% (A), 8.8% (B) by the floorplan check | H01 | cannot be met (review R8) |
| Scan | 8 chains per partition, 4 at the top | all 36 chains shift on the final netlists | scan-sim on the netlists of S64 and S65 | met |
| Pins of revision B | north, west, east unchanged; south order and x kept | 5,863 pins compared on the final layouts, equal | check-pins on T26 | met |
| Control outputs after reset | none unknown (four states) | none unknown over 200 cycles | xcheck on the RTL of `bb34e4d` | met |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.72% and 99.64% | S64, S65 | met |
| Mutants | 85% over all modules, 70% in control logic | partition 90% and 80%, top 90% and 95% | S64, S65 | met (partition 83.3% by the top's bench alone, which binds at a release) |
| Equivalence | final netlist of each flow equal to the RTL | sign-off's check passes at every level; the project's own proofs pass on the last netlist of each level (exit 0): the partition's after its clock skew stage, and revision A's after its hold trim, in two steps (the RTL against the netlist of synthesis, then the layout netlist against that, with the copied clock gates allowed) | S64, S65, S66, equiv-part and equiv-top on T26a | met |
| Gate-level runs | pass from random and all-ones starts | pass at both levels | S64, S65 | met |
| Sign-off | SIGNOFF PASS at every level | not signed off at any level: SIGNOFF OPEN (every miss listed) for the partition (27 checks pass; open goals, S64) and both revisions of the top (26 checks pass each; open slack, levels and goals, S65 and S66) | S64, S65, S66 | open |

## Open

- **Top timing.** Setup misses by 21.0 ps at SS at A (659 ends, 4.45 ns
  in all) and by 27.5 ps at B (173 ends, 0.39 ns). Most of the failing
  ends are `drn_ready` into the output registers' load select and into the
  FIFO's ring state and tags: the pin stands in the middle of the south
  edge, and the far output registers lie 300 um away, so the select passes
  a shared hold buffer, the input buffer, its gate (about 68 ps) and about
  140 ps of repair buffers. The input delay counts from a register that
  sign-off clocks late against the early capture, with no common-path
  credit for a reference pin, so these paths pay the derates on the whole
  insertion of both ends. The worst ends move by up to 60 ps from one build
  to the next with no change to the paths' structure (T19 to T25), as
  repair buffers them anew at each placement. The link data into the
  partitions miss by up to 8.4 ps (A) and 5.0 ps (B), and they trade
  against the partitions' `drn_data` into the FIFO macros through the
  balance of the two trees. Hold misses by 6.6 ps at FF in the shift mode
  on 11 AXI input ends at A, which the ECO rounds, timed in the functional
  mode, do not repair. The layout tool's extraction reads the long
  `drn_ready` paths about 8 ps better than sign-off's, and the hold trim
  stage judges its own changes on it (record T19).
- **Flat timing.** Setup -36.7 ps at SS over 4,535 ends; hold -1.9 ps at
  FF in the functional mode and -22.2 and -12.8 ps in the shift mode
  (F08). The check now fails on these misses.
- **Route mend stages.** The mend worked on the second sizing round's
  route; on a third round's route its like left 5,805 violations (M01s).
  It was not seen to converge on any other input, so a change upstream of
  it may leave the partition unrouted again; its guard then fails the
  build. The clock skew stage after it changes no wire.
- **Hold buffers.** 8,698 in the partition's route (C20), 80% of them on
  the ingress and alignment registers, and 154 more from the sizing rounds'
  repair of the ends that missed. Their cause is the link's minimum budget
  of -20 ps and the alignment stages on separately gated branches; the
  budget was not changed.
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
  layout of release 1.0 (the tops of T10) and has not run on the layouts
  of record. R02 on the partition (`runs/R02_cla_part.txt`) ended SIGNOFF
  FAIL with 23 checks passing; R03 and R04 on the tops ended SIGNOFF FAIL
  with 26 checks passing. Under the release bars the open items above
  fail.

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
the equivalence proofs of the final netlists (the partition's after its
clock skew stage, the top's after its ECO rounds and hold trim). It passed
in 91 minutes from a clean checkout of `6268f10` on this machine with an
empty HOME (run K03, the flow of the layouts of record), and wrote the same
final DEF files, byte for byte, as the layouts of record: the partition
after its clock skew stage, revision A after its hold trim and revision B's
routed top (CI runs no ECO round at B). The commits after `6268f10` change
documents and records only.

`make signoff` rebuilds both levels to GDS, with the partition's Vt stage,
sizing rounds, route mend, Vt pass, length repair and clock skew stage and
the top's two ECO rounds and hold trim, runs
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
the SDC of each mode (run H07).
The integration notes (`doc/integration.rst`) say how the block is
instanced and what the views rest on.

The project needs the `signoff` command (sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, and
the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in `tools/README.rst`.
