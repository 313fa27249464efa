.. ====================================================================
.. r21_observation_taps.rst  Observation trees read at the SRAM pins
.. ====================================================================

=================================================
R21: observation trees read at the SRAM pins
=================================================

The patterns of r20 reached 93.35% stuck-at test coverage, short of the
95% bar, and lost 19,723 faults at the macros. Most of them sat on cells
that only a macro pin reads: the buffers and hold delay cells that the
repairs put between the point where synthesis connects an observation
tree and the pin. This run moved the tree inputs down to the pin nets in
the layout and closed the layout again, in four layouts built on the
working tree with eight threads. The RTL did not change.

1. Change
=========

``flow/obs_taps.tcl`` follows each hold repair: after the tree, at
global route and on the detailed routes. It walks back from every macro
input pin through buffers, delay cells and inverters, and moves each
tree input found on that chain to the net nearest the pin with the same
polarity, so that the function of every observation register is kept.
A tree input on a net that two pins of one macro share stays where it
is (36 of them). The layouts and what each one showed are given in the
next table, from the partial sign-off runs of slack, electrical, power
and record on each.

======  ===========================================  ==================================================
Layout  Flow                                         Result
======  ===========================================  ==================================================
1       moves only                                   setup in capture -0.471 ns at slow, BIST data into
                                                     ``u_hit[0].obs[9]``; test coverage 95.23%
2       moved inputs of the pass step back while a   setup in capture -0.127 ns, ``u_bank[0].obs[9]``,
        capture path misses 0.3 ns                   after a later repair on its chain; bank
                                                     ``A_DIN`` hold 0.049 ns at fast
3       any input on a chain can step back, hold     every mode met, hold +0.066 ns; three ``A_DIN``
        repair margin 0.08 ns on the detailed        pins at up to 0.780 ns of slew at slow against
        routes                                       0.595 ns, inside the pending slew item
4       inputs step back in the last pass while the  every mode met, hold +0.066 ns, every slew item
        macro pin's slew passes 0.5 ns               holds only the 21 bond pads
======  ===========================================  ==================================================

The capture paths are the ones that the sign-off times in capture mode
at the functional period, which the flow's own scenes (func, shift and
BIST) do not hold. The failing paths ran from a BIST data register along
the buffer chain that feeds the BIST data pins of a whole macro row, so
that a tree input at the last pin of that chain carried the whole chain
in its path. The three slew violations were on macro pins whose nets
carried a tree input's wire after the last slew repair; the sign-off
counted them in the slew items that the ``tool:`` row of the bond pads
holds open (24 pins at slow against 21), so its verdict did not change.
The count of each slew item is therefore read in the release run's
report as well.

2. Final layout
===============

The three passes of the fourth layout moved 717, 169 and 69 tree inputs
past 1,666, 276 and 112 cells. Each pass stepped two inputs back for
setup in capture, and the last took four steps back for slew. The
partial sign-off on it gave the figures that ``runs/signoff.csv`` now
records (``signoff --record``), as the next table gives against r20.

==========================================  ==============  ==============
Figure                                      r20             r21
==========================================  ==============  ==============
Cell area                                   979,444 um2     995,088 um2
Worst setup slack, every mode and corner    0.000 (latch)   0.000 (latch)
Worst hold slack, every mode and corner     +0.111 ns       +0.066 ns
Power, workload                             29.75 mW        29.79 mW
Decap cells                                 2.030 nF        1.986 nF
Utilization, cells and macros over core     61.7%           62.0%
==========================================  ==============  ==============

The worst hold is at a bank's ``A_DIN`` at fast, as the release run
records. The whole sign-off, the project's own checks, the patterns and
their simulations ran on this layout in the release run ``r22``, from a
clean checkout, which rebuilt it byte for byte.

3. Not done or open
===================

* The patterns of the first layout (test coverage 95.23%) were the only
  ones made in this run; those of the final layout are in ``r22``.
* The flow's scenes still leave out the capture mode, whose paths into
  the observation registers only ``obs_taps.tcl`` times, on the
  placement estimate with a 0.3 ns margin.
