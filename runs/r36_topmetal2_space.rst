.. ====================================================================
.. r36_topmetal2_space.rst  TopMetal2 space beside the core ring
.. ====================================================================

==========================================
R36: TopMetal2 space beside the core ring
==========================================

The core ring of release 1.6 broke the kit's recommended rule TM2.bR:
the least space beside a TopMetal2 line wider than 5.0 um, over a parallel
run of more than 50 um, is 5.0 um. The ring's halves are 12 um wide, and
on the north and south sides, where they run on TopMetal2, they were
4.0 um apart over 2,077.6 um. The sign-off's DRC passed on that layout.
This run, on 2026-12-24, rebuilt release 1.6, found why the deck missed
the two sites, and built the layout with the ring's halves 5 um apart.

Cause
=====

``make handoff_gds`` at commit 8823810 rebuilt the layout of release
1.6 with the routed DEF of run ``r35`` byte for byte (MD5 fadd3e0c...;
GDS MD5 5f29062e...). The kit's deck, run on that GDS with its tables
``topmetal1`` and ``topmetal2``, flat, with the recommended rules on,
took 23 minutes and found nothing:

.. code-block:: text

   RECOMMENDED enabled: true
   Executing rule TM2.bR
   KLayout DRC run for tables 'topmetal2' completed in 1388.13 seconds
   KLayout DRC Check Passed: No DRC violations detected in the layout.

The deck takes the wide part of TopMetal2 by an opening and separates
the whole layer from that part. The wide part lies inside the layer, and
KLayout's separation check reports nothing between two layers whose
shapes overlap. On a drawn pair of 12 um lines 4 um apart over 2 mm the
same separation gave 0 edge pairs, with and without the run limit, and
a space check of the one layer gave 1. The deck's wide-line rules of
Metal1 to Metal5 (M1.e, M1.f, Mn.e, Mn.f) are written in the same way;
they were not measured here.

Fix
===

The ring keeps 5 um between its halves on both layers (``flow/pdn.tcl``,
commit 0f6be8e). The core, the inner VSS ring and the stripes stay where
they were, and the outer VDD ring moves out by 1 um. The flow at that
commit, in a build of its own, placed every cell as release 1.6 did (the
COMPONENTS of the two DEFs are equal) and routed 5 of 55,554 signal nets
differently, each by a jog of at most 2.1 um under the ring.

``scripts/tm2_space.py`` measures from the edges of the wide TopMetal2
parts to every TopMetal2 edge, with the rule's width, space and run. It
found the two sites on release 1.6 and none on the new layout. The
control, one pair of 12 um lines 4 um apart among a pair of 4 um lines
4 um apart and a pair of 12 um lines 6 um apart, gives exactly one
marker.

.. code-block:: text

   release 1.6 (GDS of 8823810)
   TM2.bR space 4.00 um over 2077.60 um at (1398.96, 359.78)
   TM2.bR space 4.00 um over 2077.60 um at (1398.96, 2441.20)
   TM2_SPACE FAIL 2 markers
   layout of 0f6be8e
   TM2_SPACE PASS 0 markers
   control
   TM2.bR space 4.00 um over 2000.00 um at (1000.00, 14.00)
   TM2_SPACE FAIL 1 markers

The next table sets the two layouts side by side.

===========================================  ===================  ===================
Figure                                       Release 1.6          Commit 0f6be8e
===========================================  ===================  ===================
Ring halves, TopMetal2, space                4.0 um               5.0 um
TM2.bR markers, own check                    2                    0
TM2.bR markers, the kit's deck               0                    not run
Cells placed differently                     (reference)          0
Signal nets routed differently               (reference)          5
===========================================  ===================  ===================

The sign-off's checks of the new layout are those of the release run
``r37``. The kit's deck was not run again on it, since it cannot report
this rule.
