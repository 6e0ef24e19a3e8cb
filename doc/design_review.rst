.. ===========================================================================
.. design_review.rst  Review findings against the plan
.. ===========================================================================

=============
Design Review
=============

1 Scope
=======

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case.
A second set of cases, found later by reading the plan, is entered from R18
on. The covering test names a testbench run (``+test=NAME``) or a script of
the flow.

2 Findings
==========

The table gives each finding, its severity, the fix in the specification and
the test or run that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Last two rows of a layer drained one after the other put row H-1 about 264 cycles late
     - Row pair order: first column of both rows, then the rest of each (specification 2.2)
     - ``layers``, ``workload``
   * - R2
     - serious
     - Buffer mapping restarting at each layer overwrote rows still draining
     - Buffer (base + y) mod 4, base advanced by H at each layer (specification 3.1)
     - ``layers``, ``workload``
   * - R3
     - serious
     - Drain reads and first-writes met on one single-port macro; the FIFO cannot absorb half a row at P = 1
     - First-write interlock in the permit, collision check in the drain schedule (specification 5.2, 5.3)
     - ``stalls``, RTL assertion
   * - R4
     - serious
     - Clock gates closed during reset, so synchronous resets never acted
     - Every gate held open while its reset is asserted (specification 7.3)
     - four-state run, gate-level runs
   * - R5
     - serious
     - Handshake outputs accepted a transfer as reset began
     - Outputs gated by the domain's registered synchronizer output (specification 7.2)
     - ``resets``
   * - R6
     - serious
     - A south backlog broke the 12-cycle bound
     - Latency pacing rule (specification 5.3)
     - ``stalls``
   * - R7
     - serious
     - Idle was narrower than the requirement's
     - Root and FIFO gates close after a fixed idle count, also in an open layer (specification 7.4)
     - ``sleep``, idle-ratio script
   * - R8
     - serious
     - The band cannot reach 55% utilization
     - None within the requirements; the band is sized to the FIFO row and the miss is listed
     - floorplan check script
   * - R9
     - serious
     - Die near 3:1 with the datapath in wide channels
     - Second partition arrangement placed and globally routed beside the first
     - trial runs G06 and G07 in the run records
   * - R10
     - serious
     - Channel regions overfilled by hold buffers
     - Every region sized to about 62%
     - floorplan check script
   * - R11
     - minor
     - The parity rule also refuses history 1,0,1
     - Both refused histories stated (specification 3.4)
     - ``bubbles``
   * - R12
     - minor
     - Counting the raw valid, which repeats while a beat is refused
     - Sequencer receives the registered acceptance
     - ``bubbles``, ``tags``
   * - R13
     - minor
     - Drains tied to the next row's first beat miss the bound when the MAC array pauses
     - Drain job queued on the completing beat
     - ``stalls``
   * - R14
     - minor
     - Little time between a drain's last read and the next first-write at P = 2
     - Drain decided from the completing beat, with the interlock behind it (specification 6.3)
     - ``workload``
   * - R15
     - minor
     - IR shares of 1.5% and 1.5% reach exactly 3%
     - Partition 1.5%, top 1.4%
     - sign-off ir at both levels
   * - R16
     - minor
     - A west pin legal in A and illegal in B
     - West pins above B's southern fifth
     - floorplan check script, pin comparison script
   * - R17
     - minor
     - ``lnk_beat`` from one register to the outer partitions is tight
     - One acceptance register next to each partition
     - flat timing of the corridor
   * - R18
     - serious
     - Interleaved pair drain freed row H-2's buffer about 510 cycles after the layer's last beat, holding the next layer for about 250 cycles at P = 2
     - Row pair order of specification 2.2, and an interlock that only needs the last words of the drain to be decided
     - ``workload`` (P = 2), ``layers`` (P = 3)
   * - R19
     - serious
     - Nothing woke gated partitions: the sequencer saw only accepted beats
     - The registered ``lnk_valid`` level is the wake request; the permit drops and beats clear before the gates close (specification 7.4)
     - ``sleep``
   * - R20
     - serious
     - Revision B's strip cut into the FIFO macros
     - Revision A's band includes the strip south of the FIFO row and its halos, counted in the band's utilization
     - floorplan check script, pin comparison script
   * - R21
     - serious
     - Asynchronous reset assertion reached the MAC array's setup window and live flops through paths excluded from timing
     - Both assertion and release synchronized; ports and logic reset from the registered output, timed normally (specification 7.2)
     - ``resets``, crossings check
   * - R22
     - minor
     - A south stall in the three cycles before a completing beat delays that row's first word past 12 cycles (found by the testbench)
     - None without a refusal at every layer end at P = 2. The bound is met with ``drn_ready`` high from three cycles before the completing beat and is otherwise a miss of the requirement, up to 15 cycles (specification 6.1)
     - ``stalls``, probe B02 (15 cycles at P = 1 and P = 2), ``random``
   * - R23
     - serious
     - A one-row layer after a layer of two or more rows completes its row while the row pair's words still leave, and latency pacing held the link for about 512 - 128 P cycles at P of 2 and 3 (found by the testbench)
     - Column 0 of each completed row leaves ahead of the bodies of earlier rows, so that its first word meets the bound without a hold (specification 2.2 and 5.3)
     - ``layers`` (H = 6, 1, 1 and 3, 1, 2 at P = 2 and 3, with the refusal check)
   * - R24
     - minor
     - After a south stall the drain FIFO ring stays in use, and a word written into it reaches the output one cycle later than the bypass, which put row H-1 of a pair at 13 cycles (found by the testbench)
     - Latency pacing tightens its bounds while the ring holds words (specification 5.3)
     - ``stalls``
   * - R25
     - serious
     - A two-pass layer right after a one-pass layer of 2 to 6 rows had the completing beat of its row pair refused, since the one-pass layer's last beat was admitted with a word of row H-3 undecided and the pair's drain then started late (found by reading the RTL)
     - A pair's completing beat needs U <= 6 behind an empty ring, so that its drain starts when its job is seen (specification 5.3)
     - ``layers`` (H = 5, 3 at P = 1, 2 and H = 4, 5 at P = 1, 2, with the refusal check)
