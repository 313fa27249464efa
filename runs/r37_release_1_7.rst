.. ====================================================================
.. r37_release_1_7.rst  Release run of release 1.7 (cut)
.. ====================================================================

=======================================
R37: release run of release 1.7 (cut)
=======================================

``make signoff SIGNOFF_OPTIONS=--record`` ran on a clean checkout of
commit 0f6be8e with an empty build folder, from 18:09 to 20:51 on
2026-12-24, on a 15-core host that took 12 minutes for the flow and 2
hours 16 minutes for the sign-off command's run. The routed DEF is the
one that run ``r36`` built at that commit (MD5 6b1b6f21...), with every
cell placed as in release 1.6.

The pattern generator passed shift frame group 54 of 63 when its
time-out of 3600 s ended it, so ``handoff_patterns`` failed, and the
next step of the pattern lane started the generator again. That lane was
stopped. Commit d23663a raises the time-out to three hours and changes
nothing else, and the four steps of the pattern lane ran again on the
same build at that commit, one after another with the same settings,
from 19:50 to 22:48. The generator took 3,873 s beside the end of the
sign-off run. The run cuts release 1.7 at commit d23663a.

The summary of ``make signoff`` was:

.. code-block:: text

   clean            pass
   flow             pass
   extraction       pass  SIGNOFF PARTIAL wantage_pex (not signed off): 2 passed; not run: ...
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
   handoff_patterns FAIL
   signoff          pass  SIGNOFF OPEN wantage_pex (not signed off): 27 passed; open: routing, electrical; ...
   bist_netlist     pass

and that of the pattern lane at d23663a:

.. code-block:: text

   handoff_patterns   pass
   capture_sim        pass
   fault_inject       pass
   capture_sim_timed  pass

The sign-off command's checks, with the two open items on the bond pads
of the ``tool:`` rows (21 pins in every slew item, 63 port terminals on
TopMetal2), read:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 822 s
   PASS  crossings    25 of 25 items passed, 483 s
   OPEN  electrical   25 of 37 items passed, 1476 s
   PASS  slack        84 of 84 items passed, 1520 s
   OPEN  routing      5 of 6 items passed, 2804 s
   PASS  lvs          25 of 25 items passed, 3875 s
   PASS  gatesim      24 of 24 items passed, 5262 s
   PASS  mutants      2 of 2 items passed, 5866 s
   PASS  drc          3 of 3 items passed, 8198 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=37716 ... cell_area_um2=9.9001e+05 wire_length_um=4.8952e+06
            power_mw=29.755 period_ns=8.696 setup_slack_ns=0 hold_slack_ns=0.11332

The 16 recorded figures are those of run ``r35`` to the last digit, and
``runs/signoff.csv`` is unchanged. Of the own figures, only the static
drop and the supply pad currents moved, by 0.02 mV and 0.23 mA at most,
with the outer ring 1 um further out. The own checks gave:

.. code-block:: text

   TM2_SPACE PASS 0 markers
   CLOCK_TREE slow  clk_core  6703 sinks  insertion  2.577 to  2.921 ns  skew  0.344 ns
   IR_DROP bist     VDD  1.25 x 120.89 mW  drop  7.58 mV   0.63 %  limit 2.00 %  pass
   IR_DROP bist     VSS  1.25 x 120.89 mW  drop  8.20 mV   0.68 %  limit 2.00 %  pass
   ATPG coverage fault 91.80% test 95.24% collapsed fault 90.87% test 95.07% patterns 1795 tester_ms 77.587
   CAPTURE_SIM PASS patterns 0-1794 compared 15503394 bits masked 0, 3 runs

The next table sets the main figures against release 1.6.

=============================================  =====================  =====================
Figure                                         Release 1.6 (r35)      Release 1.7 (r37)
=============================================  =====================  =====================
Core ring halves, space                        4.0 um                 5.0 um
TM2.bR markers, own check                      2 (r36)                0
Worst setup to flip-flops, func slow           0.614 ns               0.614 ns
Worst hold, every mode and corner              +0.113 ns              +0.113 ns
clk_core at slow, insertion and skew           2.577 to 2.921, 0.344  2.577 to 2.921, 0.344
Static IR at 1.25 x BIST, VDD and VSS          7.60, 8.21 mV          7.58, 8.20 mV
Stuck-at test coverage, uncollapsed            95.24%                 95.24%
Patterns and tester time                       1,795, 77.6 ms         1,795, 77.6 ms
Capture simulation, bits compared and masked   15,503,394, 0          15,503,394, 0
Port timing, Liberty against flat, largest     17 ps                  17 ps
=============================================  =====================  =====================

Fault injection passed 526 faults (410 detected, 76 DC, 40
undetectable), and March C- passed on all 11 macros of the final netlist
with and without delays. The
capture simulation with delays failed no check in its 45 windows (777,288
bits compared, none masked) and counted 1,514,390 setup failures outside
them at slow and 290,515 at fast, all on ``D`` or ``GATE``, register by
register as in ``r35``. Its control, reset pattern 1,784 with ``rst_n``
rising at 37.0 ns, failed with 16 recovery or removal failures.

The kit's deck with its recommended rules was not run apart on this
layout, since it cannot report TM2.bR (run ``r36``).
