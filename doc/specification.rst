.. ===========================================================================
.. specification.rst  Convolution line accumulator, specification
.. ===========================================================================

==========================================
Convolution Line Accumulator Specification
==========================================

1 Design
========

The convolution line accumulator (CLA) sits between the MAC array and the
activation-and-pooling unit of one convolution core. In every cycle it can
accept one column of kernel-row sums for 64 output channels, add them into
INT32 partial-sum rows held in SRAM, and send each finished output row to the
south. It is built in ASAP7 as four identical hardened partitions (``cla_part``,
instances ``u_part0`` to ``u_part3`` from west to east) and a top level
(``cla_top``) that holds the link control, the sequencer, the AXI4-Lite
registers and the drain FIFO. The core clock ``clk`` runs at 1.485 GHz
(673.4 ps) and the register clock ``aclk`` at 742.5 MHz (1,346.8 ps).

Sign-off levels are ``cla_part``, ``cla_top_a`` (revision A) and
``cla_top_b`` (revision B). Modes are ``func`` and ``shift``.

The sizing parameter ``LANES`` (output channels per partition) is 16. The
link and drain widths in this document are given for that value.

The plan put the design at about 270,000 cells with 60,000 in each
partition. At ``LANES`` = 16, the top of its range, a partition synthesizes
to 29,437 cells and the top to 10,736 of its own, so that the design
is about 128,000 synthesized cells, and about 236,000 once placed and routed
with its repair and hold buffers (51,823 in each partition after its sizing
rounds and route mend, runs E06 and M01, and 28,404 at the top, run T18a). The design is neither
padded nor cut to meet the plan's figure.

2 Function
==========

2.1 Layers, rows and passes
---------------------------

A layer has H input rows (1 to 2,048) and P input-channel passes (1 to 64),
both set in the ``LAYER`` register. For every input row r (0 to H-1) the MAC
array sends P row-passes q = 0 to P-1 in order, and each row-pass is 128
beats, one per column c = 0 to 127 in column order. A layer therefore has
128 x H x P beats.

A beat carries, for each output channel n (0 to 63) and kernel row k (0 to
2), a signed 24-bit value in ``lnk_data[72n+24k+23 : 72n+24k]``. Kernel row k
of input row r adds into output row y = r + 1 - k. Output rows -1 and H do
not exist, so contributions to them are dropped.

The partial sum of output row y, column c, channel n is the sum over all
passes of kernel row 0 of input row y-1, kernel row 1 of input row y and
kernel row 2 of input row y+1, each value sign-extended to 32 bits. The sum
wraps modulo 2^32.

2.2 Completion and drain order
------------------------------

Output row y is complete when the beat at column 127 of the last pass of
input row y+1 is accepted, and output row H-1 when the beat at column 127 of
the last pass of input row H-1 is accepted. That beat is the row's completing
beat. The last beat of a layer completes rows H-2 and H-1 together (only row
0 when H = 1).

Every output row leaves the south port as 256 drain words. A word carries one
half of one column: half 0 holds channels 8h+j of each partition for h = 0
and half 1 for h = 1, with channel 16p+8h+j on
``drn_data[256p+32j+31 : 256p+32j]`` (p = 0 to 3, j = 0 to 7). The tags
``drn_row``, ``drn_col`` and ``drn_half`` name the output row, the column and
the half of the word.

Each completing beat gives one drain job: its row, or the two rows completed
by the last beat of a layer (a row pair). A job has a head, column 0 of each
of its rows, and a body, columns 1 to 127 of each of its rows. Within a row,
columns leave in order and half 0 of a column leaves before half 1. A row
pair leaves in this order:

1. row H-2, column 0, halves 0 and 1;
2. row H-1, column 0, halves 0 and 1;
3. row H-2, columns 1 to 127;
4. row H-1, columns 1 to 127.

Bodies leave in the order in which their rows complete. A head does not wait
for earlier bodies: it leaves between two columns of the body in progress,
at that body's next column boundary. The one exception is a body that has
reached the start of its row's column 127 when the head's job is seen
(section 5.2), in which case that column leaves first. Rows therefore end in
the order in which they complete, and a job that finds no earlier body left
leaves exactly in the order above.

