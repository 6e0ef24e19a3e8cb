.. ===========================================================================
.. C01.rst  Clock tree on M5 values, south port buffers
.. ===========================================================================

===
C01
===

Cause
=====

Run G07 built its tree from the platform's clock wire values (51 ohm/um),
which gave 465 to 488 ps of insertion at the tree step and a mean arrival of
about 612 ps at global route. Every port budget counts from that mean, so
the root gate's ``seq_clk_en`` enable, the alignment gates behind
``lnk_beat`` and the drain requests into ``macro_address`` lost the depth of
the tree below their own clock pins. The SRAMs had a tree of their own, and
hold repair inserted 15,180 buffers, mostly at the link inputs and along the
macro pin edges. The drain word left the partition through small buffers up
to 200 um from the south pins.

Fixes
=====

The three trials below share these changes:

* clock wires estimated with the values of M5 and a tree of
  ``BUFx12f_ASAP7_75t_L`` only,
* the 16 SRAM clock pins taken off the clock net before the tree and driven
  afterwards by a buffer of their own from the net that feeds the leaf of
  the nearest register,
* the delay cells ``HB1xp67`` to ``HB4xp67`` free for hold repair,
* a ``BUFx12f_ASAP7_75t_L`` at each ``drn_data`` and ``scan_out`` pin, kept
  from later repair,
* the constraints read again after global routing, before the stage's
  repair, so that the port budgets follow the routed mean arrival.

Trial C01a also fixed the 256 drain registers in the bottom rows under their
pins. C01b dropped that. C01c moved the port buffers ahead of setup repair
and gave M5 and M6 a routing reserve of 15% instead of 25%.

Result
======

The tree step gave the same tree in all three trials: 18 levels, with
paths 10 to 18 buffers deep, a latency of 368.9 to 397.0 ps, 28.2 ps of
skew, at most 37.2 ps of slew at a register and 30,960 um of wire. The tree
builder's summary is kept with the tools' log excerpts.

The table compares the trials with G07.

.. table:: Trials of the tree and port buffers

   ===============================  ==========  ==========  ==========  ==========
   Figure                           G07         C01a        C01b        C01c
   ===============================  ==========  ==========  ==========  ==========
   Placed WNS, slow corner (ps)     -6.9        -23.4       -82.9       -14.7
   Placed TNS (ps)                  -17         -99         -1,202      -122
   Tree latency at the tree (ps)    465 - 488   368 - 398   368 - 400   369 - 397
   Tree levels                      12          18          18          18
   Hold buffers, tree step          8,505       4,771       4,858       4,635
   Overflow, first route            40,334      51,075      35,138      19,868
   Edges short of tracks, first     0           0           745         6
   Global route                     routed      stopped     congested   congested
   ===============================  ==========  ==========  ==========  ==========

The overflow of C01c is counted against the smaller reserve on M5 and M6,
so only its count of edges short of tracks compares with the others. A
congested global route ended with edges still over their tracks.

In C01a the drain registers under the pins pulled the 8:1 read selection
of the drain word into the south band. After global routing the drain
word's inputs missed by 191 ps, repair added 4,013 buffers and 5,686 hold
buffers, and the incremental route stopped with an error. The registers are
left to the placer since.

In C01b the port buffers were moved to the pins after setup repair, so the
placed report showed the new wires from the drain registers
(``scan_out[2]`` at -82.9 ps). The first route ended with 745 gcell edges
short of tracks. The router named the channel of lane half B at macro row 2
(119.1 to 140.8 um in x, 108.3 to 153.9 um in y), where 2,418 nets must
cross the edge of the area against 2,345 tracks, so that the route cannot
finish. Its message is kept with the tools' log excerpts.

Of the nets across that edge, 2,337 in the placed netlist of C01a, 1,076 go
north and 1,075 south, and 1,149 are driven by repair buffers that stand in
the channel. The overflow of G07 lay over the macros next to the pin edges,
in the horizontal direction. M5 and M6 are the only layers above the macros,
which block M1 to M4, and carry no cell pins, so C01c gave them a smaller
reserve. The overflow over the macros then went, and what is left is
vertical overflow on M3 inside the channels of rows 1 and 2.

Open
====

The router still ends with a few edges short of tracks and stops. The
following trials let it finish with the overflow reported (run C02), so
that the routed timing can be read. The tree has fewer picoseconds but more
levels than in G07, because every slot's alignment and sum gates drive
registers in both channels and all four macro rows.

Unchecked
=========

No detailed route was run. The equivalence checker was not run.
