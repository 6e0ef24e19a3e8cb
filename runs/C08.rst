.. ===========================================================================
.. C08.rst  Pin escape strips, clock gate copies and clock leads
.. ===========================================================================

===========
C08 to C22
===========

Cause
=====

The route of run C06 stopped with 1,149 violations, nearly all in the
lower 30 um of macro row 2 and in the upper part of row 1, beside the pin
edges of the two middle columns. Every macro has its 521 signal pins on
consecutive M4 tracks in the lowest 25 um of its pin edge, and in C06 the
cells stood right up to the halo there, 1,398 of them hold buffers on the
write data. Those hold buffers came from the SRAM clocks, which the flow had
hung from the register tree by hand: at global route they arrived 9 ps
before to 56 ps after the mean register arrival, so that at FF every write
path needed about 120 ps of hold delay. The worst setup paths were the
enables of the clock gates, whose gates sat 150 to 350 ps ahead of their
registers near the root of the tree, and the reads of the four macro rows
into the sum registers.

Runs
====

Each run was judged at global route, and only C12a, C14, C16, C17 and C20
went on to detailed route. The table gives every run with its change against
the run it starts from.

.. table:: Runs C08 to C20 and their changes

   ======  =====  ==============================================================
   Run     From   Change
   ======  =====  ==============================================================
   C08     C06    bank 0 turned by 180 degrees, so that the pins of a channel's
                  two macros no longer share their height
   C09     C06    SRAM clocks hung by script from a level of the built tree
                  chosen by its arrival; the mean was unreadable, so every SRAM
                  took the highest level
   C09b    C09    the same with the mean read correctly
   C09c    C09b   only levels whose driver lies within 30 um of the SRAM
   C10     C06    SRAMs left on the tree with a pin latency of -30 ps, which
                  the tree builds as skew
   C11     C10    clock gates copied for every 64 registers, and the alignment
                  chains placed along the path from ingress to adder
   C11b    C10    clock gate copies alone
   C12a    C11    alignment chains set at 15, 30 and 60% of the path
   C13     C12a   cell-free strips of 1.5 um beyond the halo in front of every
                  pin zone
   C14     C11b   the strips
   C15     C14    alignment chains at 10, 20 and 40% of the path
   C16     C14    ingress registers with a pin latency of -20 ps
   C17     C16    ingress latency -15 ps; the configuration committed
   C18     C17    the enable logic of every clock gate moved to the centre of
                  what it connects once the copies stand
   C19     C17    the repair allowed more area for timing; no effect
   C20     C18    middle macro columns 0.446 um apart instead of 14 nm; the
                  configuration committed
   C21     C20    alignment chains at 15, 30 and 60% of the path
   C22     C20    the enable logic left where the placer put it
   ======  =====  ==============================================================

Result
======

The figures below are at the end of global route, at 4 threads, on global
route estimates. Overflow counts tracks over the adjusted capacity.

.. table:: Global route of runs C06 to C20

   ======  ==========  ==========  ==========  ==========  ================
   Run     Overflow    WNS (ps)    TNS (ps)    Hold (ps)   Kept
   ======  ==========  ==========  ==========  ==========  ================
   C06     16,818      -181.4      -59,300     -5.3        before
   C08     33,732      -255.6      -101,465    -11.0       rejected
   C09     16,836      -177.1      -78,498     -15.1       rejected
   C09b    18,416      -307.1      -144,437    -132.7      rejected
   C09c    10,303      -209.2      -95,219     -68.6       rejected
   C10     22,535      -232.6      -80,518     -0.2        lead kept
   C11     53,422      -127.3      -36,790     -4.1        copies kept
   C11b    13,962      -251.3      -101,768    -14.6       base of C14
   C12a    51,532      -121.4      -26,656     -6.9        rejected
   C13     25,015      -202.9      -81,925     -0.3        rejected
   C14     7,759       -226.7      -70,313     -24.5       strips kept
   C15     29,172      -285.5      -119,182    -3.0        rejected
   C16     7,219       -329.4      -100,071    3.9         lead kept
   C17     8,680       -292.9      -106,879    3.3         committed
   C18     8,468       -183.6      -60,407     -3.4        kept
   C19     8,680       -292.9      -106,879    3.3         rejected
   C20     4,442       -146.4      -48,628     4.3         committed
   C21     29,103      -205.1      -55,430     -15.6       rejected
   C22     6,810       -245.3      -102,141    -2.6        rejected
   ======  ==========  ==========  ==========  ==========  ================