With ``drn_ready`` high, this order gives every row its first word within
the latency bound (section 6.1), even behind the words of a row pair, and
frees the buffer of row H-2 after 258
words of its job, in time for the next layer (section 6.3).

2.3 Tags
--------

Every accepted beat is expected at the position (r, q, c) that follows the
previous accepted beat. The tags ``lnk_row`` and ``lnk_pass`` of each
accepted beat are compared with r and q. A mismatch increments
``TAG_ERRORS`` and sets ``IRQ_STATUS.TAG_ERROR``. The beat is then processed
at the expected position: the tags never steer the datapath.

2.4 Layer sequence
------------------

Layers follow each other without a gap. A layer opens in the first cycle in
which ``CTRL.EN`` is 1 and either no layer is open, or the running layer has
no layer behind it and the first beat of its last row-pass has been seen
(cycle a+4 at the earliest, for that beat accepted in cycle a). It samples H
and P from ``LAYER`` as they stand in that cycle and holds them until it
ends. A layer is open until its last beat is seen, in cycle a+3 for that
beat accepted in cycle a, while its rows may still drain. Clearing
``CTRL.EN`` lets an open layer run to its end and opens no further layer.
Once a layer has opened, clearing ``CTRL.EN``, writing ``LAYER`` or an AXI
reset leaves it to run with the size that it sampled.

A layer ends when its last drain word leaves the south port. That sets
``IRQ_STATUS.LAYER_DONE`` and increments ``LAYERS_DONE``.

3 Partition
===========

3.1 Row buffers
---------------

A partition holds 16 lanes (output channels 16p to 16p+15) and four row
buffers B0 to B3. A buffer holds one output row of 128 columns x 16 lanes x
32 bits. It is built from two parity banks (bank e = c mod 2), and a bank from
two ``fakeram7_64x256`` macros: lane half A (lanes 0 to 7) and lane half B
(lanes 8 to 15). Column c of half h lives in macro (b, c mod 2, h) at address
c div 2, lane 8h+j in bits 32j+31 to 32j.

Output row y of a layer uses buffer (base + y) mod 4. The row pointer base
is 0 after reset and advances by H when a layer opens, so the rotation
continues across layers.

3.2 Row-pass plan
-----------------

For each row-pass the sequencer sends a plan of three slots, one per kernel
row k. Slot k holds:

* ``write``: output row y = r + 1 - k exists (0 <= y <= H-1);
* ``first``: q = 0 and either k = 0 or (k = 1 and r = 0), so this is the first
  contribution to row y and the slot writes without reading;
* ``buffer``: (base + y) mod 4.

A plan is 12 bits, slot k in bits 4k+3 to 4k as {write, first, buffer[1:0]}.
The partition keeps two plan registers. ``seq_plan_load`` writes
``seq_plan`` into the next-plan register. The beat at column 0 of a row-pass
uses the next-plan register and copies it into the current-plan register,
which serves columns 1 to 127. The sequencer loads the plan of row-pass N+1
only after it has seen the first beat of row-pass N, and loads the first plan
of a layer before its first beat can be accepted.

3.3 Accumulation pipeline
-------------------------

Stages are counted from the cycle a in which a beat is accepted at the north
port. The partition counts ``lnk_beat`` pulses modulo 128 for the column.

.. table:: Accumulation pipeline

   =====  ===========================================================
   Cycle  Action
   =====  ===========================================================
   a      Beat accepted. Ingress register captures ``lnk_data`` at the
          end of the cycle (it captures every cycle)
   a+1    ``lnk_beat`` high. Plan and column select the macros; per-macro
          control registers load the read (slots with ``write`` and not
          ``first``)
   a+2    Macros of bank c mod 2 of each reading slot's buffer are read
          at the end of the cycle
   a+3    Bank selection; read-data registers load at the end
   a+4    4:1 read selection per slot, sign extension, 48 adders of 32
          bits (zero in place of the old value for ``first``); sum
          registers load. Per-macro control registers load the write
   a+5    3:1 write steering per buffer drives the macros, which write at
          the end of the cycle
   =====  ===========================================================

