.. ===========================================================================
.. M01.rst  Route mend, Vt pass and length repair of the final partition
.. ===========================================================================

===
M01
===

This record covers the probes on the final partition's database (M01), the
three stages that the flow took from them (route mend, Vt pass, length
repair) and the sign-off runs on their layouts.

Cause
=====

The partition's route (C20) ended with 103 router violations, and the two
sizing rounds' reroutes left 67 in the router's own count (E06), 74 in
sign-off's routing check (S20): 42 M6 shorts, most of them at x 124.1 to
124.6 um and y 90 to 147 um, along the pin edge of the middle column of
half B (``u_buf1_bank0_halfb`` and ``u_buf2_bank0_halfb``, whose edge lies
at x = 124.402 um), a few at the other three pin edges (x 33.3, 57.4 and
148.5 um). The congestion report of C20's global route was read by gcell:
3,317 of its 4,442 tracks of overflow are on M6, and the horizontal
overflow lies within 5 um of the four pin edges over macro rows 1 and 2
(x 30 to 35, 55 to 65, 115 to 125 and 145 to 155 um; y 70 to 145 um). Over
the macros M6 is the only horizontal layer, since the macro's obstruction
covers M1 to M4. The wires of the shorts were read from the DEF: nets such
as ``_00870_`` run up the macro's edge on the M5 tracks just inside it
(x 124.044 to 124.380 um) with short M6 jogs between them, and long nets
such as ``net2746`` cross the macros on M6 with jogs at the same place.
The router's further calls on the whole database kept 47 of them, and a
rip-up of the 6,132 nets whose boxes met the crowded places left 1,862
(C27).

Probes
======

Each probe ran on a copy of the second sizing round's database (E06) at
four threads, with the partition's layers (M2 to M6); the probe scripts are
not part of the flow. A probe takes up a set of nets (their wires are
destroyed), routes them globally as an incremental update and then in
detail around the rest.

.. table:: Route mend probes on the final partition (router's count after)

   =====  ==================================================================  ==========
   Probe  Nets taken up, and settings                                         Violations
   =====  ==================================================================  ==========
   a      the 103 nets named in the 67 violations                             56
   b, c   1,006 nets, M6 capacity cut by half around each M6 violation        global route stopped (congestion)
   b2     the 1,006 nets with wire within 0.3 um of a violation, any layer    0
   c2     the 103 nets, wires allowed off the tracks                          56
   d      M5 obstructions 0.2 um wide over each macro's pin edge, 492 nets    5,273
   e1     as b2, with global route estimates loaded (timing-driven routes)    41
   e2     as e1, the 1,006 nets routed first                                  661
   e3     as b2, neighbours with driver slack under 30 / 60 ps left in place  41 / 45
   =====  ==================================================================  ==========

Probe b2 routed in 261 s. It became the route mend stage, which wrote the
same result from the flow (0 router violations, no open net, no antenna
net), twice. Sign-off's checks on its layout (S33: ``--only
routing,drc,lvs,slack,electrical``) passed routing, drc (the deck's 88
windows) and LVS, and failed only on the open list's rows for them, which
then had nothing to hold. Setup fell from -7.9 ps over 16 ends (S20) to
-35.5 ps over 50 ends (339 ps in all): the mend had made some of the nets
that it took up 20 to 45 um longer, among them ``net3626`` and
``net30573`` behind the read word ``g_buffer[2].g_half[1].word[40]``, the
start of the worst paths into the sum registers of ``g_slot[1]``.

Setup was then won back with no new cell:

- A third sizing round on the mended layout resized 116 cells and rerouted
  312 nets, and left 31 router violations; a mend after it (599 nets) left
  5,805 (M01s). Not adopted.
- The Vt stage's script on the mended layout swapped 371 cells of the
  failing paths to SLVT and 340 spare SLVT cells back to LVT, with no wire
  changed: -45.5 to -39.1 ps at SS on the layout tool's extraction, SLVT
  share 24.00% (M01v). Sign-off's slack check on it (S34): -29.0 ps over 26
  ends (201 ps in all). Adopted as the Vt pass after the mend.
- The nets of the failing paths that the mend had lengthened by more than
  5 um (6 of the 894 nets on those paths, ``net30573`` among them, 76.9 um
  before the mend and 121.9 um after) were routed again, each bounded at
  1.05 times its length before the mend: 0 router violations, -39.1 to
  -23.1 ps at SS on the layout tool's extraction (probe f1, two threads;
  -23.4 ps in the stage at four threads). Adopted as the length repair.
- Sign-off's whole run on that layout (S35, stopped after 17 checks once it
  was superseded) read setup -12.2 ps over 15 ends and hold -1.0 ps at FF on
  two ingress registers (``lnk_data[238]`` into ``ingress[238]``, behind five
  SLVT hold cells), where the stage's extraction read +0.5 ps. The length
  repair now ends with hold by Vt: ends with under 5 ps of hold slack at FF
  take a slower twin on a data cell of their path where 30 ps of setup slack
  stays (35 swaps; +0.5 to +3.5 ps on the stage's extraction, setup
  unchanged; M01l).

