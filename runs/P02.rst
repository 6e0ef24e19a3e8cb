.. ===========================================================================
.. P02.rst  Buffer selects copied, setup repair after placement
.. ===========================================================================

===
P02
===

Cause
=====

The first full-size placement (P01, arrangement 2) missed setup by 392 ps.
Every worst path ended at a sum register and started at one of the twelve
buffer selects of the adders or at a read-data register. Each select drove
512 gates across both lane halves, and its buffer tree alone took 340 ps.
Placement ran no timing repair, so slow cells stayed in place.

.. code-block:: text

   old_select[0][2]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_SL)       58.9   58.9
   load_slew15557/Y (BUFx3_ASAP7_75t_R)          24 loads     94.0  273.6
   load_slew15558/Y (BUFx3_ASAP7_75t_R)          28 loads    104.0  394.4
   g_slot[0].u_slot.sum[447]$_DFF_P_/D                            1003.3
   slack (VIOLATED)                                              -391.9

Fix
===

The RTL now copies the adders' select once a lane, and synthesis copies the
write steering's select the same way (``set_register_copies``). A setup
repair runs after detailed placement, before the tree. Both arrangements were
placed with the same netlist and settings.

Result
======

The table compares the placed timing at the slow corner before and after.

.. table:: Placed timing, slow corner

   ==========  ===========  ========  ===========  ===========
   Run         Arrangement  WNS (ps)  TNS (ps)     Hold WNS
   ==========  ===========  ========  ===========  ===========
   P01         2            -391.9    -370,007     -15.7
   P02b        2            -55.9     -2,878       -16.8
   P02a        1            -35.3     -618         -26.3
   ==========  ===========  ========  ===========  ===========

Unchecked
=========

Hold is shown with ideal clocks and is not repaired at this stage. The
copies were not proved equal to the RTL by the equivalence checker.