The read of a word happens at the end of cycle a+2 and its write-back at the
end of cycle a+5, exactly three cycles later. Alignment registers carry the
contribution from the ingress register to the adders (three stages). An
assertion in the partition checks the distance, and another checks that no
macro is read and written in the same cycle.

3.4 Parity rule
---------------

Because three is odd, the write-back of the beat accepted three cycles
earlier uses the other bank when the beats in between are back to back. Two
beats accepted three cycles apart with exactly one accepted beat between them
would read and write one bank in one cycle. The link control therefore
refuses a beat in cycle t when the beat of cycle t-3 was accepted and exactly
one of the cycles t-2 and t-1 accepted a beat (acceptance histories 1,1,0 and
1,0,1, oldest first). An unbroken stream of beats is never refused by this
rule.

3.5 Drain reads
---------------

A drain read names a buffer, a column and a half. The top drives
``drn_rd_en``, ``drn_rd_buf``, ``drn_rd_col`` and ``drn_rd_half`` from a
register in cycle d+1 after deciding in cycle d. The partition loads the
per-macro control register at the end of cycle d+1, reads macro
(buffer, col mod 2, half) at the end of cycle d+2, loads the read-data
register at the end of d+3 and the drain output register ``drn_data`` at the
end of d+4. The word is on ``drn_data`` in cycle d+5. The top owns the
schedule: it never asks for a read of a buffer that the accumulation reads in
the same cycle, because both banks of a buffer half share one read-data
register, and never for a read of a macro that the accumulation writes in
the same cycle (section 5.4).

3.6 Meeting claims
------------------

A macro can be claimed in one cycle by the accumulation's read, its
write-back and a drain read. The partition does not arbitrate between them.
The parity rule and the top's schedule keep them apart, and the assertions
``a_single_claim`` and ``a_single_bank`` flag every case in which they meet.
The control register of a macro gives the write-back precedence over a drain
read, and a drain read over the accumulation's read. What the datapath then
does in each case is given in the table below, so that a failing run can be
read.

.. table:: Claims that meet in the partition

   ============================================  ==================================================
   Case                                          Outcome
   ============================================  ==================================================
   Accumulation read and write-back, one macro   the macro writes, and the read loads no data. The
                                                 parity rule keeps them apart (section 3.4)
   Drain read and write-back, one macro          the macro writes, and ``drn_data`` takes the read-
                                                 data register as it stands, a stale word. The
                                                 drain schedule keeps them apart (section 5.2)
   Drain read and accumulation read, one macro   one read at the drain's address, which both take.
                                                 The interlock keeps them apart (section 5.4)
   Reads of both banks of one buffer half        the read-data register takes the word of bank 1
                                                 for both
   Write-backs of two slots                      never on one buffer, because the three slots of a
                                                 plan name three different buffers
   ``seq_plan_load`` with the beat at column 0   the beat uses the plan loaded before, and the new
                                                 plan serves the next row-pass
   ============================================  ==================================================

4 Link control
==============

The link control sits in the north corridor. It registers ``lnk_valid``,
the tags and the acceptance ``lnk_valid & lnk_ready``. The acceptance register
drives ``lnk_beat`` to each partition from a copy placed next to that
partition. ``lnk_ready`` comes from a register:

  lnk_ready(t) = ready(t) and not core_reset(t)

  ready(t+1) = permit(t+1) and not (acc(t-2) and (acc(t-1) xor acc(t)))

where acc(t) is the acceptance in cycle t and permit(t+1) the sequencer's
permit for cycle t+1 (section 5.3). ``core_reset`` is the output of the core
reset synchronizer, a register (section 7.2).

The link control sends the sequencer, through two register stages in the
central channel, the acceptance with the tags of the accepted beat and the
registered ``lnk_valid`` level. The sequencer therefore knows in cycle a+3 of
a beat accepted in cycle a, and sees ``lnk_valid`` of cycle t in cycle t+3.
The permit returns the same way: a permit computed in cycle m decides
``lnk_ready`` in cycle m+3.

