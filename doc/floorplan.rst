.. ===========================================================================
.. floorplan.rst  Floorplans of the top and the partition
.. ===========================================================================

===============
CLA Floorplans
===============

1 Top
=====

1.1 Arrangement
---------------

The top ``cla_top`` is a rectangle more than twice as wide as it is tall. Its
four partitions stand in one row, ``u_part0`` in the west to ``u_part3`` in
the east, with plain channels between them. A corridor along the north edge
holds the link control, the ``lnk_beat`` copies and the port buffers of the
link. Below the partitions, the south band holds the top's own logic and the
eight macros of the drain FIFO, and at its foot a strip that revision B gives
up. Signals are routed up to M7, and the power grid uses M7 to M9 above the
rails and straps of the standard cells.

The regions are listed below from north to south.

.. table:: Regions of the top, revision A

   ==============  ======================  =========================================
   Region          Height                  Contents
   ==============  ======================  =========================================
   Corridor        about 5.4 um            Link control, ``lnk_beat`` copies, link
                                           port buffers; link wires to the
                                           partitions' north pins
   Partition row   partition height        ``u_part0`` to ``u_part3``, channels,
                                           west and east margins
   FIFO row        51.30 um                Eight ``fakeram7_64x256`` with halos,
                                           band logic between them
   Strip           s, section 1.4          No rows; wires to the south pins only
   ==============  ======================  =========================================

The floorplan scripts read the outline and the pins of ``cla_part`` and the
size of ``fakeram7_64x256`` from their LEF views. Every size below is
derived from them, and section 1.6 gives the results for the partition's
outlines.

1.2 Grid
--------

Partitions are placed on an x grid of 1.728 um, the least common multiple of
the site width (0.054 um) and the pitches of M3 (0.036 um), M5 (0.048 um) and
M7 (0.064 um). A partition pin on a track of its own block therefore lies on
a track of the top. Heights are whole rows of 0.27 um.

1.3 Width
---------

The partition row sets the width. With a partition width w, a margin of at
least 10 um at the west and east edges and channels of at least 10 um, all
rounded up to the grid:

* x(0) = ceil(10 / 1.728) x 1.728 = 10.368 um,
* x(p+1) = ceil((x(p) + w + 10) / 1.728) x 1.728,
* W = ceil((x(3) + w + 10) / 1.728) x 1.728.

A channel must not exceed 12 um, and the floorplan script stops if the
rounding would give more.

1.4 South band
--------------

The band's height is fixed by the FIFO macros. The FIFO row holds a macro
(46.8 um) with a halo of 2.16 um above and below it, in whole rows:

  h(row) = ceil((46.8 + 2 x 2.16) / 0.27) x 0.27 = 51.30 um.

Each macro's origin is raised from the row grid to the next multiple of
the M4 pitch (7.56 um becomes 7.584 um in revision A), because its M4 pins
lie on the kit's tracks only from such an origin. Placed on the row grid,
every FIFO pin missed its track by half a pitch and had no access point.

The eight macros and their halos (2.16 um on each side) keep out

  A(keep) = 8 x (33.25 + 2 x 2.16) x 51.30 = 15,418.7 um\ :sup:`2`.

The free area of the band is the band's area less A(keep). The strip is 15%
of revision A's free area, which the strip itself belongs to:

  s = 0.15 x (W x (h(row) + s) - A(keep)) / W,

  s = (0.15 / 0.85) x (h(row) - A(keep) / W),

rounded to the nearest row. The band is s + h(row) high and has no spare
rows: it is the FIFO row and the strip.

The band's utilization target of 55% cannot be met, because the macros fix
its height and the partition row fixes its width. The utilization reached is
reported as a figure of each placed run (``band_utilization_pct``), against
the free area above.

1.5 Height
----------

The corridor is about 5.4 um (20 rows) above the partitions, and the die top
is rounded up to a row:

  H = ceil((s + h(row) + h + 5.4) / 0.27) x 0.27,

where h is the partition height. The core ends 0.54 um below the north edge,
so that the M5 straps of the corridor stop short of the link pins.

West pins must lie above the southern fifth of revision B's west edge.
Revision B's west edge runs from the strip's top, s above revision A's south
edge, to the die top, so the floor is

  y(floor) = s + 0.2 x (H - s)

