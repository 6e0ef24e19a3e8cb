.. ===========================================================================
.. T08.rst  Tops on the partition of V03, and the port hold margins (T08, T09)
.. ===========================================================================

=========
T08, T09
=========

T08: tops on the views of V03
=============================

Both revisions were built again on the partition views of V03, which are
timed on the open extractor's parasitics (mean register arrival 388.7 ps at
SS and 247.9 ps at FF), at commit ``6f1757e``. Their sign-off runs S13 and
S14 were stopped in the deck check when T09 replaced the layouts; every
other check had run.

.. table:: Sign-off of T08 (S13, S14; ps)

   ==============================  ==========  ==========
   Figure                          S13 (A)     S14 (B)
   ==============================  ==========  ==========
   setup at SS                     -126.0      -147.0
   setup ends missing at SS        4,618       4,833
   min_period at the partitions    -81.1       -81.1
   hold at FF, functional          -7.3        -4.0
   hold ends missing at FF         1,038       75
   checks passed before the stop   20          20
   ==============================  ==========  ==========

The worst setup path of both was ``drn_ready`` into the FIFO macros' write
and chip enables. In S10 that path carried eight port hold buffers of
about 28 ps each at SS (BUFx2_ASAP7_75t_R), which port hold had put there
to hold the path to its margins of 80 ps at SS and 45 ps at FF.

Cause of the margins
====================

The input margins date from runs F02 and T04, when the top clocked the
partitions' registers about 60 ps ahead of its own and flat timing, whose
mean clock arrival holds the partitions' registers, read input hold up to
52 ps lower at SS than the top's sign-off. Since T06 the top balances to
the partitions' mean. What the fast margin still has to cover is the gap
between the layout tool's extraction and sign-off's on the top's clock
(16 ps on the partition branch, T07).

T08t: margins of 40 and 25 ps
=============================

A trial in its own build folder with the input margins at 40 ps (SS) and
25 ps (FF) put 148 input hold buffers where the margins of 80 and 45 ps
had put 310, and the flow's setup after the ECO round went from -121.2 ps
(TNS -156,116 ps) to -72.0 ps (TNS -87,143 ps), with hold at FF closed by
the round.

T09: tops with the new margins
==============================

Both revisions were built with the margins of T08t at commit ``fa70fa5``.
The flow's figures on its own extraction:

.. table:: T09 after the ECO round (ps; setup at SS, hold at FF)

   ==============================  ==========  ==========
   Figure                          T09a        T09b
   ==============================  ==========  ==========
   setup WNS                       -72.0       -84.6
   setup TNS                       -87,143     -148,525
   hold WNS                        1.0         0.9
   cells                           29,907      30,684
   SLVT share                      6.5%        6.9%
   ==============================  ==========  ==========

.. table:: Sign-off runs S15 and S16 on T09 against S10 and S11 (ps)

   ==============================  ==========  ==========  ==========  ==========
   Figure                          S10 (A)     S15 (A)     S11 (B)     S16 (B)
   ==============================  ==========  ==========  ==========  ==========
   setup at SS                     -136.3      -77.5       -125.4      -85.7
   setup ends missing at SS        4,614       4,772       4,932       4,758
   setup TNS at SS                 -156,100    -74,000     -220,700    -135,400
   min_period at the partitions    -80.2       -81.1       -80.2       -81.1
   hold at FF, functional          -7.5        -4.0        -0.6        -4.9
   hold ends missing at FF         342         684         19          192
   hold at FF, shift               -9.0        -5.6        -2.2        -5.1
   static IR drop                  (passed)    1.17%       (passed)    0.91%
   checks passed                   26          26          25          26
   ==============================  ==========  ==========  ==========  ==========

Timed again on S15's extraction at SS in the layout tool (one corner), the
failing setup ends of T09a fall into these classes: the link data into the
partitions (4,509 ends, worst -52.3 ps), the partitions' ``drn_data`` into
the FIFO macros' write data (201 ends, -46.1 ps), the partitions'
``drn_data`` into the FIFO's output registers (20 ends), ``drn_ready`` into
the FIFO macros' enables (16 ends, -77.5 ps) and its other loads, and a few
link controls (``lnk_row``, ``lnk_pass``, ``lnk_valid``). The 605 failing
hold ends at FF in that session are all link data into the partitions.

Flat timing on the outputs of S12 and S15 (run F04): setup -91.0 ps at SS
over 5,323 ends; hold met at SS, -41.7 ps at FF on 1,040 ends (the top's
``drn_data`` outputs); in shift, hold -75.8 ps at FF on 1,078 ends and
-7.6 ps at SS on 28 ends (the AXI outputs). Its report lists the worst
paths only, so the classes of the 1,040 failing hold ends at FF were not
counted; the 1,040 equal the count of run F03, where they were the drain
outputs.