5 Sequencer
===========

5.1 Position and plans
----------------------

The sequencer keeps the layer position of the next expected beat, the row
pointer and the plans. It opens layers (section 2.4), sends each partition
the plan of the next row-pass, checks tags, schedules drains, decides the
permit and controls the clock gates. It only uses the acceptances that reach
it three cycles late.

5.2 Drain jobs
--------------

When the sequencer sees a completing beat it queues a drain job: one row, or
the row pair at the end of a layer. Words are issued in the order of section
2.2, one drain word per cycle at most. A word is decided in cycle d only
when:

* the number of words decided and not yet taken by the south port, counting
  the port's takes up to cycle d-1, is below the queue capacity C_Q; and
* the read does not hit a macro that the accumulation writes at the end of
  cycle d+2. Those writes belong to the beat accepted in cycle d-3, which the
  sequencer sees in cycle d, so the check is exact. A word that would hit is
  decided in a later cycle. Only body words can hit, because no row-pass
  writes a completed row's buffer before its turnover.

The tags of each word follow it in a pipeline of the same depth, so the word
and its tags reach the drain FIFO together in cycle d+5.

The queue holds up to four jobs, and the oldest job's body is the body in
progress. A job's head is decided at the first column boundary of that body
from the cycle in which the job is seen, so in that cycle itself when the
body is at a boundary. In the cycle in which the job is seen, a body at the
start of its column 127 goes first. Completing beats are at least 128
cycles apart, so one head at most waits at a time. A decision and a take by
the south port in one cycle both count, the take from the next cycle on.

5.3 Permit
----------

The permit for cycle a = m+3 is computed in cycle m. The sequencer knows
acceptances up to cycle m-3 and its own permits for cycles m-2 to m+2, so
the beat accepted in cycle a, if any, is one of the positions p0 to p0+n,
where p0 is the next unseen position and n the number of those permits. The
permit is high only if every one of these candidate positions meets all of
the rules below.

1. Position. The position lies in an open layer whose row-pass plan has been
   loaded, and the core is awake (section 7.4).
2. First-write interlock. If the position's row-pass first-writes buffer X,
   the drain sequence holds at most 8 undecided body words up to and
   including the last word of X, and the free capacity (C_Q minus the
   outstanding words) covers them and the four words of a pair's head, which
   can go ahead of them. The remaining reads of X are then decided
   in the next cycles whatever ``drn_ready`` does, and they concern columns
   124 to 127, which the first-write reaches more than 100 cycles later.
3. Latency pacing. If the position is a completing beat, let B be the words
   decided and not yet taken plus the undecided words of earlier jobs, and U
   the undecided part of B. B and U must meet the bounds of the table below,
   which depend on whether the ring of the drain FIFO holds words in cycle m
   (section 9.2). The completing beat of one row in a layer of two or more
   passes needs no bound while the ring is empty. With ``drn_ready`` high
   from cycle m on, the first word of each completed row then leaves by
   cycle a+12.

The bounds of rule 3 are listed below.

.. table:: Latency pacing bounds

   ===================================  ===============  ================
   Completing beat                      Ring empty       Ring holds words
   ===================================  ===============  ================
   One row                              B <= 15, U <= 9  B <= 15, U <= 7
   One row, oldest job exposed          B <= 15, U <= 7  B <= 15, U <= 7
   Row pair                             B <= 13, U <= 6  B <= 12, U <= 4
   ===================================  ===============  ================

Behind an empty ring every word enters O in the cycle in which it arrives, so
the bounds on U have the row's first word decided by cycle a+6, and B is then
never more than U + 6. A pair's first word is decided in cycle a+3, when its
job is seen, because the turnover of section 6.3 needs its drain to start
then. A word that arrives while the ring holds words is written and read back
before it enters O, up to two cycles later, so one row needs its first word
decided by a+4, and a pair needs an empty ring when its first word arrives in
cycle a+8, which B <= 12 and U <= 4 ensure.

