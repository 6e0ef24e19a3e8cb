# Rosemary-CLA: convolution line accumulator

The convolution line accumulator (CLA) sits between the MAC array and the
activation-and-pooling unit of a convolution core. Every cycle it can accept
one column of kernel-row sums for 64 output channels, adds them into INT32
partial-sum rows held in SRAM, and drains each finished output row to the
south on a 1,024-bit port. It is built in ASAP7 at 1.485 GHz as four
identical hardened partitions (`cla_part`, 16 lanes and 16
`fakeram7_64x256` each) and a top (`cla_top`) with the link control, the
sequencer, the AXI4-Lite registers and an eight-macro drain FIFO.

![Top, revision A, routed (run T18a)](runs/T18a_top_routed.png)

Revision B: `runs/T18b_top_routed.png`. Partition, final layout:
`runs/M01_part_routed.png`.

**Status: not signed off.** Both levels and both revisions of the top go
through every stage to GDS, and the sign-off command has run in full on
each final layout (runs S36, S53 and S54). None passes. The partition's
route is now clean: a route mend stage takes up the nets around the
router's last violations and routes them again, a Vt pass and a length
repair win back the setup that the mend cost, and sign-off's routing, drc
and LVS checks pass on the partition for the first time (record M01). The
partition ends SIGNOFF OPEN with 26 checks passing (S36): setup misses by
12.2 ps at SS over 15 ends, and its die area misses the specification's
goal. The tops were built again on the new partition, with their root
delay chains spread beside the clock ports, where the clk chain had drawn
an IR drop of 1.411% against 1.4% (S49; T18). Revision A ends SIGNOFF OPEN
with 26 checks passing (S53): setup misses by 67.4 ps over 1,117 ends,
the partition level is open and the top's die area misses its goal; drc now
passes at the top as well. Revision B ends the same way (S54), with setup
73.8 ps short over 1,541 ends. Hold is met in both modes at both revisions. Each miss
stands in `signoff/pending` with its figure and cause. The tools and their
versions are listed in `tools/README.rst`.

**Figures.** The layouts of record were built at commit `328caa4`: the
partition by the flow of `680503b` (its views by that of `a07020b`), both
tops by the top's flow of `328caa4` on those views. Every figure below
comes from the runs named with it on those layouts. The pictures were
drawn from the final DEF files of T18 and M01.

**RTL freeze** is declared at commit `671cb56`. After it, the RTL
assertions were made to wait for the synchronized reset (the gate-level
runs of S02 and S04 failed on them); the synthesized netlists stayed
byte-identical.

The runs are recorded in `runs/`: `runs/runs.csv` holds every run, and each
run that decided something has a record (C08 for the partition's closure
attempts, C23 for its outline attempts, C27 for router calls on its final
database, V02 for its Vt stage (V02, V03), E04 for its sizing rounds (E04
to E07), M01 for its route mend, Vt pass and length repair and the tops
built on them (T13 to T18), T04, T06, T07, T08, T10 and T11 for the top
(T11 covers T11 and T12), H01 for the hand-off views, S02 for the earlier
sign-off runs), with short excerpts of the sign-off reports
(`runs/S36_cla_part.txt`, `runs/S53_cla_top_a.txt`,
`runs/S54_cla_top_b.txt`, and the earlier S06 to S28) and of the release runs of release 1.0 (`runs/R02_cla_part.txt` to
`runs/R04_cla_top_b.txt`, and the earlier R01). `runs/signoff.csv` is
written by the sign-off command (`--record`).

## Targets and results

