.. ====================================================================
.. r12_clock_balance.rst  clk_core balance step after the tree
.. ====================================================================

==========================================
R12: clk_core balanced after the tree
==========================================

The whole sign-off run ``r10`` measured ``clk_core`` at 2.489 to
3.085 ns at the slow corner over all 6,571 sinks, a skew of 0.596 ns
against the 0.6 ns target, and ``r08`` had seen the tree builder's result
move by 0.2 ns between placements. The sinks of ``r10`` were read by
group on the sign-off extraction at the slow corner. All but a few ended
between 2.507 and 2.901 ns, and the skew came from the two tails:

- Latest: two registers behind the correlator's write clock gate
  ``g_write[3]`` (``entry_q[0]`` and ``entry_q[1]``) lie about 500 um
  north of that gate's other 61 registers, and their leaf ended at
  3.085 ns, 0.2 ns after every other sink. ``g_write[4]`` and
  ``g_lane_input[7]`` showed the same pattern with three or four
  registers 400 to 600 um away. The builder balances branches behind
  clock gates coarsely, so which gate ends latest changes with the tree.
- Earliest: the lockup latches and report FIFO registers at the east
  edge, 2.489 to 2.51 ns. The builder treats the latches as ordinary
  sinks, sharing leaves with the FIFO registers nearby.

Two changes followed (commits e2b218a and 3706db3). The tree builder
runs without data-path timing, so it spends no skew on paths; on the
same placement this took the placement estimate from 0.63 to 0.50 ns. A
balance step in ``flow/cts_repair.tcl`` then runs ahead of timing repair
on the placement estimate: it moves the latest branch up to a net nearer
the root (up to three levels, past buffers only, never past a clock gate
or onto a net with 8 loads), or else puts a ``sg13g2_buf_2`` ahead of the
earliest branch, keeps a step only where the skew or the number of sinks
within 20 ps of either end falls, and stops at 0.30 ns. Moving clock
gates further and cloning them were tried: cloning gave no copies and an
identical tree, so it was dropped.

Two layouts were routed and measured by the own clock check on the
sign-off extraction (``signoff run --only parasitics`` in a folder of its
own, then ``make clock_tree``). The first is the placement of ``r10``
with the new tree (18 balance steps, 0.27 ns at the tree, 0.44 ns at
global route). The second is a new global placement from the same
netlist and flow (commit be0f9ea, the placer's random seed set to 7 on
the command line), where 3 balance steps took the tree from 0.338 to
0.281 ns. Both passed every setup and hold item of the sign-off's slack
check (78 of 78; worst hold +0.106 ns and +0.096 ns).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - clk_core, sign-off extraction
     - r10
     - placement of r10, new tree
     - new placement, new tree
   * - slow
     - 2.489 to 3.085, skew 0.596
     - 2.533 to 2.907, skew 0.374
     - 2.568 to 2.909, skew 0.341
   * - typical
     - 1.581 to 1.925, skew 0.344
     - 1.628 to 1.836, skew 0.208
     - 1.647 to 1.873, skew 0.226
   * - fast
     - 1.064 to 1.262, skew 0.198
     - 1.103 to 1.229, skew 0.126
     - 1.112 to 1.283, skew 0.171

The spread by group on the first layout at the slow corner was as
follows (ns). The ungated registers are split into quarters about the
core's centre.

===================================  =====  =============  =============
Group                                Sinks  r10            new tree
===================================  =====  =============  =============
SRAM A_CLK                           11     2.576-2.706    2.575-2.749
SRAM A_BIST_CLK                      11     2.576-2.704    2.574-2.749
Lockup latches on clk_core           7      2.489-2.527    2.567-2.670
Correlator write gates (8)           504    2.637-3.085    2.648-2.881
Correlator candidate gates (8)       600    2.634-2.888    2.648-2.880
Correlator lane input gates (8)      504    2.673-2.881    2.662-2.882
Correlator, other gates              246    2.611-2.797    2.652-2.817
Status counters                      720    2.609-2.901    2.608-2.836
Memory BIST                          220    2.674-2.873    2.736-2.907
Pulse front end                      266    2.582-2.803    2.627-2.904
Reply decoder                        612    2.644-2.778    2.609-2.742
Control ring and snapshot            333    2.593-2.707    2.634-2.761
Ungated, northeast                   874    2.531-2.758    2.533-2.845
Ungated, southeast                   1109   2.507-2.761    2.592-2.845
Ungated, northwest                   391    2.655-2.734    2.581-2.787
Ungated, southwest                   163    2.652-2.769    2.597-2.770
All sinks                            6571   2.489-3.085    2.533-2.907
===================================  =====  =============  =============

Both layouts meet the aim of at most 0.54 ns of skew and 3.15 ns of
insertion at slow, which leaves 10% of the specification's 0.6 and
3.5 ns. The earliest sink moved from 2.489 to 2.533 ns. ``smp_clk`` and
``ring_clk`` are not balanced by the new step and have no target of
their own.