The oldest job is exposed when the plan of the next row-pass is not yet
loaded or first-writes a buffer that the oldest job still reads. The first
beats of that row-pass can then defer the oldest job's last reads by a cycle
each, and U <= 7 has those reads decided by cycle a+3, before the first such
beat is seen.

The bounds count every undecided word of earlier jobs, although a head goes
ahead of earlier bodies, because at P = 1 they keep the drain no more than a
few words behind the link. With P of 2 or more the south port drains a row
in the time of a row's passes, so a single row's completing beat is let
through on its head alone. That beat ends the last pass of its row-pass,
which first-writes no buffer, so no read is deferred in cycle a+3, and a
beat seen in a+4 is of column 0, which defers no read of column 127. The
head is therefore decided in cycle a+3, in a+4 after a half column, or in
a+5 after a column 127 that it found at its start. Behind an empty ring the
words ahead stream to the port, so the first word leaves by a+11.

The parity rule of section 3.4 is applied in the link control on top of the
permit.

5.4 Collision rules
-------------------

A drain read never meets an accumulation read on one macro, because a
buffer is read by the accumulation only after its first-write of a new row,
which rule 2 holds until its drain has been decided. A drain read can meet a
first-write in its last few words, and rule 5.2 defers it by a cycle.

6 Latency and throughput
========================

6.1 Latencies
-------------

The table below gives the fixed latencies, counted from the cycle in which
the completing beat is accepted to the cycle in which the first word of the
row is valid at the south port, with ``drn_ready`` high and an empty drain
FIFO.

.. table:: Latencies

   ================================================  =====  =======
   Latency                                           Bound  Design
   ================================================  =====  =======
   Read to write-back of one word                    3      3
   Completing beat to first word, one row            12     9
   Completing beat to first word, row H-2 of a pair  12     9
   Completing beat to first word, row H-1 of a pair  12     11
   Completing beat to first word, south stall in     12     15
   cycles a-3 to a-1 (a miss of the requirement)
   ================================================  =====  =======

The first word of a row is decided in cycle a+3 (by a+5 behind the body of
an earlier row, section 5.3), read in the partition at the end of a+5,
registered at the end of a+6 and a+7, and enters the south output register
at the end of a+8. A word that arrives while the ring of the drain
FIFO holds words enters the output register up to two cycles later than by
the bypass (section 9.2), and the pacing bounds of section 5.3 allow for this.

The requirements bound this latency at 12 cycles for every row, and the
design misses that bound after a south stall. The bound holds only for a
completing beat accepted in cycle a while ``drn_ready`` is high from cycle
a-3 until the row's first word is taken. The permit for cycle a is decided
in cycle a-3 from the words still ahead of the row, so a stall in cycles a-3
to a-1 is not seen in time and delays that row's first word by up to the
length of the stall, to at most 15 cycles. Holding every completing beat
against such a stall would refuse one beat at the end of every layer at
P = 2, which the requirements forbid.

6.2 Throughput
--------------

With P of 2 or more, beats back to back and ``drn_ready`` high, the link is
never refused and an output row leaves every 128 x P cycles. This includes
a layer of one row that follows a row pair, whose row completes while the
pair's words still occupy the south port. At P = 2 the south port is busy in
every cycle. With P = 1 the south port limits a layer to one row every 256
cycles, and latency pacing holds the completing beats. A south stall at
P = 2 is never recovered within the layer, so latency pacing turns it into a
link stall of the same length.

The sustained-workload run of the testbench prints
``FIGURE row_pass_cycles``, the cycles from the first to the last accepted
beat of the run, plus one, divided by the number of row-passes accepted, and
``FIGURE drain_latency_cycles``, the largest latency of any row in the run,
including the last two rows of every layer.

6.3 Buffer turnover
-------------------

