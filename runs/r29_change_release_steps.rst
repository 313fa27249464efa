.. ====================================================================
.. r29_change_release_steps.rst  The change's half of the release run
.. ====================================================================

===================================================
R29: the change's half of the release run, recorded
===================================================

``make signoff_eco ECO_SIGNOFF_OPTIONS=--record`` ran from 18:14 to
19:34 on 2026-12-22 at commit 1f22ecb with the edits of f44f15a, on the
release 1.3 layout that ``make gds`` had rebuilt from this checkout. It
is the second half of ``make signoff``: it cleans the change's build
folders, makes the change to GDS, the patched copies and the reference
netlist, runs the testbench and its control, the extraction and the
shared views, then the whole sign-off of the change beside the pattern
lane and the layout lane with the mask comparison, and last the report
checks and the change's hand-off. The sign-off recorded the change's
figures in ``runs/signoff.csv``. Release 1.3's half was not run again;
its result is run ``r24``. A dry run of ``make signoff`` shortly before
had executed the recipe's shell steps and removed the change's build
folders under a sign-off run already going, which was stopped, so this
run started from a clean state.

1. Summary
==========

.. code-block:: text

   eco_clean          pass
   eco_flow           pass
   eco_sources        pass
   eco_bench          pass
   eco_bench_control  FAIL  control: release 1.3 did not fail exactly .../wantage_pex.faults
   eco_extraction     pass  SIGNOFF PARTIAL wantage_pex-eco (not signed off): 2 passed
   eco_views          pass
   eco_layout_checks  pass
   eco_netlist_checks pass
   mask_compare       pass  MASKS PASS  changed masks: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4
   eco_patterns       pass
   mask_control       pass  MASKS PASS  changed masks: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4
   eco_signoff        pass  SIGNOFF OPEN wantage_pex-eco (not signed off): 28 passed; open: routing, electrical
   eco_pattern_checks FAIL
   eco_report_checks  FAIL
   eco_handoff        pass

Three steps failed, each on a fault of the project's make files or
scripts, not of the change. Each was mended and run again at commit
74bb66f, and passed:

* ``eco_bench_control``: the make variable that lists the three fault
  cases was overridden by the own-check include's fault file of the same
  name, so the control expected every case to pass. Renamed, the
  control passed: exactly the three fault cases fail on release 1.3.
* ``eco_pattern_checks``: the fault injection into the changed cells
  passed (73 faults: DT 38, DC 10, UD 25, every one as recorded), and then
  its strobe control found no shift-frame record among those faults. The
  main fault injection makes that control. The cone run is now judged by
  its summary.
* ``eco_report_checks``: the BIST netlist check looked for the sign-off's
  run ``test=bist``, which the patched copy names ``test=bist,cases=``.
  It now takes the run with further plusargs: March C- status 001 from
  all four starts on the change's routed netlist.

2. Sign-off of the change
=========================

SIGNOFF OPEN, 28 checks passed, the two ``tool:`` rows of
``signoff/pending`` open, as in release 1.3's run ``r24``. The crossing
entry of the drop flag passed under its layout name, DRC (main, density
and extra rules) and LVS passed, [frozen] passed 14 of 14 with
``nets_rerouted`` 28, gate simulation 22 of 22, mutants 28 of 30 and 18
of 20, coverage 3 of 3, and the record check was written.

3. Own checks and patterns
==========================

The next table gives the change's own checks against release 1.3.

=========================  ==========================  ==========================
Check                      r24 (release 1.3)           r29 (change)
=========================  ==========================  ==========================
clk_core at slow           2.590 to 3.005 ns, 0.416    2.590 to 3.005 ns, 0.416
                           ns skew, 6,699 sinks        ns skew, 6,700 sinks
worst setup to flip-flops  0.600 ns (func, slow)       0.600 ns
bank A_DIN hold (fast)     0.066 ns, u_bank[0]         0.066 ns, u_bank[0]
static IR, 1.25 x BIST     0.63% VDD, 0.67% VSS        0.63% VDD, 0.67% VSS
rst_n recovery (slow)      +8.330 ns                   +8.330 ns
test coverage              95.32% (95.13% collapsed)   95.27% (95.09% collapsed)
patterns                   1,794, 77.5 ms              1,842, 79.5 ms
capture_sim                15,480,405 bits, none       15,893,724 bits, 873
                           masked                      masked
capture_sim_timed          45 patterns                 45 patterns and 10 that
                                                       detect changed cells
fault_inject               526 faults                  526 faults and 73 in the
                                                       changed cells
chain and pad files        -                           equal to release 1.3's
=========================  ==========================  ==========================

Every other own check passed: equivalence of the routed netlist with the
patched RTL, the scan chain and shift checks with and without delays,
the observation trees, the floorplan check on the routed DEF, the
four-state runs, March C- with and without delays, the board pads and
signal layers. The 873 masked bits are captures fed by the overflow gap
register, which is outside the chains. The timed runs with the full SDF
at slow and fast found no check failing in a capture window.

4. Open
=======

* The release run of ``make signoff`` has not been made with both
  halves, so release 1.4 is not cut.
* Patterns of release 1.3 were not made again with the corrected
  spare rule of the pattern generator. Its known-answer check passes,
  and the rule leaves release 1.3's classes as they were because no
  spare there drives a used cell.
