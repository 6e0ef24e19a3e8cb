.. ===========================================================================
.. T30.rst  Clock skew stage and sizing round on the routed tops
.. ===========================================================================

===
T30
===

This record covers the two stages that follow the top's hold trim: the
clock skew stage (``flow/eco/skew_top.mk``) and the sizing round
(``flow/eco/size_top.mk``), on the layouts of T29a and T29b, with the
slack checks S87 and S88 and the sign-off runs S86 (A) and S89 (B) on
their results. The partition is that of C28 with its views, unchanged.

Cause
=====

After the ECO rounds and the hold trim revision A missed setup by 10.8 ps
at SS over 141 ends (S83), 123 of them ``drn_ready`` into the drain FIFO's
output registers (``out_data``). The input delay of ``drn_ready`` counts
from the clock pin of the register nearest the mean arrival, which
sign-off clocks late, while it clocks the capture register early; the
path itself (the port buffer, an OR gate and a chain of repair buffers to
the load select) had been repaired in every round. The same registers'
outputs to ``drn_data`` kept 130 ps or more, so their clock could come
later. Revision B missed by 32.3 ps over 763 ends on the same paths (S84);
there the chain runs along the south edge from the port at x = 390 um to
the registers at x = 715 um.

Fix
===

The skew stage runs the partition's clock tree Vt swaps
(``flow/eco/clock_skew.tcl``, record P08) on the top's routed database,
with the top's port patterns (``lnk_*`` and ``drn_ready`` in, ``lnk_ready``
and ``drn_*`` out), a clock slew bound of 60 ps at SS, and hold judged
with ``scan_en`` free (``sdc/cla_top_skew.sdc``), so that the scan paths
into a delayed register are timed as well. No cell moves and no wire
changes. It runs twice, the second pass from the register that the first
pass's end state counts the port delays from.

Three changes to the script came from the top:

- A register with no arrival of the stage's clock counted as lying on the
  mean, so at the top an ``aclk`` register was always foreseen as the port
  delays' reference and the reference was never followed. The first pass
  then ended at -0.44 ps on the stage's timing and the second pass kept
  four swaps that its own end state judged worse (-2.83 ps), and wrote
  nothing. Such registers are no candidates now.
- A swap taken back is not tried again until a swap is kept, since its
  verdict cannot change in between. The first round at B had taken
  90 minutes over 818 ends; with the repeats left out both of its rounds
  took 5 minutes, with the same figures after the first round (10 swaps,
  -25.63 ps, TNS -9,609.90 ps).
- At the top, tree cells that move more than 1,000 registers are left out
  (``SKEW_MAX_REGISTERS``). None was ever kept at either revision.

The partition's skew stage, rebuilt with the first change, wrote the same
database, DEF and netlist as before. A's stage, run again with the second
and third, wrote the same database, DEF and netlist as without them.

The sizing round (``flow/eco/size_top.mk``) then runs the ECO round's
setup repair with sizes and Vt swaps only (``-sequence size,vt_swap
-skip_last_gasp``: no buffer, no cell move, no change to the clock tree),
under a setup margin of 5 ps, and reroutes the nets whose pins changed.
Where its router leaves more violations than its input's route, or a net
without wire, its input passes through.

Result
======

.. table:: Stage figures (the skew stage on the open extractor's parasitics
   of its input; the sizing round on the layout tool's extraction)

   ========================================  ==================  ==================
   Figure                                    A                   B
   ========================================  ==================  ==================
   Swaps kept, first pass                    14 of 143 tried     10 of 268 tried
   Swaps kept, second pass                   0 of 10 tried       0 of 87 tried
   Setup at SS before the swaps              -11.66 ps, 169      -33.26 ps, 818
   Setup at SS after the swaps               -0.59 ps, 4         -25.63 ps, 781
   Hold at FF before and after the swaps     -2.03 / -0.37 ps    +0.68 / +1.99 ps
   Worst port register offset at SS after    +22.62 ps           +20.03 ps
   Cells resized by the sizing round         325                 41
   Nets rerouted, router violations after    678, 0              123, 0
   Setup at SS before and after the sizing   -2.3 / -2.3 ps      -23.1 / -22.8 ps
   Failing ends before and after the sizing  311 / 14            981 / 991
   ========================================  ==================  ==================

Every swap kept was a clock buffer or gate copy from LVT to RVT, which
clocks its registers later: the leaves of the drain FIFO's output gate
copies (``_06054_``) and of its other gate (``_06055_``), leaves of the
main tree above them, and at A the gate copy ``u_out_gate.u_icg_copy1``.

Sign-off's slack check reads both revisions worse than the stages do,
since it picks the register that the port delays count from at SS alone,
and the stages' sessions, with both corners loaded, pick it by both.

.. table:: Sign-off's slack check

   ============  ==========================================  ==========================================
   Run           A                                           B
   ============  ==========================================  ==========================================
   Before        S83: setup -10.8 ps, 141 ends, 0.55 ns;     S84: setup -32.3 ps, 763 ends, 11.5 ns;
                 hold -1.5 ps at FF (5 ends), -0.7 ps in     hold -1.0 ps in shift (2 ends)
                 shift (1)
   After swaps   S87: setup -2.3 ps, 55 ends, 0.044 ns;      not run
                 hold -0.38 ps at FF (1), -0.14 ps in shift
                 (1)
   After sizing  S88 and S86: setup -2.0 ps, 48 ends,        S89: setup -28.3 ps, 874 ends, 11.53 ns;
                 0.032 ns; hold -0.37 ps at FF (1 end,       hold -1.3 ps in shift (2 ends)
                 ``lnk_data[17]`` into ``u_part0``),
                 -0.13 ps in shift (1)
   ============  ==========================================  ==========================================

At A the misses fell to 47 ends of ``drn_ready`` into ``out_data`` and one
``lnk_row`` end, and sign-off's reference is ``out_data[252]``, behind the
swapped gate copy. At B the worst end gained 4 ps, but the total stayed
the same and more ends miss: 696 ``drn_ready`` ends and 153 link data ends
into the partitions, against 64 before, as the reference moved with the
mean.

Open
====

- The stage's own figures differ from sign-off's by the reference pick
  above (1.7 ps at A, more at B); the stage has no session that picks it
  at one corner.
- At B the remaining miss is the length of the ``drn_ready`` chain, which
  no clock swap or sizing closes.