At P = 2 the drain of row y is decided in cycles a+3 to a+258 after its
completing beat, and the next first-write of its buffer is accepted in cycle
a+257 at the earliest. In cycle a+254, when the permit for a+257 is decided,
four words are undecided, so rule 2 passes. At the end of a layer the pair
order of section 2.2 leaves row H-2 with two undecided words at that point,
so the next layer is not held either. This holds only if the pair's drain
starts when its job is seen, in cycle a+3. After a layer of one pass, whose
completing beats latency pacing holds, the pair bound U <= 6 of section 5.3
ensures it. A head that goes ahead of the body in progress delays it by two
or four words. A single row seen at the start of column 127 of a pair's row
H-2 lets that column go first, so that the column leaves before the next
layer's first-writes of the buffer and none of its reads is deferred.

7 Clocks, resets, gating, scan and Vt
=====================================

7.1 Clocks
----------

``clk`` (673.4 ps) and ``aclk`` (1,346.8 ps) enter on the west edge. ``aclk``
is divided from the core clock outside the block and its rising edges
coincide with every second rising edge of ``clk`` at the ports. Paths between
the two clocks are timed as synchronous. In ``shift`` both clock ports carry
the 100 MHz scan clock.

``clk`` runs as a trunk along the south band with one branch to each
partition's clock pin at the middle of its south edge and one up the central
channel to the link control. Each partition's tree is built to a fixed
insertion delay that the top's tree allows for, so that port registers at
both levels sit within 30 ps of the mean arrival. The ``aclk`` tree serves the
west end of the band and is balanced to ``clk`` at the crossing registers.

At the top, a trunk of repeaters runs from the ``clk`` port along the band
to its middle, just below the partitions. There it splits into the
partition branch, with equal paths to the four partition clock pins, and
the root of the top's register tree, so that a partition's register and the
top's share the trunk. Delay cells after the split set the mean arrival at
the top's registers one partition mean arrival after the partition pins,
the FIFO SRAM clocks are set within 10 ps of that mean, and the ``aclk``
root is delayed to meet ``clk`` at the registers that cross between the two
clocks. After routing, both roots are trimmed on extracted wires to within
10 ps. The output and skid registers' gates are copied down to clusters of
at most 160 registers, each copy at its cluster's centre.

The partition's clock arrival, from its ``clk`` pin to its registers, is
given below as its timing views state it, at zero input slew. The mean is
the midpoint of early and late arrival averaged over every register, which
the port budgets count from and which the views step writes beside each
view. The top's tree is balanced to that mean. The views' own
``max_clock_tree_path`` is the latest clock pin and lies 104 ps past the
mean at SS. The tree is built of ``BUFx12f`` cells with wires priced on M5.
These figures come from the views of the final partition (the route of run
C28 after its Vt stage, sizing rounds, route mend, Vt pass, length repair,
clock skew stage and touch rounds), timed on the open extractor's
parasitics of its DEF, which put the mean at 384.8 ps at SS, against
384.77 ps by sign-off's extraction in S72 (check run P10). The layout
tool's own extraction put an earlier layout's mean 5.0 ps later (check run
P06), so the views keep the open extractor. The table gives the earliest
and latest clock pins at the view's smallest input slew.

.. table:: Partition clock arrival, rising edge

   ==========  ==========  ===================  ===================
   Corner      Mean (ps)   Earliest (ps)        Latest (ps)
   ==========  ==========  ===================  ===================
   SS          384.8       336.6                489.2
   TT          294.4       258.3                388.7
   FF          243.9       214.4                331.8
   ==========  ==========  ===================  ===================

7.2 Resets
----------

``rst_n`` and ``aresetn`` are active low. Each passes through a two-flop
synchronizer in its own clock, behind the wrapper ``cla_reset_sync``, which
synchronizes both assertion and release, so that no port output or flop
changes at an arbitrary time. In ``test_mode`` the wrapper passes the pin
through. Every control flop resets synchronously, and every port closes
from the synchronizer's registered output, in the same cycle as or before
the logic behind it. The datapath registers have no reset: the partition's
ingress, alignment, sum and read data registers, its ``drn_data`` register
and the drain FIFO's skid register. Their values are used only after a
transfer has loaded them, and the partition's ``drn_data`` has no defined
value outside the cycle in which a requested word is due, a reset among
them. Each partition receives a registered copy of the synchronized core
reset on its ``rst_n`` and registers it again before use.

