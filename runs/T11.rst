.. ===========================================================================
.. T11.rst  The top's clock and hold cells by their corner ratio (T11, T12)
.. ===========================================================================

==========
T11, T12
==========

Cause
=====

The worst paths of sign-off run S21 (revision A on T10a) were timed again in
openroad on S21's own layout, extraction and constraints, one corner loaded
at a time. Three causes stood out.

- **The balance held at SS alone.** The flow delays the register tree at its
  root until its mean arrival trails the partition pins by the views'
  insertion at SS (390.2 ps). At FF it then trailed them by about 209 ps
  (nominal, from the S21 paths), against the fast view's 248.8 ps, so the
  link data into the partitions missed hold there (-12.1 ps on 1,566 ends)
  and carried hold buffers that setup paid for at SS. The three parts of
  the two clock paths scale differently from FF to SS: the partition
  branch, BUFx12f_L repeaters 100 um apart whose delay is mostly wire, by
  1.32; the register tree by 1.61; the root delay chain of lightly loaded
  BUFx4f_L by about 1.8. The partition's own tree, which the views carry,
  scales by 390.2 / 248.8 = 1.57.
- **Hold delay of RVT at the ports.** ``drn_ready`` into the FIFO macros'
  chip enables needs about 124 ps of data delay at FF for the macros' 50 ps
  of hold, and has about 247 ps of room at SS. Its eight ``BUFx2_R`` port
  hold buffers give about 2.0 ps at SS for each ps at FF (platform tables),
  derates on top, so the path could not meet both corners (-98.3 ps).
- **No common-path credit on the port budgets.** The input delays count
  from a reference register pin (the register nearest the mean arrival),
  and the timer gives that clock path no reconvergence credit: the worst
  ``drn_ready`` path shared 453 ps of tree between its reference and the
  FIFO macro's clock and read 0.0 ps of reconvergence pessimism. The
  derates of 5% thus apply to the whole insertion of both ends, which at SS
  is about 700 to 850 ps for the top's registers and the partitions.

Delay ratios of the platform's cells, SS over FF, at an input slew of
12 ps and light loads, read from the Liberty tables:

.. table:: SS over FF delay of buffers and delay cells (platform tables)

   ==========================  ===========  =================================
   Cells                       Ratio        Use after this record
   ==========================  ===========  =================================
   ``BUFx2_R``, ``BUFx4f_R``   1.84 to 2.0  barred in the top's layout
   ``HB*xp67_R``               1.94 to 2.1  barred from hold repair
   ``HB*xp67_L``               1.80 to 1.9  hold repair
   ``HB*xp67_SL``              1.71 to 1.8  hold repair
   ``BUFx4f_L``                1.70 to 1.8  FIFO macro clock delay
   ``BUFx12f_L``               1.63         clock trees and partition branch
   ``BUFx16f_SL``              1.53         root delay chains, port hold
   ==========================  ===========  =================================

Changes
=======

T11 (both revisions built again from the floorplan on the same partition
views, commit ``8d21762`` before its last two items):

- the root delay chains of ``clk`` and ``aclk`` take ``BUFx16f_SL`` in place
  of ``BUFx4f_L``; the FIFO macros keep ``BUFx4f_L`` for their own delay;
- the partition branch has repeaters every 50 um in place of 100 um;
- port hold takes ``BUFx16f_SL`` in place of ``BUFx2_R``;
- hold repair frees the delay cells of LVT and SLVT only and bars the RVT
  buffers while it runs;
- the tree step reports the registers' lead on the partition pins at FF as
  well (placement estimates).

T12 adds:

- the routed trim leaves the register tree at most one delay cell ahead of
  the views' insertion and never behind it, where it had rounded to the
  nearest cell within 10 ps either way: each ps by which the tree trails
  costs the link about 1.05 ps of setup at SS and gives it about 0.6 ps of
  hold at FF, and in T11 the link missed setup by far more than its hold
  margin. Sign-off read T11a's registers 12 ps further behind than the
  flow's extraction did;
- the layout bars every RVT buffer, since the worst ``drn_ready`` path of
  T11a carried an RVT slew buffer of 81 ps. Synthesis keeps them.

The sign-off runs below are ``signoff run --only slack,electrical`` on the
layouts after their ECO rounds. T12 was built in an experiment folder and
then again from the committed flow in the project's build folder, which
wrote the same DEF files, byte for byte.

Result
======

