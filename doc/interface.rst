.. ===========================================================================
.. interface.rst  Ports, protocols and registers of the CLA
.. ===========================================================================

=====================
CLA Interface
=====================

1 Top-level ports
=================

The ports of ``cla_top`` are listed below by edge. Times are port budgets on
the clock named, with the outside delay counted from the mean clock arrival
at the registers. Reset values hold while the reset of the port's domain is
asserted. ``drn_data`` and the drain tags reach their reset values one cycle
after ``drn_valid`` falls.

.. table:: Ports of cla_top

   ===================  ====  =======  ======  ========  ==========================================
   Port                 Dir   Width    Edge    Clock     Reset value and notes
   ===================  ====  =======  ======  ========  ==========================================
   ``lnk_valid``        in    1        north   clk       300 ps in
   ``lnk_ready``        out   1        north   clk       0; 300 ps out
   ``lnk_data``         in    4,608    north   clk       300 ps in; bits of partition p above it
   ``lnk_row``          in    11       north   clk       300 ps in
   ``lnk_pass``         in    6        north   clk       300 ps in
   ``drn_valid``        out   1        south   clk       0; 270 ps out
   ``drn_ready``        in    1        south   clk       270 ps in; ignored in reset
   ``drn_data``         out   1,024    south   clk       0; 270 ps out; bits of partition p below it
   ``drn_row``          out   11       south   clk       0; 270 ps out
   ``drn_col``          out   7        south   clk       0; 270 ps out
   ``drn_half``         out   1        south   clk       0; 270 ps out
   ``s_axi_awvalid``    in    1        west    aclk      740 ps in
   ``s_axi_awready``    out   1        west    aclk      0; 740 ps out
   ``s_axi_awaddr``     in    12       west    aclk      740 ps in
   ``s_axi_awprot``     in    3        west    aclk      740 ps in; not used
   ``s_axi_wvalid``     in    1        west    aclk      740 ps in
   ``s_axi_wready``     out   1        west    aclk      0; 740 ps out
   ``s_axi_wdata``      in    32       west    aclk      740 ps in
   ``s_axi_wstrb``      in    4        west    aclk      740 ps in
   ``s_axi_bvalid``     out   1        west    aclk      0; 740 ps out
   ``s_axi_bready``     in    1        west    aclk      740 ps in
   ``s_axi_bresp``      out   2        west    aclk      0; 740 ps out
   ``s_axi_arvalid``    in    1        west    aclk      740 ps in
   ``s_axi_arready``    out   1        west    aclk      0; 740 ps out
   ``s_axi_araddr``     in    12       west    aclk      740 ps in
   ``s_axi_arprot``     in    3        west    aclk      740 ps in; not used
   ``s_axi_rvalid``     out   1        west    aclk      0; 740 ps out
   ``s_axi_rready``     in    1        west    aclk      740 ps in
   ``s_axi_rdata``      out   32       west    aclk      0; 740 ps out
   ``s_axi_rresp``      out   2        west    aclk      0; 740 ps out
   ``irq``              out   1        west    aclk      0; 740 ps out
   ``clk``              in    1        west    --        core clock, 673.4 ps
   ``aclk``             in    1        west    --        register clock, 1,346.8 ps
   ``rst_n``            in    1        west    --        core reset, active low
   ``aresetn``          in    1        west    --        register reset, active low
   ``scan_en``          in    1        west    --        scan shift enable
   ``test_mode``        in    1        west    --        bypasses the reset synchronizers
   ``scan_in``          in    36       west    --        chains 0 to 35
   ``scan_out``         out   36       west    --        chains 0 to 35
   ===================  ====  =======  ======  ========  ==========================================

All west pins sit on the northern four fifths of revision B's west edge.

2 Link port
===========

2.1 Protocol
------------

A beat is transferred in a cycle in which ``lnk_valid`` and ``lnk_ready`` are
both high at the rising edge of ``clk``. Once ``lnk_valid`` is high it stays
high, with ``lnk_data``, ``lnk_row`` and ``lnk_pass`` stable, until the beat is
transferred. ``lnk_ready`` comes from a register and does not depend on
``lnk_valid`` in the same cycle. The MAC array raises ``lnk_valid`` without
waiting for ``lnk_ready``, which stays low while the core sleeps until
``lnk_valid`` wakes it (specification, section 7.4).

The MAC array sends the beats of a layer in order: input row r from 0 to H-1,
pass q from 0 to P-1 within each row, column c from 0 to 127 within each
row-pass. Channel n, kernel row k of a beat is
``lnk_data[72n+24k+23 : 72n+24k]``, a signed 24-bit value. The tags give r and
q. Layers follow each other without a marker.

2.2 Refusals
------------

