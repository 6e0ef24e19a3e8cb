.. ===========================================================================
.. H01.rst  Revision B configuration, hand-off views and pin comparison
.. ===========================================================================

===
H01
===

Cause
=====

Revision B had locked limits but no sign-off configuration, and ``make
signoff`` ran the command on the partition and on revision A only. No make
target wrote the hand-off views of the top, and the pin comparison read the
placed layouts rather than the final ones.

Runs
====

Every step ran on copies of the current final layouts: the partition of run
C06 with its views, and both revisions of the top after the ECO rounds of
runs T03a and T03b. The band figures come from the placed layouts of runs
T03a and T03b. No layout was rebuilt, and no whole sign-off run was made.

.. code-block:: text

   signoff validate signoff/cla_top_b.toml
   signoff run signoff/cla_top_b.toml --only lock,design,size,placement,macros,goals -j 4 --out build/so_b_light
   make handoff -o build/cla_part/views/cla_part.lef
   make check-pins check-pins-faults
   CHECK_DEF=build/cla_top/revB/3_place.def ... flow/checks/floorplan_check.tcl   (and revA)

The ``-o`` keeps make from rebuilding the partition's views, whose stage
database was not copied.

Results
=======

The configuration of revision B is read, and its light checks pass except
the die-area goal. The bench goals had no bench run to read.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  placement    4 of 4 items passed, 18 s
   PASS  design       14 of 14 items passed, 18 s
   PASS  macros       11 of 11 items passed, 86 s
   FAIL  goals        0 of 3 items passed, 0 s
           fail die_area_um2: 2.2045e+05 (at most 2.088e+05)

A second light run (lock, placement and goals, ``build/so_b_goals``) read
the new row of ``signoff/pending`` against the die-area miss. The pin
comparison of the final layouts passes, and each of its five bad
copies of revision B fails with the violation that it plants.

.. code-block:: text

   FIGURE pins_compared 5863
   FIGURE north_pins 4627 unchanged 4627
   FIGURE west_pins 191 unchanged 191
   FIGURE east_pins 0 unchanged 0
   FIGURE south_pins 1045 same_x 1045 order kept
   FIGURE west_floor_b_um 62.370
   PASS
   caught  south_pins_swapped.def: VIOLATION south pins changed their order

``make handoff`` wrote every view of the three levels in 1 min 46 s. The
first abstract of revision B was 777.6 x 289.17 um, as tall as revision A,
because the abstract is written from the layout's origin and revision B's
die starts at y = 5.67 um. The abstract is now moved onto the die.

.. table:: Hand-off of the top before and after the outline fix

   ==================================  ================  ================
   Figure                              Revision A        Revision B
   ==================================  ================  ================
   Abstract size, first (um)           777.6 x 289.17    777.6 x 289.17
   Abstract size, now (um)             777.6 x 289.17    777.6 x 283.50
   GDS offset in the abstract (um)     0, 0              0, -5.67
   Minimum ``clk`` period, SS (ps)     887.8             778.2
   Minimum ``clk`` period, FF (ps)     576.0             500.2
   ==================================  ================  ================

Read back on their own (the hand-off netlist, the SS SPEF and the functional
SDC, with the partition's SS view), the views of the top time as the flow
and sign-off did. Revision A reads -215.7 ps of setup at SS against -210.2
ps in run S04, and revision B -106.0 ps against -104.8 ps after the ECO
round of run T03b. Hold at SS is +16.7 ps and +29.9 ps.

The floorplan check on the placed layouts gives the band figures below.

.. table:: Band of both revisions, placed

   ==================================  ================  ================
   Figure                              Revision A        Revision B
   ==================================  ================  ================
   Band height (um)                    56.97             51.30
   Free area (um\ :sup:`2`)            28,893.8          24,484.8
   Cell area (um\ :sup:`2`)            2,125.4           2,158.3
   Utilization                         7.4%              8.8%
   ==================================  ================  ================

Open
====

Revision B has had no whole sign-off run, and its die-area goal is listed
as open. The floorplan check is not fit for revision B as it stands: it
reports no strip, as expected, and it puts the west floor at 56.70 um in
the layout's coordinates, where revision B's floor lies at 62.37 um. The pin comparison
holds the west pins to the right floor. The partition's hand-off SPEF comes
from its unclean route, and the top's models rest on the partition's
estimated views and on the SRAM's typical view, so they are estimates.
