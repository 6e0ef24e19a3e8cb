.. ===========================================================================
.. G07.rst  Bands capped, scan flops free for repair
.. ===========================================================================

===
G07
===

Cause
=====

In G06 (arrangement 1) the placer kept part of the datapath in the bands
next to the link and drain pins. After hold repair the north band stood at
95% and the south band at 88%, while the channels that were sized for the
datapath stood at 40 to 55%.

The worst placed path started at a read-data register of RVT flavour
(SDFHx1_ASAP7_75t_R, 84 ps from clock to output). The scan flops were on the
list of cells that repair may not use, so repair could neither size them nor
change their Vt.

Fix
===

Both bands are capped at 62% by blockages of limited density during global
placement, and the caps are lifted before legalization, which takes them for
hard blockages. Scan flops are barred in synthesis only.

Result
======

The table compares G06 and G07, both arrangement 1.

.. table:: Arrangement 1 before and after the caps

   =================================  ===============  ===============
   Figure                             G06              G07
   =================================  ===============  ===============
   Placed WNS, slow corner (ps)       -34.5            -6.9
   Placed TNS (ps)                    -836             -17
   North band, placed and routed      79.6%, 95.1%     64.6%, 87.6%
   South band, placed and routed      79.5%, 87.8%     59.7%, 69.9%
   Channels, routed                   39 to 55%        49 to 66%
   Hold buffers added                 12,823           15,180
   Overflow (adjusted capacity)       32,789           40,334
   Gcell edges short of tracks        0                3,180
   =================================  ===============  ===============

.. code-block:: text

      0.0    0.0 ^ g_buffer[1].g_half[0].word[161]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     64.8   64.8 v g_buffer[1].g_half[0].word[161]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     34.1  279.3 ^ _43148_/CON (FAx1_ASAP7_75t_L)
     31.4  357.1 ^ _43157_/CON (FAx1_ASAP7_75t_SL)
     24.5  588.9 ^ _43323_/CON (FAx1_ASAP7_75t_SL)
     31.2  620.1 ^ _43327_/Y (XOR2x2_ASAP7_75t_L)
                   slack (VIOLATED)  -6.9

The placed target of -34 ps is met. The remaining placed misses are all in
stage a+4 (specification, section 3.3): a read-data register, the 4:1
selection over the four buffers and the 32-bit adder take about 430 ps of
logic over 90 to 160 um between macro rows.

Open
====

Global routing ends with 3,180 gcell edges short of free tracks, in the
channels of rows 1 and 2 and along the macro pin edges, where the datapath
and the hold buffers now meet the macro pins. The north band is still at
88% after hold repair, since the 1,152 link inputs took about 770 um2 of
hold buffers there against the 400 um2 that the floorplan allowed. The
macro inputs took far fewer hold buffers than the five a net allowed.

Behind the tree (490 ps of insertion delay, 14 levels) the worst ends are
clock gate enables and registers that the tree clocks early: the root gate's
``seq_clk_en`` (-232.7 ps, the gate's clock 483 ps before the mean), the
alignment gates fed by ``lnk_beat``, and the drain requests into the macro
control registers (-171 ps, clocked 108 ps early). Clock tree settings were
not changed in this trial.

Unchecked
=========

No detailed route was run. The equivalence checker was not run on the
placed netlist. The early sign-off run of this placement passed its
exceptions, constraints and taps, and failed its port check only because
the sign-off configuration gives no port limits for the partition.