Turning bank 0 (C08) doubled the overflow. The bank select of every read
word joins bit i of both banks, which then stood 22 to 47 um apart in
height, and the vertical wires that this added in the channels outweighed
the shared tracks at the pins. Hanging the SRAMs from a level of the built
tree (C09 to C09c) gave every upper-level net a long branch and delayed
the registers below it by up to 170 ps. The tree builds the lead from a pin
latency instead (C10): the SRAMs came 11 to 46 ps ahead of the mean (median
28 ps) at global route, and the hold buffers on the write data fell from
1,398 to 531 with the gate copies (C11b) and to 243 in C12a.

Spreading the alignment chains along their paths (C11, C12a, C15) cut the
wire from the last stage into the adders and the setup WNS to -121 ps, but
it moved 1,000 um\ :sup:`2` of cells from the north band into the channels
of rows 2 and 3, and the overflow tripled. C12a's detailed route still had
60,229 violations after five rounds and was stopped.

The strips in front of the pin zones (C13, C14) halved the overflow. C14
routed to 85 violations with no open net, against 1,149 in C06. Its ingress
registers missed hold at FF by 24.5 ps, since they were clocked after the
reference of the link's minimum budget. A lead of 20 ps (C16) closed that
hold, and the tree built it as 25 to 33 ps, so the committed lead is 15 ps.

The gate copies stood 100 to 170 ps ahead of their registers, against 150
to 350 ps before, but the enable logic had been placed for the single gate,
and lnk_beat reached the copies of the align gates through 13 buffers. In
C18 the enable logic moves to the copies once they stand, and the setup WNS
at global route improved by 109 ps.

The detailed routes are given in the table below, timed on extracted wires
where the route let extraction run.

.. table:: Detailed routes

   ======  ==========  ==========  ==========  ==============================
   Run     Violations  WNS (ps)    Hold (ps)   Note
   ======  ==========  ==========  ==========  ==============================
   C06     1,149       -172.9      3.2         estimates, 1 open net
   C14     85          -208.1      -1.0        estimates, no open net
   C16     16          -162.9      7.8         extracted
   C17     16          -158.5      4.8         extracted; all 16 on the seam
   C20     103         -123.3      -1.3        estimates, no open net
   C22     43          -193.7      -8.3        estimates, no open net
   ======  ==========  ==========  ==========  ==============================

C17 reached 0 violations in the router's rounds. The 16 that its final check
reported are metal spacing between the obstructions of the two middle macro
columns, on M1 to M4 along x = 90.71 um, where snapping to the 0.432 um grid
had left them 14 nm apart. C20 sets them 0.446 um apart, which widens the
die by 0.432 um. Its route then converged more slowly and stopped with 103
violations (64 of them M6 shorts over the pin edge of the middle column of
half B, rows 1 and 2), and C22 without the enable fix stopped with 43. The
detailed router's result moves by this much between runs whose global
routes differ little, so C20 is kept for its timing: the sign-off
command's slack check (run S05) reads setup -108.9 ps at SS over 345 ends,
against -105.3 ps over 751 ends in S02, and hold -1.5 ps at FF on 5 ingress
registers. Its worst paths are read words into the drain output registers
and into the sum registers. The slew limit is missed at 29 pins, the worst
on the scan input of an alignment register (0.616 ns).

ECO rounds and Vt recovery
==========================

Two ECO rounds on C20's final layout were taken back. E02 repaired slew,
hold and setup; its setup repair resized 7,776 cells and rerouted 18,222
nets, and the reroute stopped at 3,401 violations. E03 repaired slew and
hold alone, rerouted 3,840 nets and stopped at 559; the stage now refuses a
round that leaves more router violations than it found. C20's SLVT share
was 25.29% against 25%. The Vt recovery (V01) swaps the 668 SLVT cells with
the most setup slack at their own pins and at their neighbours' to their
LVT twins, with no new wires, which brings the share to 24.00% with the
setup WNS unchanged and the TNS 0.2 ps worse. Its layout is the
partition's final layout and the source of its views.

The hold buffers of C20, counted by the class of endpoint they serve, are
8,698: 3,642 on the alignment registers, 3,329 on the ingress registers,
979 on logic, 206 on the read-data registers and 173 on the write data
(1,398 in C06). The ingress and alignment classes follow from the link's
minimum budget of -20 ps and from the alignment stages standing on
separately gated branches; the ingress lead moved buffers from the first
class to the second rather than removing them.

Not run
=======

The alignment chains were not placed with the strips and the enable fix
together. C19 set the repair's area allowance by environment, which changed
nothing, and was not pursued.