.. table:: Resets

   ==============  ==============  ===============================================
   Reset           Minimum length  Effect
   ==============  ==============  ===============================================
   ``rst_n``       16 ``clk``      Link control, sequencer, partitions, drain FIFO,
                   cycles          status, interrupt status and counters return
                                   to their reset state. No layer is open, base is
                                   0 and drain words in flight are dropped. The
                                   AXI registers keep their values
   ``aresetn``     8 ``aclk``      AXI interface and the registers ``CTRL``,
                   cycles          ``LAYER`` and ``IRQ_ENABLE`` return to their
                                   reset values. A layer that is open runs to its
                                   end with the size it sampled
   ==============  ==============  ===============================================

The core reset length covers the synchronizer (2 cycles), the registered copy
and the partition's own register (2), the clock gates (1), and the longest
pipeline that it clears, the drain path (6), with margin. While a reset is
asserted, the ports of its domain accept nothing: ``lnk_ready`` and
``drn_valid`` are low during a core reset, and ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``
during an AXI reset.

7.3 Clock gates
---------------

Every clock gate is a ``cla_clock_gate`` wrapper around the kit's ICG, with
its test enable on ``scan_en``. Each partition has a root gate at its clock
entry, enabled by ``seq_clk_en`` through a register beside the gate, and the
drain FIFO datapath has its own branch gate. The root gate is clocked ahead
of every register below it, so its enable cannot come from the port within
the cycle. The sequencer loads each partition's enable register from its
next mode, so the partition's root gate opens and closes in the same cycle
as the FIFO's branch gate. Leaf gates cover each pipeline stage and register group. Every
gate is held open while the reset of the flops behind it is asserted.

7.4 Idle and wake-up
--------------------

Idle is clocks running and the link idle, whether or not a layer is open.
The sequencer counts cycles in which it sees no acceptance, no ``lnk_valid``
and no drain activity (no job, no outstanding word). After 32 such cycles it
drops the permit, waits 12 cycles for beats in flight to clear, and then
closes the partitions' root gates and the FIFO branch gate. Any acceptance or
``lnk_valid`` seen before the gates close cancels the sleep.

While asleep the permit is low. The registered ``lnk_valid`` level, seen
three cycles late, is the wake request: the sequencer opens the gates and
allows the permit four cycles later. Activity seen in the cycle in which the
gates would close cancels the sleep, and the gates stay open. A wake request
while the gates are opening changes nothing. When idle only the link
control, the sequencer, the AXI registers and the clock roots toggle. Idle
macros have their enables low.

7.5 Scan
--------

Scan is full scan with eight chains per partition (``scan_in[7:0]``,
``scan_out[7:0]``) and four at the top. Top chains 8p to 8p+7 are partition
p's; chains 32 to 35 are the top's own, with the ``aclk`` flops on chain 35.
Flops are swapped to scan flops after the floorplan and stitched by location
after global placement. The two synchronizers stay out of the chains. ASAP7's
scan flop has only an inverting output, so a chain inverts at each flop.

7.6 Vt
------

Cells are LVT, with SLVT only where timing needs it (at most 25% of the cells
at each level) and RVT where slack allows for leakage.

8 Memories
==========

All 72 macros are ``fakeram7_64x256`` (64 words of 256 bits, single port,
33.25 x 46.8 um, pins on one long edge on M4): 16 in each partition and 8 in
the drain FIFO. Each is instanced through ``cla_sram_64x256``. The kit ships
an empty stub, so ``rtl/fakeram7_64x256.sv`` is the project's behavioural
model: a write with ``ce_in`` and ``we_in`` stores ``wd_in`` at the rising
edge, and a read with ``ce_in`` and without ``we_in`` gives the word on
``rd_out`` after the edge, which holds until the next read. Each macro is
taken as 3 mW for IR drop.

9 Drain FIFO
============

9.1 Organisation
----------------

