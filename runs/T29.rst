.. ===========================================================================
.. T29.rst  Tops T27 to T29 on the new drain order and the C28 partition
.. ===========================================================================

===
T29
===

This record covers the top builds T27 to T29 of both revisions, with the
RTL of the new drain order, on the partition of C28, their slack checks and
the whole sign-off runs S73 and S74 of the last layouts.

Changes
=======

The sequencer and the drain FIFO changed in three places since the layouts
of record S65 and S66 (T26):

* Each drain job has a head, column 0 of its row or of both rows of a
  pair, and a body, columns 1 to 127. The newest job's head is decided
  ahead of the body in progress at its next column boundary, so a row that
  completes behind the words of earlier rows leaves its first word within
  the latency bound without holding the link (specification 2.2 and 5.2).
  A one-row layer after a row pair at P = 3 was held 125 cycles, and at
  P = 2 about 250.
* A row pair's completing beat needs U <= 6 behind an empty ring, so that
  its drain starts in the cycle in which its job is seen. A two-pass layer
  after a one-pass layer of 2 to 6 rows had a beat refused.
* The drain FIFO's tag copy compares the next head's place in the word
  stream with the output register's count a cycle ahead, and registers the
  result.

The testbench's ``layers`` run checks both cases with the refusal check on,
and failed on the RTL before the change: 255 and 253 cycles refused after
pairs at P = 2, 125 and 125 at P = 3, and 7 cycles after a (5, 1) layer,
whose next row 0 came 11 cycles after its completing beat. The case of a
(4, 1) layer then a (5, 2) layer passed on the old RTL as well, so it
shows nothing on its own. The partition's constraint also changed (record
C28).

Builds
======

The builds used the flow of the layouts of record: synthesis, placement,
the clock structure of record T19, two ECO rounds and the hold trim. The
slack checks are sign-off's slack and electrical checks
(``--only slack,electrical``) on each build's final layout.

.. table:: Top builds and their slack checks

   =====  =============================  ====================================  ====================================
   Build  Partition                      Revision A                            Revision B
   =====  =============================  ====================================  ====================================
   T27    C28 after the clock skew       S79: setup -37.6 ps (574 ends),       S80: setup -23.0 ps (356 ends),
          stage                          hold +0.3 ps, minimum period -0.4 ps  hold +1.1 ps, minimum period -0.4 ps
   T28    C28 after a shift hold round   not checked: the partition's round    not checked
          that was dropped               broke its setup (record C28)
   T29    C28 after its touch rounds     S81: setup -10.8 ps (141 ends), hold  S82: setup -32.3 ps (763 ends), hold
                                         -1.5 ps at FF, -0.7 ps in shift,      -1.0 ps in shift, minimum period met
                                         minimum period met
   =====  =============================  ====================================  ====================================

The minimum period at the partitions' clock pins failed at T27 since the
partition's view carried its own setup miss of the time (-3.2 ps, S75). At T29
the hold trim was taken back at A by its guard (its own extraction read
setup -12.9 ps after it, against -3.9 ps before) and kept at B.

The worst ends are still ``drn_ready`` into the drain FIFO's output
registers (``out_data``), which it reaches across the band. The worst end
moved from -21.0 ps (T26a) to -37.6 ps (T27a) and -10.8 ps (T29a) between
builds of the same structure, as repair buffers those paths anew at each
placement. Revision B's band is 5.67 um lower and gave -32.3 ps.

Loads on the partition's outputs
================================

The own check ``port-loads-signoff`` read the total capacitance that the
top puts on each partition's ``drn_data`` and ``scan_out`` pins from
sign-off's netlist and SS extraction. On T27a (S79) the worst was 31.8 fF at
``u_part0/drn_data[199]``, against the partition's constraint of 40 fF.
