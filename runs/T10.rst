.. ===========================================================================
.. T10.rst  Both revisions of the top on the sized partition (T10)
.. ===========================================================================

====
T10
====

Cause
=====

The partition's sizing rounds (E04, E06) changed its final layout, so its
views were written again and both revisions of the top were built again on
them, from the floorplan to the ECO round, with no change to the top's own
scripts or settings. The views moved little at the ports: the mean register
arrival is 390.2 ps at SS and 248.8 ps at FF (388.7 and 247.9 before), and
the hold and setup arcs of ``lnk_data[625]`` at FF moved by under 1 ps. The
partition's worst internal path, which the view gives as its minimum period,
went from 81.1 ps over the clock to 7.9 ps.

Result
======

Sign-off runs S18 (revision A) and S19 (revision B) against S15 and S16 on
T09. Both ended SIGNOFF FAIL on 2 deck violations that are the partition's
own (its router violation on M5 at its (128.3, 119.3) um, in ``u_part0``,
which a sampled window of the top's deck found), and which were then listed
as open items; S21 and S22 are the same runs again with the list complete.
The classes of revision A's failing ends were counted in openroad on
S18's own extraction and constraints, one corner loaded at a time.

.. table:: Sign-off of T10 against T09 (ps)

   ==============================  ==========  ==========  ==========  ==========
   Figure                          S15 (A)     S18 (A)     S16 (B)     S19 (B)
   ==============================  ==========  ==========  ==========  ==========
   setup at SS                     -77.5       -98.3       -85.7       -90.5
   setup ends missing at SS        4,772       3,875       4,758       4,695
   min_period at the partitions    -81.1       -7.9        -81.1       -7.9
   hold at FF, functional          -4.0        -12.1       -4.9        -2.4
   hold ends missing at FF         684         1,566       192         403
   hold at FF, shift               -5.6        -13.7       -5.1        -3.8
   ==============================  ==========  ==========  ==========  ==========

.. table:: Revision A's failing setup ends at SS by class

   ==========================================  ======  ==========  ==========
   Class                                       Ends    S18 (ps)    S15 (ps)
   ==========================================  ======  ==========  ==========
   link data into the partitions               3,739   -44.0       -52.3
   partitions' ``drn_data`` into the FIFO      73      -32.4       -46.1
   ``drn_ready`` into the FIFO macros          31      -98.3       -77.5
   link control and sequencer registers        24      -30.5       (few)
   ==========================================  ======  ==========  ==========

All 1,566 failing hold ends at FF are link data into the partitions.

The link and drain paths gained and ``drn_ready`` lost; the tree was built
again on the new views, and by the stage report the partitions' registers
now lie 4.9 to 12.6 ps before the top's mean at SS (2.7 to 10.0 ps after in
T09a) and 15.8 to 21.3 ps after it at FF (24.3 to 30.6 ps). Which of these
moves gave the link its 8 ps was not traced. ``drn_ready`` lost 21 ps: its path into the FIFO
macros' chip enables carries eight ``BUFx2`` port hold buffers (232 ps at
SS), which the flow adds for the macros' 50 ps of hold. At FF the macros'
clock arrives 65.6 ps after the reference of the port's input delay, with
the clock's OCV on both, so the path needs 123.6 ps there; the buffers
scale by about 2.3 between FF and SS, which makes that 284 ps at SS
against 247 ps of room. The eight buffers leave 12.9 ps of hold at FF. The
port hold buffers are held from setup repair (run T08), so the ECO round
could not trade that slack.

Hold lost 8 ps at FF. Before its ECO round, revision A read hold as met on
the layout tool's extraction (0.0 ps), so the round repaired no hold; in
T09a it read -7.1 ps and the round's hold repair left sign-off at -4.0 ps.
Revision B read -0.3 ps before its round, whose hold repair added 2,152
cells and left sign-off at -2.4 ps.
The layout tool reads the partitions' clock branch about 16 ps earlier at
FF than sign-off does (T07), so a route that it reads as met misses hold at
sign-off by about that much.

Conclusion
==========

T10 is kept, since it is what the committed flow builds on the final
partition. Its setup on the link and drain paths and its minimum period are
better than T09's; its ``drn_ready`` setup and its hold at FF are worse,
for the two causes above, which stand in ``signoff/pending``.
