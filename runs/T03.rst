.. ===========================================================================
.. T03.rst  Top scan, clock trees, routing and the clock balance
.. ===========================================================================

===
T03
===

Cause
=====

The top was placed only (run T02a). It now gets scan chains of its own,
clock trees, global and detailed routing, fill, GDS and an ECO round, for
both revisions. On the views of the routed partition (run C06) the first
routed top missed setup by 390 ps at SS in sign-off (run S03). Its stage
report had read no wires at all, as the layout tool's own messages said
(kept with the tools' log excerpts): timing saw no parasitics until a SPEF
was written and read back.

Timed on extracted wires, the tree builder had lined the partition pins up
with the latest registers rather than with the mean, on placement
estimates that were too slow for the register tree, so the pins led the
top's registers by 340 to 371 ps against the 408 ps that the views give.
The global route estimates put clk about 100 ps later against aclk than
extraction did, and hold repair padded the crossing paths.

Fixes
=====

The partition clock pins come off the tree and get a branch of their own
from the port, with equal paths to all four; delay cells at the register
tree's root set the register mean 408 ps after the pins; the FIFO SRAM
clocks and the aclk root are balanced on the registers that cross; the
estimates use the extraction rules. After detailed routing both roots are
trimmed on extracted wires to within 10 ps, and the trim now takes delay
cells out as well as in (revision B needed one out, 420.8 to 404.0 ps).
The reset pins' input delay counted from the mean arrival against a bound
that ignores clock latency, so rst_n started 797 ps after the edge against
673.4 ps; it now counts from the clock's edge.

Result
======

The table gives revision A on extracted wires at SS, before the balance
(the layout of run S03 timed anew) and after it, with the reset fix and the
ECO round.

.. table:: Revision A, SS unless stated

   ===================================  ===============  ===============  ===============
   Figure                               Before           After the flow   After the ECO
   ===================================  ===============  ===============  ===============
   Setup WNS (ps)                       -403.4           -213.5           -213.5
   Hold WNS, FF (ps)                    -10.4            -0.8             +3.1
   Partition pin lead (ps, views 408)   340 to 371       401 to 420       -
   Crossing gap clk to aclk (ps)        -55.4            +8.8             -
   FIFO SRAM clock lag (ps)             -103 to -64      -6.5 to +16.8    -
   Router violations                    0                0                0
   Cells                                24,633           27,842           29,760
   ===================================  ===============  ===============  ===============

The ECO round added 1,918 cells, resized 1,028 and rerouted 4,905 nets
with 0 router violations, and closed hold at FF (one end, -0.8 to +3.1 ps).
It closes no setup.

Open
====

Setup is now bound by the inputs into the partitions: ``lnk_data`` (about
-100 ps at 4,608 ends), ``lnk_beat`` (to -202 ps) and ``drn_rd_*`` and
``seq_plan`` (to -174 ps). These get worse as the lead grows, and the
partition outputs into the FIFO get better, so the views' insertion delay
is not where the partition's input registers sit: its input registers are
clocked earlier than its mean. At FF the aclk root lands 43 ps off, since
its delay chain scales differently from the clk tree. The partition's
minimum period in its view is 846 ps against 673.4 ps.

Unchecked
=========

Sign-off of revision B has no configuration of its own and was not run.
The trim's removal path has been seen once, on revision B; its fault
target plants only a late view.
