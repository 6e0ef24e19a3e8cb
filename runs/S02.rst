.. ===========================================================================
.. S02.rst  First whole sign-off runs of both levels
.. ===========================================================================

===
S02
===

Runs
====

The sign-off command ran in full on the partition (S02) and on revision A
of the top (S03), and the project's own checks ran on the final netlists
and parasitics that these runs wrote. The partition is the layout of run
C06, whose route keeps 1,149 router violations, and the top was built on
the views of that partition, before the sleep control's case fix. The
excerpts ``S02_cla_part.txt`` and ``S03_cla_top_a.txt`` hold every verdict
line and the first line of each miss.

.. table:: Verdicts

   ============  ===================================================================
   Run           Verdict
   ============  ===================================================================
   S02           SIGNOFF FAIL cla_part: 19 passed; failed gatesim, structure,
                 routing, drc, lvs, parasitics, slack, electrical, record
   S02, second   SIGNOFF FAIL cla_part, after the case fix and with ``--record``:
                 failed gatesim, structure, routing, drc, lvs, parasitics, slack,
                 electrical
   S03           SIGNOFF FAIL cla_top_a: 21 passed; failed gatesim, structure,
                 crossings, drc, slack, electrical, constrained, levels, record
   ============  ===================================================================

Figures
=======

The table gives the main figures of the runs. Sign-off extracts the routed
wires itself, so its partition timing is on extracted wires even where the
flow's own stage reports had to fall back to estimates.

.. table:: Figures of runs S02 and S03

   ==================================  ===============  ===============
   Figure                              cla_part (S02)   cla_top_a (S03)
   ==================================  ===============  ===============
   Setup WNS, func SS (ps)             -105.3           -390.3
   Setup WNS, func TT / FF (ps)        +43.2 / +112.2   -62.0 / +52.0
   Hold WNS, func FF (ps)              +3.2             -3.8
   Hold WNS, shift SS (ps)             +21.4            -148.6
   Clock latency, SS (ps)              357              679
   Clock skew / port skew (ps)         58.6 / 26.9      66.5 / 49.8
   Router violations                   1,273            0
   Deck violations                     39               159
   Power, workload (mW)                95.0             44.4
   Static IR drop                      1.10%            1.18%
   Placed cells                        51,395           24,633
   ==================================  ===============  ===============

The own checks on those final netlists gave the figures below.

.. table:: Own checks on the final netlists

   ===========================  ===============================================  =======
   Check                        Figure                                           Result
   ===========================  ===============================================  =======
   Scan shift                   8 partition chains, 36 top chains shifted        pass
   Idle power, TT               0.0142 with no layer, 0.0142 with a paused
                                layer, of the sustained window's cell power       pass
   SLVT share                   23.2% partition, 10.5% top                       pass
   Flat timing, SS func         setup -391.4 ps (4,944 ends), hold +9.6 ps       fail
   Flat timing, FF func         setup +57.3 ps, hold -8.4 ps (8 ends)            fail
   Flat timing, shift           hold -160.3 ps at SS, -45.5 ps at FF             fail
   ===========================  ===============================================  =======

Causes
======

The partition's route does not close (run C03), and its shorts give the
routing, deck, LVS and parasitics misses. Its setup miss is the read words
and alignment registers into the sum registers across the macro rows, and
its slew misses are hold buffers on long wires.

At the top, aclk arrives about 180 ps after clk at the registers that cross
between them, because the tree was balanced on placement estimates, and
the worst setup path is from ``u_axi_regs.layer_h_m1`` to the sequencer.
The partitions' clock pins lead the top's registers by 227 ps, where their
views ask for 408 ps. The flat run gives the same worst path as the top's
own run. The top's deck violations are those of the partition, in its four
copies.

Both levels' gate-level runs fail only on RTL assertions, which are armed
from the first clock edge and fire on random and all-ones starts before the
synchronized reset reaches them. The first partition run also failed every
run on the sleep control's unique case, whose fourth code stands only
before the first reset; the case was made plain (commit 671cb56), and the
second run then failed only from the all-ones start.

ECO on the partition
====================

One ECO round (run E01) on the partition of run C06 repaired 101 slew
pins and setup on estimated wires, and its reroute of the touched nets
started at 31,887 violations and stood at 26,070 after nine iterations, so
it was stopped. The partition's ECO is therefore not part of the flow yet.

Run S04
=======

After the top's clock balance and reset fix (run T03), its sign-off ran
again on revision A after the ECO round, with every group but the deck and
bench checks (excerpt ``S04_cla_top_a.txt``). Setup at SS is -210.2 ps, on
the link inputs into the partitions; hold meets at every corner and in
both modes; structure passes with its allowances. The static drop is now
3.12% on VDD, since each partition counts with its own run's power (the
whole top draws 424 mW), where run S03 read 1.18%. Flat timing on these
outputs (run F02) gives SS setup -184.6 ps and FF hold -14.9 ps on
``drn_ready`` into the FIFO macros.

Unchecked
=========

The crossing entries, related clocks and allowances added to the top's
configuration after run S03 ran in S04 except the one for scan_out,
which matched nothing and was removed, and the deck check was not run again. The flat run reads
the partition's open net without its resistors, as ``FLAT_ACCEPT_WARNINGS``
lets it, and is otherwise strict.
