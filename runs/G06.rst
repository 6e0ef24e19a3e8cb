.. ===========================================================================
.. G06.rst  Trial of the two arrangements, arrangement 1 kept
.. ===========================================================================

===
G06
===

Cause
=====

Design review finding R9 asks for both arrangements of the partition to be
placed and globally routed. Both ran from the same netlist with the same
settings: selects copied once a lane, setup repair after placement, ingress
registers fixed under their pins, straps at 10.8 um and chains ordered by
clock gate.

Every adder reads all four buffers and writes back to all four, the link
enters at the north edge and the drain leaves at the south edge. Each row of
macros therefore has 2,400 to 4,000 nets crossing it, and only the vertical
layers M3 (between macros) and M5 can carry them. Arrangement 2 is 15 um
narrower, so it has fewer vertical tracks, and the datapath rows between
buffers 1 and 2 draw the traffic of the upper rows through two narrow
channels.

In arrangement 2 the router counted 3,885 nets across a line through the
middle of the die against 2,895 tracks, and global routing finished with
congestion. In arrangement 1 every gcell edge over
the adjusted capacity still had free tracks. The router's messages are kept
with the tools.

Result
======

The table compares the two arrangements. The top's size follows the rules of
the top's floorplan for each outline.

.. table:: Trial of the arrangements

   ==================================  ==================  ==================
   Figure                              Arrangement 1       Arrangement 2
   ==================================  ==================  ==================
   Partition (um)                      173.66 x 227.88     158.98 x 246.78
   Partition height over width         1.31                1.55
   Top die (um), aspect                749.95 x 289.44,    687.74 x 308.34,
                                       2.59                2.23
   Placed WNS, slow corner (ps)        -34.5               -54.8
   Placed TNS (ps)                     -836                -2,813
   Utilization placed, all regions     53.2%               55.1%
   Global route                        routed              failed, congested 
   Overflow (adjusted capacity)        32,789              88,862
   Gcell edges short of tracks         0                   2,688
   ==================================  ==================  ==================

Arrangement 1 is kept. It is the only one that routes, at the cost of an
aspect of about 2.6 for the top instead of 2.2.

Open
====

The regions of arrangement 1 are not at 62%. After the tree and hold repair
the north band stood at 95% and the south band at 88%, with the channels at
40 to 55%, because the placer kept part of the datapath next to the link and
drain pins. G07 caps both bands. The overflow against the adjusted capacity
lies along the macro pin edges and in the channel of lane half A.

Unchecked
=========

No detailed route was run, so the overflow left against the adjusted
capacity is not shown to clear. Arrangement 2 was not tried with a wider die.
