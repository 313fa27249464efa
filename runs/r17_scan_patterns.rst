.. ====================================================================
.. r17_scan_patterns.rst  Release 1.1: scan procedure, patterns, coverage
.. ====================================================================

=========================================================
R17: release 1.1, scan capture, patterns and simulations
=========================================================

The layout of release 1.0 was rebuilt with ``make gds`` at commit
b04eed4 on a new machine, eight flow threads. No input of the flow has
changed since 75d5fd7, the release commit of 1.0. A partial sign-off run
(``--only parasitics,slack,electrical``) on the rebuilt DEF gave the
slack figures of ``r16`` to the last digit, and the electrical item
stayed open on the 21 output bond pads only, with the same answer of the
command as in ``r11`` when retried:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 174 s
   OPEN  electrical   25 of 37 items passed, 175 s
   PASS  slack        78 of 78 items passed, 176 s
   figures: period_ns=8.696 setup_slack_ns=0 hold_slack_ns=0.098553

The final DEF's SHA-256 is 325f82a0f9fb...d4 (``6_final.def``). The
patterns, the tester timing and the simulations below all read this
layout, its netlist (``build/checks/netlist/wantage_pex.v``, 50,059
cells) and its chain file.

1. Capture procedure and tester timing
======================================

The procedure (``dft/scan_procedure.txt``) pulses one clock a pattern in
a 40 ns tester cycle, changes every input at 10 ns, and gives ``smp_d`` a
second value at 12.5 ns of a ``smp_clk`` capture, between the rise at 0
and the fall at 25 ns. ``make tester_timing`` timed it on the sign-off
extraction with the tester capture constraints. Every group passed, with
8,562 SCE pins (8,480 scan flops and 82 clock gates) timed from both
edges of ``shift_wr``:

====================  =====  =================  =========  =========
Group                 Check  Against            Slow (ns)  Fast (ns)
====================  =====  =================  =========  =========
``shift_wr`` fall     hold   last load edges    32.769     30.917
``shift_wr`` fall     setup  capture edges      22.708     26.501
``shift_wr`` rise     hold   capture edges      27.596     25.833
``shift_wr`` rise     setup  first unload edge  22.597     26.490
Setup-cycle inputs    setup  capture edges      18.042     24.809
``smp_d`` fall value  hold   ``smp_clk`` rise   11.670     12.110
``smp_d`` fall value  setup  ``smp_clk`` fall   8.217      10.097
Release inputs        hold   capture edges      24.038     24.549
Output strobe         hold   capture edges      10.873     7.272
====================  =====  =================  =========  =========

