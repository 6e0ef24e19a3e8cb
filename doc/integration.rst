.. ===========================================================================
.. integration.rst  Integration of the CLA into the chip
.. ===========================================================================

================
CLA Integration
================

1 Design
========

The convolution line accumulator is delivered as one hard block, ``cla_top``,
and the chip holds one for each of its convolution cores. The MAC array
abuts its north edge, the activation-and-pooling unit its south edge, and
the register fabric reaches its west edge. The block contains four instances of the hardened
partition ``cla_part`` (``u_part0`` in the west to ``u_part3`` in the east),
the link control in a corridor along the north edge, and the top's own logic
and drain FIFO in a band along the south edge.

The block comes in two revisions with the same netlist and the same
partition. Revision B gives up a strip along the south edge to the
neighbour south of it (section 9). Both are ASAP7 blocks with signals routed
up to M7 and the supply grid up to M9.

The block is not signed off. The last sign-off runs (S72 for the
partition, S86 for revision A and S89 for revision B) end SIGNOFF OPEN: the
partition on one setup end (2.4 ps short) and its die area goal, both
revisions of the top on setup at SS (2.0 ps short at A and 28.3 ps at B),
on small hold misses (0.37 ps at A, 1.3 ps at B), on the partition's level
and on their own die areas. ``signoff/pending`` lists each miss with its
figure.

2 Outline and pins
==================

2.1 Outline
-----------

The outline of each revision is given below. Revision B's outline is
revision A's without the strip at its foot, so its origin lies 5.67 um
above revision A's (section 9).

.. table:: Outlines

   ==========  ==================  =========================================
   Revision    Size (um)           Origin in revision A's coordinates (um)
   ==========  ==================  =========================================
   A           784.512 x 289.17    (0, 0)
   B           784.512 x 283.50    (0, 5.67)
   ==========  ==================  =========================================

The abstract obstructs M1 to M9 over the whole outline, so no chip wire may
cross the block.

2.2 Pins by edge
----------------

The pins are listed below by edge, with their layers and their order. No
pin lies on the east edge. The port list with directions, widths and reset
values is in the interface document, section 1.

.. table:: Pins of cla_top by edge

   ======  =====  ======  =====================================================
   Edge    Pins   Layers  Ports and order
   ======  =====  ======  =====================================================
   North   4,627  M3, M5  ``lnk_data``, with the 1,152 bits of partition p
                          (``lnk_data[1152p+1151:1152p]``) straight above that
                          partition's own pins. ``lnk_valid``, ``lnk_ready``,
                          ``lnk_row`` and ``lnk_pass`` over the central channel
   South   1,045  M3, M5  ``drn_data[256p+255:256p]`` under the logic column
                          of partition p, in bit order from west to east.
                          ``drn_valid``, ``drn_ready``, ``drn_row``,
                          ``drn_col`` and ``drn_half`` under the central channel
   West    191    M4      from south to north ``clk``, ``aclk``, ``rst_n``,
                          ``aresetn``, the AXI ports, ``irq``,
                          ``test_mode``, ``scan_en``, ``scan_in`` and
                          ``scan_out``, on every fourth track
   ======  =====  ======  =====================================================

The west pins run from y = 63.36 um to 99.84 um in revision A's
coordinates. Each is above the southern fifth of revision B's west edge
(62.37 um), so the fabric can reach them in both revisions. The counts come
from the pin comparison of the final layouts of run T06 (check-pins).

3 Clocks
========

The block has two functional clocks, both entering on the west edge. They
are given below.

.. table:: Clocks

   ========  ============  ==========  ================================================
   Port      Period (ps)   Frequency   Source and phase
   ========  ============  ==========  ================================================
   ``clk``   673.4         1.485 GHz   core clock
   ``aclk``  1,346.8       742.5 MHz   divided from ``clk`` outside the block, with
                                       its rising edges on every second rising edge
                                       of ``clk`` at the ports
   ========  ============  ==========  ================================================

Paths between the clocks are timed as synchronous, with no clock groups, so
the chip must deliver ``aclk`` in that phase to the port. In the shift mode
both ports carry the 100 MHz scan clock.

Inside the block ``clk`` runs on a trunk to the middle of the south band,
where it feeds each partition's clock pin through a branch of equal paths
and the top's register tree, whose registers are clocked one partition mean
arrival later. Port budgets count from the mean clock arrival at the
registers of the block (section 7). The timing views give the block's clock
insertion, from the clock port to the registers, as stated below for the
rising edge over the range of input slews of the view (run H09, on the
layouts of T30; H08 on those of T29 gave the same ranges within 1 ps).

.. table:: Clock insertion of the top from its timing views, rising edge (ps)

   ======  ==============  ==============  ==============  ==============
   Corner  ``clk`` A       ``clk`` B       ``aclk`` A      ``aclk`` B
   ======  ==============  ==============  ==============  ==============
   SS      729 to 937      735 to 943      744 to 802      765 to 818
   TT      558 to 729      565 to 734      582 to 629      600 to 640
   FF      462 to 609      468 to 614      500 to 540      515 to 550
   ======  ==============  ==============  ==============  ==============

