.. ====================================================================
.. r35_release_1_6.rst  Release run of release 1.6 (cut)
.. ====================================================================

=======================================
R35: release run of release 1.6 (cut)
=======================================

``make signoff SIGNOFF_OPTIONS=--record`` ran on a clean checkout of
commit f4c1f77 with an empty build folder, from 15:58 to 16:56 on
2026-12-23. The layout is new, so the run recorded its figures in
``runs/signoff.csv`` rather than comparing them with those of release
1.5. The routed DEF is the one that run ``r34`` built at commit 04af468
(MD5 fadd3e0c...), since the commits between changed only the testbench,
the model, the observation tree check and documents. The run cuts
release 1.6.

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
   signoff          pass  SIGNOFF OPEN wantage_pex (not signed off): 27 passed; open: routing, electrical
   capture_sim_timed pass
   bist_netlist     pass

The sign-off command's checks, with the two open items on the bond pads
of the ``tool:`` rows (21 pins in every slew item, 63 port terminals on
TopMetal2), read:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 72 s
   PASS  crossings    25 of 25 items passed, 151 s
   OPEN  electrical   25 of 37 items passed, 227 s
   PASS  slack        84 of 84 items passed, 259 s
   PASS  lvs          25 of 25 items passed, 1423 s
   OPEN  routing      5 of 6 items passed, 1685 s
   PASS  drc          3 of 3 items passed, 2648 s
   PASS  gatesim      24 of 24 items passed, 2678 s
   PASS  mutants      2 of 2 items passed, 2793 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=37716 ... cell_area_um2=9.9001e+05 wire_length_um=4.8952e+06
            power_mw=29.755 period_ns=8.696 setup_slack_ns=0 hold_slack_ns=0.11332

The bench and gate simulation items include the 16 ``restart_twice``
cases of the restart run, on the RTL and on the final netlist. The next
table sets the main figures against release 1.5.

=============================================  =====================  =====================
Figure                                         Release 1.5 (r32)      Release 1.6 (r35)
=============================================  =====================  =====================
Scan flip-flops and chains                     8,608, 8 x 1,076       8,616, 8 x 1,077
Worst setup to flip-flops, func slow           0.262 ns               0.614 ns
Worst hold, every mode and corner              +0.100 ns              +0.113 ns
clk_core at slow, insertion and skew           2.462 to 2.788, 0.326  2.577 to 2.921, 0.344
Static IR at 1.25 x BIST, VDD and VSS          0.93%, 0.67%           0.63%, 0.68%
Stuck-at test coverage, uncollapsed            95.01%                 95.24%
Patterns and tester time                       1,807, 78.0 ms         1,795, 77.6 ms
Capture simulation, bits compared and masked   15,591,835, 747        15,503,394, 0
Lines and branches covered                     99.03%, 98.32%         99.04%, 98.53%
Mutants caught, general and control            28 of 30, 18 of 20     28 of 30, 18 of 20
=============================================  =====================  =====================

With the overflow gap register on the chains, the capture simulation
masks no bit. Tester timing holds 8,616 scan flip-flops and 82 clock
gates, as the design facts now give. Fault injection passed 526 faults
(410 detected, 76 DC, 40 undetectable), and March C- passed on all 11
macros of the final netlist with and without delays. The capture
simulation with delays failed no check in its 45 windows and counted
1,514,390 setup failures outside them at slow and 290,515 at fast, all on
``D`` or ``GATE``.
