.. ===========================================================================
.. V02.rst  Vt swaps on the failing setup paths of the final partition (V02, V03)
.. ===========================================================================

=========
V02, V03
=========

Cause
=====

The partition's worst setup paths after the route (sign-off run S06,
-108.9 ps at SS) run through LVT and RVT cells that the route stage never
resized, such as an ``INVx2_ASAP7_75t_L`` of 206 ps and an
``OA332x1_ASAP7_75t_R`` of 127 ps on the path from
``g_buffer[3].g_half[0].word[167]`` to ``drn_data[167]``. The route stage
repairs no setup, and the two ECO rounds that would have resized them did
not converge in their reroutes and were taken back (E02, E03). A Vt twin has
the same footprint and pins, so a swap needs no new wires.

Fix
===

The partition's Vt stage (``flow/eco/vt_recover.tcl``) now starts with the
cells of every failing setup path at the slow corner: each LVT or RVT cell
that is not in the clock tree, not a clock gate, not a macro and not held
``dont_touch`` takes its SLVT twin, and a hold buffer only where its output
keeps ``VT_HOLD_KEEP_PS`` (15 ps) of hold slack. The pass repeats until no
cell is left to swap, and a hold path at FF that then misses by more than
before would take back the swaps on it. The recovery that followed is
unchanged but for two settings: SLVT cells need 40 ps of setup slack (was
60) to go to LVT, since 60 ps left 2,385 candidates for 2,736 swaps, and the
setup TNS must end no worse than the stage's input, where it was held to
the figure after the first pass, which the swaps to LVT changed by 148 ps
(1%).

Result
======

Run on the routed partition of run C20 (estimates, since extraction refuses
a route with shorts), at commit ``d6a9cf8``:

.. table:: Vt stage V02 against V01 (ps, slow corner for setup, fast for hold)

   ===========================  ==========  ==========================  ==========
   Figure                       Input       After the swaps to SLVT     Final
   ===========================  ==========  ==========================  ==========
   setup WNS                    -107.4      -87.7                       -87.7
   setup TNS                    -30,746.9   -14,261.7                   -14,409.8
   hold WNS                     -0.6        -0.6                        -0.6
   SLVT share                   25.29%      29.30%                      24.00%
   cells swapped                            2,068 (4 rounds, none       2,736 to
                                            taken back for hold)        LVT
   ===========================  ==========  ==========================  ==========

V01 ended at -107.4 ps and -30,747.1 ps with the share at 24.00%. A first
trial of the swaps without hold buffers reached -107.4 ps (no gain on the
worst path, whose hold buffers then stayed LVT and RVT). A trial with the
layout tool's own setup repair restricted to Vt swaps changed 4,058 cells, took
WNS to -98.6 ps and TNS from -30,747 to -38,485 ps, and ended with every
change taken back.

Sign-off run S09 on the final layout of V02 read setup at -95.5 ps over
127 ends (2.574 ns in all), against -108.9 ps over 345 ends in S06, hold at
-1.1 ps on 4 ends and slew above the limit at 31 pins. Its worst path, from
``g_slot[1].u_slot.sum[221]`` to the scan input of
``g_buffer[2].g_half[0].word[30]``, runs through an ``INVx2_ASAP7_75t_R`` of
350 ps that the stage left as it was: on global route estimates that path
passed.

V03: parasitics of the open extractor
=====================================

The layout tool keeps no parasitics of a route with shorts (140
faults), which is why the stage and the partition's timing views took global
route estimates. The open extractor, which the partition's hand-off SPEF
already came from, extracts the same layout from its DEF with the platform's
rules and the cut resistances of the platform's RC settings
(``flow/eco/extract_def.tcl``). The stage and the views read its SPEF where
the layout tool refuses the route. On the routed layout of C20 the stage's
input read -109.4 ps, where sign-off read -108.9 ps on the same route after
V01's swaps of cells with 60 ps of slack (S06):

.. table:: Vt stage V03 (ps; slow corner for setup, fast for hold; commit ``a9565f9``)

   ===========================  ==========  ==========================  ==========
   Figure                       Input       After the swaps to SLVT     Final
   ===========================  ==========  ==========================  ==========
   setup WNS                    -109.4      -81.1                       -81.1
   setup TNS                    -6,931.8    -2,472.7                    -2,473.0
   hold WNS                     -1.7        -1.7                        -1.7
   SLVT share                   25.29%      26.92%                      24.00%
   cells swapped                            840 (3 rounds, none         1,508 to
                                            taken back for hold)        LVT
   ===========================  ==========  ==========================  ==========

The final layout, extracted again from its own DEF and timed one corner at
a time, read -81.1 ps and 2.54 ns of TNS at SS and -1.6 ps of hold at FF.
Its views put the mean register arrival at 388.7 ps at SS and 247.9 ps at
FF, where the views on estimates had put it at 399.3 ps and 254.7 ps: the
10.6 ps that the port-latency check P03 had found between the view's mean
and the layout's.
