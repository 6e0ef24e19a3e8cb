.. ===========================================================================
.. E04.rst  Sizing rounds on the final partition (E04 to E07)
.. ===========================================================================

===========
E04 to E07
===========

Cause
=====

After the Vt stage (V03) sign-off read the partition's setup at -74.9 ps at
SS over 99 ends (run S12). The worst paths run from the read-word registers
into the sum registers across the macro rows, and from the macros' read
data into the read-word registers, through chains of ``INVx1`` and
``BUFx3`` cells over wires of 100 um and more, such as an ``INVx1`` with a
slew of 189 ps and a ``BUFx3`` of 203 ps on the path from
``g_buffer[1].g_half[0].word[238]`` to ``g_slot[0].u_slot.sum[247]``. The
route stage sizes nothing, the Vt stage changes no drive strength, and the
two ECO rounds that would have sized them were taken back (E02, E03): E02's
full setup repair resized 7,776 cells and rerouted 18,222 nets, and E03's
hold repair at the flow's margin of 10 ps added about a thousand buffers.
Slew was over the limit at 25 pins and hold missed by 1.6 ps at FF on 5
ingress registers.

Fix
===

A round of the existing ECO script on the Vt stage's layout, with three
settings that keep the change small:

- setup repair by sizing alone (``repair_timing -sequence size
  -skip_vt_swap``): no buffers, no cell moves, no Vt swaps;
- hold repair of only the ends that miss (a hold margin of 0 for the round);
- the input timed on the open extractor's parasitics of its own DEF, since
  the layout tool's extraction refuses a route with shorts and its global
  route estimates had read sign-off's worst paths as passing (V02).

The round's own figures after the reroute come from global route estimates,
since the input's parasitics no longer describe the changed nets. Each
round was therefore judged by extracting its DEF with the open extractor
and timing it in openroad with sign-off's constraints, one corner loaded at
a time. On the Vt stage's layout that timing gave exactly sign-off's S12
figures: setup -74.9 ps over 99 ends, hold -1.6 ps over 5, 25 slew misses.

Runs
====

All three ran at 4 threads in their own copy of the project.

.. table:: Rounds and their changes

   ======  =====  ==============================================================
   Run     From   Change
   ======  =====  ==============================================================
   E04     V03    slew repair, hold repair of the missing ends, setup sizing
   E05     V03    slew repair and setup sizing, no hold repair
   E06     E04    a second round as E04, on E04's layout and its extraction
   ======  =====  ==============================================================

.. table:: What each round changed

   ======  ======  =======  =====  ========  ==========  ==============
   Run     Added   Resized  Moved  Rerouted  Router      Router before
   ======  ======  =======  =====  ========  ==========  ==============
   E04     157     593      28     1,535     71          103
   E05     19      125      17     350       67          103
   E06     18      424      59     1,021     67          71
   ======  ======  =======  =====  ========  ==========  ==============

Setup sizing took E04's worst end from -81.1 ps to -7.2 ps on the input's
parasitics with 115 cells resized; the rest of the resized cells came from
hold repair, which resized 468 cells and added 138 buffers for 7 ends. Every
reroute ended with fewer router violations than its input, since the router
works the whole unclean route again.

Result
======

Timing after extraction of each round's DEF, at SS for setup and FF for
hold, against the specification's slew limit at SS:

.. table:: The rounds after extraction

   ======  ==========  ==========  ==========  ==========  ==========
   Run     Setup (ps)  Ends        Hold (ps)   Ends        Slew pins
   ======  ==========  ==========  ==========  ==========  ==========
   V03     -74.9       99          -1.6        5           25
   E04     -7.1        13          -0.3        1           5
   E05     -7.9        8           -1.5        5           6
   E06     -7.9        16          0.9         0           0
   ======  ==========  ==========  ==========  ==========  ==========

E04 followed by E06 is kept: the second round clears the slew misses and
the hold misses that the first round's reroute left, and ends at 67 router
violations. What remains of setup is about 8 ps on 16 ends, the worst an
output register of ``drn_data``, the enable of an alignment gate and three
sum registers; each round's reroute moves wires near the paths that it
sized, so a further round would chase the same few ps.

A third round on E06's layout (E07) resized 45 cells, rerouted 120 nets and
ended at 64 router violations, with setup at -6.6 ps over 7 ends after
extraction and hold and slew met. The gain of 1.3 ps did not warrant a new
build of both tops on new views, so E07 is not kept; the enable of the
``g_slot[1]`` alignment gate copy misses by 6 to 7 ps after every round,
since no cell size closes it.

The two rounds are now the partition's sizing stage (``size-part`` in
``flow/eco/eco.mk``) after the Vt stage, and the views, the final layout
and the layout proof take the second round. Each round is taken back when
its router leaves more violations than the last route of its source.
