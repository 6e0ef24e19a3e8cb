.. ===========================================================================
.. C28.rst  Partition closed against the top's load on its outputs
.. ===========================================================================

===
C28
===

This record covers the partition's layout C28, built from the constraint
that puts 40 fF on ``drn_data`` and ``scan_out``, its touch rounds after
the clock skew stage, their slack checks and the whole sign-off run S72.

Cause
=====

The partition had been constrained with 3 fF on ``drn_data`` and 5 fF on
``scan_out``, while the top's wires load these pins with up to 31.8 fF
(run L01) and the placement step puts a BUFx12f at each pin for that
reason. The partition's closure and its output budget were therefore
shown at a load that the top does not present. The constraint now gives 40
fF on both in both modes, the sign-off configuration asks for the same, and
the budgets document states it. The top's loads are measured on each final top by the
own check ``port-loads-signoff``.

The new constraint changes every stage from synthesis on, so the partition
was laid out again with the flow of the previous layout (C20 and its
stages). The new layout came through the route mend clean, as C20 did.

Stages
======

The table below gives the stage figures of C28. Slack is the layout tool's,
on placement estimates, global route estimates, its own extraction or the
open extractor's parasitics (the sizing rounds' figure is that of the first
round's result, the clock skew stage's is the open extractor's).

.. table:: Stage figures of C28

   ===============================  =========  ========  ===================================
   Stage                            Setup ps   Hold ps   Other
   ===============================  =========  ========  ===================================
   Placement                        -20.2      -22.0     46.6% of the regions' free area
   Global route                     -173.2     -26.5     overflow 2,254
   Detailed route (estimates)       -162.9     +0.5      57 router violations, no open net
   Sizing rounds                    -19.8      +0.7      44, then 1 router violation left
   Route mend                       -31.2      +3.9      clean
   Length repair                    -20.0      +5.5      clean
   Clock skew stage (open extr.)    -1.87      +1.83     32 of 85 swaps kept
   ===============================  =========  ========  ===================================

Touch rounds
============

The sign-off slack check of the clock skew stage's layout (S75) read setup
-3.2 ps on two ends, ``lnk_beat`` into the enables of the two copies of
``g_slot[*].u_slot.u_align1_gate``, hold -0.42 ps at FF in the shift mode
on ``seq_plan[2]`` into ``next_read[1]``, and slew over the 320 ps limit
on two long nets (338 and 330 ps). Two stages now follow the clock skew
stage (``flow/eco/touch.mk``).

The first is an ECO round in the functional mode that sizes the cells of
the failing setup paths and repairs the limits, with a setup margin of
3 ps. It added 3 cells, resized 28 and rerouted 90 nets with no router
violation, and took the slew misses out.

The second swaps cells on the paths of the shift mode's hold misses to
their slower Vt twins (``flow/eco/shift_hold.tcl``), timed on the open
extractor's parasitics, with the functional setup through each cell held
to a 10 ps margin. It swapped ``hold19462`` to ``HB1xp67_ASAP7_75t_R`` and
``_50793_`` to ``AO331x1_ASAP7_75t_L``, which took the two ends below
1.5 ps to +1.9 and +3.2 ps.

Two other forms were run and dropped. A hold round in the shift mode on the
layout tool's extraction, which read the shift ends 3.7 ps better than
sign-off, had to raise the hold uncertainty by 5 ps to see them; it added
370 hold buffers, and the slack check S76 then read functional setup
-43.9 ps over 561 ends on the link data. Sizing with buffering in the first round
left the enable at -2.7 ps on the open extractor's parasitics, against
-1.9 ps with sizing alone.

Remaining miss
==============

One end stays 2.4 ps short at SS (S77, and S78 on the same layout rebuilt):
``lnk_beat`` into the enable of
``g_slot[0].u_slot.u_align1_gate.u_icg_copy1``. That gate's clock arrives
about 180 ps ahead of the mean register arrival, and its enable setup
time (45 ps) follows its clock pin's slew (47 ps) more than the enable's.
Its clock buffer ``clkbuf_leaf_1__13020_`` also drives the branch of the
port budgets' reference register, so a slower twin moved the reference
with it (the end fell to -5.6 ps) and a faster one broke hold at FF
(-0.38 ps), both tried by hand on the open extractor's parasitics. The
miss stands in the open list.

.. table:: Sign-off slack checks on the layouts of C28

   ========================================  ==================  ===============  ===========
   Layout                                    Setup at SS         Hold             Slew
   ========================================  ==================  ===============  ===========
   After the clock skew stage (S75)          -3.2 ps, 2 ends     -0.42 ps, shift  2 pins over
   Shift round on the layout extr. (S76)     -43.9 ps, 561 ends  +1.8 ps          pass
   Final, touch rounds (S77, S78)            -2.4 ps, 1 end      +1.3 ps          pass
   ========================================  ==================  ===============  ===========
