.. ====================================================================
.. r24_release_1_3.rst  Release run of release 1.3 (cut)
.. ====================================================================

=========================================
R24: release run of release 1.3 (cut)
=========================================

``make signoff`` ran on a clean checkout of commit 408f922 with an empty
build folder, from 06:01 to 08:13 on 2026-12-22: synthesis and the flow
to the sealed and filled GDS on eight threads, the sign-off command's
extraction and power alone, the whole sign-off command beside the
project's own checks, the hand-off views, the patterns and their three
simulations. Commit 408f922 differs from the commit of the first
release run of 1.3 (run ``r22``, commit 6517bc9) only in documents, run
records and the recorded sign-off figures, whose wire length run
``r23`` renewed. The run cuts release 1.3.

1. Summary
==========

The summary of ``make signoff`` was:

.. code-block:: text

   clean            pass
   flow             pass
   extraction       pass  SIGNOFF PARTIAL wantage_pex (not signed off): 2 passed; not run: lock, design
   views            pass
   check_floorplan  pass
   equiv            pass
   scan_check       pass
   scan_shift       pass
   obs_trees_routed pass
   atpg_check       pass
   handoff_layout   pass
   timing_margin    pass
   tester_timing    pass
   checks           pass
   handoff_patterns pass
   capture_sim      pass
   fault_inject     pass
   capture_sim_timed pass
   signoff          pass  SIGNOFF OPEN wantage_pex (not signed off): 28 passed; open: routing, electric
   bist_netlist     pass

The sign-off command's own summary lines were:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  placement    3 of 3 items passed, 61 s
   PASS  antenna      1 of 1 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 248 s
   PASS  crossings    25 of 25 items passed, 264 s
   PASS  bench        15 of 15 items passed, 300 s
   PASS  grid         11 of 11 items passed, 344 s
   PASS  coverage     3 of 3 items passed, 363 s
   PASS  parasitics   3 of 3 items passed, 454 s
   OPEN  electrical   25 of 37 items passed, 457 s
   PASS  slack        78 of 78 items passed, 463 s
   PASS  corners      18 of 18 items passed, 463 s
   PASS  macros       11 of 11 items passed, 973 s
   PASS  power        5 of 5 items passed, 1364 s
   PASS  rtl          7 of 7 items passed, 1606 s
   PASS  ir           2 of 2 items passed, 1967 s
   PASS  exceptions   3 of 3 items passed, 2044 s
   PASS  constrained  33 of 33 items passed, 2044 s
   PASS  clocks       32 of 32 items passed, 2044 s
   PASS  sdc          44 of 44 items passed, 2044 s
   PASS  lvs          25 of 25 items passed, 3178 s
   OPEN  routing      5 of 6 items passed, 3672 s
   PASS  gatesim      20 of 20 items passed, 4517 s
   PASS  mutants      2 of 2 items passed, 5184 s
   PASS  drc          3 of 3 items passed, 6870 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN wantage_pex (not signed off): 28 passed; open: routing, electrical; not
   applicable: frozen, rebuilt, levels, faults

Every check passed but the two items that the ``tool:`` rows of
``signoff/pending`` hold open, tried again with the same figures: the 21
output bond pads at 2.811 ns of slew at slow (1.834 ns at typical,
1.298 ns at fast) into 10 pF, and the 63 port terminals on the bond pads
counted as TopMetal2 routing. Each of the 12 slew items counted the 21
bond pads alone. The record check passed all 18 items, the wire length
among them (4.7811e+06 um, as recorded by ``r23``).

2. Same layout and results as r22
=================================

The run built the layout of ``r22`` again: the final DEF has the same
checksum (a9ce67c9...), and the GDS differs from that of ``r22`` only in
the date stamps of its library and structure records (267 records; every
other record equal, compared record by record). The netlist, chain,
pad, spare, pattern, abstract and both Liberty files of the hand-off are
the same byte for byte, and so is the coverage report but for its run
time. Every figure of the sign-off command's report equals that of
``r22`` but the RTL simulation time. The own checks' reports equal those
of ``r22`` once paths and run times are set aside: the clock tree, IR,
board pad and port timing checks, the tester timing and the capture
simulations, whose counts are:

- ``capture_sim``: 1,794 patterns, 15,480,405 bits compared, none
  masked;
- ``capture_sim_timed``: 45 patterns at slow and fast, no check failed
  in a capture window, 2,165,709 and 908,316 outside the windows, all on
  ``D``; its controls fail as they must (447 checks with an input
  change at 37 ns; 16 recovery or removal failures and 46 wrong bits
  with ``rst_n`` released at 37 ns in reset pattern 1,783);
- ``fault_inject``: 526 faults (410 DT, 76 DC, 40 UD) as recorded.

The figures of release 1.3 are therefore those of ``r22``
(``runs/r22_release_1_3.rst``, sections 2 to 6): test coverage 95.32%
uncollapsed (95.13% collapsed), 1,794 patterns, worst setup to
flip-flops 0.600 ns in func at slow, worst hold +0.066 ns, ``clk_core``
2.590 to 3.005 ns at slow with 0.416 ns of skew, static IR 0.63% on
VDD and 0.67% on VSS at 1.25 times the BIST load.

3. Checks outside the capture windows
=====================================

The failing checks outside the capture windows of ``r22`` were counted
by register from its timing check reports (integration notes, section
7.4). At slow, 2,106,224 of the 2,165,709 are on 118 registers of the
core copy of the control settings, whose ``D`` pins are fed from
``ring_clk``; 59,485 are on 20 registers of the pulse front end's
sample register, fed from the sample FIFO's store on ``smp_clk``. At
fast, 850,872 are on 44 settings registers, 34,329 on 15 sample
registers, and 11,842 and 11,273 on the first stages of two
synchronisers. At slow the settings' ``D`` pins change on average
2.158 ns into the shift cycle and their ``clk_core`` edge comes at
2.471 ns, 34 ps inside a setup limit of about 0.347 ns. In ``r18``,
9,043 of the 159,665 were on one settings register (``settings[6]``, by
4 ps) and 123,376 on 40 sample registers. The scan enable keeps these
values out of the chains. Which cells moved the settings' data into the
window between the two layouts was not traced.

4. Not done or open
===================

* The two ``tool:`` rows of ``signoff/pending`` stay open with the same
  figures.
* Faults that change shifting were graded over one pattern after the
  chain test (2,927 ND-SHIFT).
* The flow's own scenes leave out the capture mode.
