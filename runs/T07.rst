.. ===========================================================================
.. T07.rst  Link hold at the top: two trials and the tops on the partition of V02
.. ===========================================================================

===
T07
===

Cause
=====

Sign-off run S07 missed hold at FF by 10.2 ps on 1,370 link inputs into the
partitions, which the ECO round had read as met (+0.8 ps). The worst path,
from ``lnk_data[2349]`` to ``u_part2/lnk_data[45]``, was timed again on the
routed top of T06a in one-corner sessions of the layout tool, with the same
constraints and the fast views:

.. table:: Worst link hold path of S07 in four sessions (ps, FF)

   ============================================  ========================  ========
   Session                                       Clock at ``u_part2/clk``  Slack
   ============================================  ========================  ========
   ECO's two-corner session, its extraction      217.3                     +14.0
   one corner, the final report's extraction     217.3                     +6.1
   one corner, a new extraction of the layout    217.3                     +1.3
   one corner, sign-off's extraction (S07)       233.8                     -10.2
   ============================================  ========================  ========

Read back from the DEF with the same rules and via resistances, the
layout tool's extraction gave the same +1.3 ps, so the gap lies between the
two extractors: sign-off's puts 16.2 fF on the first net of the partition
branch where the layout tool puts 14.9 fF, and each of the branch's eight
repeaters comes out 2 to 4 ps slower. On sign-off's extraction the
partitions' mean register arrival lies 15.6 ps after the top's at SS and
34.8 ps after it at FF (midway between early and late), while the port
budgets count on 30 ps at most between the levels (budget document,
section 2).

Trials
======

Both trials were judged by ``signoff run --only slack`` on the layout after
its ECO round.

- **Balance on both corners (T07t1).** The clock balance trimmed the roots
  to the mean of the slow and fast lateness, where it balanced at the slow
  corner alone. The flow read the partitions 20.4 ps early at slow and
  11.7 ps late at fast. Sign-off: setup -137.0 ps, hold -12.5 ps at FF on
  3,484 ends, against -133.2 ps and -10.2 ps on 1,370 ends in S07. The
  link's input buffers came out faster (``BUFx2_ASAP7_75t_SL`` in place of
  ``HB1xp67_ASAP7_75t_R``), since the round no longer read a need for hold
  delay there. Taken back.
- **Hold margin of 25 ps in the top's ECO round (T07t2).** The round added
  7,990 cells (26,285 to 34,275), left 230 ends under the margin and four
  slew misses on its own extraction. Sign-off: setup -133.2 ps, hold
  -15.6 ps at FF on 2,588 ends. Taken back.

Neither trial closed the link's hold, and the cause that both leave, the
gap between the extractors on the partition branch, stays open.

Tops on the partition of V02 (T07a, T07b)
=========================================

Both revisions were built again on the views of V02, with two changes to
the top's placement repair: a port that setup repair had left bare gets a
buffer again, and the buffers that input ports drive are held from then on
(commit ``e21a5a7``). Revision B had lost the buffers of three AXI write data
ports to setup repair in T06b, and then the one on ``lnk_valid`` to a later
repair in the first build of T07b. The ECO round kept the level's own hold
margin of 10 ps.

.. table:: Sign-off runs S10 and S11 against S07 and S08 (ps)

   ==============================  ==========  ==========  ==========  ==========
   Figure                          S07 (A)     S10 (A)     S08 (B)     S11 (B)
   ==============================  ==========  ==========  ==========  ==========
   setup at SS                     -133.2      -136.3      -121.1      -125.4
   setup ends missing at SS        4,860       4,614       3,498       4,932
   min_period at the partitions    -103.2      -80.2       -103.2      -80.2
   hold at FF, functional          -10.2       -7.5        -4.3        -0.6
   hold ends missing at FF         1,370       342         1,218       19
   hold at FF, shift               -11.6       -9.0        -5.8        -2.2
   checks passed                   25          26          25          25
   ==============================  ==========  ==========  ==========  ==========

The worst setup path moved from the partitions' ``drn_data`` outputs to
``drn_ready`` into the FIFO macros' write and chip enables, which carries
eight port hold buffers of about 28 ps each at SS: port hold pads that path
to its margins (80 ps at SS, 45 ps at FF), and at FF it keeps 29 ps of hold
after them. Electrical passes at both revisions. S11 reports a failure only
because the open list still held the row of B's electrical check, which
nothing failed under; the row is gone. DRC passed in the 459 of 2,291
windows that the deck drew, LVS and routing passed, and IR passed at both
revisions.
