.. ====================================================================
.. r18_macro_selects.rst  Release 1.2: macros held deselected at capture
.. ====================================================================

==============================================================
R18: release 1.2, macros held deselected at every scan capture
==============================================================

Release 1.1 (``r17``) let a ``clk_core`` capture read or write a macro
whose select pins the load happened to set. The procedure now has 33
``load_value`` records: every capture pattern loads ``func_hold`` with 1
and ``bist_en`` and ``bist_men`` with 0 for each of the 11 macros, so that
``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` are 0 from the setup cycle
through the capture edge. The pattern generator (commit 67bf721) fixes
these registers in random fill and in the solver, checks the three pins
of every macro in the good-machine capture of every capture pattern and
fails on any other value, and classes a fault that only these values
block as AU-LOAD_VALUE. The capture simulation's bench stops on a
pattern that loads one of these registers with another value (commit
6f4b5eb).

No RTL, constraint or layout input changed. Every run below reads the
layout of ``r17`` (final DEF SHA-256 325f82a0f9fb...d4), its netlist
``build/checks/netlist/wantage_pex.v`` and its chain file, on the same
machine. The tester timing of ``r17`` stands, as the procedure's
timing and the tester capture constraints are unchanged.

1. Checks seen to fail
======================

The generator of 67bf721 run with the procedure of release 1.1, which
has no ``load_value`` record, failed after its random phase (4 threads,
seed 1):

.. code-block:: text

   ATPG FAIL 38586 of 92532 macro select values are not 0 in the setup cycle or at the capture edge (pattern 1: net27189 is 1)

The bench, given a copy of the new pattern file whose pattern 1 loads
``func_hold[0]`` (chain 6, position 580) with 0, stopped on it (the
second control of ``make capture_sim``; the project's root is cut from
the paths):

.. code-block:: text

   FATAL: dft/sim/capture_tb.sv:595: build/dft/sim/zero/control/load_value.patterns: pattern 1 loads u_core.u_memory_bist.func_hold[0] with 0, the procedure's load_value is 1

2. Pattern generation
=====================

``make patterns`` ran the generator of 67bf721 with eight threads and
seed 1 in 893 s (16 min of wall time with the build). The random phase
kept 1,402 patterns, which detected 122,302 collapsed faults, as in
``r17``; the solver targeted 10,589 and gave 1,143 patterns, and
reverse-order simulation dropped 742, leaving 1,804. The macro check
passed on the random patterns (92,532 pin values) and on the written
set: 1,803 capture patterns, 33 pins each, in the setup cycle and at
the capture edge, 118,998 pin values, all 0. Every expected bit
(14,503,431) was simulated again from the written file, and the first
three patterns over the whole tester sequence, with no difference. A
second run of the same program with the same arguments (8 threads, seed
1, 708 s) wrote a pattern file and a fault file equal byte for byte to
the first.

==============  =======  =========  =======================
Class           Faults   Collapsed  Against ``r17``
==============  =======  =========  =======================
DT              224,677  142,034    same
DC              82,181   70,912     -1 (-4 collapsed)
UD-UNUSED       4        2          same
UD-TIED         9,234    7,613      same
UD-REDUNDANT    1,849    1,136      same
AU-RESET        4,661    3,719      same
AU-SCAN_MODE    42       16         same
AU-BIST         6        6          same
AU-TEST_PORT    55       23         same
AU-LOAD_VALUE   0        0          new class
AU-OTHER        1        1          same
ND-SRAM         22,736   7,352      same
ND-SHIFT        4,161    3,629      +1 (+4 collapsed)
ND-ABORTED      27       23         same
==============  =======  =========  =======================

Test coverage is 90.64% (93.51% collapsed) and fault coverage 87.77%
(90.05% collapsed), with 1,226 patterns of ``clk_core``, 226 of
``smp_clk``, 351 of ``ring_clk`` and the chain test: 1,918,718 tester
cycles, 76.749 ms. The load values block no fault outside the macros'
shadow. The four collapsed faults that moved from DC to ND-SHIFT are
chain test credits: the chain test unloads while pattern 1 loads, and
pattern 1 is another pattern now. The test point gains are those of
``r17`` but for the macros' input side, whose observation register would
gain 19,087 faults (22,487 with the output bypass), not 19,280 (22,680).

3. Simulations of the routed netlist
====================================

``make capture_sim`` ran every pattern on the routed netlist without
delays, three runs of two simulator threads side by side, with the bench
of commit 6f4b5eb. Every strobed bit was as expected, and both controls
failed as they must:

.. code-block:: text

   chunk_00 pass  patterns 0-601, 272 s
   chunk_01 pass  patterns 602-1203, 312 s
   chunk_02 pass  patterns 1204-1803, 302 s
   CAPTURE_SIM PASS patterns 0-1803 compared 14511911 bits masked 823872, 3 runs, simulator 885 s, wall 312 s
   CAPTURE_SIM control: pattern 1 chain 0 position 1060 flipped to 0, the run fails there alone
   CAPTURE_SIM control: pattern 1 loads u_core.u_memory_bist.func_hold[0] with 0 against its load_value 1, the bench stops

A first run before the second control was in the target gave the same
bits in 335 s of wall time.
``make capture_sim_timed`` ran the chain test and 11 patterns of each
capture clock (the ``smp_clk`` ones with a definite capture into
``fall_word``) with the full SDF of the sign-off extraction at slow and
fast, every entry applied, in 1,392 s of wall time. No timing check
failed between a pattern's last load edge and its first unload edge. The
control run, with the inputs of the idle cycles moved to 37 ns, failed
371 checks in the window of pattern 1 (94 in ``r17``, whose pattern 1
was another pattern):

.. code-block:: text

   slow pass  patterns 0-1739, 1344 s, 34 windows, 0 checks failed in them, 159665 outside them
   fast pass  patterns 0-1739, 1234 s, 34 windows, 0 checks failed in them, 79890 outside them
   CAPTURE_SIM_TIMED PASS 34 patterns compared 563242 bits masked 14784, 0 window check failures, 239555 checks outside the windows, 2 runs, simulator 2578 s, wall 1345 s
   CAPTURE_SIM_TIMED control: input time 37.0 ns in idle cycles, 371 checks failed in the window of pattern 1 at slow, the run fails

``make fault_inject`` drew 400 faults of the new fault file with seed
2026 and injected each at its cell pin in a copy of the netlist, six
runs side by side, in 780 s of wall time:

.. code-block:: text

   FAULT_INJECT DC: 40 runs, 33 as expected, 7 at the recorded bit with others at the same strobe, 0 otherwise, 1 with unknown values first
   FAULT_INJECT DT: 320 runs, 320 as expected, 0 at the recorded bit with others at the same strobe, 0 otherwise
   FAULT_INJECT UD: 40 runs, 40 as expected, 0 at the recorded bit with others at the same strobe, 0 otherwise
   FAULT_INJECT UD: activated at a capture edge in at least one pattern: UD-REDUNDANT 10 of 16, UD-TIED 0 of 20, UD-UNUSED 4 of 4
   FAULT_INJECT PASS 400 faults, DC 40, DT 320, UD 40, simulator 2336 s, wall 780 s

Seven of the chain test faults are held unknowns, each first seen as X
at its recorded strobe. One, ``SCE`` stuck at 0 on a correlator input
register, fails at its recorded strobe (chain 3, position 24) after X at
earlier strobes of the unload; the generator records the first strobe
with a definite difference, and the X before it is the unknown data
that the register loads while shifting.

4. Not done
===========

Transition faults and at-speed capture are not covered. The whole
sign-off was not run again, as no input of the layout or of the
sign-off has changed since ``r16``. A partial run of the sign-off
command 1.6d (``--only electrical,routing``) on the layout of ``r17``
left its two items open on the same ``tool:`` rows, with the same
figures (the 21 output bond pads at 2.812, 1.834 and 1.298 ns at slow,
typical and fast; 63 port terminals counted on TopMetal2).