above revision A's south edge.

1.6 Main sizes
--------------

The table below gives the sizes that these rules derive for the two
arrangements of the partition's floorplan. Arrangement 2 comes closest to an
aspect ratio of two.

.. table:: Main sizes of the top by partition arrangement

   ===============================  ===================  ===================
   Size                             Arrangement 1        Arrangement 2
   ===============================  ===================  ===================
   Partition outline (um)           173.664 x 227.88     158.976 x 246.78
   Partition x (um)                 10.368, 195.264,     10.368, 179.712,
                                    380.16, 565.056      349.056, 518.4
   Channel (um)                     11.232               10.368
   Die width W (um)                 749.952              687.744
   A(keep) / W (um)                 20.56                22.419
   Strip s (um)                     5.40 (20 rows)       5.13 (19 rows)
   Band height (um)                 56.70                56.43
   Band free area (um\ :sup:`2`)    27,103.6             23,390.7
   Strip share of free area         14.94%               15.08%
   Die height H (um)                289.98               308.61
   Corridor (um)                    5.40                 5.40
   Aspect ratio                     2.59                 2.23
   Revision B die (um)              749.952 x 284.58     687.744 x 303.48
   West floor y(floor) (um)         62.316               65.826
   Logic column per partition (um)  102.84               88.16
   ===============================  ===================  ===================

1.7 Macros
----------

The two FIFO macros of partition p stand in the band below that partition's
lane halves. F[p][A] is placed flush with the partition's west edge in
orientation FN, with its pins on its east edge, and F[p][B] flush with the
partition's east edge in orientation N, with its pins on its west edge. Both
macros therefore face the logic column under the middle of the partition.
No macro is rotated by 90 degrees.

Macros and partitions are fixed before the tap cells are placed. Rows end
0.54 um from every macro, and the rows in the rest of each FIFO macro's halo
are removed, up to the band's top edge.

1.8 Pins
--------

The pins are placed by script, edge by edge. The table below gives their
rules.

.. table:: Pins of the top

   ======  ===============================  ======  ========================================
   Edge    Ports                            Layers  Place
   ======  ===============================  ======  ========================================
   North   ``lnk_data``                     M3, M5  Straight above the partition pin that
                                                    the bit drives, on its layer
   North   ``lnk_valid``, ``lnk_ready``,    M3, M5  Over the central channel, in a row of
           ``lnk_row``, ``lnk_pass``                0.144 um slots
   South   ``drn_data[256p+255:256p]``      M3, M5  Under the logic column of partition p,
                                                    in bit order from west to east
   South   ``drn_valid``, ``drn_ready``,    M3, M5  Under the central channel, in a row of
           ``drn_row``, ``drn_col``,                0.144 um slots
           ``drn_half``
   West    AXI, clocks, resets, ``irq``,    M4      From 1 um above y(floor) upwards,
           ``scan_en``, ``test_mode``,              every fourth track
           ``scan_in``, ``scan_out``
   ======  ===============================  ======  ========================================

The drain word stays within the logic column, because in revision B the FIFO
macros stand only a halo above the south edge and leave no room for the word
beneath them. South pins skip the places of the M5 straps, which reach the
south edge. The clocks are the lowest west pins, closest to the band where
the trunk of ``clk`` runs.

1.9 Power grid
--------------

The grid is given below by layer for revision A. Each strap pair holds VSS
and VDD, VSS first, and the offset is that of the VSS strap's centre line.
Section 1.10 derives the straps from M7 up.

.. table:: Power grid of the top

   =====  ========  ==========  ============  ==========  ==============================
   Layer  Width     Pitch (um)  Offset (um)   Direction   Connection
          (um)
   =====  ========  ==========  ============  ==========  ==============================
   M1     0.018     rows        0             horizontal  rails of the cells
   M2     0.018     rows        0             horizontal  rails, to M1 and to M5
   M5     0.12      5.4         0.3           vertical    to M6; to the FIFO macros' M4
                                                          supply pins
   M6     0.288     5.4         0.513         horizontal  to M7
   M7     0.544     7.104       1.312         vertical    to the partitions' M6 supply
                                                          pins and to M8
   M8     1.6       10.8        3.363         horizontal  to M9
   M9     1.6       21.312      14.44         vertical    supply pins of the top
   =====  ========  ==========  ============  ==========  ==============================

