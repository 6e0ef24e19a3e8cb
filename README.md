# Rosemary-CLA: convolution line accumulator

The convolution line accumulator (CLA) sits between the MAC array and the
activation-and-pooling unit of a convolution core. Every cycle it can accept
one column of kernel-row sums for 64 output channels, adds them into INT32
partial-sum rows held in SRAM, and drains each finished output row to the
south on a 1,024-bit port. It is built in ASAP7 at 1.485 GHz as four
identical hardened partitions (`cla_part`, 16 lanes and 16
`fakeram7_64x256` each) and a top (`cla_top`) with the link control, the
sequencer, the AXI4-Lite registers and an eight-macro drain FIFO.

![Top, revision A, routed (run T30a)](runs/T30a_top_routed.png)

Revision B: `runs/T30b_top_routed.png`. Partition, final layout:
`runs/C28_part_routed.png`.

**Status: not signed off.** Both levels and both revisions of the top go
through every stage to GDS, and the sign-off command has run in full on
each final layout. None passes; each miss stands in `signoff/pending` with
its figure and cause.

- **Partition** (S72): SIGNOFF OPEN, 26 checks pass. It is now constrained
  with the top's load on its outputs (40 fF on `drn_data` and `scan_out`)
  and was laid out again under it (record C28). Two touch rounds after its
  clock skew stage took setup from -3.2 to -2.4 ps and cleared its slew and
  shift hold misses. One setup end stays open (`lnk_beat` into a clock
  gate's enable), and so does the die area goal.
- **Top, revision A** (S86): SIGNOFF OPEN, 26 checks pass. A clock skew
  stage and a sizing round after the hold trim (record T30) took setup from
  -10.8 ps over 141 ends (S83) to -2.0 ps over 48, and hold from -1.5 ps at
  FF on five link data ends to -0.37 ps on one, and in the shift mode from
  -0.7 to -0.13 ps. The partition level is open since the partition's own
  run (S72) is, and the die area misses its goal.
- **Top, revision B** (S89): the same, with setup -28.3 ps over 874 ends
  (-32.3 ps over 763 before, the same total of 11.5 ns) and hold 1.3 ps
  short in the shift mode on two AXI write data ends (1.0 ps before).
- **Drain order** (record T29): a row completed behind the words of earlier
  rows now sends its first word ahead of them, and a row pair's drain
  starts when its job is seen. The link is no longer refused at P of 2 or
  more in the cases that held it for up to 255 cycles. The row latency
  after a south stall stays a miss of the requirement (15 cycles against
  12).

The tools and their versions are listed in `tools/README.rst`.

**Figures.** The layouts of record are the partition of C28 and the tops
of T30: those of T29 after two further stages, a clock skew stage and a
sizing round (record T30), built by the flow of commit `b632ec6`. The
partition and the tops up to their route stage are those that
clean-checkout CI runs rebuilt byte for byte at `b27d5f4` (K04), at
`0b22350` (K05) and at `b632ec6` (K07). Every figure below comes from the
runs named with it on those layouts; figures of runs on the placement and
route stage of T29 (the floorplan check, the clock balance at the route
stage) are those of T30, which shares those stages and changes only what
comes after them. The pictures were drawn from the final DEF
files by the flow's picture scripts.

**RTL freeze** was declared at commit `671cb56`. After it, the RTL
assertions were made to wait for the synchronized reset, the drain FIFO
changed twice for timing (commits `35dc3b0` and `bb34e4d`, record T19),
and the sequencer and the drain FIFO changed for the drain order (commits
`d3b6cd2`, `954fdf3` and `ec949f2`, record T29): each drain job's column 0
goes ahead of the bodies of earlier jobs, a pair's completing beat needs
U <= 6 behind an empty ring, and the FIFO's tag copy compares a cycle
ahead. The testbench, coverage and mutant runs pass on the RTL of record.

The runs are recorded in `runs/`: `runs/runs.csv` holds every run, and each
run that decided something has a record (C28 for the partition of record
and its touch rounds, T30 for the tops' clock skew stage and sizing
round, T29 for the tops T27 to T29, C08 for the partition's
earlier closure attempts, C23 for its outline attempts, C27 for router
calls on an earlier final database, V02 for its Vt stage, E04 for its
sizing rounds, M01 for its route mend, Vt pass and length repair, P08 for
its clock skew stage, T19 for the tops T19 to T26, T04 to T11 for earlier
tops, H01 for the hand-off views, S02 for the earlier sign-off runs), with
short excerpts of the sign-off reports (`runs/S72_cla_part.txt`,
`runs/S86_cla_top_a.txt`, `runs/S89_cla_top_b.txt`, S83 and S84 on the
tops of T29, the earlier S73 and S74 on the same layouts, and S06 to S66)
and of the release runs on the partition of record and the tops of T29
(`runs/R05_cla_part.txt` to `runs/R07_cla_top_b.txt`) and of release 1.0
(R01 to R04). `runs/signoff.csv` is
written by the sign-off command (`--record`).

## Targets and results

The table gives each target of the requirements and the specification's
limits, the measured figure and the run that gave it.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock, partition | 673.4 ps at SS with 5% OCV, hold at FF | setup -2.4 ps on one end (`lnk_beat` into the enable of `g_slot[0].u_slot.u_align1_gate.u_icg_copy1`); hold met at every corner and mode (+1.3 ps); -3.2 ps on two ends before the touch rounds (S75) | S72, S77 | open |
| Core clock, top A | same | setup -2.0 ps (48 ends, 0.032 ns in all: 47 `drn_ready` into the drain FIFO's output registers, one `lnk_row`); hold -0.37 ps at FF on one link data end into `u_part0` and -0.13 ps at FF in the shift mode on it; minimum period met; -10.8 ps over 141 ends before the skew stage and sizing round (S83) | S86, S87, S88 | open |
| Core clock, top B | same | setup -28.3 ps (874 ends, 11.53 ns in all: 696 `drn_ready` into the drain FIFO's output registers, 153 link data into the partitions); hold -1.3 ps at FF in the shift mode on 2 AXI write data ends; minimum period met; -32.3 ps over 763 ends before the skew stage and sizing round (S84) | S89 | open |
| Flat timing over both levels | setup and hold met at SS and FF | A: SS setup -20.6 ps (4,726 ends), hold +0.2 ps at SS and -3.7 ps at FF (29 ends); in shift, hold -29.2 ps at SS (5 ends) and -9.9 ps at FF (10 ends). B: SS setup -40.3 ps (3,343 ends), hold +3.6 ps at SS and -2.5 ps at FF (90 ends); in shift, hold -23.0 ps at SS (6 ends) and -7.1 ps at FF (162 ends). 62 endpoints are unconstrained in the functional mode at both revisions: the scan inputs of the chains' first flops and 26 AXI input bits that no register reads | F11 (A), F12 (B) | open |
| Routing, partition | clean, to M6 | clean: no router violation and no open net; the deck and LVS pass | S72 | met |
| Routing, top | clean, to M7 | 0 router violations, no open net; LVS and the deck pass at both revisions | S86, S89 | met |
| Top clock balance | partition registers at the top's mean, within the budgets' 30 ps between the levels | partition pins lead by 368.7 to 379.3 ps (A) and 374.4 to 384.4 ps (B) at SS against the view's mean of 384.8 ps, and by 242.5 to 251.6 ps at FF against 243.9 ps, on the route stage's extraction | T29a, T29b | met |
| SRAM clock lead | 30 ps at SS, by design (budgets, section 5) | median 28.1 ps; from 46.1 ps ahead to 52.5 ps behind the mean register arrival, on global route estimates at the route stage; sign-off times every SRAM path as met | C28, S72 | open (spread) |
| Row latency | <= 12 cycles | 11 with `drn_ready` high from three cycles before the completing beat; after a south stall in those three cycles, up to 12 plus the stall's length and at most 15 (specification 6.1), reached at P = 1 and P = 2; 14 at P = 2 with the stall in a-2 and a-1 | bench `workload`, `stalls`, probe B02 | open |
| Throughput | 128 cycles per row-pass | 128.000 | bench `workload` | met |
| Layers of two or more passes never stalled | no refusal with `drn_ready` high | no refusal in the sequences that held the link before: one-row layers after a row pair at P = 2 and 3 (up to 255 cycles before), a two-pass layer after one-pass layers (7 cycles before) | bench `layers` | met |
| Idle power at SS | <= 15% of full load | A 3.96% with no layer and 3.96% with a paused layer, B 3.98% and 3.98% (SS, 0.63 V, 100 C; TT 1.71% at A and 1.69% at B); final netlists of T30 with extracted wires, activity from the gate-level workload | I09 | met |
| Static IR drop | partition 1.5%, top 1.4% | 1.27% partition; 0.644% top A (at `u_part0`) and 0.661% top B with each partition's 96.91 mW from its own run (435.4 and 435.1 mW in all at TT); S73 and S74 had read 0.54% and 0.66% without the partitions' power | S72, S86, S89 | met |
| SLVT share | <= 25% per level | 24.0% partition, 14.4% top A, 17.3% top B | vt-share on the final netlists of S72, S86 and S89 | met |
| Cells, partition | ceiling 120,000 (estimate 60,000) | 29,488 synthesized, 51,108 routed | S72 | met |
| Cells, top | ceiling 60,000 (estimate 30,000) | 12,382 synthesized; 29,408 (A) and 26,628 (B) placed in the final layouts | S86, S89 | met |
| Die area, partition | 38,300 um2 (the specification's goal) | 41,347 um2 (182.304 x 226.80 um; the channels follow the synthesized area under the new load); three attempts at the goal failed the route, the one that met it (C25, 38,249 um2) with 1,049 router violations | S72, C23 to C25 | open |
| Die area, top | 213,000 um2 (A), 208,800 um2 (B) | 226,857 um2 (A), 222,409 um2 (B); set by the partition's outline | S86, S89 | open |
| Partition utilization | about 62% (the check's range 55 to 70%) | 46.5% placed, 56.2% after global route; channels sized at 50% for their wires | C28, floorplan check Q01 | open |
| Top aspect ratio | about 2:1 (the check's range 1.8 to 2.4) | 2.71 (A), 2.77 (B) | floorplan check Q01 on T29 | open |
| Channels between partitions | <= 12 um | 11.232 um | floorplan check Q01 on T29 | met |
| Band utilization | 55% (A), 65% (B) (the check's ranges 48 to 63% and 58 to 73%) | 8.1% (A), 9.6% (B) by the floorplan check | floorplan check Q01 on T29 | cannot be met (review R8) |
| Loads on the partition's outputs | the partition's constraint covers the top's load | worst 28.9 fF (A, `u_part3/drn_data[247]`) and 27.9 fF (B) over 1,056 pins each, against the partition's 40 fF | port-loads on S86 and S89 (L02) | met |
| Port registers | within 30 ps of the mean arrival | all 1,566 within 30 ps of the layout's mean and of the view's (worst -23.45 ps; the view's mean 384.80 ps against the layout's 384.77 ps) | P10 | met |
| Scan | 8 chains per partition, 4 at the top | all 36 chains shift on the final netlists of both revisions | scan-sim on the netlists of S72, S86 and S89 | met |
| Pins of revision B | north, west, east unchanged; south order and x kept | 5,863 pins compared on the final layouts, equal | check-pins on T30 | met |
| Control outputs after reset | none unknown (four states) | none unknown over 200 cycles | xcheck on the RTL of record | met |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.73% and 99.67% | S72, S73 | met |
| Mutants | 85% over all modules, 70% in control logic | partition 90% and 80%, top 86.7% and 95% | S72, S73 | met (partition 83.3% by the top's bench alone, which binds at a release) |
| Equivalence | final netlist of each flow equal to the RTL | sign-off's check passes at every level; the project's own proofs pass on the last netlist of each level (exit 0): the partition's after its touch rounds, and revision A's after its ECO rounds, hold trim, clock skew stage and sizing round, in two steps (the RTL against the netlist of synthesis, then the layout netlist against that, with the copied clock gates allowed) | S72, S86, S89, equiv-part on C28 and equiv-top on T30a | met |
| Gate-level runs | pass from random and all-ones starts | pass at both levels | S72, S73 | met |
| Sign-off | SIGNOFF PASS at every level | not signed off at any level: SIGNOFF OPEN (every miss listed) for the partition (26 checks pass; open slack and goals, S72) and both revisions of the top (26 checks pass each; open slack, levels and goals, S86 and S89); the release runs R05 to R07 (R06 and R07 on the tops of T29) end SIGNOFF FAIL on the same items, and the partition's also on the mutants caught by the top's bench alone | S72, S86, S89, R05 to R07 | open |

## Open

- **Top timing.** Setup misses by 2.0 ps at SS at A (48 ends, 0.032 ns in
  all) and by 28.3 ps at B (874 ends, 11.53 ns). Hold misses by 0.37 ps at
  FF on one link data end into `u_part0` and by 0.13 ps in the shift mode
  on it at A, and by 1.3 ps in the shift mode on two AXI write data ends
  at B (S86, S89). Most failing ends are `drn_ready` into the drain FIFO's
  output registers (`out_data`), whose load select it reaches across the
  band through the input buffer, its gate and repair buffers; at B the
  chain runs along the south edge from the port at x = 390 um to registers
  at x = 715 um. The input delay of 270 ps counts from a register that
  sign-off clocks late against the early capture, with no common-path
  credit for a reference pin. The clock skew stage clocks the capture
  registers later and the sizing round sizes the paths (record T30), but
  their sessions, with both corners loaded, pick that register otherwise
  than sign-off does at SS, so sign-off reads the ends 1.7 ps worse at A
  than they do, and at B the skew stage's gain on the worst end (4 ps)
  came with more failing ends. The ECO rounds time hold only in the
  functional mode and on the layout tool's extraction, so the small hold
  misses in the shift mode and on the link data stay (records T19 and
  T29).
- **Partition timing.** One end misses setup by 2.4 ps at SS: `lnk_beat`
  into the enable of a copy of `g_slot[0]`'s align gate, whose clock
  arrives about 180 ps ahead of the mean and whose clock buffer also
  drives the port budgets' reference register (record C28).
- **Row latency after a south stall.** With `drn_ready` low in the three
  cycles before a completing beat, the row's first word leaves up to 15
  cycles after it, at P = 1 and at P = 2, and up to 14 with the stall in
  a-2 and a-1 (run `stalls` and probe B02), against the requirements' 12.
  The permit for a beat is decided three cycles ahead and cannot see the
  stall, and holding every completing beat against it would refuse a beat
  at the end of every layer at P = 2 (specification 6.1). The `stalls`
  run holds `drn_ready` low in a-2 and a-1 of every row at P = 2 and does
  not drive the stimulus that reaches 14 or 15 there (probe B02).
- **Flat timing.** Setup -20.6 ps (A) and -40.3 ps (B) at SS over both levels, and hold misses of up to 3.7 ps in the functional mode and 29.2 ps in the shift mode (F11, F12, on the outputs of S86 and S89; -32.7 and -46.8 ps on T29, F09 and F10). The 62 endpoints that the functional mode leaves unconstrained are the scan inputs of the 36 chains' first flops and 26 AXI input bits that no register reads (a session on the outputs of S73). The check fails on these misses.
- **Drain order.** Column 0 of a row may now arrive between two columns of
  an earlier row, and two rows with one `drn_row` can be open at once
  (one-row layers behind a row pair, probe B01). A receiver places a word
  of columns 1 to 127 in the oldest open row with its `drn_row`, as the
  interface states (section 3). The bound of cycle a+5 on a head's decision is an
  argument, not a proof, and the started-job queue of eight was not shown
  to suffice beyond the three jobs that the runs reach (verification plan,
  limits of the testbench).
- **Hold buffers.** 9,094 in the partition at global route (C28), most of
  them on the ingress, alignment and logic registers. Their cause is the
  link's minimum budget of -20 ps and the alignment stages on separately
  gated branches; the budget was not changed.
- **Outline.** The die areas miss the specification's goals by 8.0%
  (partition) and 6.5% (both tops). Three attempts on the partition, by
  its channels, by its row gaps with the channels and by its bands with the
  row gaps, failed the route (C23 to C25); the top's outline follows from
  the partition's. Utilization is 46.5% against 62%, the aspect ratio 2.71
  (A) and 2.77 (B), and the band utilization cannot reach its target
  (review R8).
- **Release bars.** The partition's mutants are caught at 83.3% by the top
  testbench alone against 85%; the five survivors cannot reach the top's
  ports (verification plan, mutant survivors).
- **Release runs.** `signoff run --release` ends SIGNOFF FAIL with 26
  checks passing at each level: R05 on the partition of record fails
  mutants (83.3% by the top's bench alone), slack and goals; R06 and R07
  on the tops of T29, before the clock skew stage and sizing round, fail
  slack, levels, goals and record (the tops' power recorded by S73 and S74
  left out the partitions; S83 and S84 renewed it). No release run has
  been made on the tops of T30. Under the release bars the open items
  above fail.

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

The test command is `make ci`. It runs the tests of the model, of the
stage gate, of the floorplan gate and of the load comments, the testbench,
its coverage and mutants at both levels through the sign-off command, the
four-state control-output check, the flow at full size to GDS at both
levels and both revisions of the top, the floorplan checks of the
partition and of both revisions with a harness of 29 faulty layouts that
must fail them, the scan and pin checks, early sign-off of the partition
and of both revisions, and the equivalence proofs of the final netlists
(the partition's after its touch rounds, revision A's after its ECO rounds,
hold trim, clock skew stage and sizing round, which CI builds for that
proof). The stage gates and the floorplan gate hold every listed miss
of both levels and both revisions to its row's figure in
`signoff/pending`; the stage gates also fail on any net without wire. A
clean checkout of `b632ec6`, the flow of the layouts of record, passed
`make ci` in 68 minutes on this machine with an empty HOME and
`SIGNOFF_CORES=3` (run K07). It wrote the same synthesized netlists, the
same final partition DEF, netlist and views and the same routed top DEF
files of both revisions, byte for byte, as the layouts of record. The
top's first ECO round is not repeatable byte for byte: on the same
database it resized the same 221 cells to a TNS of -115.3 ps where the
build of record reached -115.5 ps, so revision A's later stages in K07
differ from the layouts of record in detail (the sizing round left 13
ends under 0 on its timing, against 14).

`make signoff` rebuilds both levels to GDS, with the partition's Vt stage,
sizing rounds, route mend, Vt pass, length repair, clock skew stage and
touch rounds and the top's two ECO rounds, hold trim, clock skew stage and
sizing round, sets each final folder from its level's last stage, runs
the sign-off command on the partition and then on both revisions of the top
(`cla_top_a`, `cla_top_b`), and then the project's own checks on their
final netlists, each for both revisions where the top is concerned: the
scan shift through every chain (`scan-sim`, `scan-sim-top-b`), flat timing
(`flat-timing-signoff`, `flat-timing-signoff-b`), the partition's port
register latency (`port-latency-signoff`), the top's loads on the
partition's outputs against its constraint (`port-loads-signoff`), the
idle power ratios at SS and TT (`idle-power-signoff`), the SLVT share
(`vt-share-signoff`, `vt-share-signoff-b`), the pin comparison of the
revisions' final layouts (`check-pins`) and the four-state check
(`xcheck`). Each own check has a fault target that must fail. The build
folder `build/` is made by the flow.

`make handoff` brings the layouts up to date (from a clean checkout it
builds both levels and both revisions first) and writes the hand-off views
of the partition and of both revisions from the final layouts into
`build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF and
the SDC of each mode (run H09 for the tops of T30, H08 for the partition).
The integration notes (`doc/integration.rst`) say how the block is
instanced and what the views rest on.

The project needs the `signoff` command (sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, and
the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in `tools/README.rst`.
