.. ===========================================================================
.. T19.rst  Top builds T19 to T26: shared clock trunk and drain FIFO timing
.. ===========================================================================

===
T19
===

This record covers the top builds T19 to T26 of both revisions, on the final
partition, and the slack checks (sign-off's slack and electrical checks,
``--only slack,electrical``) that judged them. The whole sign-off runs of the
last layouts are S65 and S66.

Cause
=====

On the layouts of record before this work (T18, S53 and S54) the top missed
setup at SS by 67.4 ps at A and 73.8 ps at B. The classes, read from a
session of sign-off's own netlist, parasitics and constraints on S53:

.. table:: Failing setup ends of S53 (T18a) by class

   ==========================================================  =====  =========
   Class                                                       Ends   Worst (ps)
   ==========================================================  =====  =========
   Partitions' ``drn_data`` into the FIFO macros' write data   578    -67.4
   ``drn_ready`` into the FIFO macros' chip and write enables  16     -63.7
   ``drn_ready`` into the output gate's enable                 1      -54.9
   ``drn_ready`` into the ring state registers                 about  -49.7
                                                               30
   Partitions' ``drn_data`` into S and O                       472    -21.2
   ==========================================================  =====  =========

Three causes stood behind them.

* No common clock path. Both trees started at the ``clk`` port, the
  partition branch on its own repeaters and the register tree behind its
  root delay chain, so a partition's register and a FIFO macro shared no
  buffer. The derates then applied to about 1.6 ns of insertion, about
  80 ps on the ``drn_data`` paths, and the timer credited 0.0 ps of common
  path.
* Clock gate lead. The output gate drove 1,044 registers across 655 um of
  the band, and the tree builder set it 228 ps ahead of the mean register
  arrival, which ``drn_ready`` could not meet.
* Enables that wait for ``drn_ready``. The macros' write enables took the
  bypass decision, which takes ``drn_ready``, and synthesis had merged
  ``out_free`` into the next-state logic (``drn_ready`` through OR2, AND2,
  AO32 and AO331 into ``unread[9]``).

The input delays of ``drn_ready`` and of the link data count from the
register nearest the mean arrival, and that reference pin gets no
common-path credit, so these ports pay the derates on the whole insertion
of both ends in any case.

Fixes
=====

The builds took these changes in turn.

.. table:: Changes by build

   =====  ====================================================================
   Build  Change
   =====  ====================================================================
   T19    register tree rooted in the middle of the band, its trunk from the
          port shared with the partition branch; output and skid gates copied
          down to clusters of at most 160 registers
   T20    RTL: a bypassed word is written into its slot too, and ``out_free``
          is kept as a net; clusters of 64 registers
   T21    port hold margins 10 ps at FF and 25 ps at SS, from 25 and 40
   T22    clusters of 160 registers again (A only)
   T23    RTL: the output gate opens on a word on offer, and ``out_free``
          selects the load at the registers; the partition's clock skew stage
          (record P08) and its views; the hold trim stage
   T24    a second ECO round before the hold trim
   T25    the link data's input buffers sized to ``BUFx6f_ASAP7_75t_L``
   T26    the hold trim times, and repairs setup and hold, on the open
          extractor's parasitics
   =====  ====================================================================

At T19 the tree builder buffered the port's net to the new root from the
port towards it and back again, and the partitions' pins came 225 ps late.
The post-tree hook now takes those buffers off before it builds the trunk.
With clusters of 64 the gate copies stood about 100 ps ahead of the mean,
as with 160, while the enable reached three times as many copies, so 160
stayed. Sign-off read hold from ``drn_ready`` 25 to 45 ps over at FF on
every end of T20a, which set the lower port hold margins. The link data's
input buffers are held after placement so that no repair removes them,
and at ``BUFx2`` repair never sized them.

Result
======

The table below gives setup at SS (worst, failing ends, total) from each
slack check.