The table gives each target of the requirements and the specification's
limits, the measured figure and the run that gave it.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock, partition | 673.4 ps at SS with 5% OCV, hold at FF | setup -12.2 ps (15 ends, 69.4 ps in all: alignment registers and read words into the sum registers); hold met at every corner (+1.8 ps) | S36 | open |
| Core clock, top A | same | setup -67.4 ps (1,117 ends, 11.6 ns in all: the partitions' `drn_data` into the FIFO macros' write data, `drn_ready` into the FIFO macros' enables and the FIFO output clock gate, the link data and the partitions' other outputs), minimum period 12.2 ps short at the partition pins; hold met in both modes (+4.0 ps) | S51, S53 | open |
| Core clock, top B | same | setup -73.8 ps (1,541 ends, 9.6 ns in all: `drn_ready` into the FIFO macros' enables first, then the same classes as at A) and minimum period 12.2 ps short, as at A; hold met in both modes (+1.9 ps) | S52, S54 | open |
| Flat timing over both levels | setup and hold met at SS and FF | SS setup -89.2 ps (4,890 ends, `drn_ready` into the FIFO macros); hold -15.2 ps at SS (568 ends) and -10.5 ps at FF (898 ends), on the top's AXI registers and inputs; in shift -17.3 ps at SS (361 ends) and -7.8 ps at FF (807 ends) | F07 | open |
| Routing, partition | clean, to M6 | clean: no router violation and no open net after the route mend (the route stage leaves 103, the sizing rounds 67); the deck's 88 windows pass and LVS passes | S36, M01 | met |
| Routing, top | clean, to M7 | 0 router violations, LVS and the deck's windows pass at both revisions | S53, S54 | met |
| Top clock balance | partition registers at the top's mean, within the budgets' 30 ps between the levels | partition pins lead by 373.7 to 382.6 ps at SS against the partition's mean of 390.1 ps, so its registers lie 7.5 to 16.4 ps after the top's; at FF 255.8 to 262.8 ps against 248.7 ps, 7.1 to 14.1 ps before (stage report of T18a, the layout tool's extraction) | T18a | met |
| Port registers | within 30 ps of the mean arrival | all 1,566 within 30 ps of the layout's mean and of the view's mean (worst -24.5 ps and -24.6 ps, the ingress lead; the view's mean 390.10 ps against 390.01 ps) | P07 | met |
| SRAM clock lead | 30 ps at SS, by design (budgets, section 5) | 5 to 43 ps, median 26 ps, at route | C20 | met |
| Throughput | 128 cycles per row-pass | 128.000 | bench `workload` | met |
| Row latency | <= 12 cycles | 11 | bench `workload` | met |
| One-row layer after a row pair at P = 2 | never stalled | held about 250 cycles | bench `layers` | requirement conflict (review R23) |
| Idle power at SS | <= 15% of full load | A 3.94% with no layer and with a paused layer, B 3.94% and 3.94% (SS, 0.63 V, 100 C; TT 1.65% at A and 1.69% at B); final netlists with extracted wires, activity from the gate-level workload | I06 | met |
| Static IR drop | partition 1.5%, top 1.4% | 1.09% partition; 1.22% top A and 1.08% top B with each partition's 96.3 mW, worst near the `clk` root delay chain; 1.411% at A before that chain was spread (S49) | S36, S51, S52 | met |
| SLVT share | <= 25% per level | 24.0% partition, 10.6% top A, 13.3% top B | vt-share on the final netlists of S36, S53 and T18b | met |
| Cells, partition | ceiling 120,000 (estimate 60,000) | 29,437 synthesized, 51,823 routed | S36 | met |
| Cells, top | ceiling 60,000 (estimate 30,000) | 28,404 (A) and 25,111 (B) after the ECO round | T18a, T18b | met |
| Die area, partition | 38,300 um2 (the specification's goal) | 41,249 um2 (181.872 x 226.80 um); three attempts at the goal failed the route, the one that met it (C25, 38,249 um2) with 1,049 router violations | C20, C23 to C25 | open |
| Die area, top | 213,000 um2 (A), 208,800 um2 (B) | 226,857 um2 (A), 222,409 um2 (B); set by the partition's outline | T12 | open |
| Partition utilization | about 62% | 47.2% placed, 56.4% after global route; channels sized at 50% for their wires | C20 | open |
| Top aspect ratio | about 2:1 | 2.71 (784.512 x 289.17 um) | T12a | open |
| Channels between partitions | <= 12 um | 11.664 um | T12a | met |
| Band utilization | 55% (A), 65% (B) | 7.4% (A), 8.8% (B) by the floorplan check | H01 | cannot be met (review R8) |
| Scan | 8 chains per partition, 4 at the top | all 36 chains shift on the final netlists | scan-sim on the netlists of S36 and S53 | met |
| Pins of revision B | north, west, east unchanged; south order and x kept | 5,863 pins compared on the final layouts, equal | check-pins on T18 | met |
| Control outputs after reset | none unknown (four states) | none unknown over 200 cycles | xcheck | met |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.72% and 99.64% | S36, S53 | met |
| Mutants | 85% over all modules, 70% in control logic | partition 90% and 80%, top 90% and 95% | S36, S53 | met (partition 83.3% by the top's bench alone, which binds at a release) |
| Equivalence | final netlist of each flow equal to the RTL | sign-off's check passes at every level; the project's own proofs pass on the last netlist of each level (exit 0): the partition's after its length repair, against the netlist of synthesis with its clock gate copies allowed, and revision A's after its ECO round | S36, S53, S54, equiv-part on M01l, equiv-top on T18a | met |
| Gate-level runs | pass from random and all-ones starts | pass at both levels | S36, S53 | met |
| Sign-off | SIGNOFF PASS at every level | not signed off at any level: SIGNOFF OPEN (every miss listed) for the partition (26 checks pass; open slack and goals, S36) and both revisions of the top (26 checks pass each; open slack, levels and goals, S53 and S54) | S36, S53, S54 | open |

## Open

- **Partition timing.** Setup misses by 12.2 ps at SS over 15 ends (69.4
  ps in all, S36): alignment registers and read words into the sum
  registers of `g_slot[0]` and `g_slot[1]`. Before the route mend it missed
  by 7.9 ps over 16 ends (S20) with 74 router violations open; the mend's
  reroute took it to -35.5 ps (S33), and its Vt pass and length repair
  back to -12.2 ps (M01). Hold is met at every corner (+1.8 ps), after
  the length repair's hold step, which the stage's extraction read 1.5 ps
  more kindly than sign-off (S35).
- **Route mend stages.** The mend worked on the second sizing round's
  route; on a third round's route its like left 5,805 violations (M01s).
  It was not seen to converge on any other input, so a change upstream of
  it may leave the partition unrouted again; its guard then fails the
  build.
- **Hold buffers.** 8,698 in the partition's route (C20), 80% of them on
  the ingress and alignment registers, and 154 more from the sizing rounds'
  repair of the ends that missed. Their cause is the link's minimum budget
  of -20 ps and the alignment stages on separately gated branches; the
  budget was not changed.
- **Top timing.** Setup misses by 67.4 ps at SS at A (1,117 ends, 11.6 ns
  in all) and by 73.8 ps at B (1,541 ends, 9.6 ns). The worst ends are
  the partitions' `drn_data` into the FIFO macros' write data, padded by
  hold repair for the macros' 50 ps of hold at FF, and `drn_ready` into
  the FIFO macros' chip and write enables and into the FIFO output clock
  gate's enable: the port fans out across the FIFO band through chains of
  repair buffers, and its input delay counts from a register that
  sign-off clocks up to 110 ps after the FIFO macros once its derates
  apply, with no common-path credit for the reference pin (T11, M01).
  Then come the link data and the partitions' other outputs, each with
  about 1.2 ns of unshared clock insertion at SS, on which the 5% derates
  cost about 60 ps. The partition view's minimum period misses by
  12.2 ps. Hold is met in both modes at both revisions. The worst end
  moved by up to 60 ps between builds of the same top flow on partitions
  whose ports changed little (M01: T13 to T18; B read -131.7 ps at T17),
  so the tops' figures are not stable to within that. Not run: a register
  tree with fewer than its 14 levels, and a registered `drn_ready` near
  its port (an RTL change). Flat timing: see the table (F07).
- **IR margin.** The top's static drop is 1.22% (A) and 1.08% (B)
  against its 1.4% (S51, S52), worst near the `clk` root delay chain; the
  chain stacked in one place read 1.411% at A (S49).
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
  FAIL with 23 checks passing, failing the mutant bar above with routing,
  drc, lvs, slack and goals; R03 and R04 on the tops ended SIGNOFF FAIL
  with 26 checks passing, failing drc (the partition's violation), slack,
  levels and goals. Routing, drc and LVS have passed on the partition
  since M01; under the release bars the other open items above fail.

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
round). It passed in 65 minutes from a clean checkout on this machine with
an empty HOME (run K02, commit `722ca9c`, the flow of the layouts of
record), and wrote the same final DEF files, byte for byte, as the layouts
of record: the partition after its length repair, revision A after its ECO
round and revision B's routed top (CI runs no ECO round at B). The commits
after `722ca9c` change documents, records and the open list only.

`make signoff` rebuilds both levels to GDS, with the partition's Vt stage,
sizing rounds, route mend, Vt pass and length repair and the top's ECO
round, runs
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
the SDC of each mode (run H06).
The integration notes (`doc/integration.rst`) say how the block is
instanced and what the views rest on.

The project needs the `signoff` command (sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, and
the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in `tools/README.rst`.
