.. ===========================================================================
.. budgets.rst  Port timing and area budgets of the partition
.. ===========================================================================

==================
Partition Budgets
==================

1 Design
========

The partition ``cla_part`` is timed on its own against port budgets that
stand for the top around it. Every budget counts from the mean clock arrival
at the registers of the level where the port ends, as sign-off measures it.
The clock ``clk`` has a period of 673.4 ps, with 20 ps of setup and 8 ps of
hold uncertainty and derates of 5% early and late on cells and nets. The SRAM
macro, which has a typical view only, is derated by 10%.

The numbers below are the parts of a path that lie outside the partition.
The top's own paths use the complement, so that a path across the boundary
closes in one cycle when each side meets its part.

2 Terms
=======

The budgets are built from the terms in the table below. They hold at the
slow corner for the maximum delays and at the fast corner for the minimum
delays.

.. table:: Terms of the port budgets

   =============================================  =========  =========
   Term                                           Maximum    Minimum
   =============================================  =========  =========
   Outside delay of the link at the top           300 ps     0 ps
   Top's port buffer and the corridor wire        25 ps      10 ps
   Clock to output of a register at the top       60 ps      15 ps
   Buffered wire of up to 200 um at the top       100 ps     0 ps
   Setup of the capturing register at the top     60 ps      none
   Skew between the mean arrivals of the levels   30 ps      -30 ps
   =============================================  =========  =========

The skew term is the limit within which the top's tree places the
partition's registers around its own mean arrival (specification, section
7.1). It lengthens a maximum delay and shortens a minimum delay.

3 Functional mode
=================

The link data come from the MAC array through the top's port buffers and the
north corridor, with no register in between. Every other port is registered
at the top with only buffers between the register and the pin. The budgets
that follow from section 2 are given in the table below, as the SDC's
``set_input_delay`` and ``set_output_delay`` values.

.. table:: Functional port budgets

   ====================================================  =======================  ===================
   Ports                                                 Maximum                  Minimum
   ====================================================  =======================  ===================
   ``lnk_data``                                          355 ps (300 + 25 + 30)   -20 ps (0 + 10 - 30)
   ``lnk_beat``, ``rst_n``, ``seq_*``, ``drn_rd_*``,     190 ps (60 + 100 + 30)   -15 ps (15 + 0 - 30)
   ``scan_en``, ``test_mode``, ``scan_in``
   ``drn_data``, ``scan_out``                            190 ps (100 + 60 + 30)   -20 ps (10 - 30)
   ====================================================  =======================  ===================

The link budget leaves 298 ps for the path from the pin to the ingress
register, and the registered inputs leave 463 ps for the logic behind them.
The minimum budgets let the inputs change before the mean clock arrival, so
the ingress registers and the first registers behind the other inputs carry
hold buffers inside the partition.

Drivers are ``BUFx2_ASAP7_75t_L`` on every input. Loads are 40 fF on
``drn_data`` and ``scan_out``, in both modes: the top's wires from these
pins to the drain FIFO and to the next scan segment load them with up to
31.8 fF (run L01 over three tops), and the partition drives each from a
strong buffer at its pin.

4 Shift mode
============

In shift mode the clock is the 100 MHz scan clock (10,000 ps), ``scan_en``
and ``test_mode`` are held at 1, and every port has a maximum budget of
2,500 ps, the top's 2,000 ps plus 500 ps for its wiring, and a minimum of
-20 ps as in the functional mode. Every output carries 40 fF.

5 Clock leads
=============

The SRAM macros are clocked 30 ps and the ingress registers 15 ps ahead of
the mean register arrival at the slow corner. The tree builds both leads
from pin latencies. Three paths at the SRAM bound its lead, as the table
below gives for the worst path of each class at the corner where it binds.

.. table:: Bounds on the SRAM clock lead

   =================================  ======  ==================================================  ================
   Path                               Corner  Terms                                               Lead allowed
   =================================  ======  ==================================================  ================
   Write data and address, setup      SS      clock to output 136 ps, steering 118 ps, 150 um     up to 249 ps
                                              of buffered wire 100 ps, SRAM setup 50 ps,
                                              uncertainty 20 ps
   Read data into the read-data       SS      SRAM clock to output 240 ps with its 10% derate,    at least -166 ps
   registers, setup                           bank select 57 ps, wire and buffers 150 ps,
                                              setup 40 ps, uncertainty 20 ps
   Write data, hold without buffers   FF      clock to output 58 ps and steering 24 ps less 5%,   at least -15 ps
                                              SRAM hold 50 ps, uncertainty 8 ps
   =================================  ======  ==================================================  ================

