.. ====================================================================
.. r38_deck_wide_lines.rst  The kit's wide-line space rules on drawn pairs
.. ====================================================================

======================================================
R38: The kit's wide-line space rules on drawn pairs
======================================================

This run, on 2026-12-25 at commit 727b3e1, ran the kit's DRC deck on
four drawn layouts of two parallel lines each, to find which pairs its
wide-line space rules report. Each layout was run alone with one table,
flat, recommended rules on (``RECOMMENDED enabled: true`` in the log),
one part. No layout of the chip was run.

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 30

   * - Table
     - Drawn pair
     - Rule
     - Markers from the kit's deck
   * - topmetal2
     - TopMetal2, a 12 um line and a 4 um line, 4 um apart over 2 mm
     - TM2.bR
     - 1
   * - topmetal2
     - TopMetal2, two 12 um lines, 4 um apart over 2 mm
     - TM2.bR
     - 0
   * - metaln
     - Metal2, a 0.5 um line and a 0.2 um line, 0.22 um apart over 2 um
     - M2.e
     - 1
   * - metaln
     - Metal2, two 0.5 um lines, 0.22 um apart over 2 um
     - M2.e
     - 0

Both rules need more space beside a wide line (5.0 um beside TopMetal2
wider than 5.0 um over more than 50 um; 0.24 um beside Metal2 wider
than 0.39 um over more than 1.0 um), so every pair breaks its rule. The
deck reports a narrow line beside a wide one and nothing between two
wide lines. This corrects the reading of run ``r36``, which took the
deck to report nothing for the rule at all; r36 drew only the pair of
two wide lines. The core ring's halves are two wide lines, which is why
the deck passed release 1.6.

Rules M1.e, M1.f and Mn.f were not drawn. The own ``tm2_space`` check
measures TopMetal2 in both cases (its control in ``make ci`` holds a
pair of two wide lines); no own check measures Metal1 to Metal5.
