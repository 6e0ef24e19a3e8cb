.. ===========================================================================
.. cla_top_a-place-1.rst  First placement of the top, revisions A and B
.. ===========================================================================

==================
cla_top_a-place-1
==================

1 Run
=====

The top was synthesized from the working tree's RTL on 2026-12-25, with the
partitions as black boxes, and floorplanned and placed at revision A, and
again at revision B. The partition's abstract did not exist yet. Its place
was taken by stand-in views made in the build folder from the partition
flow's placed database of its first arrangement (158.976 x 246.78 um): an
abstract LEF and timing models at the slow, typical and fast corners, with
ideal clocks inside the partition. These views are not committed and are no
result of the partition. Every figure below that involves a partition path
must be taken again on the partition's own abstract.

Synthesis gave 10,859 cells, 2,856 of them registers. Placement added a
buffer at each switching port and repair buffers, for 19,007 logic cells in
all, 4.9% of them SLVT.

2 Results
=========

The figures are those of the placement report (slow corner, estimated
parasitics, ideal clocks).

.. table:: Placed figures

   ==========================  ===================  ===================
   Figure                      Revision A           Revision B
   ==========================  ===================  ===================
   Die (um)                    687.744 x 308.610    687.744 x 303.480
   Aspect ratio                2.23                 2.27
   clk setup WNS / TNS (ps)    +17.9 / 0.0          +22.5 / 0.0
   clk hold WNS (ps)           +6.9                 +7.1
   aclk setup WNS (ps)         +241.8               +269.2
   Logic cells                 19,007               19,061
   Cell area (um\ :sup:`2`)    2,219.2              2,229.2
   Band utilization            7.4%                 8.7% of B's band
   Channels (um)               10.368 (three)       10.368 (three)
   Corridor (um)               5.40                 5.40
   Strip (um)                  5.13                 given up
   ==========================  ===================  ===================

Some lines of the revision A report::

   figure: band_free_area_um2       23390.7
   figure: band_utilization_pct     7.4
   figure: west_floor_um            65.826
   figure: link_pins_off_axis       0
   figure: west_pins_below_floor    0

The worst clk path runs from a drain output of ``u_part2`` through the
bypass multiplexer into ``wd_in`` of ``u_fifo_part2_halfb``. The stand-in
view drives that output weakly (a 658 ps slew into 51 fF), which the
partition's port buffers will change. Every north and west pin has the same
place in both revisions, and the south pins keep their x positions and
order. The picture is ``cla_top_a-place-1.png``.

3 Changes during the run
========================

Three faults of the first placements were found and mended.

The floorplan step resizes cells after its hooks without the flow's list of
cells to avoid, and the repair hook after detailed placement ran without it
too.
1,429 weak cells came in at the floorplan and 171 stayed after placement.
Both hooks now set the list.

The beat copies of ``lnk_beat`` were placed near their common driver in the
middle of the corridor, up to 170 um from their partitions. Regions now hold
each copy, with its buffer, beside the partition's ``lnk_beat`` pin, and the
reset copies beside the ``rst_n`` pins. The rest of the link control is held
in the corridor over the central channel, where it had drifted 50 um down
the channel.

The drain pins of a partition were first packed into 37 um under its
middle. They now spread over the logic column between its FIFO macros.

.. table:: Before and after, revision A

   =====================================  =================  =================
   Change                                 Before             After
   =====================================  =================  =================
   Setup repair after placement           -98.9 ps (early    +33.7 ps (early
                                          stand-in view)     stand-in view)
   Avoid list at floorplan and repair     171 weak cells,    no weak cells,
                                          +20.6 ps           +15.2 ps
   Drain pins over the logic column       +15.2 ps           +17.9 ps
   Beat copies, x of u_part0 and          245.6, 438.6 um    94.0, 592.5 um
   u_part3 copies (pins at 89.9, 597.9)
   =====================================  =================  =================

4 Checks
========

The early sign-off run on the placed DEF of revision A, in both modes and
with the stand-in views, passed lock, placement (taps), sdc, constrained and
exceptions. It judged no slack, clocks, electrical rules or routing.

Not run or not checked: the synthesis through the project's own synthesis
script, which cannot yet read the partition's views, so the netlist came
from a direct call with the same libraries and constraints; scan insertion
and stitching at the top; clock tree, routing, IR drop and every check
after placement; revision B in sign-off, which has no limits file yet.
