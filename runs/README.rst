.. ====================================================================
.. README.rst  Table of runs
.. ====================================================================

=================
Wantage-PEX runs
=================

Every run that decided something is listed in the next table with the
commit it ran from. Slack figures are at the slow corner in mode func
unless a row says otherwise; hold is the worst hold slack over all modes
and corners where the run timed it. Area is the core's cells and macros.
A record of each run lies beside this file.

.. list-table::
   :header-rows: 1
   :widths: 9 14 14 9 9 9 9 7 20

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - r01
     - e5b78c9
     - synthesis, 8 lanes
     - -1.834 (no repair)
     - -65.9
     -
     -
     -
     - 34,891 cells, 662,261 um2 core cells
   * - r01
     - e5b78c9, LANES 4
     - synthesis, 4 lanes
     - -1.798 (no repair)
     -
     -
     -
     -
     - 30,847 cells, 615,051 um2 core cells
   * - r02
     - working tree before 123e0cd
     - global route estimate, centre gap 160 and 300 um
     -
     -
     -
     - 9,721 and 260
     -
     -
   * - r03
     - e5b78c9
     - placement
     - -0.740
     - -16.85
     -
     -
     -
     - 2,436,355 um2 (59%)
   * - r04
     - working tree before 1baf7a8
     - clock trees, placement parasitics
     - 0.000
     - 0.00
     - +0.100 (func)
     -
     -
     -
   * - r05
     - working tree before 1baf7a8
     - global route after the trees
     -
     -
     -
     - 2,254 to 2
     -
     -
   * - r06
     - f72faa8
     - GDS with seal ring and metal fill
     - 0.000 (placed and routed)
     - 0.00
     - +0.042 (fast, func)
     - 5
     - 0 (router)
     - 2,445,041 um2 (59%) placed
   * - r07
     - f72faa8
     - whole sign-off, four modes
     - met in every mode
     - 0.00
     - met in every mode
     - 5
     - 0 main-rule markers, 7 density rules missed
     - 7.836 mm2 die, 4.151 mm2 core
   * - r08
     - f1c4263 and ad6980a
     - clock tree studies, each to a routed layout
     - 0.000 (sign-off)
     - 0.00
     - +0.024 to +0.102 (sign-off)
     - 4 to 7
     - 0 (router)
     - clk_core 3.085 ns, skew 0.596 (adopted)
   * - r09
     - 52fc4b5 to ad6980a
     - repairs after routing, seven routed layouts
     - -2.215 to 0.000 (sign-off)
     - up to -15.4 (shift)
     - -0.016 to +0.102 (sign-off)
     - 4 to 7
     - 0 (router)
     -
   * - r10
     - 7240547
     - clean rebuild to GDS, whole sign-off, own checks
     - met in every mode
     - 0.00
     - +0.102 (every mode)
     - 4
     - 0 markers, main rules and density
     - 7.836 mm2 die, 4.151 mm2 core, 933,710 um2 cells
   * - r11
     - 7240547 (layout of r10)
     - electrical check with the bond pads listed
     - 
     - 
     - 
     - 
     - 
     - entry refused: bond pad is no macro or pad pin
   * - r12
     - 3706db3 and be0f9ea (second placement)
     - clock balance step, two routed layouts
     - 0.000 (sign-off)
     - 0.00
     - +0.106 and +0.096 (sign-off)
     -
     -
     - clk_core skew 0.374 and 0.341 at slow
   * - r13
     - 1014756
     - metal fill in the database, extracted as grounded metal
     - 1.060 flip-flops (with fill)
     -
     - +0.109 (fast, with fill)
     -
     - 0 markers, main rules and density
     - wire capacitance +7.7% at typical
   * - r14
     - 7240547 (layout of r10)
     - the kit's extra DRC rules
     -
     -
     -
     -
     - 0 markers, extra rules (95 minutes)
     -
   * - r15
     - 763658e (flow), 75d5fd7 (checks)
     - final layout, recorded figures, own checks
     - 0.000 (latch); flip-flops 0.917
     - 0.00
     - +0.099 (fast)
     - 3
     - 0 (router)
     - 933,342 um2 cells, clk_core skew 0.396
   * - r16
     - 75d5fd7 (release 1.0)
     - clean rebuild to GDS, whole sign-off with the extra rules, own checks
     - met in every mode (0.917 to flip-flops)
     - 0.00
     - +0.099 (fast)
     - 3
     - 0 markers, main, density and extra rules
     - 7.836 mm2 die, 4.151 mm2 core, 933,342 um2 cells
   * - r17
     - b04eed4 (layout), 3086d33 and bdad309 (patterns), 421e46d (release 1.1)
     - layout of release 1.0 rebuilt, partial sign-off, tester timing,
       stuck-at patterns, capture simulations
     - 0.000 (latch), as r16
     - 0.00
     - +0.099 (fast)
     -
     -
     - test coverage 90.64%, 1,787 patterns
   * - r18
     - 67bf721 and 6f4b5eb (patterns, simulations), 9268a32 (release 1.2)
     - macros held deselected at capture: patterns and capture
       simulations on the layout of r17
     - not timed (layout of r17)
     -
     -
     -
     -
     - test coverage 90.64%, 1,804 patterns
   * - r19
     - e0b470b and bbbb513 (decap), on the netlist of release 1.2
     - decap before detailed routing and as fill after the repairs, DRC
       of both
     - as r17
     -
     - +0.101 (fast, flow)
     -
     - no Metal1 marker in either
     - 2.18 nF of decap as fill
   * - r20
     - 2641f65 (layout), then scripts and documents
     - base-layer change: SRAM test points, spare and decap cells, whole
       sign-off, own checks, patterns and capture simulations
     - 0.000 (latch); 0.655 to flip-flops
     - 0.00
     - +0.111 (fast)
     - none
     - 0 markers, main, density and extra rules
     - 61.7% of the core, 979,444 um2 cells, test coverage 93.35%
   * - r21
     - 7ff2f4c to 886994a, working tree
     - observation tree inputs moved to the SRAM pin nets, four
       layouts, partial sign-off of each, patterns of the first
     - 0.000 (latch)
     - 0.00
     - +0.066 (fast)
     - none
     -
     - 62.0% of the core, 995,088 um2 cells; test coverage 95.23%
       (first layout)
   * - r22
     - 6517bc9 (release 1.3)
     - release run: clean checkout to GDS, whole sign-off, own checks,
       hand-off, patterns and capture simulations
     - 0.000 (latch); 0.600 to flip-flops
     - 0.00
     - +0.066 (fast)
     - none
     - 0 markers, main, density and extra rules; SIGNOFF FAIL on the
       record of wire length
     - 62.0% of the core, 995,088 um2 cells, test coverage 95.32%
   * - r23
     - 3b7cb24, on the layout of r22
     - routing and record checks with ``--record``: wire length of the
       release 1.3 layout recorded
     -
     -
     -
     -
     -
     - wire length 4.7811e+06 um recorded (4.5254e+06 before)
   * - r24
     - 408f922 (release 1.3, cut)
     - release run: clean checkout to GDS, whole sign-off, own checks,
       hand-off, patterns and capture simulations; layout of r22 byte
       for byte
     - 0.000 (latch); 0.600 to flip-flops
     - 0.00
     - +0.066 (fast)
     - none
     - 0 markers, main, density and extra rules; SIGNOFF OPEN on the
       two ``tool:`` rows, record passed
     - as r22: 62.0% of the core, test coverage 95.32%
   * - r25
     - 2dd1117
     - release 1.4's overflow testbench on release 1.3's RTL (``make
       eco_bench_control``): exactly the three fault cases fail
     -
     -
     -
     -
     -
     -
   * - r26
     - 9713d38
     - release 1.4's overflow testbench on the patched RTL (``make
       eco_bench``) and the sign-off's lock, design and bench checks
       of the patched design: all pass
     -
     -
     -
     -
     -
     - bench 16 of 16, 1.931 core cycles per reply
   * - r27
     - fcbd45d, on release 1.3's layout
     - metal-only change to GDS (flow variant ``eco``), change report,
       quick sign-off items
     - 0.000 (latch)
     - 0.00
     - +0.066 (fast)
     - none (change nets alone)
     -
     - 9 spares and 4 existing pins, 24 nets routed, 1,826 um of new
       wire on Metal1 to Metal4
   * - r28
     - 2ac49ab, on the layout of r27
     - whole sign-off of the change: crossings failed on the flag's RTL
       name, no record yet; other draws of mutants
     - 0.000 (latch); 0.600 to flip-flops
     - 0.00
     - +0.066 (fast)
     - none
     - 0 markers, main, density and extra rules; LVS passed
     - cells added 0, resized 0; nets_rerouted 28
   * - r29
     - 1f22ecb with f44f15a's edits; steps again at 74bb66f
     - the change's half of ``make signoff`` with ``--record``: layout,
       whole sign-off, own checks, patterns and simulations, masks,
       hand-off
     - 0.000 (latch); 0.600 to flip-flops
     - 0.00
     - +0.066 (fast)
     - none
     - 0 markers; SIGNOFF OPEN on the two ``tool:`` rows
     - test coverage 95.27%; masks Metal1 to Metal4, Via1 to Via3
   * - r30
     - e7f2e9d
     - restart tests of the word queue on the RTL before its read hold
       (``make bench_control``): both cases fail, basic, edges and
       resets pass
     -
     -
     -
     -
     -
     -
   * - r31
     - 0d96a3b, then 495c993
     - release 1.5 to GDS, early sign-off, slack, electrical, clocks and
       crossings; slew repair with the mode registers' case analysis
       lifted
     - 0.000 (latch)
     - 0.00
     - +0.065 (fast)
     - none
     - 40 pins over the slew limit at slow behind ``scan_mode``, then
       none but the bond pads
     - 37,781 cells after synthesis
   * - r32
     - a1ded31 (release 1.5); two steps again at 29cab9c
     - release run with ``--record``: clean checkout to GDS, whole
       sign-off, own checks, hand-off, patterns and capture simulations
     - 0.000 (latch); 0.262 to flip-flops
     - 0.00
     - +0.100 (fast)
     - none
     - 0 markers, main, density and extra rules; SIGNOFF OPEN on the
       two ``tool:`` rows; scan check and timed shift failed on script
       faults and passed again
     - 61.9% of the core, 987,797 um2 cells, test coverage 95.01%
   * - r33
     - 178c153 (release 1.5, cut)
     - release run: clean checkout to GDS, whole sign-off, own checks,
       hand-off, patterns and capture simulations; layout of r32 byte
       for byte
     - 0.000 (latch); 0.262 to flip-flops
     - 0.00
     - +0.100 (fast)
     - none
     - 0 markers; SIGNOFF OPEN on the two ``tool:`` rows, record passed,
       every own step passed
     - as r32: 61.9% of the core, test coverage 95.01%
   * - r34
     - 04af468, 3fd0214, f4c1f77
     - layout of release 1.6 to GDS; slack, electrical and crossings
       checks; observation tree check mended; restart_twice cases on
       both RTL versions; FIFO level probe
     - 0.000 (latch)
     - 0.00
     - +0.087
     - none
     - not run (sign-off DRC in r35)
     - 37,745 cells after synthesis; 8 chains of 1,077
   * - r35
     - f4c1f77 (release 1.6, cut)
     - release run: clean checkout to GDS, whole sign-off with
       ``--record``, own checks, hand-off, patterns and capture
       simulations; layout of r34 byte for byte
     - 0.000 (latch); 0.614 to flip-flops
     - 0.00
     - +0.113 (fast)
     - none
     - 0 markers; SIGNOFF OPEN on the two ``tool:`` rows, figures
       recorded, every own step passed
     - 61.9% of the core, 990,015 um2 cells, test coverage 95.24%
   * - r36
     - 8823810, 0f6be8e
     - release 1.6 rebuilt; the kit's TopMetal rules with recommended
       rules on its GDS; TopMetal2 space check; layout with the ring
       halves 5 um apart to GDS
     - not timed
     -
     -
     - none
     - TM2.bR: 2 markers on release 1.6 by the own check, 0 by the
       kit's deck; 0 on the new layout
     - cells placed as in r35, 5 nets routed differently
   * - r37
     - 0f6be8e, d23663a (release 1.7, cut)
     - release run: clean checkout to GDS, whole sign-off with
       ``--record``, own checks, hand-off; pattern lane again at
       d23663a after the generator's time-out
     - 0.000 (latch); 0.614 to flip-flops
     - 0.00
     - +0.113 (fast)
     - none
     - 0 markers, TM2.bR 0 by the own check; SIGNOFF OPEN on the two
       ``tool:`` rows, figures recorded equal to r35's
     - 61.9% of the core, 990,015 um2 cells, test coverage 95.24%
   * - r38
     - 727b3e1
     - the kit's deck on four drawn pairs of lines, tables
       ``topmetal2`` and ``metaln``, recommended rules on
     - not timed
     -
     -
     - not routed
     - TM2.bR and M2.e: 1 marker for a narrow line beside a wide one,
       0 for two wide lines
     - no layout of the chip
