.. ====================================================================
.. r13_fill_parasitics.rst  Metal fill in the database and its coupling
.. ====================================================================

=================================================
R13: metal fill in the database and its coupling
=================================================

Up to ``r10`` the Metal1 to Metal5 fill and the kit's TopMetal1 and
TopMetal2 fill were drawn on the GDS only, so the routed DEF that the
sign-off extracts held none of it. From commit 1014756 the final stage
draws the metal fill on a GDS of the routed layout, loads its 761,795
boxes into the database as fill shapes, and writes ``6_final.odb``,
``.def``, ``.v`` and ``.spef`` after that. The GDS stage then adds only
the active and poly fill. On the layout of ``r10`` the new GDS equals the
old one on every layer of the top cell (XOR empty).

The sign-off's extraction was run on the DEF with and without the fill
(``signoff run --only parasitics``, each in a folder of its own). Its
SPEF files came out identical apart from the header, so the extraction
ignores DEF fill shapes; the sign-off's layout check read all 761,795.
The only other form that a DEF offers, fill as wires of a supply net,
would tie the fill to VSS in every comparison of the DEF with the GDS, so
it was not used. The coupling was measured instead by the same
extraction command, rules and via resistances run directly on the
database, with each fill box a wire of a grounded net. Without the fill
that run reproduced the sign-off's typical SPEF exactly (714.941 pF).
Grounded fill adds more capacitance than floating fill does, so the
figures below bound the effect.

======================  ============  ==============  =================
Wire capacitance (pF)   sign-off      sign-off,       grounded fill,
                                      DEF fill        own extraction
======================  ============  ==============  =================
slow_1p08V_125C         800.734       800.734         862.645
typ_1p20V_25C           714.941       714.941         770.219 (+7.7%)
fast_1p32V_m40C         629.148       629.148         677.793
======================  ============  ==============  =================

Per net at typical the fill added a median of 6.5% and at most 64%
(``clknet_leaf_98__00752_`` from 12.97 to 20.88 fF). The slack of every
mode was timed on both SPEF files with the sign-off's libraries, mode
constraints and propagated clocks; without the fill this reproduced the
sign-off's hold figures at the same endpoints. Capture and bist gave the
func figures. Setup is the worst flip-flop slack; the lockup latch
``scan_lockup_1_3`` stayed at 0 ns by time borrowing throughout.

======  ======  ===============  ===============
Mode    Corner  Setup (ns)       Hold (ns)
======  ======  ===============  ===============
func    slow    1.088 to 1.060   0.302 to 0.282
func    typ     2.896 to 2.879   0.186 to 0.182
func    fast    3.213 to 3.202   0.102 to 0.109
shift   slow    0.345 to 0.392   0.302 to 0.282
shift   typ     0.539 to 0.563   0.186 to 0.182
shift   fast    0.645 to 0.661   0.102 to 0.109
======  ======  ===============  ===============

The largest loss on one endpoint was 0.28 ns of setup at slow for paths
within 2 ns of zero (0.47 ns on a path with 28.7 ns to spare), 0.045 ns
of hold at slow and 0.019 ns at fast for paths within 0.5 ns of zero.
Every mode still closes with the fill. The flow keeps these as margins
in its repairs: a setup margin of 0.3 ns at placement and after the tree
(``SETUP_SLACK_MARGIN``, from this run on), and the hold margins of
0.1 ns at global route and 0.05 ns on the detailed routes that it
already had.

The sign-off's DRC on the new GDS (main rules and density) left no
marker. The sign-off slack figures of later runs still carry no fill
coupling; this run is the measure of what it takes.
