.. ====================================================================
.. r28_change_signoff.rst  First whole sign-off of the change
.. ====================================================================

=======================================
R28: first whole sign-off of the change
=======================================

The sign-off command ran every check of ``signoff/wantage_pex_eco.toml``
on the layout of run ``r27`` (commit 2ac49ab, 16:42 to 17:45 on
2026-12-22, six jobs). The configuration includes the locked limits of
``wantage_pex``, and its [frozen] table starts at release 1.3's final
DEF.

1. Result
=========

The run read SIGNOFF FAIL: 27 checks passed, crossings and record
failed, and routing and electrical were open on the two ``tool:`` rows
alone.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 207 s
   FAIL  crossings    24 of 25 items passed, 231 s
           fail synchroniser/u_core.u_sample_fifo.overflow_toggle: u_core.u_sample_fifo.drop_flag: matches no crossing ...
   PASS  coverage     3 of 3 items passed, 350 s
   PASS  frozen       14 of 14 items passed, 426 s
   OPEN  electrical   25 of 37 items passed, 811 s
   PASS  slack        78 of 78 items passed, 842 s
   PASS  rtl          7 of 7 items passed, 1022 s
   OPEN  routing      5 of 6 items passed, 1525 s
   PASS  ir           2 of 2 items passed, 1966 s
   PASS  lvs          25 of 25 items passed, 2023 s
   PASS  gatesim      22 of 22 items passed, 2949 s
   PASS  mutants      2 of 2 items passed, 3292 s
   PASS  drc          3 of 3 items passed, 3657 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wantage_pex-eco: run once with --record, and commit it

The crossing entry named the drop flag by its RTL name as well as by
the name that the layout keeps, release 1.3's ``overflow_toggle``
register, and the name with no register failed the item. The entry now
names the layout's register (commit 74adb2e). The record check has no
figures of the change yet. The whole run of ``r29`` records them.

2. Figures
==========

The next table sets the main figures of the change against release
1.3's run ``r24``.

===================================  ================  ================
Figure                               r24 (1.3)         r28 (change)
===================================  ================  ================
cells added, removed, resized         -                 0, 1, 0
nets_rerouted                         -                 28
worst hold slack (fast)              0.066 ns          0.066 ns
worst setup slack                    0.000 ns (latch)  0.000 ns (latch)
wire length                          4.781 m           4.783 m
power (workload)                     29.79 mW          29.81 mW
cells after synthesis (reference)    37,689            37,741
mutants caught                       28/30, 18/20      28/30, 18/20
gate simulation runs                 20 of 20          22 of 22
===================================  ================  ================

The gate simulation runs every testbench run, the overflow run among
them, on the reference netlist and on the change's netlist. ``cells
removed`` reads 1 while no instance is missing from the final netlist
or DEF. The only instance left with no connection is ``spare_c14_tie2``.

3. Mutants of other draws
=========================

The default draw of the mutant check reached no line that the change
wrote. Three more draws ran with ``--only mutants --seed N`` (each its
own output folder):

* Seed 1 passed both bars. It drew two mutants on the changed lines of
  ``sample_fifo.sv``: ``~flag_last`` inverted in the event, caught by
  ``test=resets``, and ``flag_q`` never reset, proved equivalent.
* Seeds 2 and 3 failed the general bar with 23 of 30 caught. They drew
  changed lines too (the event term of ``flag_rise``, caught), and their
  survivors lie in release 1.3's logic: lost resets of synchroniser and
  link stages, a merge term of the correlator, the sweeper's bank request,
  the selection beats, a BIST address pin, and ``word_range_valid``
  without its reset. These draws are not the command's bar, and their
  survivors are listed as weaknesses in the README. No test was added
  for them in this run.
