.. ====================================================================
.. r33_release_1_5.rst  Release run of release 1.5 (cut)
.. ====================================================================

=======================================
R33: release run of release 1.5 (cut)
=======================================

``make signoff`` ran on a clean checkout of commit 178c153 with an empty
build folder, from 07:43 to 08:53 on 2026-12-23, without ``--record``, so
that the record check compares the run with the figures that ``r32``
recorded. Commit 178c153 differs from the commit of ``r32`` (a1ded31) in
the two check scripts mended after ``r32`` and in documents and run
records. The routed DEF is the one of ``r32`` (MD5 bb74b271...), and so
is the pattern file, byte for byte. The run cuts release 1.5.

The summary of ``make signoff`` was:

.. code-block:: text

   clean            pass
   flow             pass
   extraction       pass  SIGNOFF PARTIAL wantage_pex (not signed off): 2 passed; not run: lock, design
   views            pass
   check_floorplan  pass
   equiv            pass
   scan_check       pass
   scan_shift       pass
   obs_trees_routed pass
   atpg_check       pass
   handoff_layout   pass
   timing_margin    pass
   tester_timing    pass
   handoff_patterns pass
   checks           pass
   capture_sim      pass
   fault_inject     pass
   capture_sim_timed pass
   signoff          pass  SIGNOFF OPEN wantage_pex (not signed off): 28 passed; open: routing, electrical
   bist_netlist     pass

Every check of the sign-off command gave the state it gave in ``r32``,
and the record check passed:

.. code-block:: text

   OPEN  electrical   25 of 37 items passed, 537 s
   OPEN  routing      5 of 6 items passed, 1618 s
   PASS  drc          3 of 3 items passed, 3615 s
   PASS  record       18 of 18 items passed, 0 s

Of the 128 figures of the sign-off report, only the testbench's
simulation time differs from ``r32`` (19.65 s against 16.43 s). The open
items are the two ``tool:`` rows with the figures of ``r32``. The
patterns gave the same coverage (95.01%) and the capture simulation the
same 15,591,835 compared and 747 masked bits.