The check failed as it should on four bad inputs: ``shift_wr`` falling
at 35 ns of the setup cycle (-2.292 ns at a clock gate's SCE), the fall
value at 0.5 ns (-0.330 ns hold), ``shift_wr`` held at 0 as the capture
mode's constraints hold it (no timed endpoint in the four groups), and
one input without delay (unconstrained).

2. Pattern generation
=====================

``make patterns`` ran the generator at commit 3086d33 with eight threads
and seed 1 in 1,808 s, on a machine loaded by other runs. Of 349,634
faults (236,466 collapsed), 122,302 collapsed faults fell to 1,402
random patterns, the SAT solver targeted 10,601 more and gave 1,154
patterns, and reverse-order simulation dropped 770, leaving 1,787. The
chain test credited 70,916 collapsed faults, 13,166 of them as held
unknowns. Every expected bit (14,370,338) was simulated again from the
written file, and the first three patterns over the whole tester
sequence, with no difference.

==============  =======  =========
Class           Faults   Collapsed
==============  =======  =========
DT              224,677  142,034
DC              82,182   70,916
UD-UNUSED       4        2
UD-TIED         9,234    7,613
UD-REDUNDANT    1,849    1,136
AU-RESET        4,661    3,719
AU-SCAN_MODE    42       16
AU-BIST         6        6
AU-TEST_PORT    55       23
AU-OTHER        1        1
ND-SRAM         22,736   7,352
ND-SHIFT        4,160    3,625
ND-ABORTED      27       23
==============  =======  =========

Test coverage is 90.64% (93.52% collapsed) and fault coverage 87.77%
(90.06% collapsed), with 1,209 patterns of ``clk_core``, 225 of
``smp_clk``, 352 of ``ring_clk`` and the chain test, 76.026 ms of tester
time. A first run before the chain test credited held unknowns and
before the solver read 74.63% fault coverage with random patterns only.
A second run at commit bdad309, whose only change is a sentence of the
coverage report, wrote a pattern file and a fault file equal byte for
byte to the first (8 threads, seed 1, 2,375 s on the loaded machine), so
a run repeats exactly. Its coverage report is the one that describes
ND-SHIFT as it stands. ``make atpg_check`` failed once on the known
answer's old counts (8 of 27 differ) after the held unknown credit came
in, before the counts were worked out again by hand.

3. Simulations of the routed netlist
====================================

``make capture_sim`` ran every pattern on the routed netlist without
delays, in three runs of two simulator threads side by side, in 412 s of
wall time (1,195 s of simulator time). Every strobed bit was as
expected:

.. code-block:: text

   chunk_00 pass  patterns 0-595, 380 s
   chunk_01 pass  patterns 596-1191, 411 s
   chunk_02 pass  patterns 1192-1786, 403 s
   CAPTURE_SIM PASS patterns 0-1786 compared 14378818 bits masked 812448, 3 runs, simulator 1195 s, wall 412 s
   CAPTURE_SIM control: pattern 1 chain 0 position 1060 flipped to 0, the run fails there alone

``make capture_sim_timed`` ran the chain test and 11 patterns of each
capture clock (all 225 ``smp_clk`` patterns capture a definite value
into ``fall_word``) with the full SDF of the sign-off extraction at slow
(max delays) and fast (min delays), every SDF entry applied. No timing
check failed between a pattern's last load edge and its first unload
edge. A control run with the inputs of the idle cycles moved to 37 ns,
which puts ``shift_wr`` into the capture edge's setup window, failed 94
checks in the window of pattern 1:

.. code-block:: text

   slow pass  patterns 0-1742, 1582 s, 34 windows, 0 checks failed in them, 159994 outside them
   fast pass  patterns 0-1742, 1528 s, 34 windows, 0 checks failed in them, 79739 outside them
   CAPTURE_SIM_TIMED PASS 34 patterns compared 563242 bits masked 14784, 0 window check failures, 239733 checks outside the windows

The checks outside the windows are those of functional paths between
the clocks while the three clocks shift in phase, and those of the test
setup. They are reported without setting a cell unknown, so the chains
shift unharmed, and the scan-out compare passes.

``make fault_inject`` drew 400 faults with seed 2026 and injected each at
its cell pin in a copy of the netlist. A capture fault acted from the
last load edge to the first unload edge of its recorded pattern, a chain
test fault from power-up. The first run (bench of commit bdad309, 1,266 s
of wall time on three runs side by side) gave:

.. code-block:: text

   FAULT_INJECT DC: 40 runs, 33 as expected, 6 at the recorded bit with others at the same strobe, 1 otherwise
   FAULT_INJECT DT: 320 runs, 320 as expected, 0 at the recorded bit with others at the same strobe, 0 otherwise
   FAULT_INJECT UD: 40 runs, 40 as expected, 0 at the recorded bit with others at the same strobe, 0 otherwise
   FAIL DC  chain_test  scan_enable_1_508/A sa0  pattern 0 chain:7:147 good 1: first mismatch at pattern 0 chain:7:148 expected 1 seen 0

The six chain test faults recorded as held unknowns show X first at their
recorded strobe, as do other chains at the same strobe; the verdict
script first did not read the held mark and was changed to judge a held
record by its first mismatch. The one fault that failed a strobe early,
a scan enable buffer stuck at 0, makes its registers load their data
inputs while the chain test unloads. The bench had run pattern 0 alone
and shifted zeros in behind it, while the generator, as a tester does,
shifts in the load of pattern 1. The bench now runs a chain test fault
through pattern 1's load as well, and undetectable faults in up to eight
patterns that detect faults of their cell or its neighbours (commit
eebf511). The second run, six runs side by side in 683 s of wall time,
passed:

.. code-block:: text

   FAULT_INJECT DC: 40 runs, 34 as expected, 6 at the recorded bit with others at the same strobe, 0 otherwise
   FAULT_INJECT DT: 320 runs, 320 as expected, 0 at the recorded bit with others at the same strobe, 0 otherwise
   FAULT_INJECT UD: 40 runs, 40 as expected, 0 at the recorded bit with others at the same strobe, 0 otherwise
   FAULT_INJECT UD: activated at a capture edge in at least one pattern: UD-REDUNDANT 10 of 16, UD-TIED 0 of 20, UD-UNUSED 4 of 4
   FAULT_INJECT PASS 400 faults, DC 40, DT 320, UD 40, simulator 4081 s, wall 683 s

The 320 capture faults were 200 drawn at random and 30 each from the
cones of ``fall_word``, the clock gate enables, the paths between clocks
and the cells beside lockup latches. The zero-delay and timed runs above
used the bench of commit bdad309.

4. Not done
===========

Transition faults and at-speed capture are not covered. Macros are not
held deselected at a ``clk_core`` capture (README, known weaknesses). The
whole sign-off was not run again, as no input of the layout or of the
sign-off has changed since ``r16``.
