.. ====================================================================
.. r20_production_base.rst  Base-layer change: test points, spares, decap
.. ====================================================================

=====================================================================
R20: base-layer change with SRAM test points, spare and decap cells
=====================================================================

Release 1.2 (r18) lost 22,736 stuck-at faults at the SRAM macros and
4,661 behind ``rst_n``, held the macros deselected at a capture only by
load values, and filled the free core area with plain fill. This run
built the layout of the change that answers all of these, on the same
outline, pads, clocks and port names, and checked it with the whole
sign-off command and the project's own scripts. The flow ran from a
clean synthesis with eight threads on commit 2641f65; later commits
change scripts and documents only, not the flow's inputs.

The run found one fault of its own, which is fixed in the layout
recorded here. On the first layout with the test points, the sign-off
crossing check failed ``reset/rst_n``: the raw ``rst_n`` reached 12 clock
gate enables in func and bist mode. Synthesis had folded the reset
synchroniser's scan bypass multiplexer into the enable logic behind it
with a consensus term, ``(rst_n | stage2)``, which is logically redundant
but leaves ``rst_n`` structurally in the enable cone while ``scan_mode``
is held at 0. The bypass net is now kept through synthesis (commit
2641f65); on the synthesised netlist no clock gate enable is reached
from ``rst_n`` with the func constraints, against 12 before, and the
crossing check passes. Two earlier findings of the same integration
were fixed on the way: the floorplan's dead-logic pass removed the 128
observation registers and their trees (1,201 cells), since nothing reads
them before the chains are stitched (commit f5466fc), and the capture
constraints bounded the release of ``rst_n`` to one core period, which
193 of 3,034 reset pins missed by up to 1.626 ns at slow, where the
procedure leaves 15 ns (commit cc456bd, see the tester timing below).

1. Layout
=========

