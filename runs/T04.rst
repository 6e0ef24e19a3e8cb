.. ===========================================================================
.. T04.rst  Top grid, scan crossing, port buffers and port hold
.. ===========================================================================

===
T04
===

Cause
=====

Sign-off run S04 left four misses in the top's own layout and constraints.

The static drop read 3.12% on VDD and 3.00% on VSS against the top's 1.4%:

.. code-block:: text

   fail drop/VDD: 3.1241 % (at most 1.4), 21.9 mV at u_part1 (292.896, 207.796)
   fail drop/VSS: 3.0027 % (at most 1.4), 21 mV at u_part3 (676.512, 206.482)

Sign-off takes each partition as one load, drawn at the middle and both
ends of each of its M6 supply strips. Its current file shows the middle
current of every strip running along the 0.288 um strip to the nearest M7
strap, 5.1 um away at u_part1, and the M7 straps running up to 10.8 um to
the M8 straps, which were 21.6 um apart:

.. code-block:: text

   M6,287.2000,210.1470,M6,292.8960,210.1470,1.955e-03
   M6,292.8960,210.1470,M6,298.0000,210.1470,2.168e-03

Every crossing of the top's M7 straps with the strips had its via (16 straps
by 21 strips at u_part1), so the drop was in the strips and in M7, not in
missing vias.

The constrained check found no bound at the first flop of the aclk chain:

.. code-block:: text

   fail crossings/func: clk to aclk: no bound on the paths to u_axi_regs.write_response$_DFFE_PP_/SI

The chain had its own scan-in, ``scan_in[35]``, but the constraints timed
every scan pin on clk, and the false path from the scan inputs then cut a
crossing into aclk. The audit names the port as the start.

Port buffering at placement passed by ``aresetn``, ``rst_n`` and
``lnk_ready``, which meet the cells kept on ``test_mode``, and those cells are
dont_touch, so repair could not size them either. One of them, an INVx1 on
the bypass of the AXI reset synchronizer, drove 150 um at 0.446 ns. Its net
is constant under the flow's case analysis on ``test_mode``, so the flow's
repair never saw the slew.

On ``drn_ready`` into the FIFO macros, hold repair had put its delay into the
trunk after the port buffer, which all eight macros share (four buffers,
about 120 ps at SS in the first run of this record), and the far macros then
missed setup at TT. Flat timing (run F02) reads the same paths lower still,
because the mean arrival that the port budgets count from includes the
partitions' registers there: 52 ps lower than the top's sign-off at SS and
18 ps lower at FF on ``drn_ready``, and 48 ps lower at FF on the outputs.

Fixes
=====

The grid above M6 is derived from the partitions' current and their strips
(floorplan document, section 1.10). An M7 pair straddles each partition's
middle at a pitch of 7.104 um, which divides the partitions' pitch, an M8
pair runs along every strip pair at 10.8 um, 1.2 um off the strips, and M9
pairs straddle the middles at 21.312 um. The offsets are computed from the
partition's LEF pins and the floorplan, so revision B keeps them.

The aclk chain's ports are timed on aclk, the other chains' on clk. The chain
count, the ports and the scan check are unchanged.

After detailed placement, the placement hook frees the test mode cells,
buffers every port that meets one (``aresetn``, ``lnk_ready`` and
``test_mode``; ``rst_n`` already had its buffer from repair), and repairs
their nets for slew and load with ``test_mode`` free, then holds them again.

Before each hold repair of the flow, paths between the clk ports and the
top's registers and FIFO macros are held to their own margins, with a
buffer at each input path's endpoint or before each output port's driver:
80 ps at slow and 45 ps at fast from the inputs, 35 ps at fast to the
outputs. The margins take in the flat offsets above and the flow's own
reading of these paths in its two-corner session, about 20 ps off against
sign-off. Hold repair then finds nothing on these paths and leaves the trunk
alone.

Result
======

The table gives revision A before (run S04, and run F02 for flat timing) and
after (this run, layout after its ECO round). Sign-off ran with ``--only
ir,electrical,crossings,constrained,slack``.

.. table:: Revision A, before and after

   ====================================  ==================  ==================
   Figure                                S04, F02            T04
   ====================================  ==================  ==================
   Static drop, VDD                      3.12% (21.9 mV)     0.925% (6.5 mV)
   Static drop, VSS                      3.00% (21.0 mV)     0.97% (6.8 mV)
   Drop at the partitions, VDD / VSS     21.9 / 21.0 mV      4.0 / 4.5 mV
   Worst slew, SS (ns)                   0.446               0.193
   Ports with no buffer                  2                   0
   Unbounded crossings                   1                   0
   Setup WNS, SS (ps)                    -210.2              -197.9
   Setup WNS, TT (ps)                    -16.4               +2.1
   drn_ready into the FIFO macros, TT    -16.4               +9.7
   Hold WNS, FF (ps)                     +3.1                +10.4
   Flat hold, SS func / shift (ps)       -38.0 / -37.6       +21.4 / +9.7
   Flat hold, FF func / shift (ps)       -14.9 / -31.9       -0.7 / -36.9
   Cells                                 29,760              25,945
   SLVT share                            16.9%               4.3%
   ====================================  ==================  ==================