The drain FIFO holds half a row (64 columns of 2,048 bits) in eight macros.
For partition p, macro F[p][A] holds lanes 0 to 7 and F[p][B] lanes 8 to 15.
Words alternate between halves, because every head and body starts with half
0 and a head goes in only between two columns. Word k of the stream since
reset (counted modulo 128) therefore lives in the four A macros for even k
and in the four B macros for odd k, at address (k mod 128) div 2. The four A
macros act as one 1,024-bit sub-FIFO and the four B macros as the other.

The queue from the partitions' outputs to the south port has the output
register O at the south pins, the ring of 128 slots in the macros and one
skid register S. Its capacity C_Q is 129 words (the ring and O). The
sequencer never has more than C_Q words decided and not yet taken, so a word
always finds room when it arrives.

9.2 Operation
-------------

In each cycle a sub-FIFO is read, written or idle, never read and written:

* O is taken when ``drn_valid`` and ``drn_ready`` are both high, and then
  loads the next word: the oldest ring word if there is one, else the
  arriving word (bypass).
* Each sub-FIFO keeps its oldest unread word on the macros' read outputs,
  which hold between reads. When O takes that word, or when a word is written
  into an empty sub-FIFO, the sub-FIFO reads its next word in the following
  cycle. These prefetch reads depend only on registered state.
* An arriving word and the word in S are written into their slots unless
  their sub-FIFO is being read. A word that cannot be written waits in S. A
  word that bypasses is written too, into the slot that it takes and that
  is never read, so that the macros' enables and write data never depend
  on ``drn_ready``. S and the arriving word always belong to different
  sub-FIFOs, and at most one sub-FIFO is read in a cycle, so one skid
  register is enough.

A word that reaches an empty queue while O is empty or being taken enters O at
the end of that cycle, one cycle before it is valid at the port. While the
output streams, the FIFO takes in only what it sends out, and it fills only
while the south port takes no words.

The ring holds words when a word has arrived and not yet entered O, whether it
is in the macros or in S. A word that arrives in cycle t while the ring holds
words is written at the end of t, read at the end of t+1 and enters O at the
end of t+2 at the earliest, so it is valid at the port in cycle t+3 instead of
t+1. After a south stall the ring stays in use for as long as the output
streams. The FIFO gives the sequencer the registered state of whether the ring
holds words, and latency pacing uses it in the same cycle (section 5.3).

The outcome of each case in which requests meet in the FIFO is given below.

.. table:: Requests that meet in the drain FIFO

   ============================================  ==================================================
   Case                                          Outcome
   ============================================  ==================================================
   Arrival, O empty or taken, ring empty         the arriving word enters O (bypass), and is
                                                 written into its slot, which is never read
   Arrival, O full and not taken, ring empty     the word is written into its slot
   Arrival, O taken, ring holding words          O loads the oldest ring word once it stands on the
                                                 read outputs, and the arriving word is written
                                                 into its slot or waits in S
   Write and prefetch read of one sub-FIFO       the read wins, and the word waits in S
   Write of S and of an arriving word            both are written, because they belong to different
                                                 sub-FIFOs
   Job start as a job's last word enters O       both apply to the queue of started jobs
   ``drn_ready`` during a core reset             ignored, and ``drn_valid`` is 0
   ============================================  ==================================================

9.3 Tags
--------

The ring holds only data. The output register's tags are generated by a
second copy of the drain order (``cla_drain_order``), which advances on every
word that enters O, from a queue of up to eight jobs that the sequencer has
started. Each started job carries the place of its first head word in the
stream since reset, modulo 256, and the copy takes that job's head when the
count of words that entered O reaches it. The last job of a layer carries a
flag, and ``LAYER_DONE`` is set when the last word of that job is taken.

9.4 Clock gating
----------------

The ring control, S and the macro clocks sit behind the FIFO branch gate,
which is open while the queue holds or expects a word, during reset, and
while the core is awake. O and its tag logic are on the band's own clock with
a leaf gate, which is open while a word is on offer to O (an arrival into an
empty ring, or a ring word on the read outputs) and during reset. O's
registers load only in a cycle in which O is empty or taken, so
``drn_ready`` selects their load and never reaches the gate's enable.