The straps below M7 are cut around every partition, whose abstract blocks M1
to M6. The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8
to M9 a cut pitch of 0.114 um, because the default via arrays break the
deck's via spacing rules above M6. The offsets follow from the partitions'
positions and supply pins, so revision B, whose core starts 5.67 um higher,
has its own M8 offset and the same straps.

1.10 Grid sizing
----------------

The grid above M6 is sized at the slow corner's supply of 0.63 V. Each
partition draws the 95 mW of its own sign-off run (S02), and the top's cells
and FIFO macros draw 44 mW (run S04). The currents are given below.

.. table:: Supply current of the top at 0.63 V

   ===========================  ==========  ============
   Load                         Power (mW)  Current (mA)
   ===========================  ==========  ============
   One partition                95          151
   Four partitions              380         603
   Top cells and FIFO macros    44          70
   Total                        424         673
   ===========================  ==========  ============

The top's share of the drop is 1.4%, 8.8 mV at 0.63 V. Sign-off takes each
partition as one load, drawn at the middle and at both ends of each of its
21 M6 strips of a net, 7.2 mA a strip. A strip is 0.288 um wide at 0.38 ohm
a square, 1.32 ohm/um, so each micrometre between a strip's middle and the
nearest M7 strap costs up to 9.5 mV. The grid is therefore built from the
partitions' middles outwards:

* An M7 pair straddles every partition's middle, the straps 0.096 um apart,
  which leaves 0.32 um of strip to each. Its pitch divides the partitions'
  pitch of 191.808 um, so that all four partitions meet the same pair:
  191.808 / 27 = 7.104 um, 15% of M7.
* An M8 pair runs along every strip pair at the strips' pitch of 10.8 um,
  VDD 1.2 um above its strip and VSS 1.2 um below its own. That is the least
  rise that leaves the 1.0 um that two 1.6 um straps need between them, and
  M7 then runs 1.2 um to M8, not up to 10.8 um.
* An M9 pair straddles every partition's middle as well, 1.2 um apart, at
  191.808 / 9 = 21.312 um. M8 then runs 1.1 um from the middle's M7 strap to
  its M9 pin, and at most 10.7 um elsewhere.

The path from a strip's middle to M9 then has the resistances below. The
drop comes from a resistor network of one partition, its M6 strips to the
M9 pins, with the partition's current drawn as sign-off draws it
(``flow/power/grid_drop.py``), and is the worst of the four partitions.

.. table:: Path from a strip's middle to M9, and drop at 0.63 V

   ============================  ======================  ======================
   Element                       Grid of run S04         This grid
   ============================  ======================  ======================
   M6 strip, middle to M7        5.1 um, 6.7 ohm         0.32 um, 0.42 ohm
   V6, 28 cuts at 8.2 ohm        0.29 ohm                0.29 ohm
   M7 to M8, 0.74 ohm/um         up to 10.8 um           1.2 um, 0.89 ohm
   V7, 147 cuts                  0.06 ohm                0.06 ohm
   M8 to M9, 0.25 ohm/um         up to 10.8 um           1.1 um, 0.27 ohm
   V8, 196 cuts                  0.03 ohm                0.03 ohm
   Drop at the partition         26.0 mV (4.1%)          8.0 mV (1.26%)
   ============================  ======================  ======================

The network reads high, because sign-off splits each via array and strap
into many nodes and joins the middle's tap to a via that lies within the
strip. At the typical corner's 0.7 V it gives 23.4 mV and 7.2 mV, where
sign-off read 21.9 mV (run S04) and 4.0 mV (run T04) at the partitions. Of
the 21.9 mV, 15.3 mV lay in the strip and 3.2 mV in M7 (run T04 gives the
drop by layer).

1.11 Placement
--------------

Standard cells are placed in the corridor, the channels, the margins and the
band. The strip has no rows, so no cell or tap lands there, and revision B
can remove it without moving the band's logic. The link port buffers take
the corridor straight below their pins.

Three kinds of registers are held in regions, because the placer would
otherwise pull them towards their common drivers. The regions are listed
below.