The worst drop is now the top's own, at a clock buffer in the channel
between ``u_part1`` and ``u_part2``:

.. code-block:: text

   pass drop/VDD: 0.925 % (at most 1.4), 6.48 mV at clkbuf_10_3__f_clk (392.85, 81.27)
   pass drop/VSS: 0.97129 % (at most 1.4), 6.8 mV at clkbuf_10_3__f_clk (392.85, 81)

The drop by layer on the feed of the partitions comes from sign-off's own
segment currents (``flow/power/ir_layers.py``), along the most loaded way
from the middle of a strip up to M9. Its sum lies within 0.5 mV of the
drop that sign-off reads at the partition. The table gives the worst
partition of each net in mV.

.. table:: Drop by layer at the partitions, sign-off at 0.7 V (mV)

   =========  ======================  ======================
   Layer      S04, VDD / VSS          T04, VDD / VSS
   =========  ======================  ======================
   M6         15.33 / 13.78           0.00 / 0.00
   V6         0.57 / 0.50             1.41 / 1.36
   M7         3.23 / 3.07             1.36 / 2.50
   V7         0.36 / 0.36             0.70 / 0.42
   M8         2.69 / 3.58             0.96 / 0.00
   V8         0.07 / 0.05             0.07 / 0.39
   Sum        22.27 / 21.33           4.51 / 4.66
   Measured   21.87 / 21.02           4.01 / 4.46
   =========  ======================  ======================

Sign-off joins the middle's tap to the via of the new M7 strap, so no strip
is left between them. The ECO round on this layout added no cell and
resized 10, with no hold repair, since the port hold had left nothing under
the flow's margin. ``make check-scan-top`` passed with chains
of 916, 916, 917 and 99 flops, and its fault target caught all four faults.
``make check-floorplan-top`` passed with its open rows.

The record took four layouts, each from the floorplan (about six minutes
with its ECO round), judged as above and by flat timing.

.. table:: Layouts of this record

   ====  =========================================  ========  ===========  ================
   Step  Change                                     VDD drop  TT setup     Flat hold SS/FF
                                                                           (ps)
   ====  =========================================  ========  ===========  ================
   a     grid, scan pins, port buffers              0.95%     not run      -16.9 / -14.1
   b     port hold, 60 ps at both corners           0.93%     -15.2        +21.4 / -2.6
   c     port hold, 60 ps slow and 25 ps fast       0.94%     +5.7         -2.5 / -6.6
   d     80 and 45 ps from inputs, 35 ps to         0.925%    +2.1         +21.4 / -0.7
         outputs at fast
   ====  =========================================  ========  ===========  ================

In step b the nearest FIFO macro took seven buffers and missed setup at TT
by 15.2 ps, and in step c flat timing still missed on ``drn_ready`` and on
the drain outputs at FF, where the flow's two-corner session reads these
paths about 20 ps off.

Open
====

Setup at SS is still bound by the link inputs into the partitions
(-197.9 ps, 4,849 ends), and ``drn_ready`` into the FIFO macros misses setup
there by up to 111.9 ps (143.7 ps in S04). The window on these paths is
narrow: 270 ps of input budget, 50 ps of macro setup and hold, and 75 to
90 ps between the early and late arrivals at the reference register and the
macros, which share no more of the tree than its root.

Flat timing misses hold by 0.7 ps at FF inside the partitions, on their sum
registers into their macros, and by 36.9 ps at FF in shift on the AXI
outputs (``irq``, ``s_axi_*``). The top's sign-off gives these outputs 12.9 ps
of hold at FF in shift, and the flow does not time the shift mode, so the
port hold cannot see them.

The SLVT share fell to 4.3% here but came out at 20.7% and 24.3% on steps c
and b of the same flow, against 25%. It follows the setup repair's Vt swaps,
which vary from one layout to the next, and has no margin of its own.

The port hold added 1,087 buffers, most of them on the drain outputs.

Unchecked
=========

The sign-off checks ran with ``--only ir,electrical,crossings,constrained,slack``
on each layout (slack from step b on), and routing and grid once on the last,
where both passed (0 router markers, no open or short). Lvs, antenna, power and the bench checks were not run,
and the deck (drc) DRC_RESULT. The early sign-off on the placed layout passed
its constrained check. ``make equiv-top`` proved the last layout's netlist
equal to the RTL. Revision B was built to GDS with the same grid (M8 offset
8.493 um, the straps at revision A's places, 0 router violations), where
``make check-pins`` passed; its ECO round and sign-off were not run. The last
layout was built a second time from the committed files and gave the same
ECO record. The routed picture shows no change that can be seen at its
scale, since it leaves the supplies out, so none was added. The partition was
not changed, and its layout and views are those of run C06.
