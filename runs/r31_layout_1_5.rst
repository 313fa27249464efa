.. ====================================================================
.. r31_layout_1_5.rst  Layout of release 1.5 and its slew repair
.. ====================================================================

==============================================
R31: layout of release 1.5 and its slew repair
==============================================

Release 1.5 carries the overflow signalling of release 1.4 in the RTL
(commit fd3a1fd), the word queue's read hold (b7e79f4) and a timed
release of ``wrstn`` (8a943d1), so it is laid out again from synthesis
with the flow of release 1.3. Synthesis gives 37,781 cells, 8,633 of
them registers (37,689 in ``r22``). The whole flow to the sealed and
filled GDS took about four minutes on eight threads.

1. Early sign-off of the constraints
====================================

The first constraints gave ``wrstn`` an input window against
``ring_clk`` and kept a maximum delay of one period for its assertion
alone (``set_max_delay -fall_from`` to the registers' asynchronous
pins). The early run on the placed layout failed two checks:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
         fail paths: 2 of 33 exceptions match no path in any mode: set_max_delay at
         constraints/functional.sdc:92, set_max_delay at constraints/shift.sdc:107
   FAIL  sdc          41 of 44 items passed
         fail input_delay/func: wrstn: no [[timing.port]] gives input_ns

The kit's flip-flops and latches check only the release of their reset
pins (recovery and removal on the rising edge), so the falling edge of
``wrstn`` ends at no check and the bound matched no path. It was
removed, and the interface holds ``wrstn`` low for one ``ring_clk``
period in its place. The sign-off configuration gives ``wrstn`` the test
inputs' budget (0 to 45% of the period) in func, capture and bist; scan
shift takes every port's. The crossing entry of ``wrstn`` went with its
maximum delay, since it is now a timed input of ``ring_clk``. The early
run then passed (commit 8a943d1): exceptions 3 of 3, constrained 33 of
33, sdc 44 of 44.

2. Slew behind the test port's mode registers
=============================================

A run of the sign-off's slack, electrical, clocks and crossings checks
on the first routed layout (commit 0d96a3b) left the slew item of every
mode at slow open with 61 pins over the limit where the release of 1.3
had 21, the bond pads of the ``tool:`` row:

.. code-block:: text

   OPEN  electrical   25 of 37 items passed
         fail slew/func/slow_1p08V_125C: 61 pins over; worst IO_BOND_u_pad_rpt_valid.u_pad/pad 2.812 ns

The other 40 pins were on six nets from 450 to 620 um long, driven by
single-strength buffers and inverters that the placement repair had put
in the fanout of ``u_core.u_test_port.scan_mode``, the select of the
SRAM test points (worst ``rebuffer9046/A``, 1.461 ns against 1.0). The
layout tool's timer took those nets as constant under the case analysis
that every mode puts on the test port's mode registers and gave them a
slew of 0.05 ns, so the slew repairs after global and detailed routing
never saw them, while the sign-off's timer judges slew on constant nets
too. With the case analysis lifted the layout tool read 1.33 ns at the
same pin. Release 1.3's layout happened to have no such net.

The slew repairs after global and detailed routing now run with the
case analysis of the mode registers lifted in func and set again before
the hold repair (commit 495c993). The next table sets the two layouts
side by side, from the same checks of the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 0d96a3b
     - 495c993
   * - Pins over the slew limit at slow, each mode
     - 61
     - 21 (the bond pads)
   * - Worst internal slew at slow
     - 1.461 ns
     - under 1.0 ns
   * - slack, clocks, crossings
     - pass
     - pass, 84 of 84, 32 of 32, 24 of 24
   * - Worst hold, every mode and corner
     -
     - +0.065 ns

3. Scan chains and tie trees
============================

The first release run of this layout (commit e01e95a) stopped in its
pattern lane. The overflow gap register is a new register of the RTL, so
the scan swap took 8,609 flip-flops and the chains came out 1,077 and
1,076 long:

.. code-block:: text

   ATPG FAIL /work/rel15/build/flow/handoff/wantage_pex.chains: chains of different lengths
   TESTER_TIMING netlist FAIL  scan flops or clock gates differ from the design facts

The pattern generator and the tester procedure take chains of one
length, so the scan swap keeps the gap register out of the chains
(commit b441af5), as the spare flip-flop that held it in release 1.4
was. The chains are again eight of 1,076 registers. The same run failed
the hand-off port timing check on the test port's inputs, where the
Liberty view and flat timing differed by up to 75 ps against the 60 ps
allowed. On the layouts of b441af5 and a1ded31 the largest difference
is 44 ps (setup of ``wsi`` at slow), and the check passes.

The slack and electrical checks on the layout of b441af5 found eight
more pins over the slew limit at slow, up to 1.129 ns at the reset pins
of ``u_core.u_hit[0].obs[*]``. Those pins are tied high through a tree of
30 buffers and inverters, which the repairs built because a tie cell may
drive eight pins, and which the layout tool's timer again takes as
constant. The repair on the detailed routes now gives every cell of a
tree behind a tie the strength of eight (commit a1ded31). On that
layout every slew item holds the 21 bond pads alone, slack passes 84 of
84 items and the worst hold slack is +0.100 ns.

4. Release of wrstn
===================

On the layout of 495c993 the release of ``wrstn`` in func had these
worst slacks on the sign-off's extraction, in the open timer with the
functional constraints:

=================  ==========  ==========
Check              Slow (ns)   Fast (ns)
=================  ==========  ==========
Recovery           10.57       16.60
Removal            1.86        0.71
=================  ==========  ==========

Both were at ``u_core.u_test_port.u_done_sync.stage1`` (recovery) and
the WIR and bypass registers (removal). On the layout of a1ded31, which
the release run ``r32`` built again byte for byte, they are as follows,
with the path from the pin at most 6.74 ns at slow:

=================  ==========  ==========
Check              Slow (ns)   Fast (ns)
=================  ==========  ==========
Recovery           15.57       18.60
Removal            1.80        0.73
=================  ==========  ==========

Recovery is worst at the BIST status register, removal at ``wso`` and
the WIR. The sign-off's slack items time every mode at every corner.