A lead of 30 ps clears the hold bound by about 45 ps at the slow corner and
30 ps at the fast one, so that the write data need no hold buffers, and it
keeps 219 ps of the write setup bound. The tree sets a lead in steps of
about 10 ps. In run C06 the SRAMs were hung from the register tree with no
lead, arrived up to 56 ps after the mean, and their write data carried 1,398
hold buffers. With the lead they carried 243 (run C12a).

The ingress registers hold the link data against a minimum budget of
-20 ps, and their hold buffers were the largest class, 3,633 in run C11b.
Their lead stays inside the 30 ps within which section 2 counts on port
registers, since the tree built a requested 20 ps as 25 to 33 ps (run C16).
The link's setup budget leaves the ingress registers more than the lead.

6 Area
======

6.1 Sizing
----------

The die and the core are sized from the macro array. Utilization is standard
cell area over the area free of macros and halos. The bands north and south
of the array are sized to 62%, and the channels to 50%: at 62% the reads
and write-backs of the four macro rows overflowed both channels at mid
height in global routing (runs C02 and C03), because a channel's width, not
its cells, limits the vertical wires that it can carry. A region's cell area is that of its registers and of the logic that
feeds them, counted with the scan flop's size for every flop. The hold
buffers that the fast corner will add are counted in the region where they
stand: five ``BUFx2_ASAP7_75t_L`` for each net into a macro and four for each
link bit.

The region each register belongs to follows from its name. The ingress and
alignment registers fill the rows north of the array, the drain output and
the control registers the rows south of it, the read-data and macro control
registers the channels of their lane half at their buffer's row, and the sum
registers the datapath of their lane half. In arrangement 1 the datapath
shares the channels.

6.2 Arrangement 1
-----------------

The partition is built in arrangement 1, with the datapath of each lane half
in the channel between its two banks. The resulting sizes are given in the
table below for the netlist of 9,093 registers of run C20. The partition of
record (run C28), whose channels follow its synthesized area under the
40 fF output load, is 182.304 um wide, with a west channel of 24.624 um
and an east channel of 24.192 um (floorplan document, section 2).

.. table:: Sizes of the partition

   ======================================  ==========================
   Item                                    Size
   ======================================  ==========================
   Die and core width                      181.872 um
   Die height                              226.80 um
   Core                                    1.08 um inside the north
                                           and south edges
   Channel between the banks of a half     24.192 um, halos of 1.5 um
   Macro rows                              49.68 um apart, halos of
                                           1.08 um
   Rows of the south band                  6.48 um, below the halo
                                           of buffer row 0
   Rows of the north band                  21.24 um, above the halo
                                           of buffer row 3
   Free area of all regions                11,673 um\ :sup:`2`
   ======================================  ==========================

The rows stop 1.08 um short of the north and south edges so that the
outermost rails meet the M5 straps, which end short of the pins there.

7 Port register latency
=======================

7.1 Measurement
---------------

The skew term of section 2 holds only while the partition's port registers
are clocked within 30 ps of its mean arrival. ``make port-latency-signoff``
measures this on the final layout at SS, in a session set up as the views'
session is: the slow libraries alone, the SDC without its driving cell, a
built tree with propagated clocks, and the sign-off command's extraction of
the same DEF.

A register's latency is the midpoint of its early and late arrival of the
rising edge of ``clk`` at its clock pin. The mean is taken over every
rising-edge register of ``clk``, clock gates left out, as the constraints'
``mean_clock_arrival`` takes it, and the check fails unless its own mean
agrees with that figure within 0.01 ps. The layout tool does not report the
SRAM macros as macros, so the 16 macros count in that mean. They move it by
0.03 ps.

The port registers fall into the classes in the table below. An input's
registers are those that it reaches through logic alone, and an output's
those that reach it. Clock gates and macros on these paths are left out.

.. table:: Classes of port registers

   ============  =============  ==============================================
   Class         Ports          Registers
   ============  =============  ==============================================
   ``lnk_data``  ``lnk_data``   ingress registers
   ``lnk_beat``  ``lnk_beat``   first registers behind the registered input
   ``seq``       ``seq_*``      first registers behind the registered inputs
   ``drn_rd``    ``drn_rd_*``   first registers behind the registered inputs
   ``drn_data``  ``drn_data``   drain output registers
   ============  =============  ==============================================

Every port register is compared with two references and must lie within
30 ps of both. The first is the mean measured on the layout. The second is
the mean arrival that the views step writes beside the slow view, which the
top's tree is balanced to. Up to run C06 the top was balanced to the view's
``max_clock_tree_path``, which is the latest register and not the mean.

The check also fails on a missing input, a warning while the constraints or
the wires are read, a clock driver without extracted wires, or a report that
it cannot parse. ``make port-latency-fault`` gives it a missing DEF, a
missing SPEF, a view without its clock tree paths, a view without its mean
arrival and wires without the clock port's net, and passes only when each
of them fails with its own message.

