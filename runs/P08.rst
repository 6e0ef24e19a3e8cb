.. ===========================================================================
.. P08.rst  Clock skew stage on the final partition
.. ===========================================================================

===
P08
===

This record covers the clock skew stage that follows the partition's
length repair (record M01), its sign-off slack check P08 and the whole
sign-off run S64 on its layout.

Cause
=====

After the length repair the partition missed setup by 12.2 ps at SS over
15 ends (S36, 69.4 ps in all). The ends were alignment registers and read
words into the sum registers of ``g_slot[0]`` and ``g_slot[1]``, a drain
half register into a ``drn_data`` register, and ``lnk_beat`` into the
enable of ``g_slot[1].u_slot.u_align1_gate.u_icg``. The SLVT share stood at
24.0% against 25%, so the data paths had little Vt left to take, and a
further reroute risked the route that the mend had closed.

That clock gate's clock arrives about 180 ps ahead of the mean register
arrival, and its driver ``clkbuf_leaf_0__13020_`` also feeds 1,715
registers. Slowing the driver left setup at -14.5 ps, speeding its other
children at -7.3 ps, and moving the root or a shared level moved the port
budgets' reference register with it. The gate's own SLVT twin has an
enable setup about 11 ps shorter and closed that end alone.

Fix
===

The stage (``flow/eco/clock_skew.tcl``, ``flow/eco/skew.mk``) swaps the
clock buffers and gate copies that drive the capture or launch registers
of failing ends to a Vt twin, with the same footprint and pins, so no cell
moves and no wire changes. A swap is kept where setup at SS gains and hold
at SS and FF keeps its margin (5 ps, or no worse than at the input), every
port register stays within 30 ps of the mean register arrival at SS and
FF, the SLVT share stays at or below 25%, and no register or gate clock pin
rises above the stage's slew bound at SS or gets worse where it already
stood above it. Sign-off bounds clock pin slew at TT at 60 ps; the gate
above read 61.1 ps at SS before any swap and 61.4 ps after its own swap,
so the stage's bound at SS is 62 ps. With a bound of 60 ps the stage kept
19 buffer swaps and no gate swap, and one end stayed at -8.8 ps. The port
delays count from the register nearest the mean, so the constraints are
read again whenever a swap moves the mean enough to change that register.

Result
======

The stage tried 80 swaps and kept 21: 13 clock buffers from LVT to RVT,
which clock their registers later, and 8 cells from LVT to SLVT, among them
the align gate above and ``clkbuf_leaf_1_clk``. The figures below are the
stage's own, on the open extractor's parasitics of its input.

.. table:: Partition before and after the clock skew stage

   =========================================  ==============  ==============
   Figure                                     Before          After
   =========================================  ==============  ==============
   Setup at SS, worst and total (ps)          -12.25, -86.89  +0.46, 0
   Ends failing setup at SS                   22              0
   Hold at SS and FF (ps)                     19.36, 2.89     19.36, 2.89
   SLVT share                                 23.98%          24.00%
   Worst port register from the mean, SS      -24.47 ps       -27.52 ps
   Worst port register from the mean, FF      +18.38 ps       +18.32 ps
   =========================================  ==============  ==============

The stage's session counts 22 failing ends where sign-off counts 15,
since it loads both corners together. Sign-off's slack, electrical and
clocks check on the stage's layout (P08) passed every one of its 36 timing
items; its only failure was the open list's row for the partition's slack,
which no longer had a miss under it and was then removed. The views taken
from the new layout put the mean register arrival at 390.2 ps at SS and
248.8 ps at FF (390.1 and 248.7 ps before).

Not checked by the stage: TT hold, the clock skew and minimum period
reports, and shift mode hold at FF in the layout tool (it was read at FF
in a one-corner session on the output, 1.84 ps before and after).
