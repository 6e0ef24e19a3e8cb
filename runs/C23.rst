.. ===========================================================================
.. C23.rst  Outline attempts on the partition's die area goal (C23 to C26)
.. ===========================================================================

===========
C23 to C26
===========

Cause
=====

The specification's limits give the partition a die area goal of
38,300 um\ :sup:`2`, derived from 62% utilization at RTL freeze. The final
partition of run C20 is 181.872 x 226.80 um, 41,249 um\ :sup:`2` or 7.7%
over. Of that area the 16 macros take 24,898 um\ :sup:`2`, the regions
sized for cells 13,177 um\ :sup:`2` (56.4% used after global route), and
halos, pin strips and edge rows the rest. The die is set by three sizes
(``flow/cla_part/geometry.tcl``):

- the two channels, sized by their vertical wires at 50%
  (``PART_CHANNEL_UTILIZATION``), 24.192 um each;
- the north and south bands, sized at 62% (``PART_UTILIZATION``), which also
  caps their density in placement;
- the gaps between the four macro rows, both halos or 2.88 um on the 2.16 um
  grid of the macro origins.

Each attempt below takes the 2,949 um\ :sup:`2` out of a different one of
these, or a different mix, and keeps everything else of C20: RTL, netlist,
constraints, clock leads, pin strips, gate copies and flow settings. All
ran at 4 threads on the netlist of commit 6848c24 and were judged at global
route; the one that came closest went on to detailed route.

Attempts
========

.. table:: Outline attempts and their changes against C20

   ======  ================================================================
   Run     Change
   ======  ================================================================
   C23     the channels alone, sized at 75%, so that the width alone meets
           the goal
   C24     the rows of macros abutted (0.72 um apart, the least on the
           2.16 um grid, where the halos overlap) and the channels at 64%
   C25     the rows abutted, the bands at 78% and the channels at 55%
   C26     the rows abutted alone, as a measure of what the gaps carry;
           this outline is not meant to meet the goal
   ======  ================================================================

The abutted rows came from a setting ``PART_ROW_GAP`` (0 here) that sets
the gap between the macro rows in place of both halos. It was a five-line
change to the array layout in ``flow/cla_part/geometry.tcl`` in the runs'
own copies of the project, and it is not committed, since none of the
attempts is kept and a change to that script reruns the partition from its
floorplan. The region report now skips regions without area, as the gaps
of abutted rows are.

Result
======

Congestion is the total of the final congestion report of global route,
against the adjusted capacity, as in runs C06 to C22. Timing is at the end
of global route on its estimates, at SS for setup and FF for hold.

.. table:: Global route of the outline attempts

   ======  ==================  ==========  ===========  ==========  ==========  ==========
   Run     Die (um)            um2         Congestion   WNS (ps)    TNS (ns)    Hold (ps)
   ======  ==================  ==========  ===========  ==========  ==========  ==========
   C20     181.872 x 226.80    41,249      4,442        -146.4      -48.6       4.3
   C23     168.048 x 228.42    38,386      37,193       -264.0      -168.1      -119.4
   C24     173.232 x 221.40    38,354      32,976       -139.1      -62.7       -70.5
   C25     178.416 x 214.38    38,249      19,154       -153.3      -27.1       -2.8
   C26     181.872 x 220.32    40,070      23,919       -160.6      -83.5       -9.2
   ======  ==================  ==========  ===========  ==========  ==========  ==========

C23 and C24 miss the goal by 0.2% and 0.1%, since the channels and the
bands snap to the grids of their edges; both failed by so much at global
route that the last step was not worth a run. Narrowing the channels is
what the route cannot take: at 75% (C23) the congestion rose ninefold, most
of it on M6 over the macros (19,580) and on M3 in the channels (6,815), and
hold at FF fell to -119 ps as the repair ran short of room. C25 meets the
goal with the least change to the channels, and its hold buffers fell from
8,698 to 6,522. Its congestion is 4.3 times C20's, nearly all of it on M3
(8,837 against 624) and M6 (6,951 against 3,317).

C26 shows that the gaps between the rows are not free: abutting the rows
alone, with the channels and bands of C20, gave 23,919, most of it on M3
(11,562). The gaps carry the horizontal escapes between each channel and
the macro rows beside it, so that without them more wires run vertically
in the channels. Run C07 had found the opposite trend for taller gaps; the
global router's result moves between runs whose placements differ little
(runs C02a and C02c), so the two do not contradict each other.

C25 went on to detailed route. The router stopped after 8 rounds with
1,049 violations (370 end-of-line keep-out, 354 shorts), 556 of them at the
pin edge of the middle column of half B (x 120 to 140 um) and 300 at that of
half A's east column (x 40 to 60 um), against 103 for C20 after 14 rounds.
Its setup on global route estimates after the route was -139.5 ps (C20:
-123.3 ps). C25 is rejected.

Conclusion
==========

Three different attempts at the goal (C23, C24, C25), by the width, by the
row gaps with the width, and by the bands with the row gaps, failed the
route, and the one that met the goal left ten times C20's violations. The
goal stays open in ``signoff/pending`` with C20's 41,249 um\ :sup:`2`. What
limits it is the vertical wiring of the channels: every adder reads all
four macro rows and writes back to all four, so the channels carry the
same wires however narrow they are, and M3 and M6 run out first.

The tops' die area goals follow from the partition's outline. Computed from
the top's geometry with its present margins, not run, C25's partition would
have given revision A 770.688 x 276.75 um (213,288 um\ :sup:`2` against
213,000). No top outline was attempted on its own, since the partition's
outline sets 93% of the top's width.
