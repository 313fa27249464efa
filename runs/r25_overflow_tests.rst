.. ====================================================================
.. r25_overflow_tests.rst  Overflow tests on release 1.3 and 1.4
.. ====================================================================

==================================================
R25 and R26: overflow tests on release 1.3 and 1.4
==================================================

The sample FIFO of release 1.3 flips a toggle for each dropped sample,
and the core raises one event per change of its synchronised copy. Read
against the specification's range section and the interface's
write-while-full row, this has two faults. Behind a stopped ``clk_core``
the core counts only the parity of the drops, and the event is not
ordered with the 16 words buffered before the drops, so a trigger among
them restarts the range across the lost samples. The testbench's clock
stop case dropped one sample and reset the chip before traffic went on,
so it showed neither.

The testbench, model and cases of release 1.4 are a patch in ``eco/``
(commit 2dd1117). Its run ``test=overflow`` holds nine cases, each of
which prints its own verdict line. Three are the faults: two drops
behind a stopped ``clk_core`` with the counters read before ``smp_clk``
resumes (``overflow_counter``), a stopped ``ring_clk`` in the snapshot
wait with triggers in the last buffered words and replies after the gap
(``overflow_ring``), and a four-cycle ``clk_core`` burst inside a run of
drops with replies after the restart (``overflow_burst``). The other six
reset the sample domain, the core domain or the chip alone in
mid-overflow, with ``clk_core`` running and stopped, and access the
ring in the first cycle after each reset ends.

1. R25: the patched testbench on release 1.3
============================================

``make eco_bench_control`` (commit 2dd1117, 2026-12-22) ran each case
alone on release 1.3's RTL, with the patched testbench and model, and
``basic``, ``edges`` and ``resets`` beside them. It passes only if the
three fault cases fail with their own verdict line and every other run
passes. It passed. The fault cases failed as follows:

.. code-block:: text

   overflow_counter: FAIL, expected FAIL
   ERROR 150107.700 ns  counter FIFO_OVERFLOW is 0, block 0 expects 1 with flags 00
   overflow_ring: FAIL, expected FAIL
   ERROR 310347.700 ns  counter FIFO_OVERFLOW is 187, block 0 expects 1 with flags 00
   unexpected report in phase 0: 00a8226496fff000 (range 168 az 550 code 2226 conf fff alt 000 garbled 0)
   unexpected report in phase 0: 027b226497fff000 (range 635 az 550 code 2227 conf fff alt 000 garbled 0)
   overflow_burst: FAIL, expected FAIL
   control: exactly overflow_counter overflow_ring overflow_burst fail on release 1.3

The next table gives what release 1.3 did in each fault case.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - Release 1.3
     - Expected (specification of release 1.4)
   * - ``overflow_counter``
     - FIFO_OVERFLOW 0
     - 1
   * - ``overflow_ring``
     - FIFO_OVERFLOW 187. Two replies after the gap stored at ranges 168
       and 635. The last event landed as the tenth buffered word was read,
       and the trigger at the last buffered word restarted the range.
     - 1, and no reply of that sweep stored
   * - ``overflow_burst``
     - FIFO_OVERFLOW 3. Two replies stored at ranges 444 and 910.
     - 1, and no reply of that sweep stored

2. R26: the patched testbench on release 1.4
============================================

``make eco_bench`` (commit 9713d38) ran the overflow run and ``basic``,
``edges`` and ``resets`` on the patched RTL: all passed, every overflow
case with its own PASS line (17 s for the overflow run in the simulator).
The sign-off command's lock, design and bench checks on the patched design
(``make eco_function``) passed: lock 1 of 1, design 14 of 14, bench 16 of
16 in 24 s, with ``bench_corr_cycles_per_reply`` 1.931 and 8 lanes as in
release 1.3.

3. Weaknesses
=============

* ``overflow_ring`` tests one stop length of ``ring_clk`` (200 samples).
  The model's early bound for the first buffered sample is one sample
  from the simulated value, and triggers every third sample over the
  buffered span make the case fail on release 1.3 wherever the drops
  start in it.
* ``overflow_smp_running`` passes on release 1.3 only because the
  sample-domain reset lands at the third ``smp_clk`` edge after the
  CONTROL write, before release 1.3's second drop. A longer reset path
  would make release 1.3 count 2 there and fail the control.
* A CONTROL.CORE_RST set and cleared entirely while ``clk_core`` is
  stopped never reaches the core. That follows the specification's reset
  section but is not tested. Every case runs with the reset settings
  (MIN_HITS 1).
* Gate simulation, coverage and mutants of the patched design run in the
  sign-off of run ``r28``.