.. table:: Slack of the tops at sign-off (ps)

   ================================  ========  ========  ========  ========  ========  ========
   Figure                            S21 (A)   S23 (A)   S25 (A)   S22 (B)   S24 (B)   S26 (B)
   ================================  ========  ========  ========  ========  ========  ========
   layout                            T10a      T11a      T12a      T10b      T11b      T12b
   setup at SS                       -98.3     -70.8     -66.8     -90.5     -72.0     -57.6
   setup ends missing at SS          3,875     4,118     2,090     4,695     4,724     974
   setup, sum of misses (ns)         85.6      57.4      13.8      168.5     89.6      9.8
   hold at FF, functional            -12.1     met       met       -2.4      met       met
   hold in shift                     -13.7     -1.8      met       -3.8      met       met
   min_period at the partitions      -7.9      -7.9      -7.9      -7.9      -7.9      -7.9
   electrical                        pass      pass      pass      pass      pass      pass
   ================================  ========  ========  ========  ========  ========  ========

S23's shift miss lay on 4 AXI inputs into ``u_axi_regs.read_index``. The
worst hold in T12 is +7.2 ps at A (in shift at FF, ``scan_in[35]``; +8.5 ps
in the functional mode, ``drn_ready``) and +3.1 ps at B (in shift at FF;
+3.2 ps functional, the link data). Setup at TT is met at both revisions
(+32.0 ps at A, +24.5 ps at B).

.. table:: Failing setup ends at SS by class (ends, worst ps)

   ===========================================  ============  ============  ============  ============
   Class                                        S21 (A)       S25 (A)       S24 (B)       S26 (B)
   ===========================================  ============  ============  ============  ============
   ``drn_ready`` into the FIFO macros           31, -98.3     53, -66.8     59, -72.0     56, -57.6
   partitions' ``drn_data`` into the FIFO       73, -32.4     319, -42.9    148, -35.5    442, -40.0
   link into the partitions                     3,739, -44.0  1,374, -21.8  4,450, -47.5  50, -11.4
   partitions' other outputs into the top       (few)         331, -24.2    (few)         421, -34.5
   ===========================================  ============  ============  ============  ============

The classes were counted in openroad on each run's own extraction and
constraints, one corner loaded, by a probe script that is not part of the
flow, as in T10. The tree step put the registers 270.6 ps
(A) and 265.8 ps (B) behind the partition pins at FF against the fast
view's 248.8 ps, on placement estimates. Cells after the ECO round: 30,324
(A) and 26,943 (B), against 26,684 and 31,033; SLVT share 13.0% and 11.0%.

What stays
==========

- ``drn_ready`` (-66.8 ps): its path now holds the macros' hold at FF with
  six ``BUFx16f_SL`` port hold buffers (124 ps at SS), held to the port hold
  margin of 25 ps at FF, which the flow keeps for flat timing and for the
  difference between the extractors (T07); its hold at FF is +24.5 ps at
  sign-off.
- The partitions' ``drn_data`` into the FIFO write data (-42.9 ps): hold
  repair pads these paths for the macros' hold at FF (about 250 ps at SS on
  the worst), and the trim now clocks the FIFO macros, like the registers,
  up to one delay cell earlier against the partitions.
- The link (-21.8 ps, 1,374 ends in A) and the partitions' outputs into the
  top's registers: the trim trades one against the other, and the derates
  on about 1.2 ns of unshared insertion (both ends together) cost each such
  path about 60 ps at SS.
- The minimum period of the partition view (-7.9 ps), which is the
  partition's own worst path.

The shortest insertion that the partition branch allows, and a top register
tree with fewer levels than its 14, are the next steps; neither was run.

Trials after T12
================

Two single changes were tried on revision A, each built from the
floorplan in an experiment folder and judged by ``signoff run --only
slack,electrical`` after its ECO round. Neither was adopted; the layouts of
record stay those of T12.

.. table:: Trials on revision A against T12a (S25)

   ==================================  ============  =============  ============
   Figure                              T12a (S25)    T12t1          T12t2
   ==================================  ============  =============  ============
   change                              none          branch         port hold
                                                     repeaters      margin at FF
                                                     70 um apart    10 ps
   setup at SS (ps)                    -66.8         -59.3          -51.5
   setup ends missing                  2,090         1,493          2,544
   setup, sum of misses (ns)           13.8          17.3           27.5
   worst hold (ps)                     +7.2          +1.2           -0.8 at FF
   ==================================  ============  =============  ============

- **T12t1, repeaters 70 um apart** (21 in place of 25): the registers
  trailed the partition pins by 262.2 ps at FF against 270.6 ps (placement
  estimates), so the link kept less hold margin, and the sum of the setup
  misses grew although the worst miss and the count fell.
- **T12t2, a port hold margin of 10 ps at FF**: ``drn_ready`` lost its
  worst miss (171 input port hold buffers in place of 240), the worst
  setup moved to the partitions' ``drn_data`` into the FIFO macros, and
  ``drn_ready`` missed hold at FF by 0.8 ps into one FIFO macro's write
  enable; flat timing was not run on it.

Neither gives a layout that is better on every figure, and each was one
run on one revision, so the difference in the sum of the misses may be as
much the route's as the change's.