The next table sets the layout against that of release 1.2 (r17, the
layout that r18's patterns used).

==========================================  ====================  ====================
Item                                        r17 (release 1.2)     r20
==========================================  ====================  ====================
Cells after synthesis                       34,891                37,718
Registers                                   8,504                 8,632
Scan flip-flops, chains                     8,480, 8 x 1,060      8,608, 8 x 1,076
Spare cells                                 none                  377 in 29 clusters
Decap cells                                 none                  61,792, 2.030 nF
Utilization, cells and macros over core     60.6%                 61.7% (79.4% with decap)
Global route                                no overflow           no overflow
Detailed route violations                   0                     0
clk_core at slow, 6,571 / 6,699 sinks       2.536 to 2.932 ns,    2.570 to 2.963 ns,
                                            skew 0.396 (r16)      skew 0.393
Worst setup to flip-flops, func slow        0.917 ns              0.655 ns
Worst hold, every mode and corner           +0.099 ns             +0.111 ns
Endpoints within 50 ps of zero              none (latch aside)    none (latch aside)
==========================================  ====================  ====================

The utilization is that of ``make decap_count`` (cells and macros over
the core). The clock figures are the own clock tree check on the
sign-off's extraction, and the slack figures the own margin report
(``make timing_margin``), whose only endpoint near zero is the lockup
latch that borrows time, as in r16.

2. SRAM paths
=============

The bypass multiplexer sits on the path from each macro's DOUT to its
read capture register, whose budget is 1.44 ns of wire, setup and skew
(specification 9.3). The next table gives the worst slack of that path
and the worst hold at the banks' data inputs, in functional mode on the
sign-off's extraction, before (r17) and after.

=============================  ======================  ======================
Figure                         r17                     r20
=============================  ======================  ======================
DOUT to capture, slow          0.938 ns (u_hit[0])     0.788 ns (u_hit[0])
Bank ``A_DIN`` hold, fast      0.102 ns (u_bank[6])    0.111 ns (u_bank[1])
Every macro ``A_DIN``, fast    0.102 ns                0.111 ns
=============================  ======================  ======================

3. Scan and tester timing
=========================

``make tester_timing`` at slow and fast passes. The release of ``rst_n``
in a reset pattern reaches 3,010 register resets and 39 clock gate
enables; the 58 spare flip-flops' resets are tied low.

=================================================  =========  =========
Group                                              Slow       Fast
=================================================  =========  =========
rst_n release, recovery at the first unload edge   +8.207     +11.641
rst_n release, removal at the last load edge       +124.924   +124.868
shift_wr fall, hold at the last load edge          +32.536    +30.889
shift_wr rise, setup at the first unload edge      +23.408    +26.738
=================================================  =========  =========

4. Sign-off
===========

The whole sign-off command ran on the layout with eight jobs and the
kit's extra DRC rules on, as in r16. Its summary lines were:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  placement    3 of 3 items passed, 62 s
   PASS  bench        15 of 15 items passed, 102 s
   PASS  antenna      1 of 1 items passed, 134 s
   PASS  grid         11 of 11 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 242 s
   PASS  crossings    25 of 25 items passed, 290 s
   PASS  parasitics   3 of 3 items passed, 343 s
   OPEN  electrical   25 of 37 items passed, 346 s
   PASS  corners      18 of 18 items passed, 366 s
   PASS  slack        78 of 78 items passed, 368 s
   PASS  coverage     3 of 3 items passed, 390 s
   PASS  macros       11 of 11 items passed, 443 s
   PASS  exceptions   3 of 3 items passed, 1428 s
   PASS  constrained  33 of 33 items passed, 1428 s
   PASS  clocks       32 of 32 items passed, 1430 s
   PASS  sdc          44 of 44 items passed, 1436 s
   PASS  power        5 of 5 items passed, 1436 s
   PASS  gatesim      20 of 20 items passed, 1476 s
   PASS  rtl          7 of 7 items passed, 1676 s
   OPEN  routing      5 of 6 items passed, 2350 s
   PASS  ir           2 of 2 items passed, 2516 s
   PASS  lvs          25 of 25 items passed, 2697 s
   PASS  mutants      2 of 2 items passed, 3152 s
   PASS  drc          3 of 3 items passed, 6629 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       13 of 18 items passed, 0 s
   SIGNOFF FAIL wantage_pex (not signed off): 27 passed; failed: record; open: routing, electrical

The record check failed because five recorded figures moved with the
change, as expected: synthesis cells 37,689 against 34,862, cell area
979,440 against 933,342 um2, power 29.75 against 28.66 mW, and the
excepted endpoints (25,356 against 16,102) and summed maximum delays
(63.696 against 48.696 ns), both from the 15 ns bound on the release of
``rst_n`` in capture. The figures were then recorded (``--record``) by a
run of the checks that make them, which the table in
``runs/signoff.csv`` now holds. The DRC ran the kit's main, density and
extra rules with no marker; as in r16 it noted and did not count the 936
markers of the kit's bond pad against its I/O cell.

The two open items are the ``tool:`` rows of ``signoff/pending``, tried
again with the same figures: the 21 output bond pads at 2.811 ns of slew
at slow into 10 pF, and the 63 port terminals on the bond pads counted
as TopMetal2 routing. LVS matched the 61,792 decap cells and the 377
spare cells. The mutant draws set aside 17 mutants that change only a
macro's idle pins, unused reads or scan mode, so no mutant of the test
point logic was drawn; the testbench's own probe covers that logic
(``make bench_probe``). The general draw caught 28 of 30 and the control draw 18 of 20. Three
survivors are those of r16; the fourth, ``pick_valid`` of the sweeper
never reset (``rtl/plot_sweeper.sv:203``, control draw), is new to this
draw and has no better test yet.

The project's own scripts (``make checks``) passed: the four-state reset
check on the RTL and the routed netlist, March C- on the routed netlist
with and without the layout's delays at slow and fast, the scan shift
with delays, the clock tree check, ``board_pads`` and
``signal_layers``. The static drop at 1.25 times the BIST load
(120.52 mW with 0.046 mW of decap leakage) is 7.52 mV (0.63%) on VDD and
8.08 mV (0.67%) on VSS; the workload's is 0.21% and 0.23%. The floorplan
check and the scan check pass: 8,608 scan flip-flops and 82 plain ones
(58 spares), all kept out, eight chains of 1,076 registers, 18 lockup
latches. ``make rtl_equiv`` proved the RTL equal to release 1.2's with
``scan_mode`` at 0 (31,900 points), and its control left 3,849 points
unproven, all 672 bits of ``q`` among them.


5. Patterns
===========

``make patterns`` ran on the routed netlist with six threads in 2,036 s
and ended with ATPG PASS. The procedure holds no ``load_value`` record
any more, and the generator's check still read every macro select pin
at every capture edge. The test points were found in the netlist: 128
observation registers in the chains, 11 of 11 macros gated in capture,
and no scan flop that captures a macro output. The next table sets the
classes against release 1.2 (r18), uncollapsed.

===============  ===========  ========
Class            r18          r20
===============  ===========  ========
DT               224,677      249,670
DC               82,181       85,181
UD               11,087       13,466
  UD-SPARE       -            2,204
AU               4,765        1,164
  AU-RESET       4,661        0
ND-SRAM          22,736       19,723
ND-SHIFT         4,161        2,927
ND-ABORTED       27           23
All              349,634      372,154
Test coverage    90.64%       93.35%
Fault coverage   87.77%       89.98%
===============  ===========  ========

Of collapsed faults the test coverage is 95.04% (93.51% in r18). The
uncollapsed figure misses the 95% bar. Of the 19,723 faults still lost
at the macros, 5,973 sit on the macro pins themselves; the rest lie on
cells that only a macro pin reads: the hold delay cells that the repair
put between the observation tap and the data pins (4,336 faults), the
clock buffers that serve only the macros (3,586), the DOUT side of the
bypass multiplexers, and the ties of the macros' constant pins. The
observation trees read the nets that the RTL names, ahead of those
delay cells. The report's test point model, with the inputs observed at
the macro pins, gains 13,969 of them.

The file holds 1,754 patterns: the chain test, 1,179 of ``clk_core``,
215 of ``smp_clk``, 348 of ``ring_clk`` and 11 reset patterns, which
detect 3,611 collapsed faults that needed ``rst_n`` low. A capture
pattern takes 1,079 tester cycles, and the test 75.746 ms at 25 MHz.
The faults that change shifting were graded over the chain test and
one pattern after it, in tester order, with 1,569 scan flops whose data
comes from another clock taken as X while shifting; that pass credited
1,811 collapsed faults at pattern 1.


6. Capture simulations
======================

The next table gives the three simulations of the routed netlist.

=====================================  ==================================================
Run                                    Result
=====================================  ==================================================
``make capture_sim``, no delays        all 1,754 patterns, 15,135,245 bits compared and
                                       none masked (the bypass leaves no macro output
                                       in a captured value); a flipped expected bit fails
                                       alone. The pattern file holds no ``load_value``
                                       record, so that control was not run.
``make capture_sim_timed``, full SDF   45 patterns at slow and fast, among them reset
                                       patterns; no timing check failed in any capture
                                       window; 2,699,662 (slow) and 2,729,373 (fast)
                                       checks failed outside the windows, every one a
                                       setup check on a scan flop's ``D``; a reset pattern
                                       with ``rst_n`` rising at 37 ns fails with 28
                                       recovery or removal failures and 29 wrong bits; an
                                       input change at 37 ns fails 264 checks in a window;
                                       an ``SCD`` failure put into the check list fails
                                       the summary
``make fault_inject``                  526 faults: 410 detected by capture or reset
                                       patterns (200 at random, 30 each from seven
                                       areas, among them the observation registers and
                                       their trees, the select gates and bypass
                                       multiplexers, and the register resets), 40 chain
                                       test faults and 36 shift-frame credits (10 beside
                                       a change of clock), each from power-up, and 40
                                       undetectable faults; every one as recorded, two
                                       shift-frame credits with definite differences at
                                       earlier strobes, which the grading took as X; a
                                       recorded strobe moved to a matching bit fails
=====================================  ==================================================

The checks that fail outside the capture windows rose from 159,665 at
slow in r18 to 2,699,662. Every one is a setup check on the ``D`` pin of
a scan flip-flop while the three clocks shift in phase, which the scan
enable deselects; the rise was not analysed further.


7. Not done or open
===================

* Stuck-at test coverage is 93.35%, short of the 95% bar. The macro
  side loses 19,723 faults, most of them between the observation tap and
  the macro pins (section 5).
* The release run from a clean checkout (``make signoff``) was not made;
  this run built the layout from the working tree.
* Faults that change shifting were graded over one pattern after the
  chain test; 2,927 stay ND-SHIFT.
* The sign-off items of the two ``tool:`` rows stay open.