7.2 Result
----------

The table below gives the offsets from both references on the final layout
of run C06, with the SS extraction of run S02. The mean is 346.08 ps over
9,110 registers, and the view gives 407.95 ps.

.. table:: Port register offsets at SS, final layout of run C06

   ============  =========  ====================  ====================
   Class         Registers  From the mean (ps)    From the view (ps)
   ============  =========  ====================  ====================
   ``lnk_data``  1,152      -15.2 to +4.2         -77.1 to -57.7
   ``lnk_beat``  41         -14.7 to +4.9         -76.6 to -56.9
   ``seq``       17         -14.6 to -5.8         -76.5 to -67.7
   ``drn_rd``    116        -14.8 to +7.6         -76.7 to -54.3
   ``drn_data``  256        -0.4 to +26.9         -62.3 to -34.9
   ============  =========  ====================  ====================

Against the mean the worst register is a drain output register at +26.9 ps,
which is the port skew that sign-off reports. Against the view all 1,566
port registers lie beyond 30 ps, the worst an ingress register at
-77.1 ps, so the check fails.

The view's clock tree paths are the extremes of the tree, not its mean.
Timed again in the views' own session, on the global route estimates of run
C06, ``max_clock_tree_path`` (407.95 ps) is the latest register's late
arrival without the late derate (428.35 ps / 1.05) and
``min_clock_tree_path`` (320.11 ps) the earliest register's early arrival
without the early derate (304.11 ps / 0.95), while the mean is 349.8 ps. A
top balanced to 408 ps therefore clocks the partition's registers about
60 ps ahead of its own, which is the lead of the input registers that run
T03 found.

The views step now writes the mean beside each view and the top balances to
it. On the final layout of run C20 after its Vt recovery (check run P03,
with the SS extraction of run S06) the mean is 388.68 ps and the view's
mean 399.30 ps, 10.6 ps later, since the view was timed on global route
estimates while sign-off extracts. The offsets are given in the table
below. The views are now timed on the open extractor's parasitics of the
final layout; after the Vt stage V03 (check run P04, with the SS extraction
of run S12) the view's mean is 388.70 ps against the layout's 388.68 ps,
every port register lies within 30 ps of both (worst -24.7 ps, an ingress
register), and the check passes. After the partition's two sizing rounds
(E04, E06; check run P05, with the SS extraction of sign-off run S17) the
layout's mean over 9,110 registers is 390.14 ps and the view's 390.20 ps,
and every port register still lies within 30 ps (worst -24.7 ps, an
ingress register). After the route mend, its Vt pass and the length repair
(record M01; check run P06, with the SS extraction of sign-off run S36)
the route is clean, and views taken from the layout tool's extraction put
the mean at 395.00 ps against the layout's 390.01 ps, 5.0 ps later; every
port register still lay within 30 ps of both (worst -24.5 ps from the
layout's mean and -29.5 ps from the view's, an ingress register). The views
keep the open extractor's parasitics for that reason: their mean is 390.10 ps,
0.09 ps after the layout's, and the worst port register lies -24.6 ps from
it (check run P07), so the check passes. The clock skew stage (record P08)
moves some clock buffers' and gates' Vt, and on its layout (check run P09,
with the SS extraction of sign-off run S64) the layout's mean is 390.17 ps
and the view's 390.20 ps. The worst port register, one behind ``seq_*``,
lies -27.5 ps from both. On the partition of record, laid out again under
the 40 fF output load with its touch rounds (record C28; check run P10,
with the SS extraction of sign-off run S72), the layout's mean is
384.77 ps and the view's 384.80 ps, and every port register lies within
30 ps of both (worst -23.45 ps), so the check passes.

.. table:: Port register offsets at SS, final layout of run C20 (P03)

   ============  =========  ====================  ====================
   Class         Registers  From the mean (ps)    From the view (ps)
   ============  =========  ====================  ====================
   ``lnk_data``  1,152      -24.7 to -20.4        -35.3 to -31.0
   ``lnk_beat``  41         +5.1 to +22.7         -5.6 to +12.0
   ``seq``       17         -22.7 to +8.8         -33.3 to -1.8
   ``drn_rd``    116        -1.1 to +22.7         -11.7 to +12.0
   ``drn_data``  256        -12.4 to +23.5        -23.1 to +12.8
   ============  =========  ====================  ====================

Every port register lies within 30 ps of the layout's mean. Against the
view's mean the ingress registers, with their designed lead (section 5),
and one register behind ``seq_*`` lie 31.0 to 35.3 ps early, so the check
fails by 5.3 ps. The lead was asked as 15 ps and built as 20 to 25 ps, and
the view's mean is 10.6 ps late.
