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

Drivers are ``BUFx2_ASAP7_75t_L`` on every input. Loads are 3 fF on
``drn_data`` and 5 fF on ``scan_out``.

4 Shift mode
============

In shift mode the clock is the 100 MHz scan clock (10,000 ps), ``scan_en``
and ``test_mode`` are held at 1, and every port has a maximum budget of
2,500 ps, the top's 2,000 ps plus 500 ps for its wiring, and a minimum of
-20 ps as in the functional mode. Every output carries 5 fF.

5 Area
======

5.1 Sizing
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

5.2 Arrangement 1
-----------------

The partition is built in arrangement 1, with the datapath of each lane half
in the channel between its two banks. The resulting sizes are given in the
table below for the netlist of 9,093 registers.

.. table:: Sizes of the partition

   ======================================  ==========================
   Item                                    Size
   ======================================  ==========================
   Die and core width                      181.44 um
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
