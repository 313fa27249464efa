.. ====================================================================
.. r15_final_layout.rst  Final layout, figures recorded ahead of release
.. ====================================================================

==================================================
R15: the final layout and its recorded figures
==================================================

The flow was run from an empty build on the layout inputs of commit
763658e with eight threads (``make gds FLOW_THREADS=8``, about
15 minutes): the clock balance step of ``r12``, the metal fill in the
database of ``r13``, and the setup margin of 0.3 ns in the repairs. The
checks that write the figures of ``runs/signoff.csv`` were then run with
``--record`` (``bench, size, power, slack, exceptions, routing,
parasitics, clocks, electrical``, and ``placement, constrained,
structure, goals``), followed by the own clock, margin, supply, hand-off
and scan targets of commit 75d5fd7 on the same layout. The release run
``r16`` rebuilt the layout from a clean checkout of 75d5fd7 and its DEF,
netlist and routed database are equal byte for byte to this run's.

The sign-off checks gave:

.. code-block:: text

   PASS  size         2 of 2 items passed, 10 s
   PASS  bench        14 of 14 items passed, 36 s
   PASS  parasitics   3 of 3 items passed, 283 s
   OPEN  electrical   25 of 37 items passed, 284 s
   PASS  slack        78 of 78 items passed, 285 s
   PASS  power        5 of 5 items passed, 419 s
   PASS  clocks       32 of 32 items passed, 475 s
   OPEN  routing      5 of 6 items passed, 633 s
   figures: ... power_mw=28.659 period_ns=8.696 setup_slack_ns=0 hold_slack_ns=0.098553 ...

The open items are the two of ``signoff/pending``. Against ``r10`` the
recorded figures moved as follows.

==========================  ==============  ==============
Figure                      r10             r15
==========================  ==============  ==============
cell area (um2)             933,710         933,342
power, workload (mW)        28.76           28.66
worst hold slack (ns)       +0.102          +0.099
wire length (um)            4,510,350       4,525,410
excepted endpoints          16,100          16,102
timed endpoints             80,898          80,899
==========================  ==============  ==============

The own clock check on the sign-off extraction read ``clk_core`` at
2.536 to 2.932 ns at slow (skew 0.396 ns), 1.631 to 1.852 ns at typical
(0.220 ns) and 1.109 to 1.241 ns at fast (0.132 ns), the third layout with
the balance step inside the aim of 0.54 ns and 3.15 ns. The timing margin
report (``make timing_margin``) gave, in ns:

=======  ======  =========  ======  ======  ======  =====  ==========
Mode     Corner  Flip-flop  Macro   Port    Latch   Hold   Near zero
=======  ======  =========  ======  ======  ======  =====  ==========
func     slow    0.917      3.381   3.337   0.000   0.319  latch only
func     fast    3.217      6.407   7.426   0.000   0.099  latch only
shift    slow    0.194      33.746  3.637   0.000   0.319  latch only
shift    fast    0.588      36.772  7.726   0.000   0.099  latch only
=======  ======  =========  ======  ======  ======  =====  ==========

Capture and bist gave the func figures. The only endpoint within 50 ps
of zero in any mode or corner is the lockup latch ``scan_lockup_1_3``,
whose 0.000 is time borrowed from ``fall_word[14]``; no flip-flop or
macro path closes at zero. The tightest register path is the shift-mode
half cycle from the scan input ``smp_d[7]`` to the falling-edge
``fall_word[7]`` (0.194 ns at slow), whose data pin scan enable
deselects; the worst hold is the address of ``u_bank[3]`` at fast.

The timing budgets of the specification (section 9.3) were read from
the same layout by a query of the open timer with the sign-off's SPEF,
in mode func: SRAM read to capture 0.938 ns (``u_hit[0]``), SRAM input
hold 0.319 ns at slow and 0.099 ns at fast, lane compare 1.191 ns, lane
select and forward 1.285 ns, sample bus hold 1.053 ns at slow and
1.561 ns at fast, sample bus setup 8.362 ns, report output 3.337 ns, ring
and test outputs 3.658 ns, and ``rpt_ready`` and the ring and test
inputs 15.429 and 15.759 ns.

The own checks on this layout (reset check with and without delays,
March C- with and without delays, scan check and shift with and without
delays, clock tree, supply drop, bond pads, signal layers and the
hand-off views) all passed, except the reading of the sign-off's
gate-level March C- result, since no gate-level simulation had run in
this build. The release run ``r16`` ran them all again with the whole
sign-off.