.. table:: Placement regions of the top

   ==========================  ===============================  =========================================
   Region                      Cells                            Box
   ==========================  ===============================  =========================================
   ``u_partP_lnk_beat``        beat copy of partition p and     Corridor, 5.4 um either side of the
                               its buffers                      partition's ``lnk_beat`` pin
   ``u_partP_rst_n``           reset copy of partition p and    Band, 10.8 um below the partition and
                               its buffers                      5.4 um either side of its ``rst_n`` pin
   ``link_control``            other registers of the link      Corridor, 20 um either side of the
                               control                          middle of the central channel
   ==========================  ===============================  =========================================

The regions hold their own cells and leave room for others. The settings of
the placement stage are given below.

.. table:: Placement settings of the top

   ===============================  =====  ======================================
   Setting                          Value  Reason
   ===============================  =====  ======================================
   Target density                   0.55   keeps the band logic near its macros
                                           and pins in a band far larger than it
   Row halo at macros (um)          0.54   pin access at the partitions' edges
   Halo of the FIFO macros (um)     2.16   room for the 521 pins on M4
   Timing and routability driven    on
   Setup repair after placement     on     hold waits for the clock tree
   ===============================  =====  ======================================

1.12 Revision B
---------------

Revision B uses the same scripts. Its die starts at the strip's top edge, at
y = s, and every other coordinate is that of revision A: the partitions, the
macros, the north and west pins and the x positions and order of the south
pins. The horizontal tracks are moved onto revision A's, so that the west
pins stay on track.

Revision B's band is the FIFO row alone. The requirements expect the strip to
take 15% of the band's free area and so to raise the band from 55% to 65%.
The strip of the current outline (5.67 um, section 2) takes 4,448
um\ :sup:`2`, which is 15.2% of revision A's free area (run Q01), so the
ratio holds.
The band cannot reach either target, because the FIFO macros fix its height,
the partition row fixes its width and the top's band logic fills less than a
tenth of it (review R8). The strip raises the band's utilization by the
same ratio from that low start.

The table below gives both revisions as the floorplan check measures them
on the placed layouts of runs T29a and T29b (run Q01). The check counts tap
cells with the logic, so revision A reads 8.1% where the placement figures
of run T29a, which leave taps out, read 7.7%. The check holds the band to
7 points below its target to 8 above it, the range that holds the
partition's 62% (55 to 70%): 48 to 63% at A and 58 to 73% at B.

.. table:: Band utilization of both revisions

   ======================================  ============  ============  ======
   Figure                                  Revision A    Revision B    Run
   ======================================  ============  ============  ======
   Band height (um)                        56.97         51.30         Q01
   Free area (um\ :sup:`2`)                29,287.5      24,839.4      Q01
   Cell area in the band (um\ :sup:`2`)    2,382.8       2,382.2       Q01
   Utilization, floorplan check            8.1%          9.6%          Q01
   Utilization, placement figures          7.7%          not measured  T29a
   Expected by the requirements            55%           65%
   ======================================  ============  ============  ======

2 Partition
===========

The partition is built in arrangement 1: each lane half's datapath stands in
the channel between its two banks, and the outline is 182.304 x 226.80 um,
with channels of 24.624 um (west) and 24.192 um (east) sized at 50%
utilization for their wires (run C28). The top built on this outline is
784.512 x 289.17 um (aspect ratio 2.71), with channels of 11.232 um between
the partitions and a strip of 5.67 um (run T29a, floorplan check Q01). The
table of section 1.6 gives the earlier outline of 173.664 x 227.88 um.
Its sizes and the sizing of its regions are derived in the partition budgets
document, section 6. Arrangement 2 (158.976 x 246.78 um) would give the top
an aspect ratio of 2.23, but its global route fails, because every adder
reads and writes all four macro rows and the narrow channels carry too few
vertical tracks for those nets (runs G06 and G07).

The outline is 8.0% over the specification's die area goal of
38,300 um\ :sup:`2`. Three attempts at the goal failed the route: the
channels alone at 75% (C23), the macro rows abutted with the channels at
64% (C24), and the rows abutted with the bands at 78% and the channels at
55% (C25, 178.416 x 214.38 um, which met the goal at global route and
stopped its detailed route at 1,049 violations against C20's 103). Abutting
the rows alone raised the global route's congestion from 4,442 to 23,919
(C26), so the gaps between the rows carry the escapes between the channels
and the macros. The record of runs C23 to C26 gives the figures.