``lnk_ready`` is low in a cycle when any of the following holds. The order in
which they apply is free, since each alone refuses the beat.

.. table:: Reasons for lnk_ready low

   ===========================  =============================================================
   Reason                       Rule
   ===========================  =============================================================
   Core reset                   ``rst_n`` synchronized low, and until the sequencer permits
   No open layer                ``CTRL.EN`` was 0 when the next layer would have opened
   Parity rule                  beat of t-3 accepted and exactly one of t-2, t-1 accepted
   First-write interlock        the next row-pass would write a buffer whose drain has more
                                than 8 undecided words, or too little queue space for them
   Latency pacing               a completing beat whose row could not leave within 12 cycles
   Sleep and wake-up            the partitions' clocks are gated or waking
   ===========================  =============================================================

A refused beat stays on the link and is taken later. No beat is lost, and the
order of accepted beats is the order sent.

2.3 Tag mismatch
----------------

An accepted beat whose ``lnk_row`` or ``lnk_pass`` differs from the expected
row or pass is processed as the expected beat. ``TAG_ERRORS`` counts it and
``IRQ_STATUS.TAG_ERROR`` is set.

3 Drain port
============

A word is transferred in a cycle in which ``drn_valid`` and ``drn_ready`` are
both high at the rising edge of ``clk``. ``drn_valid``, ``drn_data`` and the
tags come from registers. Once ``drn_valid`` is high it stays high, with the
word and tags stable, until the word is taken, except that a core reset drops
it. ``drn_ready`` may change in any cycle and is ignored while the core is in
reset.

Half h of column c of output row y carries channel 16p+8h+j on
``drn_data[256p+32j+31 : 256p+32j]``. Order, latency and throughput are given
in the specification, sections 2.2 and 6. Column 0 of a row can arrive
between two columns of an earlier row. Two rows with one ``drn_row`` can
then be open at once (one-row layers behind a row pair). Columns 1 to 127
of rows leave in the order in which their columns 0 left, so both halves of
a column 0 start a new row, and a word of columns 1 to 127 belongs to the
oldest row with its ``drn_row`` whose column 127 has not yet arrived. Rows
end in the order in which they complete.

4 AXI4-Lite port
================

4.1 Protocol
------------

The port is an AXI4-Lite slave on ``aclk`` with a 12-bit byte address and
32-bit data. Only ``addr[11:2]`` selects a register. One write and one read
can be outstanding at a time. The slave takes a write when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high: it raises ``s_axi_awready``
and ``s_axi_wready`` together in the next cycle, applies the write at the end
of that cycle, and raises ``s_axi_bvalid`` in the cycle after. It takes a read
by raising ``s_axi_arready`` in the cycle after ``s_axi_arvalid``, samples the
register at the end of the handshake cycle and raises ``s_axi_rvalid`` in the
next cycle. A new request is taken only once the previous response of its
kind has been accepted, at the earliest in the cycle in which that response
is accepted. The write and read channels are independent, and a write and a
read can be taken in the same cycle. All outputs come from registers.

Write strobes select bytes. A field that is written with part of its bytes
keeps the other bytes.

4.2 Responses
-------------

Registers in the map answer OKAY (0). Any other address answers SLVERR (2):
a write there changes nothing and a read returns 0.

4.3 Meeting requests
--------------------

A write takes effect at the ``aclk`` edge that ends the cycle in which
``s_axi_awready`` and ``s_axi_wready`` are high, and a read samples its
register at the edge that ends the cycle in which ``s_axi_arready`` is high.
One ``aclk`` cycle spans two ``clk`` cycles, and the core registers apply a
write in the second of them. ``LAYER_DONE`` and ``LAYERS_DONE`` change at
the end of the cycle after the take of a layer's last word, and ``TAG_ERROR``
and ``TAG_ERRORS`` at the end of cycle a+4 for a mismatched beat accepted in
cycle a. In the table an event occurs in the cycle of that change. The
outcome of every case in which two requests or a request and an event meet on
one register is given in the table below.

