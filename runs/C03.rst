.. ===========================================================================
.. C03.rst  Channel width, delay cells and the first detailed routes
.. ===========================================================================

===
C03
===

Cause
=====

Run C02a reached global route with 4 gcell edges short of tracks and a
setup WNS of -220.5 ps. Its detailed route (C02d, the same database at 8
threads) stopped with 802 violations and open nets, because the count fell
too slowly. After nine rounds 802 violations were left, the most of them
168 shorts on M6 and 146 end-of-line keep-outs on M4 and M3, with 20 in one
place (134.12 to 134.66 um in x, 136.94 to 138.10 um in y) where there were
more nets than tracks. The router's summary is kept with the tools' log
excerpts.

The violations lay in both channels at mid height, where each slot's
adders read all four macro rows and write back to all four. The congestion
map of C03 showed the same cause more plainly: horizontal overflow on M6
over the macros beside both channels in rows 1 and 2, where the vertical
wires that the channel cannot hold leave it over the macros. Two of the
repair cells on C02a's worst path were delay cells (HB1xp67, 130 ps),
which the flow had freed for hold repair but setup and slew repair took as
buffers.

Fixes
=====

.. table:: Runs and their changes

   =====  ====================================================================
   Run    Change against the run before
   =====  ====================================================================
   C03    root gate enable registered in the partition (RTL); delay cells
          barred from setup and slew repair
   C04    channels sized at 50% utilization rather than 62%; setup and hold
          repaired apart at global route
   C05    setup and hold repaired together at global route again
   C06    SLVT delay cells barred from hold repair
   C07    rows of macros 4.32 um apart rather than 2.16 um
   =====  ====================================================================

In C04 the repair of setup alone at global route was taken back whole for
the hold slack that it cost (WNS -123 ps before it was undone),
so C05 returned to one repair of both. In C05 the SLVT share of the
partition was 27.5%, of which 2,886 cells were SLVT delay cells, which give
the least delay for the most leakage.

Result
======

The table gives the figures at global route and after detailed route, at
4 threads. Timing after detailed route is on global route estimates,
because extraction refuses a route with shorts.

.. table:: Partition runs C02a to C07

   ================================  ========  ========  ========  ========  ========  ========
   Figure                            C02a      C03       C04       C05       C06       C07
   ================================  ========  ========  ========  ========  ========  ========
   Die (um)                          173.66 x  173.66 x  181.44 x  181.44 x  181.44 x  181.44 x
                                     227.88    227.88    226.80    226.80    226.80    234.36
   Setup WNS, global route (ps)      -220.5    -158.1    -303.0    -204.3    -181.4    -192.4
   Setup TNS, global route (ps)      -64,706   -128,844  -215,027  -64,019   -59,300   -35,798
   Hold WNS, global route (ps)       -4.3      -4.9      1.4       -3.0      -5.3      0.5
   Edges short at the end            4         5,248     0         7         4         20
   Router violations left            802       -         -         699       1,149     5,769
   ================================  ========  ========  ========  ========  ========  ========

C06 is the flow's configuration: its route is kept with its 1,149
violations, and its fill cells, final report and GDS were written. After
detailed route its setup WNS is -172.9 ps (TNS -49,471 ps) and its hold WNS
+3.2 ps, on estimates. C07's taller gaps gave five times the violations,
at the channel ends of the gaps, and were rejected.

Open
====

The route does not close. The global route ends with a few edges short,
and the router stops with 700 to 1,150 violations, nearly all at the
channel ends of the gaps between macro rows and at mid height in the
channels. The results move much between runs that differ little, so the
figures of one run are not a margin. The worst setup ends are the write
data into the macros of row 0, the sum registers and the drain word
registers, each fed across two to four macro rows, and the clock of the
SRAMs arrives up to 100 ps before that of the registers that feed them.

Unchecked
=========

The routed timing of C05 to C07 is on estimates, not extracted wires. The
shift mode was not timed in these runs.
