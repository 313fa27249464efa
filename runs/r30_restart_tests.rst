.. ====================================================================
.. r30_restart_tests.rst  Word queue restart tests and their control
.. ====================================================================

===============================================
R30: word queue restart tests and their control
===============================================

After a stop of ``clk_core`` the front end read the sample FIFO's
backlog at up to 57.5 MS/s, one word every second core cycle, with no
regard to room in the decoder's queue of eight words, and the queue
dropped a push while full. Under the densest load of the specification's
rates section (a leading edge every second sample) four replies decoded
back to back take about 96 cycles, so up to eight more words arrived in
that time and the excess was lost without a trace, trigger words among
them. A lost trigger left the tables unswapped, so the replies of the
next sweep were written into the last sweep's table.

The front end now reads the FIFO only while the queue has room for the
word being read and the two that can still be in its four-cycle pipeline
(commit b7e79f4), so the backlog waits in the sample FIFO.

1. Tests
========

``test=restart`` (commit 3f6cc37) holds two cases, each with its own
verdict line. A Mode A trigger at samples 10 and 11 opens the sweep, and
from sample 450 to 1849 every even sample carries sum and difference of
600 +/- 20, so that from sample 856 on every leading edge finds an F1
406 samples earlier. ``clk_core`` stops for 550 ns during sample 856,
which the 16-word FIFO holds without a drop. A Mode C trigger follows
10 samples after the restart (``restart_10``) or 14 (``restart_14``),
one Mode C reply has its F1 at sample 2377, and a trigger at sample 4000
closes the sweep. Each case checks every report and its order and all
nine counters against the reference model. The model takes the clock
stop as an event with no effect on the sample stream, and refuses it
where the stop could fill the FIFO.

2. Control
==========

``make bench_control`` (commit e7f2e9d, 2026-12-23) runs both cases on
the RTL of commit fd3a1fd, before the read hold, with the current
testbench, model and cases, and ``basic``, ``edges`` and ``resets``
beside them. It passes only if both cases fail with their own verdict
line and the three tests pass. It passed in 39 s:

.. code-block:: text

   restart_10: FAIL, expected FAIL, exit 1, 2 s
   ERROR 315187.700 ns  counter ISSUE_CYCLES is 25, block 0 expects 24 with flags 00
   ERROR 315784.100 ns  report 0 of phase 0 out of order: 00013a2ffffff000 (range 1 az 930
     code 7777 conf fff alt 000 garbled 0), expected 01c7384ffffff000 (range 455 az 900 ...)
   restart_14: FAIL, expected FAIL, exit 1, 2 s
   ERROR 315187.700 ns  counter FIFTH_DROPS is 281, block 0 expects 282 with flags 00
   control: restart_10 restart_14 fail and basic edges resets pass at fd3a1fd

The queue's ``no_overrun`` assertion fired in both cases on the old RTL,
and the simulator ran on to the testbench's verdict. The next table
sets the old RTL against the expected result.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - RTL of fd3a1fd
     - Expected, and the RTL of b7e79f4
   * - Mode C replies of the second sweep
     - reported as Mode A plots (codes 7777 and 2470, altitude 0) at
       ranges 1, 423 and 1554, in one pass with the Mode A reply
     - Mode C plots, code 0 and altitude from the code, in the pass of
       the closing trigger
   * - Mode A reply (range 455, azimuth 900)
     - in the same pass as the Mode C replies
     - in the pass after the Mode C trigger
   * - ISSUE_CYCLES
     - 25, one drain of 13 replies
     - 24, two drains
   * - FIFTH_DROPS (``restart_14``)
     - 281
     - 282

The control also failed as it must when pointed at the mended RTL
(``BENCH_CONTROL_COMMIT=b7e79f4``, both cases pass) and when the
simulator could not start (``RTL_SIM=false``). On the current RTL every
run of the bench list passes in the simulator, ``restart`` in 3.6 s,
and the sign-off's bench check passed 17 of 17 items. CI runs the
control.

3. Not checked
==============

The model refuses a stop that could fill the FIFO rather than modelling
the drops it would give, so the cases cover a stop without overflow
alone. A stop that overflows the FIFO is covered by ``test=overflow``.