.. table:: Requests that meet on one register or resource

   ===================================================  ==============================================
   Case                                                 Outcome
   ===================================================  ==============================================
   Read and write of one register in one cycle          the read returns the value before the write
   Read and write of two registers in one cycle         both are served, and the order is free
   Read of a core register as it changes                the read returns the value before a change at
                                                        the edge that ends the handshake cycle
   Write of ``LAYER`` while a layer is open             the open layer keeps its size, and the next
                                                        layer that opens uses the new value
   Write of ``LAYER`` once the next layer has opened    that layer keeps the size it sampled, and the
                                                        layer after it uses the new value
                                                        (specification, section 2.4)
   Write of ``CTRL.EN`` = 0 while a layer is open       the open layer runs to its end, and so does a
                                                        layer that has already opened behind it. No
                                                        further layer opens
   W1C of an ``IRQ_STATUS`` bit as its event occurs     the bit stays set, for an event in either
                                                        ``clk`` cycle of the handshake cycle
   W1C of ``IRQ_STATUS`` with ``s_axi_wstrb[0]`` low    no bit is cleared
   Write to ``TAG_ERRORS`` as a mismatch occurs         the count is 0 afterwards, and the mismatch
                                                        still sets ``TAG_ERROR``
   Write to ``TAG_ERRORS`` with every strobe low        the count is cleared
   Write to ``STATUS`` or ``LAYERS_DONE``               OKAY, and nothing changes
   Write to a core register during a core reset         OKAY, and nothing changes
   ``aresetn`` during a layer                           the layer runs to its end, and so does a layer
                                                        that has already opened behind it. Then no
                                                        layer opens (``CTRL.EN`` is 0)
   ``rst_n`` alone                                      the AXI registers keep their values, and a
                                                        layer opens after reset if ``CTRL.EN`` is 1
   ``drn_ready`` low during a core reset                ignored, and ``drn_valid`` is 0
   ===================================================  ==============================================

5 Registers
===========

The register map is given below. Reset values are those after the reset of
the register's domain: ``aresetn`` for the AXI registers and ``rst_n`` for the
core registers. Reserved bits read 0 and ignore writes.

.. table:: Register map

   ======  ===============  ======  ======  ===========  ======================================
   Offset  Register         Access  Domain  Reset        Fields
   ======  ===============  ======  ======  ===========  ======================================
   0x000   ``CTRL``         RW      AXI     0x0000_0000  [0] EN: layers may open
   0x004   ``LAYER``        RW      AXI     0x0000_0000  [10:0] H_M1: H - 1;
                                                         [21:16] P_M1: P - 1
   0x008   ``STATUS``       RO      core    0x0000_0000  [0] LAYER_OPEN: a layer is open
                                                         (specification, section 2.4), one
                                                         cycle late; [1] ASLEEP;
                                                         [2] DRAIN_BUSY; [26:16] ROW: input row
                                                         of the next expected beat, 0 while
                                                         no layer is open
   0x00C   ``IRQ_STATUS``   W1C     core    0x0000_0000  [0] LAYER_DONE; [1] TAG_ERROR
   0x010   ``IRQ_ENABLE``   RW      AXI     0x0000_0000  [0] LAYER_DONE; [1] TAG_ERROR
   0x014   ``TAG_ERRORS``   RO, WC  core    0x0000_0000  [15:0] mismatches, saturating at
                                                         0xFFFF; any write clears
   0x018   ``LAYERS_DONE``  RO      core    0x0000_0000  [31:0] layers ended, wrapping
   ======  ===============  ======  ======  ===========  ======================================

``irq`` is high while any bit of ``IRQ_STATUS`` and the same bit of
``IRQ_ENABLE`` are both set. It comes from an ``aclk`` register, so it follows a
change of either with a delay of one ``aclk`` cycle.

``STATUS.ASLEEP`` is 1 while the partitions' root clock gates are closed.
``STATUS.DRAIN_BUSY`` is 1 while a drain job is queued or words are in the
drain queue.

6 Partition ports
=================

The ports of ``cla_part`` are listed below. Every input is registered inside
the partition or comes from a register at the top with only buffers in
between, and every output comes from a register.

.. table:: Ports of cla_part

   ==================  ====  =====  ======  ================================================
   Port                Dir   Width  Edge    Function
   ==================  ====  =====  ======  ================================================
   ``lnk_data``        in    1,152  north   this partition's slice of the link
   ``lnk_beat``        in    1      north   ingress register holds an accepted beat
   ``clk``             in    1      south   core clock, middle of the edge
   ``rst_n``           in    1      south   registered copy of the synchronized core reset
   ``seq_clk_en``      in    1      south   root clock gate enable, for the next cycle
   ``seq_plan_load``   in    1      south   load ``seq_plan`` into the next-plan register
   ``seq_plan``        in    12     south   plan of the next row-pass
   ``drn_rd_en``       in    1      south   drain read request
   ``drn_rd_buf``      in    2      south   buffer of the drain read
   ``drn_rd_col``      in    7      south   column of the drain read
   ``drn_rd_half``     in    1      south   lane half of the drain read
   ``drn_data``        out   256    south   drain word, four cycles after the request
   ``scan_en``         in    1      south   scan shift enable
   ``test_mode``       in    1      south   test mode
   ``scan_in``         in    8      south   chains 0 to 7
   ``scan_out``        out   8      south   chains 0 to 7
   ==================  ====  =====  ======  ================================================

The drain read request is the partition's ready: the top asks for a word only
when it has room for it, so the partition's drain output needs no ready
input.