.. table:: Slack checks of the builds

   =====  ==========================================  ==========================================
   Build  Revision A                                  Revision B
   =====  ==========================================  ==========================================
   T18    -67.4 ps, 1,117, 11.6 ns (S53)              -73.8 ps, 1,541, 9.6 ns (S54)
   T19    -58.2 ps, 157, 2.13 ns (S55)                -126.0 ps, 216, 4.09 ns (S56)
   T20    -77.0 ps, 271, 3.22 ns (S57)                -15.7 ps, 72, 0.31 ns (S58)
   T21    -75.8 ps, 447, 3.08 ns (S59)                -62.7 ps, 143, 2.93 ns (S60)
   T22    -31.8 ps, 1,775, 9.43 ns (S61)              not built
   T23    -11.6 ps, 512, 1.48 ns (S62)                -23.1 ps, 1,286, 5.90 ns (S63)
   T24    -11.6 ps, 512, 1.48 ns (S67)                -19.1 ps, 1,166, 3.96 ns (S68)
   T25    -21.0 ps, 651, 4.47 ns (S69)                -27.5 ps, 172, 0.38 ns (S70)
   T26    -21.0 ps, 659, 4.45 ns (S71)                the trim taken back, the layout of T25b
   =====  ==========================================  ==========================================

The minimum period from the partition's view passes from T23 on, since
the partition's own setup closed (P08). With the shared trunk the timer
credits 32.4 ps of common path on the ``drn_data`` paths (T20a), and their
worst fell from -67.4 ps to -1.8 ps at A and -7.1 ps at B (T25). Hold misses
that the checks read were all under 7 ps: at A -0.5 ps at FF in the shift
mode at T23 and -6.6 ps over 11 AXI input ends from T25, which the ECO
rounds, timed in the functional mode, do not repair; at B up to -4.7 ps in
the shift mode (T20) and -0.06 ps on one link end at T25.

The worst ends move by up to 60 ps from one build to the next (T19 to T21
at A, T20 and T21 at B) with no change to the paths' structure: repair
rebuilds the buffering of ``drn_ready``, whose loads span 600 um of the
band from one pin in its middle, differently at each placement. After T25
the classes are these.

.. table:: Failing setup ends of the last layouts by class (S71 at A, S70 at B)

   ================================================  =================  =================
   Class                                             A                  B
   ================================================  =================  =================
   ``drn_ready`` into the output registers' select   484, -21.0 ps      138, -4.9 ps
   ``drn_ready`` into the ring state and tags        about 15, -16.6    4, -27.5 ps
   Link data into the partitions                     146, -8.4 ps       9, -5.0 ps
   Partitions' ``drn_data`` into the FIFO macros     2, -1.8 ps         16, -7.1 ps
   ================================================  =================  =================

The worst ``drn_ready`` path at A runs 300 um east from the pin through six
repair buffers (about 140 ps) after a shared hold buffer, the input buffer
and the select's gate (about 68 ps). The layout tool's extraction read it
7.9 ps better than sign-off's, which is why the trim stage reads the open
extractor's parasitics. The trim's repairs on them resized 14 cells at A
and did not move its worst end, and at B they were taken back, since the
layout tool's extraction read them worse (-17.4 to -23.3 ps) while the open
extractor's read them better (-28.1 to -25.4 ps). That guard judges on the
layout tool's extraction, which this record shows to read these paths
optimistically; it was not changed.

The whole sign-off runs on the last layouts read the same slack as their
checks: S65 on T26a ends SIGNOFF OPEN with 26 checks passing (setup
-21.0 ps over 659 ends, hold -6.6 ps at FF in the shift mode over 11 ends),
and S66 on T26b likewise (setup -27.5 ps over 173 ends, hold -0.06 ps on
one end in the shift mode). Both also fail the partition's level and their
die area goals. Static IR fell to 0.64% (A) and 0.65% (B), since no delay
chain stands beside the ``clk`` port any more. Flat timing (F08), idle
power (I07) and the hand-off (H07) ran on their outputs. The clean-checkout
CI run K03 rebuilt the same final DEF files.

Not run on the intermediate builds: flat timing, idle power and the
hand-off.
