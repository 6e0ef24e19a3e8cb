.. ===========================================================================
.. G05.rst  Fence over the north band, rejected
.. ===========================================================================

===
G05
===

Cause
=====

In G04 the placer drew ingress registers up to 221 um from their link pins,
towards the adders, and the worst placed path was a link input (-38.7 ps).
G05 held the ingress and alignment registers in the north band and the drain
output registers in the south band by placement regions.

Result
======

Placed timing met (+38.5 ps), but global routing failed. The placer keeps
every other cell out of a region, so the inverters after the registers' QN
outputs and the port buffers went below the band, and each stage of the
link pipeline crossed the band's edge.

The router counted 10,648 nets across the lower edge of the north band
against 3,413 tracks, and global routing finished with congestion. The router's messages are kept with the tools.

.. table:: Arrangement 1 before and after the fence

   ==========  ========  ============  ==============================
   Run         WNS (ps)  Overflow      Global route
   ==========  ========  ============  ==============================
   G04a        -38.7     23,207        routed, free tracks left
   G05         +38.5     267,847       failed, congested  
   ==========  ========  ============  ==============================

Fix
===

The fence was removed. In G06 each ingress register is fixed in one of the
top rows right under its pin, in bit order, and every other cell is placed
freely.
