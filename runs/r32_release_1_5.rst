.. ====================================================================
.. r32_release_1_5.rst  Release run of release 1.5
.. ====================================================================

=================================
R32: release run of release 1.5
=================================

``make signoff SIGNOFF_OPTIONS=--record`` ran on a clean checkout of
commit a1ded31 with an empty build folder, from 06:01 to 07:17 on
2026-12-23: synthesis and the flow to the sealed and filled GDS on eight
threads, the sign-off command's extraction and power alone, the whole
sign-off command beside the project's own checks, the hand-off views,
the patterns and their three simulations. The routed DEF equals the one
that runs of ``r31`` checked at the same commit (MD5 bb74b271...). A
first start at commit e01e95a was stopped when its pattern lane failed
on chains of unequal length (``r31``, section 3).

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
   scan_check       FAIL
   scan_shift       pass
   obs_trees_routed pass
   atpg_check       pass
   handoff_layout   pass
   timing_margin    pass
   tester_timing    pass
   checks           FAIL
   handoff_patterns pass
   capture_sim      pass
   fault_inject     pass
   capture_sim_timed pass
   signoff          pass  SIGNOFF OPEN wantage_pex (not signed off): 27 passed; open: routing, electrical
   bist_netlist     pass

The sign-off command's own lines were:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  placement    3 of 3 items passed, 37 s
   PASS  antenna      1 of 1 items passed, 93 s
   PASS  bench        17 of 17 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  crossings    24 of 24 items passed, 182 s
   PASS  grid         11 of 11 items passed, 216 s
   PASS  parasitics   3 of 3 items passed, 379 s
   OPEN  electrical   25 of 37 items passed, 414 s
   PASS  slack        84 of 84 items passed, 420 s
   PASS  corners      18 of 18 items passed, 420 s
   PASS  power        5 of 5 items passed, 654 s
   PASS  coverage     3 of 3 items passed, 710 s
   PASS  rtl          7 of 7 items passed, 763 s
   PASS  clocks       32 of 32 items passed, 1213 s
   PASS  constrained  33 of 33 items passed, 1214 s
   PASS  exceptions   3 of 3 items passed, 1214 s
   PASS  sdc          44 of 44 items passed, 1214 s
   PASS  ir           2 of 2 items passed, 1237 s
   PASS  lvs          25 of 25 items passed, 1693 s
   OPEN  routing      5 of 6 items passed, 1852 s
   PASS  macros       11 of 11 items passed, 2224 s
   PASS  gatesim      24 of 24 items passed, 2606 s
   PASS  mutants      2 of 2 items passed, 2859 s
   PASS  drc          3 of 3 items passed, 3903 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared

The two open items are the ``tool:`` rows of ``signoff/pending``, with
the figures of release 1.3: every slew item holds the 21 output bond
pads alone (2.812 ns at slow, 1.834 at typical, 1.298 at fast), and the
routing item counts the 63 port terminals on the bond pads as
TopMetal2. The record check compares nothing in a run that records; the
16 figures are committed in ``runs/signoff.csv``.

2. Steps run again
==================

Two own steps failed on faults of the project's check scripts, not of
the layout, and passed when run again on the same build at commit
29cab9c (``make scan_check`` and the netlist checks of ``make signoff``
with the run's settings):

- The scan check refused its own exclusion list, since the overflow gap
  register that the swap now keeps out of the chains was neither a test
  port register nor a spare cell. The check takes the registers that
  ``SCAN_OFF_CHAIN`` names as well (commit 98cecc6). Its control is the
  failing line of this run:

  .. code-block:: text

     FAIL  12 exclusion patterns match only plain test port registers and spare cells
             *u_sample_fifo.overflow_gap*: u_core.u_sample_fifo.overflow_gap$_DFFE_PP0P_

- The timed scan shift at fast failed one recovery check by 10 ps at
  ``u_core.u_sample_capture.fall_word[1]``, a register of the falling
  sample edge, because its testbench released ``rst_n`` at the falling
  clock edge. It now releases ``rst_n`` at 10 ns of the cycle, as the scan
  procedure's setup does (commit 29cab9c).

  .. code-block:: text

     scan_shift fast FAIL  41 s, exit 0, 1 timing check failures from 160 ns on, 0 before
     44064  u_core.u_sample_capture.fall_word[1]$_DFF_NP0_  sg13g2_sdfrbpq_1  $recovery  44057  44064  8  1

The runs again at 29cab9c gave:

.. code-block:: text

   pass  12 exclusion patterns match only plain test port registers, spare cells and 1 listed registers
   pass  chain lengths 1076 1076 1076 1076 1076 1076 1076 1076, 1076 to 1076, within 1%
   scan_shift slow pass  33 s, exit 0, 0 timing check failures from 160 ns on, 0 before
   scan_shift fast pass  30 s, exit 0, 0 timing check failures from 160 ns on, 0 before
   XSTATE PASS  6 outputs known for 20.0 us after reset
   BIST_NETLIST PASS  March C- passes on all 11 macros
   IR_DROP PASS
   CLOCK_TREE slow PASS
   SIGNAL_LAYERS PASS  every signal wire on Metal1 to Metal5

Every other netlist check of the step passed again with it, the
four-state and March C- runs with delays at slow and fast among them.

3. Figures
==========

The main figures are given in the README against release 1.3. The
patterns reach 95.01% test coverage (94.87% collapsed, 91.61% fault
coverage) in 1,807 patterns and 78.0 ms:

.. code-block:: text

   ATPG classes DT 258593/156881 DC 87672/73069 UD-TIED 9445/7782 UD-REDUNDANT 1880/1159
     UD-SPARE 2204/2204 AU-SCAN_MODE 1184/747 AU-BIST 6/6 AU-TEST_PORT 260/134 AU-OTHER 1/1
     ND-SRAM 13260/8483 ND-SHIFT 3436/3034 ND-ABORTED 37/27
   CAPTURE_SIM PASS patterns 0-1806 compared 15591835 bits masked 747, 3 runs
   FAULT_INJECT PASS 526 faults, DC 76, DT 410, UD 40
   slow pass  patterns 0-1806, 808 s, 45 windows, 0 checks failed in them, 5002194 outside them (0 not on D or GATE)
   fast pass  patterns 0-1806, 810 s, 45 windows, 0 checks failed in them, 3163155 outside them (0 not on D or GATE)

The 747 masked bits are the captures that the overflow gap register
feeds, since it lies outside the chains. The other own checks gave:

.. code-block:: text

   CLOCK_TREE slow  clk_core  6700 sinks  insertion  2.462 to  2.788 ns  skew  0.326 ns  limits 3.50 / 0.60 ns  pass
   IR_DROP bist     VDD  1.25 x 120.62 mW  drop 11.10 mV   0.93 %  limit 2.00 %  pass
   IR_DROP bist     VSS  1.25 x 120.62 mW  drop  8.01 mV   0.67 %  limit 2.00 %  pass
   TESTER_TIMING netlist 8608 scan flops, 82 clock gates, design facts 8608 and 82
   BIST_NETLIST PASS  March C- passes on all 11 macros
   BOARD_PADS slow PASS  21 output ports
   SIGNAL_LAYERS PASS  every signal wire on Metal1 to Metal5

4. Release run again
====================

The summary above keeps the two FAIL lines of this run. The release run
``r33`` at commit 178c153, after both scripts were mended, built the same
layout and passed every step (``runs/r33_release_1_5.rst``).
