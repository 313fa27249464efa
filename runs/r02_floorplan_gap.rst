.. ====================================================================
.. r02_floorplan_gap.rst  Centre gap width from the first global route
.. ====================================================================

=================================================
R02: centre gap width from the first global route
=================================================

The first floorplans placed the macro columns with a centre gap of 160 um
and 300 um, and the placed design was routed globally to read the
congestion map. These runs were made on the working tree before the flow's
first commit (123e0cd), which carries the result.

=========================  ===================  ==================================
Centre gap                 Global route         Where
=========================  ===================  ==================================
160 um                     9,721 overflow       centre gap across both bank pairs
300 um                     260 overflow         centre gap at the top of bank
                                                pair 2 (120% of capacity)
=========================  ===================  ==================================

At 160 um almost all of the overflow lay in the centre gap where the read
buses of the bank pairs cross their rows, while the side gaps stayed
nearly empty. The plan's 150 um minimum is therefore too narrow for this
netlist, and the gap was set to 300 um with side gaps of 84 um. The
remaining overflow is treated at the clock tree stage in ``r05``.