Each range runs from the least early insertion to the greatest late one.

The register tree is delayed after the trunk's split until its mean
arrival trails the partition pins by the partition views' mean register
arrival at SS (384.8 ps), at most one delay cell short of it and never
beyond it. The balance is set at SS alone, so it holds at FF only where
both clock paths scale alike between the corners, as the partition's own
tree does (by 1.57, against 248.8 ps at FF). The delay chains are therefore
built of ``BUFx16f_ASAP7_75t_SL``, whose delay scales by 1.53, and the trunk
and the partition branch have a repeater every 50 um, so that less of their
delay is wire, which does not scale. The chains wind through a grid of four
columns, 4 um apart, the ``clk`` chain down into the band from the trunk's
end and the ``aclk`` chain beside its port: stacked in one place, the 22
buffers of the ``clk`` chain drew the top's worst static drop, 1.411%
against 1.4% (run S49), and spread it was 1.22% (S51). In the layouts of
record the registers trail the partition pins by 381.7 ps (A) and 376.9 ps
(B) at SS on the routed extraction, and by 259.6 and 252.8 ps at FF on
placement estimates (runs T25a and T25b). With repeaters 100 um apart and a
chain of ``BUFx4f_ASAP7_75t_L`` they trailed by about 40 ps less than the
fast view at FF, and the link missed hold there (runs T10a and T11).

4 Resets
========

Both resets are active low and may be asserted and released at any time.
Each passes through a two-flop synchronizer in its own clock, in assertion
and in release, and the block bounds the wire from the pin to the
synchronizer to one period of that clock. Their minimum lengths and effects
are given below.

.. table:: Resets

   ===========  ================  ===============================================
   Port         Minimum length    Effect
   ===========  ================  ===============================================
   ``rst_n``    16 ``clk``        resets the link control, sequencer, partitions,
                cycles            drain FIFO, status, interrupt status and
                                  counters. The AXI registers keep their values
   ``aresetn``  8 ``aclk``        resets the AXI interface, ``CTRL``, ``LAYER``
                cycles            and ``IRQ_ENABLE``. An open layer runs to its
                                  end
   ===========  ================  ===============================================

While a reset is asserted, the ports of its domain take nothing:
``lnk_ready`` and ``drn_valid`` are low during a core reset, and the AXI
ready and valid outputs during an AXI reset. ``test_mode`` at 1 bypasses
both synchronizers, so it must be 0 in functional use.

5 Scan
======

The block has 36 full-scan chains on ``scan_in[35:0]`` and
``scan_out[35:0]``. They are listed below with their lengths (runs S02 and
S03).

.. table:: Scan chains

   ==============  ==============================  =========================
   Chains          Flops                           Clock
   ==============  ==============================  =========================
   8p to 8p+7      partition p, 1,136 to 1,137     ``clk``
                   each
   32 to 34        top, 916, 916 and 917           ``clk``
   35              top, 99                         ``aclk``
   ==============  ==============================  =========================

Shift runs at 100 MHz on both clock ports with ``scan_en`` and
``test_mode`` at 1 and both resets held at 1. The scan flop of the kit has
an inverting output only, so a chain inverts at every flop. The two reset
synchronizers are on no chain. In the functional mode ``scan_en`` and
``test_mode`` must be held at 0.

6 Power
=======

The supply pins are the M9 straps of the top's grid, one set for each net.
They are given below from the abstract.

.. table:: Supply pins

   ======  ======  ==========  ==========  ======================================
   Net     Layer   Straps      Width (um)  Place
   ======  ======  ==========  ==========  ======================================
   VDD     M9      36          1.6         vertical, left edges at
                                           x = 12.0 + 21.6k um
   VSS     M9      36          1.6         vertical, left edges at
                                           x = 1.2 + 21.6k um
   ======  ======  ==========  ==========  ======================================

Sign-off feeds the grid at these straps. The chip must connect every strap
of both nets, because the grid was analysed with all of them as sources.
The static drop limit of 3% per rail is shared between the levels of the
block, with 1.5% for the partition and 1.4% for the top (2.9% in all), at
3 mW for each SRAM macro. The partition drops 1.27% (run S72), and the top
0.644% at revision A (S86) and 0.661% at revision B (S89) with each
partition drawing its own run's 96.91 mW, both within their shares. The chip's own drop up to
the M9 straps is not part of these figures and comes on top of them.

7 Port timing
=============

The port budgets below are those that the block is timed against. Each
counts from the mean clock arrival at the block's registers, and the
handed-off SDC names the register clock pin that stands for that mean as
its reference pin.

