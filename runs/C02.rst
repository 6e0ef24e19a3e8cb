.. ===========================================================================
.. C02.rst  Routed timing of the shorter tree, and gate copies
.. ===========================================================================

===
C02
===

Cause
=====

The trials of run C01 stopped in global routing with a few gcell edges
short of tracks, so their routed timing could not be read. The root gate
had been placed by the placer at the south pins, next to ``seq_clk_en``,
and the tree builder set it back in the west channel at mid height.

Fixes
=====

C02a keeps the settings of C01c and adds two more. Global routing accepts
a route with overflow, which it then reports, and the root gate is set in
the gap between macro rows 1 and 2 and legalized before the tree. C02a is
the configuration of the flow, and a run from a clean build folder at four
threads gave the same figures.

C02b added copies of the clock gates: the tree was allowed to copy gates
where their sinks lie, with every gate cell free during the tree step.
C02c is C02a without the root gate's move.

Result
======

The tree of C02a is the tree of C01c, since the tree builder places the
root gate itself: 18 levels, paths 11 to 18 buffers deep, a latency of
368.9 to 397.0 ps and 28.2 ps of skew.

The figures of the table below are read at global route, the timing with
the constraints read anew. The port edge is the slowest edge at a
``drn_data`` or ``scan_out`` pin with 38.4 fF on every one of these pins,
at the slow corner.

.. table:: Global route, G07 against C02

   ==================================  ==========  ==========  ==========  ==========
   Figure                              G07         C02a        C02b        C02c
   ==================================  ==========  ==========  ==========  ==========
   Tree latency at the tree (ps)       465 - 488   369 - 397   302 - 341   369 - 397
   Tree levels, deepest path           12          18          14          18
   Mean arrival, routed (ps)           612         466         374         545
   Setup WNS, slow corner (ps)         -232.7      -220.5      -258.7      -187.5
   Setup TNS (ps)                      -99,716     -64,706     -62,976     -146,351
   Hold WNS, fast corner (ps)          -18.6       -4.3        -12.8       -46.2
   Root gate enable (ps)               -232.7      -98.3       +9.9        -187.5
   Alignment gate enables (ps)         -133.9      -74.0       -96.2       -180.1
   Macro control registers (ps)        -171.3      -76.8       -139.3      -163.3
   ``drn_data`` outputs (ps)           -35.4       -94.2       -258.7      -75.6
   Port edge at 38.4 fF (ps)           1,402       101         82          98
   Hold buffers added                  15,180      10,190      10,835      12,220
   Overflow, first route               40,334      18,429      20,026      22,951
   Edges short of tracks, at the end   3,180       4           2           4,606
   Cells                               54,283      51,857      53,566      50,323
   Cell area (um\ :sup:`2`)            7,701.6     7,423.1     7,569.5     7,358.9
   ==================================  ==========  ==========  ==========  ==========

The first-route overflow of G07 is counted with a reserve of 25% on every
layer, and that of the C02 runs with 15% on M5 and M6.

In C02a the root gate's enable arrives from ``seq_clk_en`` at the mean plus
190 ps, while the gate is clocked 364 ps before the mean:

.. code-block:: text

    190.0  655.8 v input external delay
     37.2  797.0 v u_root_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
      7.0  775.4 ^ u_root_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
    -56.8  698.6   library setup time
                   -98.3   slack (VIOLATED)

The macro control registers are clocked 66 ps before the mean, and the
path from ``drn_rd_buf`` through the decode to the registers of row 3 has
about 450 ps of logic and wire. The worst ends are now the sum registers,
fed from the read words and ``align3`` across the macro rows as in G07,
which no clock setting moves.

C02b copied the 22 gates into 44, and the tree lost 60 ps and four levels.
The root gate met its enable. The gates were however sized up to
``ICGx8DC_ASAP7_75t_SL`` and ``ICGx6p67DC_ASAP7_75t_SL``, and at global
route the branch of a copy of the drain gate came out 200 ps late, so the
drain word missed its output budget by 259 ps. A trial with only
``ICGx1_ASAP7_75t_L`` free for the copies built a tree of 377 to 410 ps
and 18 levels and was stopped after the tree step. Gate copies are not
used.

C02c differs from C02a only by the root gate's move, which changed the
legalized places of a few cells before the tree. Its routed timing and
congestion are far worse, with 4,606 edges short of tracks at the end, and
its routed mean arrival is 79 ps later from the same tree.

Open
====

The global route is marginal. Small changes of placement move the result
from 4 to 4,606 edges short of tracks at the end, so the 4 of C02a are not
a margin. The overflow left is vertical, on M3 in the channels of macro
rows 1 and 2, lane half B the most, from nets between the rows and the
repair buffers on them.

Three ends cannot close through the tree while the port budgets count from
the mean arrival:

* ``seq_clk_en`` to ``u_root_gate.u_icg/ENA``. The gate is above every
  register, so its clock leads the mean by the whole tree below it. A
  register on ``seq_clk_en`` in the partition, clocked ahead of the gate
  like ``rst_q``, would give the enable a full cycle from a register beside
  the gate, at one cycle more of wake-up latency in the sequencer.
* ``lnk_beat`` to the alignment gates of each slot (``align_load``). A copy
  of ``lnk_beat`` registered in the partition, with the alignment stage
  delayed to match, would remove the port from the gate enables.
* ``drn_rd_*`` to ``macro_address`` and ``macro_enable`` in all four macro
  rows. A register stage at the south edge for the drain request would
  split the 450 ps path, at one cycle more of drain read latency.

The drain word now leaves through a strong buffer at each pin, and the
wire from the drain register to it is inside the output path, which
misses by 94 ps. Registers fixed under the pins failed in C01a.

Routed hold repair still adds about 5,600 buffers, because the clock
latencies after routing differ from those estimated at the tree step by
up to 200 ps on some branches.

Unchecked
=========

No detailed route was run. The equivalence checker was not run on any of
these netlists, and C02b's gate copies in particular are unproven. Shift
mode timing and the top with the new views were not run.
