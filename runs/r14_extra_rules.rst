.. ====================================================================
.. r14_extra_rules.rst  The kit's extra DRC rules on the r10 layout
.. ====================================================================

=============================================
R14: the kit's extra DRC rules on r10's GDS
=============================================

Up to ``r10`` the sign-off ran the kit's main and density rules only
(``[decks] extra_rules = false``). The extra rules were run on the GDS of
``r10`` (commit 7240547) with a scratch copy of the configuration that
turned them on and raised ``patience`` to 6, as
``signoff run --only drc -j 4`` in a folder of its own, in the background
while other work shared the machine. The command split the extra rules
into six parts of one core each; the longest, with the well, active and
implant rules, took 4,774 s, and the others 862 to 2,164 s. The summary
was:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5722 s
           note: not counted: 936 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Every part reported ``Number of DRC errors for maximum rule set: 0``.
The 936 markers are those of the kit's bond pad against its own I/O cell,
which the command notes and does not count. No marker needed a fix, so
the extra rules are on in the configuration from the release on, with
``patience = 4`` for their time.