Stages
======

The flow now runs three stages after the partition's second sizing round
(``flow/eco/mend.mk``): the route mend (``flow/eco/route_mend.tcl``, with
``flow/eco/mend_nets.py``), the Vt pass (``flow/eco/vt_recover.tcl``, as in
the Vt stage) and the length repair (``flow/eco/length_repair.tcl``, with
``flow/eco/grown_nets.py``). The mend and the length repair are taken back
where their router leaves more violations than their input's or a net
without wire (``flow/eco/mend_check.py``); the guard refused four bad logs
and a report with more violations (``make check-mend-faults``). The
partition's views and final netlist come from the last of them.

Results
=======

.. table:: Final partition before and after (sign-off runs S20 and S36)

   ==========================  ===========================  ===========================
   Figure                      S20 (after E06)              S36 (after M01l)
   ==========================  ===========================  ===========================
   checks passed               23                           26
   routing                     74 violations, 42 M6 shorts  passes
   drc (88 of 437 windows)     4                            passes
   LVS                         42 shorts                    passes
   setup at SS                 -7.9 ps, 16 ends, 33.3 ps    -12.2 ps, 15 ends, 69.4 ps
   hold                        +0.9 ps                      +1.8 ps
   static IR drop              1.09%                        1.09%
   power                       96.3 mW                      96.3 mW
   cells placed                51,823                       51,823
   ==========================  ===========================  ===========================

S36 ends SIGNOFF OPEN: slack and the die area goal are open. With the
route clean, the views step first took the layout tool's extraction, whose
mean register arrival at SS was 395.0 ps against 390.0 ps by sign-off's
extraction (P06), so that the top balanced its tree 5 ps late; the views
had come within 0.1 ps while they took the open extractor's parasitics
(P05). The views now read the open extractor's parasitics wherever they are
given (commit ``a07020b``): 390.10 ps against 390.01 ps (P07).

Tops on the mended partition
============================

Both tops were built again on the views of each of the partition's layouts
above, by the top's flow of commit ``8d21762``, and timed by sign-off's
slack check after their ECO rounds:

.. table:: Tops on the partition's layouts (setup at SS, ends, sum; hold)

   ========  ==================  ===========================  ===========================
   Build     Partition           Revision A                   Revision B
   ========  ==================  ===========================  ===========================
   T12       E06 (before)        -66.8 ps, 2,090, 13.8 ns     -57.6 ps, 974, 9.8 ns (S28)
                                 (S27)
   T13       M01m                -58.1 ps, 2,676, 24.6 ns     -82.0 ps, 2,493, 26.3 ns;
                                 (S41)                        shift hold -4.0 ps (S42)
   T14       M01v                -93.6 ps, 900, 8.8 ns (S43)  -54.7 ps, 2,424, 23.0 ns (S44)
   T15       M01l before hold    -90.9 ps, 2,267, 20.9 ns;    -64.6 ps, 3,122, 29.1 ns;
                                 shift hold -3.5 ps (S45)     shift hold -4.2 ps (S46)
   T16       M01l, views at      -73.7 ps, 1,454, 13.05 ns    -81.2 ps, 2,512, 23.7 ns
             395.0 ps            (S37)                        (S38)
   T17       M01l, views at      -70.9 ps, 2,323, 45.6 ns     -131.7 ps, 2,455, 19.8 ns;
             390.1 ps            (S47)                        TT -33.6 ps (S48)
   T18       T17, root chains    -67.4 ps, 1,117, 11.6 ns     -73.8 ps, 1,541, 9.6 ns
             spread              (S51, S53)                   (S52, S54)
   ========  ==================  ===========================  ===========================

The partition view's minimum period went from -7.9 ps (T12) to -45.5,
-39.1, -23.4 and -12.2 ps with the partition's setup. Hold is met in both
modes at T14, T16 and T17. The top's worst ends move by up to 60 ps from
one build to the next on partitions whose ports changed little: the worst
is always ``drn_ready`` into the FIFO macros' chip and write enables or into
the FIFO output clock gate's enable. At T17b that path runs through nine
repair buffers across the FIFO band, and its input delay counts from a
register that sign-off clocks 110 ps after the FIFO macro once its derates
apply, since the reference pin gets no common-path credit (T11).

Sign-off's whole run on T17a (S49, stopped once it had read it) failed the
IR check: 1.411% on VDD against 1.4%, at ``clk_tree_delay8841`` beside the
``clk`` port, where the 22 ``BUFx16f_ASAP7_75t_SL`` of the root delay chain
stood in one place. The chains now wind through a grid of four columns,
4 um apart, beside their port (commit ``328caa4``), and T18 reads 1.22% at
A and 1.08% at B (S51, S52). T18 are the layouts of record; their whole
sign-off runs are S53 (SIGNOFF OPEN, 26 checks passing; open slack,
levels and goals) and S54.

