.. ===========================================================================
.. T06.rst  Both revisions of the top on the partition of run C20
.. ===========================================================================

===
T06
===

Cause
=====

Run T03 balanced the top's tree to the partition view's
``max_clock_tree_path``, which is the latest of the partition's registers
and not their mean. The partition's port budgets count from the mean, so
the top clocked the partitions' registers about 60 ps ahead of its own, and
its setup missed on every link input into the partitions. The port-register
latency check found this on the final partition of run C06: every port
register lay 55 to 77 ps before the view's figure and within 27 ps of the
layout's mean.

Fix
===

The views step now writes the mean register arrival beside each view
(``cla_part_SS.mean`` and its siblings), and the top's clock balance reads
it in place of the view's arc. The top itself carries the changes of run
T04 (grid, aclk scan chain, port buffers and port hold). Both revisions were
built at commit ``ea30bdb`` on the partition of run C20 after its Vt
recovery and strip fill, with the ECO round after the route.

Result
======

The table gives the stage report of the routed top before its ECO round and
the ECO round's own figures, on extracted wires.

.. table:: Top runs T05 and T06 (ps at SS for setup, at FF for hold)

   ==============================  ==========  ==========  ==========
   Figure                          T03a        T06a        T06b
   ==============================  ==========  ==========  ==========
   Partition mean in the view      408 (max)   399.3       399.3
   Partition pin lead at SS        401 - 420   382 - 401   389 - 410
   Setup WNS, routed               -213.5      -131.9      -124.9
   Setup WNS after the ECO round   -213.5      -127.6      -122.2
   Hold WNS, routed                -0.8        -1.8        -1.4
   Hold WNS after the ECO round    3.1         0.8         0.7
   Router violations               0           0           0
   Cells after the ECO round       29,760      28,299      28,048
   SLVT share                      10.5%       4.6%        13.3%
   ==============================  ==========  ==========  ==========

The top's setup misses now come from the partition's own port paths
(``lnk_beat`` into the copies of the align gates and the read words into the
drain output registers) rather than from the balance. The first build of
these files (T05, on C20 before its strip fill) read -152.1 ps before the
ECO round at revision A, against -131.9 ps in T06a: the placement and
repair of the top move by that much between runs of equal inputs.

The die of both revisions is 784.512 um wide, 6.9 um wider than in T03.
The partition is 0.432 um wider, and the partitions' places snap to the
top's 1.728 um grid, which widens each channel between them from 10.368 to
11.664 um, still within the 12 um that the requirements allow.

Not run
=======

The two revisions' synthesis ran in two make calls at once, which both
rewrote the shared netlist. The netlist is the same file either way, and
the layouts of both revisions built from it without error.