.. table:: Port budgets, functional mode

   =================================  ==========  =========  =========  ========
   Ports                              Clock       Maximum    Minimum    Output
                                                                        load
   =================================  ==========  =========  =========  ========
   ``lnk_*``, in and out              ``clk``     300 ps     0 ps       3 fF
   ``drn_*``, in and out              ``clk``     270 ps     0 ps       3 fF
   ``s_axi_*`` and ``irq``            ``aclk``    740 ps     0 ps       5 fF
   ``scan_in``, ``scan_out``          ``clk``     none       none       5 fF
   =================================  ==========  =========  =========  ========

The scan ports are false paths in the functional mode. Every input is
driven by ``BUFx2_ASAP7_75t_L`` in the budgets. The reset pins are timed
from the clock edge at the port, not from the mean arrival. In the shift
mode every port has a maximum of 2,000 ps and a minimum of 0 ps against the
scan clock, and every output a load of 5 fF.

8 Hand-off views
================

8.1 Files
---------

``make handoff`` writes the views of the partition and of both revisions
from the final layouts into ``build/handoff/LEVEL``, with LEVEL one of
``cla_part``, ``cla_top_a`` and ``cla_top_b``. The files are listed below.

.. table:: Hand-off files of each level

   ========================  ======================================================
   File                      Contents
   ========================  ======================================================
   ``NAME.gds``              final layout, the top's with the partition's merged in
   ``NAME.lef``              abstract with outline, pins, supply straps and
                             obstructions
   ``NAME_CORNER.lib``       timing model at CORNER, each written in a session of
                             its own
   ``NAME.v``                final netlist, without taps, fill and decaps
   ``NAME_CORNER.spef``      extracted parasitics of the final layout
   ``NAME_MODE.sdc``         constraints of each sign-off mode, written out against
                             the extracted layout
   ========================  ======================================================

NAME is ``cla_part`` or ``cla_top``, CORNER is ``SS``, ``TT`` or ``FF``, and
MODE is ``func`` or ``shift``. ASAP7 has one set of extraction rules,
so the three SPEF files of a level are one extraction, linked under each
corner's name. The views stay in the build folder and are never committed.

8.2 What the models rest on
---------------------------

The top's timing models come from the final layouts of the top after their
ECO rounds, hold trim, clock skew stage and sizing round, with extracted
wires. Each contains the partitions through the
partition's own timing views. Those views were written from the final
partition (the route of run C28 after its Vt stage, sizing rounds, route
mend, Vt pass, length repair, clock skew stage and touch rounds, record
C28), whose detailed route is clean and whose timing misses on one end by
2.4 ps (sign-off run S72: 26 checks pass). The views are timed on the open
extractor's parasitics of the layout's DEF, as the hand-off is. The
partition's mean register clock arrival in them is 384.8 ps at SS and
243.9 ps at FF (specification, section 7.1), within 0.03 ps of the mean
that the port-latency check read on sign-off's extraction at SS (check run
P10); views on the layout tool's
extraction had put it 5.0 ps later (P06), and earlier views on global
route estimates 10.6 ps later.

The SRAM macro ``fakeram7_64x256`` has a typical view only, which every
corner uses with a derate of 10%. Every figure of the models that passes
through an SRAM, in the partitions and in the drain FIFO, is therefore an
estimate.

The models are written from the functional constraints without the driving
cell, which would otherwise be counted into every arc. They cannot hold the
false paths to ``scan_out``, so their functional arcs to those ports are
tighter than sign-off's. At SS the models of both revisions give a
minimum ``clk`` period above 673.4 ps (681.6 ps for A and 676.4 ps for B,
run H09; 681.6 and 682.0 ps on T29, H08), in line with the setup miss of
section 1.

9 Revision B
============

Revision B's die starts at the top of revision A's strip, 5.67 um above
revision A's south edge, or 21 rows (floorplan document, section 2). The
strip belongs to the neighbour. Every other coordinate is that of revision
A: the partitions, the FIFO macros, the north and west pins, and the x
positions and order of the south pins. The pin comparison of the final
layouts found the 4,627 north and 191 west pins unchanged and the 1,045
south pins at the same x in the same order (check-pins on the final layouts of runs T12, T26 and T29).

The abstract of revision B has its origin at its own lower left corner and
places the GDS cell at (0, -5.67 um). A chip that places revision B 5.67 um
above the point where it would place revision A finds every kept pin where
revision A has it. The south pins of revision B lie 5.67 um higher.

The strip takes 15.2% of the band's free area, so revision B's band is
9.6% utilized against 8.1% for revision A (floorplan check Q01; floorplan
document, section 1.11).

10 Fixed items
==============

The timing views and the sign-off figures hold only for the block as
delivered. The integrator must not change any of the following:

* the partition, its placement, orientation and views, which are the same
  in both revisions,
* the outline, the pins and their layers, and the supply straps,
* the phase of ``aclk`` against ``clk`` at the ports,
* the drivers and loads that the port budgets assume (section 7),
* the minimum reset lengths of section 4,
* ``scan_en`` and ``test_mode`` held at 0 in the functional mode.

Revision B's strip is the neighbour's, and no part of the block uses it.
