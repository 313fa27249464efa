.. ====================================================================
.. r16_release.rst  Release 1.0: clean rebuild and whole sign-off
.. ====================================================================

=====================================================
R16: release 1.0, clean rebuild and whole sign-off
=====================================================

``make signoff`` ran on a clean clone of commit 75d5fd7, the release
commit of release 1.0, with eight flow threads: the flow from synthesis
to the sealed and filled GDS (about 13 minutes), the sign-off command on
every check with the four modes at the slow, typical and fast corners and
the kit's extra DRC rules on (1 hour 53 minutes, most of it the extra
rules), the hand-off views on the sign-off's extraction, and the own
scripts. The routed database, DEF and netlist equal those of ``r15``
byte for byte, so the figures that ``r15`` recorded were compared, not
written. The summary lines of the sign-off command were:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  bench        14 of 14 items passed, 54 s
   PASS  placement    3 of 3 items passed, 62 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  antenna      1 of 1 items passed, 140 s
   PASS  grid         11 of 11 items passed, 172 s
   PASS  macros       11 of 11 items passed, 276 s
   PASS  parasitics   3 of 3 items passed, 282 s
   OPEN  electrical   25 of 37 items passed, 290 s
   PASS  equiv        6 of 6 items passed, 309 s
   PASS  corners      18 of 18 items passed, 310 s
   PASS  slack        78 of 78 items passed, 314 s
   PASS  coverage     3 of 3 items passed, 331 s
   PASS  crossings    24 of 24 items passed, 351 s
   PASS  mutants      2 of 2 items passed, 414 s
   PASS  clocks       32 of 32 items passed, 424 s
   PASS  exceptions   3 of 3 items passed, 425 s
   PASS  constrained  33 of 33 items passed, 425 s
   PASS  sdc          44 of 44 items passed, 440 s
   PASS  gatesim      18 of 18 items passed, 796 s
   PASS  power        5 of 5 items passed, 1074 s
   PASS  ir           2 of 2 items passed, 1889 s
   OPEN  routing      5 of 6 items passed, 1910 s
   PASS  rtl          7 of 7 items passed, 1971 s
   PASS  lvs          25 of 25 items passed, 2996 s
   PASS  drc          3 of 3 items passed, 6742 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN wantage_pex (not signed off): 28 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults

The two open items are the rows of ``signoff/pending``, both faults of
the command: the 21 output bond pads held to the on-chip 1.0 ns slew
limit at 2.81 ns (slow) into the specified 10 pF, which the command
refuses to take as board-load pins (``r11``), and the 63 port terminals
on the bond pads counted as TopMetal2 routing. The DRC check ran the
kit's main, density and extra rules with no marker; it noted and did not
count the 936 markers of the kit's bond pad against its own I/O cell.
The RTL comparison noted 91 of 28,529 points settled by random cycles
(81 bits of the candidates' azimuth mean, 10 of the angle
interpolation). Coverage was 99.02% of lines and 98.28% of branches,
and the mutant draws caught 93.3% (28 of 30) and 95% (19 of 20). The
recorded figures were:

.. code-block:: text

   figures: bench_corr_cycles_per_reply=1.931 bench_corr_lanes=8 synth_cells=34862 die_area_um2=7.8364e+06
   core_area_um2=4.1514e+06 cell_area_um2=9.3334e+05 wire_length_um=4.5254e+06 power_mw=28.659 period_ns=8.696
   setup_slack_ns=0 hold_slack_ns=0.098553 timed_endpoints=80899 exceptions=35 excepted_endpoints=16102
   max_delays_ns=48.696 lane_cycles_per_reply=15.448

The testbench's BIST runs read done within 45.8 us, on the RTL and in
the sign-off's gate simulation of the routed netlist.

The hand-off views were written after the sign-off run on its
extraction (``make handoff``); the Liberty views' port timing differed
from flat timing of the same ports by at most 0.050 ns at slow and
0.019 ns at fast (``wsi``, through the scan multiplexers). The own
scripts, run by the same target, all passed:

.. code-block:: text

   check_floorplan  pass
   equiv            pass   Verdict: EQUIVALENT (exit 0), placed netlist against the RTL
   scan_check       pass   the hand-off chain file gives the 8506 lines of this layout's chains
   scan_shift       pass   all 8 chains, every cell in the chain file's order, and the bypass register
   checks           pass
     XSTATE PASS  6 outputs known for 20.0 us after reset                    (RTL and routed netlist)
     BIST_NETLIST PASS  March C- passes on all 11 macros                     (own run, status 001 at 50.0 us)
     BIST_NETLIST PASS  March C- passes on all 11 macros of the final netlist (sign-off's gate simulation)
     CLOCK_TREE slow  clk_core 6571 sinks  2.536 to 2.932 ns  skew 0.396 ns  pass
     CLOCK_TREE typ   clk_core 6571 sinks  1.631 to 1.852 ns  skew 0.220 ns  pass
     CLOCK_TREE fast  clk_core 6571 sinks  1.109 to 1.241 ns  skew 0.132 ns  pass
     BOARD_PADS slow, typ, fast PASS  21 output ports
     SIGNAL_LAYERS PASS  every signal wire on Metal1 to Metal5
     xstate slow pass, xstate fast pass        0 timing check failures after reset
     march slow pass, march fast pass          0 timing check failures after reset
     scan_shift slow pass, scan_shift fast pass 0 timing check failures
   timing_margin    pass   no flip-flop or macro endpoint within 50 ps of zero

The supply check costed both loads at the typical corner, at which the
drop is solved, and judged the drop at 1.25 times the larger:

=========================  ==========  ==========  ======================
Load                       Core power  In macros   Drop at 1.25 x
=========================  ==========  ==========  ======================
Dense-garble workload      28.51 mW    8.45 mW     VDD 0.19%, VSS 0.20%
BIST on all 11 macros      119.48 mW   90.16 mW    VDD 0.62%, VSS 0.67%
=========================  ==========  ==========  ======================

BIST is the larger load, 4.2 times the workload, so the rails are judged
at 149.35 mW: 7.39 mV on VDD and 8.02 mV on VSS against 24 mV. The core
supply pads then carry the following currents (mA), 124.46 mA on each
rail in all.

=====  ===========  ===========  ===========  ===========  ===========  ===========
Rail   West 0/1     West 15/17   North 16/17  East 0/1     East 23/24   South 2/3
=====  ===========  ===========  ===========  ===========  ===========  ===========
VDD    10.54        24.93        29.75        22.94        17.17        19.13
VSS    20.77        27.37        15.40        26.11        24.18        10.63
=====  ===========  ===========  ===========  ===========  ===========  ===========

The timing margin report gave the figures of ``r15`` unchanged: worst
setup to flip-flops 0.917 ns (func, slow) and 0.194 ns (shift, slow),
worst hold +0.099 ns (fast), and only the lockup latch ``scan_lockup_1_3``
within 50 ps of zero, by time borrowing.

Commits after 75d5fd7 change only documents, run records, the README's
picture and the picture target of ``flow/flow.mk``; none changes a file
that the layout, the sign-off or the own scripts read.
