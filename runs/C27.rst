.. ===========================================================================
.. C27.rst  Router calls on the final partition (probe)
.. ===========================================================================

===
C27
===

Cause
=====

The final partition (C20 after its Vt stage and the sizing rounds E04 and
E06) keeps 67 violations in the router's own count after the second
round's reroute, 74 in sign-off's routing check (S20): 42 M6 shorts, most
of them over the pin edge of the middle column of half B in macro rows 1
and 2 (x 120 to 130 um). This probe asked whether the router, started
again on the routed database, closes them without any change to the
placement.

Probe
=====

Each step ran on a copy of the final database in a scratch folder, at
three or four threads, with the partition's routing layers (M2 to M6). The
scripts of the probe are not part of the flow.

.. table:: Router calls on the final partition

   ===============================================  ============  ===========
   Step                                             Violations    Wall time
   ===============================================  ============  ===========
   final database (router's count after E06)        67
   the router's pass that mends markers              63            8 s
   detailed route again, wires spread off track     49            184 s
   detailed route again, five calls                 47 each       189 to 284 s
   rip-up of 6,132 nets, then global and detailed   1,862         201 s
   ===============================================  ============  ===========

The rip-up took the 80 nets named in the violations and every signal net
whose wiring box met one of four boxes around the crowded places. The
router's own diagnosis after the calls names wires over the macro
``u_buf2_bank0_halfb.u_macro`` and gives fewer wires over the macros, wider
channels or thinner supply straps across them as the cures.

Conclusion
==========

Not adopted. The calls would take the router's count from 67 to 47, with
routing, the deck and LVS still open, and any change to the partition's
wiring changes its views, so both tops would have to be built and signed
off again, which this session's time did not allow next to the tops'
sign-off runs (T12). The partition's M6 straps cross the macros at a pitch
of 10.8 um (0.288 um wide, VDD and VSS 0.096 um apart); thinning them over
the macros is the cure not yet tried, and its effect on the partition's IR
drop (1.09% against 1.5%) would have to be read again.
