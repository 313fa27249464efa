.. ====================================================================
.. r34_layout_1_6.rst  Layout of release 1.6 and its overflow test
.. ====================================================================

================================================
R34: layout of release 1.6 and its overflow test
================================================

In release 1.5 a reply could be reported at a wrong range, with no
overflow event, after two stops of ``clk_core`` close together. The
reads made just before a stop reach the write side of the sample FIFO
only from the fourth ``smp_clk`` edge, inside the stop, so the write side
could see the FIFO full, drop one sample and see room again while no
``clk_core`` edge sampled its drop flag. The core counted an event only
on a rising edge of its copy of that flag, so the run of drops was lost
and the range was counted across the missing sample (465 instead of 466
for the reply of the test case below).

1. Change
=========

The write side now toggles a level at the first drop of a run, and the
core counts each change of its synchronised copy and returns it as an
acknowledge through a second synchroniser (commit 04af468). The drop
flag stays set until the run has ended and the acknowledge has come
back, and the overflow gap stays open while the core's copy of the flag
is set. A run that starts before the acknowledge counts with the pending
event. The change adds seven registers (8,640 after synthesis, 37,745
cells). The overflow gap register now goes into the scan chains, which
gives eight chains of 1,077 registers with 18 lockup latches, in place
of keeping it out to balance the chains of release 1.5.

The whole flow to the sealed and filled GDS took 4 minutes 10 seconds on
eight threads. The sign-off's slack, electrical and crossings checks on
that layout gave:

.. code-block:: text

   OPEN  electrical   25 of 37 items passed      (the 21 bond pads of the tool: rows alone)
   PASS  slack        84 of 84 items passed
   figures: period_ns=8.696 setup_slack_ns=0 hold_slack_ns=0.086888
   PASS  crossings    25 of 25 items passed

The equivalence of the placed netlist with the RTL and the scan check
passed (``EQUIVALENT (exit 0)``, ``scan_check: all passed``).

2. Observation tree check
=========================

The first release run of this layout, at commit 04af468, failed
``obs_trees_routed``, and ``make obs_trees`` failed on the synthesized
netlist too. Synthesis had mapped the hold choice of
``u_bank[2].obs[10]`` as an ``a21o`` whose data arm is a NOR of the mode
register and the XOR tree:

.. code-block:: text

   ERROR tree u_core.u_bank[2].obs[10] misses A_DIN[10] (\u_core.u_correlator.g_write[2].entry_q[10])
   ERROR tree u_core.u_bank[2].obs[10] takes _29211_, which is no bit of the vector
   OBS TREES FAIL  11 macros, 17 errors

The function was right: with the mode register clear the register loads
the inverted tree, and with it set it holds. The check now finds the
mode register value at which the hold cell stops reading the register
and traces the data arm with that value held (commit 3fd0214). The
synthesized and routed netlists then pass with 128 trees, the existing
control still fails, and the same netlist with the select input of the
NOR, or of the ``a21o``, moved to another net fails with eight errors.
That run was stopped after this failure, and the release run ``r35``
started from commit f4c1f77.

3. Test
=======

The restart run holds 16 new cases, ``restart_twice_00`` to ``_15``
(commit f4c1f77). Each starts from a chip reset with a Mode A trigger.
``clk_core`` is held for 636 ns from a point in sample 90, runs for 94 ns
and is held again for 155 ns, and the start of the first hold is stepped
by 3.125 ns over one ``smp_clk`` period. One Mode A reply (code 4775,
amplitude 600) has its F1 at sample 450, and a closing trigger comes at
sample 930. The case files give two outcomes: no drop, with the reply at
range 466 and FIFO_OVERFLOW 0, or one overflow event, with the range
invalid and the reply not decoded. The testbench takes the outcome whose
FIFO_OVERFLOW the chip shows and compares every report and all nine
counters with it, and any other value fails. The next table gives the
result on both RTL versions.

==========================  ====================  ====================
Item                        RTL of ba335bb        RTL of 04af468
==========================  ====================  ====================
Phases with a drop          16 (uncounted)        16
FIFO_OVERFLOW               0                     1
Reply                       range 465             not decoded
Cases failed                16 of 16              0 of 16
Scan chains                 8 x 1,076             8 x 1,077
Worst hold slack            +0.100 ns (r32)       +0.087 ns
==========================  ====================  ====================

Each case fails on ba335bb with its own lines:

.. code-block:: text

   1 expected report(s) missing
   1 unexpected or repeated report(s)
   report 0 of phase 0 out of order: ... (range 465 ...), expected ... (range 466 ...)

``make bench_control`` runs those 16 cases on the RTL of ba335bb, where
each must fail and restart_10 and restart_14 must pass, beside the
control at fd3a1fd, and passed in 69 seconds. Listing restart_10 as a
case that must fail at ba335bb made it fail. The restart run now
simulates 2.74 ms, about 3 seconds in Verilator, and all twelve runs
take 21 to 25 seconds there.

On the mended RTL every phase drops a sample, so CI takes only the
overflow outcome. With the first hold at 600 ns instead, in a copy of
the cases outside CI, 7 of the 16 phases dropped a sample (phases 4 to
10) and 9 did not, and all 16 passed.

4. Stop bound
=============

Specification section 9.2 gives the stop that drops no sample. The FIFO
level under the densest load was read with a probe bound into the
testbench in the simulator, outside the project, on ``restart_10``. It
printed the level (write pointer minus read pointer) at each write edge
where it reached 3 or came down from it:

.. code-block:: systemverilog

   always @(posedge wantage_pex_tb.dut.u_core.u_sample_fifo.wr_clk) begin
     level = int'(wantage_pex_tb.dut.u_core.u_sample_fifo.wr_bin
                  - wantage_pex_tb.dut.u_core.u_sample_fifo.rd_bin) & 31;
     if (level != last && (level >= 3 || last >= 3))
       $display("PROBE level %0d at %0.1f ns", level, $realtime);
     last = level;
   end

The level stayed below 3 with ``clk_core`` running. It reached 11 at the
end of the 550 ns stop, came down to 2 within 0.27 us of the restart,
rose to 7 while the four replies were decoded, and was back at 1 at
1.22 us after the restart. The next layout and its release run are
``r35``.
