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

.. table:: Review findings

   =====  ========  ==============================================  ==============================================  ===================================
   Case   Severity  Failing case                                    Fix                                             Covered by
   =====  ========  ==============================================  ==============================================  ===================================
   R1     serious   Last two rows of a layer drained one after the  Row pair order: first column of both rows,     ``layers``, ``workload``
                    other put row H-1 about 264 cycles late         then the rest of each (specification 2.2)
   R2     serious   Buffer mapping restarting at each layer         Buffer (base + y) mod 4, base advanced by H    ``layers``, ``workload``
                    overwrote rows still draining                   at each layer (specification 3.1)
   R3     serious   Drain reads and first-writes met on one         First-write interlock in the permit, collision ``stalls``, RTL assertion
                    single-port macro; the FIFO cannot absorb       check in the drain schedule
                    half a row at P = 1                             (specification 5.2, 5.3)
   R4     serious   Clock gates closed during reset, so             Every gate held open while its reset is       four-state run, gate-level runs
                    synchronous resets never acted                  asserted (specification 7.3)
   R5     serious   Handshake outputs accepted a transfer as        Outputs gated by the domain's registered      ``resets``
                    reset began                                     synchronizer output (specification 7.2)
   R6     serious   A south backlog broke the 12-cycle bound        Latency pacing rule (specification 5.3)       ``stalls``
   R7     serious   Idle was narrower than the requirement's        Root and FIFO gates close after a fixed idle  ``sleep``, idle-ratio script
                                                                    count, also in an open layer
   R8     serious   The band cannot reach 55% utilization           None within the requirements; the band is     floorplan check script
                                                                    sized to the FIFO row and the miss is listed
   R9     serious   Die near 3:1 with the datapath in wide          Second partition arrangement placed and       trial runs in runs/
                    channels                                        globally routed beside the first
   R10    serious   Channel regions overfilled by hold buffers      Every region sized to about 62%               floorplan check script
   R11    minor     The parity rule also refuses history 1,0,1      Both refused histories stated                 ``bubbles``
                                                                    (specification 3.4)
   R12    minor     Counting the raw valid, which repeats while     Sequencer receives the registered acceptance  ``bubbles``, ``tags``
                    a beat is refused
   R13    minor     Drains tied to the next row's first beat        Drain job queued on the completing beat       ``stalls``
   R14    minor     Little time between a drain's last read and     Drain decided from the completing beat, with  ``workload``
                    the next first-write at P = 2                   the interlock behind it (specification 6.3)
   R15    minor     IR shares of 1.5% and 1.5% reach exactly 3%     Partition 1.5%, top 1.4%                      sign-off ir at both levels
   R16    minor     A west pin legal in A and illegal in B          West pins above B's southern fifth            pin comparison script
   R17    minor     ``lnk_beat`` from one register to the outer     One acceptance register next to each          flat timing of the corridor
                    partitions is tight                             partition
   R18    serious   Interleaved pair drain freed row H-2's buffer   Row pair order of specification 2.2, and an   ``workload`` (P = 2), ``layers``
                    about 510 cycles after the layer's last beat,   interlock that only needs the last words of   (P = 3)
                    holding the next layer for about 250 cycles     the drain to be decided
                    at P = 2
   R19    serious   Nothing woke gated partitions: the sequencer    The registered ``lnk_valid`` level is sent     ``sleep``
                    saw only accepted beats                         as the wake request; the permit drops and
                                                                    beats clear before the gates close
                                                                    (specification 7.4)
   R20    serious   Revision B's strip cut into the FIFO macros     Revision A's band includes the strip south   floorplan check script, pin
                                                                    of the FIFO row and its halos, counted in    comparison script
                                                                    the band's utilization
   R21    serious   Asynchronous reset assertion reached the MAC    Both assertion and release synchronized;      ``resets``, crossings check
                    array's setup window and live flops through     ports and logic reset from the registered
                    paths excluded from timing                      output, timed normally (specification 7.2)
   R22    minor     A south stall in the three cycles before a      None without a refusal at every layer end at  ``stalls``, ``random``
                    completing beat delays that row's first word    P = 2; the bound is stated with ``drn_ready``
                    past 12 cycles (found by the testbench)         high from three cycles before the completing
                                                                    beat (specification 6.1)
   R23    serious   A one-row layer after a layer of two or more    None within the requirements: its 256 words  ``layers`` (H = 6, 1, 1 at P = 1 to
                    rows at P = 2 completes its row 256 cycles      cannot leave behind the pair's 512 within 12  3); the workload runs H = 1, 6, 5
                    after the row pair, while the pair's 512 words  cycles, so latency pacing holds the link for  and the refusal is listed as a miss
                    still leave (found by the testbench)            about 250 cycles
   =====  ========  ==============================================  ==============================================  ===================================
