.. ===========================================================================
.. T01.rst  Top floorplan and placement on the partition's views
.. ===========================================================================

===
T01
===

Run
===

The top was synthesized from the working tree's RTL on 2026-12-25 with the
partitions as black boxes, then floorplanned and placed at revisions A
(T01a) and B (T01b). The partition came from its own views in
``build/cla_part/views``: arrangement 1 (173.664 x 227.88 um), placed, with
ideal clocks inside the partition.

Synthesis ran the project's synthesis script with two added lines that read
the partition's Liberty and LEF views, in a scratch copy. It gave 10,790
cells, 2,852 of them registers. Placement added a buffer at each switching
port (of 5,863 ports) and repair buffers.

Result
======

The figures come from the placement report, at the slow corner with
estimated parasitics and ideal clocks.

.. table:: Placed figures

   ==========================  =================  =================
   Figure                      T01a, revision A   T01b, revision B
   ==========================  =================  =================
   Die (um)                    749.952 x 289.98   749.952 x 284.58
   Aspect ratio                2.59               2.64
   clk setup WNS / TNS (ps)    +8.8 / 0.0         +2.7 / 0.0
   clk hold WNS (ps)           +7.1               +7.2
   aclk setup WNS (ps)         +268.9             +297.8
   Logic cells                 18,887             18,758
   Cell area (um\ :sup:`2`)    2,211.1            2,198.8
   SLVT cells                  6.5%               5.1%
   Band utilization            6.3%               7.3% of B's band
   Channels (um)               11.232             11.232
   Corridor (um)               5.40               5.40
   Strip (um)                  5.40               given up
   ==========================  =================  =================

Some lines of the T01a report:

.. code-block:: text

   figure: band_free_area_um2       27103.6
   figure: band_utilization_pct     6.3
   figure: west_floor_um            62.316
   figure: link_pins_off_axis       0
   figure: west_pins_below_floor    0

In T01a the worst clk path runs from a drain output of ``u_part3`` through
the bypass multiplexer into ``wd_in`` of ``u_fifo_part3_halfa``. In T01b it
runs from ``drn_ready`` to the enables of ``u_fifo_part0_halfa``, the macro
farthest from the drain pins. Every north and west pin has the same place in
both revisions, and the south pins keep their x positions and order. The
picture ``T01.png`` shows T01a.

The partition's drain and scan outputs break the slew limit at the top: 964
pins on their nets exceed 320 ps, up to 731 ps. The partition's view gives
each ``drn_data`` pin 38.4 fF of its own load and at least 374 ps of
transition at the slow corner, so no buffer at the top can mend it. The
partition needs a strong driver next to each of these pins.

Fixes on the way
================

These faults were found on development runs with throw-away partition views
made from the partition's placed databases, before its own views existed.

The floorplan step resizes cells after its hooks without the flow's list of
cells to avoid, and the repair hook after detailed placement ran without it
too. 1,429 weak cells came in at the floorplan and 171 stayed after
placement. Both hooks now set the list.

The beat copies of ``lnk_beat`` were placed near their common driver in the
middle of the corridor, up to 170 um from their partitions. Regions now hold
each copy, with its buffer, beside the partition's ``lnk_beat`` pin, and the
reset copies beside the ``rst_n`` pins. The rest of the link control had
drifted 50 um down the central channel and is now held in the corridor.

The drain pins of a partition were first packed into 37 um under its middle.
They now spread over the logic column between its FIFO macros.

.. table:: Before and after, development runs with arrangement 2

   =====================================  =================  =================
   Change                                 Before             After
   =====================================  =================  =================
   Setup repair after placement           -98.9 ps           +33.7 ps
   Avoid list at floorplan and repair     171 weak cells,    no weak cells,
                                          +20.6 ps           +15.2 ps
   Drain pins over the logic column       +15.2 ps           +17.9 ps
   Beat copies of u_part0 and u_part3,    245.6, 438.6 um    94.0, 592.5 um
   x (pins at 89.9 and 597.9 um)
   =====================================  =================  =================

Checks and gaps
===============

The early sign-off run on the placed DEF of T01a, in both modes and with the
partition's views, passed lock, placement (taps), sdc, constrained and
exceptions. It judged no slack, clocks, electrical rules or routing.

The project's floorplan check fails T01a on its aspect ratio alone (2.59,
against 1.8 to 2.4). Arrangement 1 makes the row of partitions 750 um wide
and 228 um tall, and the band and the corridor have no rows to spare, so the
top cannot meet that window with it. The same check passed a development run
with arrangement 2 (2.23). It judges every DEF as revision A, so it fails
T01b for having no strip. It counts the tap cells in the band too, which
gives 6.8% where the placement report gives 6.3%.

Not run: the project's synthesis script unchanged, which cannot yet read the
partition's views; scan insertion and stitching at the top; the clock tree,
routing, IR drop and every check after placement; sign-off of revision B,
which has no limits file yet.
