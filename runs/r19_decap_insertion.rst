.. ====================================================================
.. r19_decap_insertion.rst  Decap cells: insertion point by DRC
.. ====================================================================

==========================================
R19: decap cells, insertion point by DRC
==========================================

The free sites of the rows were to take the kit's decap cells in place
of plain fill. The flow's settings kept decap out of the fill step with
the note that the kit's decap cells break M1.b (Metal1 space or notch,
0.18 um), but no run of the project had shown such a marker. Two places
in the flow were drawn from the netlist of release 1.2 with four flow
threads and checked with the kit's DRC deck:

* (a) before detailed routing, by a hook of its own (commit e0b470b),
  with no decap within 40 um of a macro's pin edge and a fifth of every
  gap in a row, at least four sites, left free for the repairs after
  routing, which add about 500 hold buffers and the router's antenna
  diodes;
* (b) in the fill step after those repairs, with the decap cells ahead
  of the narrow plain fill cells (commit bbbb513).

Both layouts were written to GDS with the flow's own merge, without
metal fill, and the kit's deck ran on each: the Metal1 table over the
whole die, and the main rules on three windows of 120 x 120 um in the
correlator band, the decoder band and the south band, with density off.
The windows were cut with ``scripts/decap/gds_clip.py``. Markers within
1 um of a window's edge, where the cut leaves slivers of every layer,
are not counted. The deck ran as follows, with the kit's ``run_drc.py``
from its KLayout set-up.

.. code-block:: text

   klayout -zz -r scripts/decap/gds_clip.py -rd in_gds=GDS -rd top_name=wantage_pex \
     -rd windows="1300,1150,1420,1270 1300,2050,1420,2170 1300,420,1420,540" -rd out_gds=windows.gds
   run_drc.py --path=GDS --topcell=wantage_pex --table=metal1 --mp=4 --density_thr=4 --no_density \
     --disable_extra_rules
   run_drc.py --path=windows.gds --topcell=wantage_pex_windows --mp=4 --no_density

The windows of (a) ran with ``--disable_extra_rules --density_thr=4`` as
well.

1. Results
==========

The next table compares the two layouts. Hold is the worst slack at the
macros' ``A_DIN`` pins at the fast corner on the flow's extraction of
the routed database after the repairs (``make din_hold``).

=============================  ============================  ============================
Item                           (a) before detailed routing   (b) fill after the repairs
=============================  ============================  ============================
sg13g2_decap_8                 37,845                        57,201
sg13g2_decap_4                 5,138                         8,369
Capacitance at 1.20 V, 25 C    1.43 nF                       2.18 nF
Metal1 table, whole die        0 markers (7.5 minutes)       0 markers (9.2 minutes)
Main rules, three windows      0 markers inside              0 markers inside
Closest other Metal1           0.25 to 0.30 um               0.20 to 0.25 um
Hold buffers of the repair     464                           497, as in release 1.2
Cells moved by that repair     none                          none
A_DIN hold at fast, banks      0.125 ns (``u_bank[6]``)      0.124 ns (``u_bank[6]``)
A_DIN hold at fast, all        0.121 ns (``u_hit[1]``)       0.121 ns (``u_hit[1]``)
check_placement after repair   clean                         clean
=============================  ============================  ============================

The Metal1 table over the whole die ended as follows.

.. code-block:: text

   (a) KLayout DRC run for tables 'metal1' completed in 443.88 seconds
       KLayout DRC Check Passed: No DRC violations detected in the layout.
   (b) KLayout DRC run for tables 'metal1' completed in 544.45 seconds
       KLayout DRC Check Passed: No DRC violations detected in the layout.

Every marker in the windows lay on a cut edge, and both layouts gave the
same rules there (Act.a, Cnt.c, Gat.a, M1.a to M5.a, V1.a to V4.c and
others of width and enclosure). The closest approach of other Metal1 to
a decap cell's Metal1 was measured in the three windows.

2. Cause and choice
===================

No run shows the M1.b fault. A decap cell's Metal1 lies 0.13 um or more
inside its outline, and the router lays no Metal1 wire (0 um in every
run) and puts its Metal1 only under the vias on the cell pins, so a
decap cell dropped into a free site after routing meets no wire of the
router. In (a) the router sees the decap's Metal1 as an obstruction and
keeps its distance by construction.

Option (b) is taken. The repairs after routing place their cells before
any decap exists, so the routed database up to the fill step is that of
release 1.2 byte for byte (``5_2_route.odb`` SHA-1 455ab23bec96 in
both), and its hold is unchanged. It also places 52% more capacitance,
because (a) gives up the pin edge bands and a fifth of every gap. The
hook of (a) was removed again.

The final layout of (b), through metal fill and the sealed GDS, has
57,201 ``sg13g2_decap_8`` and 8,369 ``sg13g2_decap_4`` cells (2.18 nF,
``make decap_count``). Setup is met, and the worst hold is 0.281 ns at
slow and 0.101 ns at fast, against 0.280 and 0.101 ns for release 1.2.
The placement check of the routed database with its decap and fill is
clean. The next lines are from its reports.

.. code-block:: text

   DECAP total 2.179 nF, leakage 49.2 uW at 1.20 V, 25 C
   DECAP utilization 60.6% (cells 933342 um2 and macros 1580744 um2 over the core), 79.5% with decap (787237 um2)
   DIN_HOLD u_core.u_hit[1].u_sram       fast   0.121 ns at A_DIN[17] pass
   DIN_HOLD u_core.u_bank[6].u_sram      fast   0.131 ns at A_DIN[26] pass
   KLayout DRC run for tables 'metal1' completed in 559.63 seconds
   KLayout DRC Check Passed: No DRC violations detected in the layout.

The last two lines are the Metal1 table over the whole final GDS, with
its seal ring and its metal and active fill.

The sign-off's routing check was started on the final layout and
stopped after its first passes over both halves of the die, to free the
threads for the drop check. Its router checker listed no marker on
Metal1, where a decap cell could meet a wire. The markers it listed on
Metal2 to Metal4 changed from one pass to the next, and the routing on
those layers is that of release 1.2. Its verdict was not reached.

3. Supply drop
==============

The drop check now costs each decap cell at the deck's leakage
(``make ir_drop``). The sign-off's power check of the final layout read
28.707 mW, against 28.659 mW for release 1.0 (run r16), and the next
lines are those of the drop check.

.. code-block:: text

   LOAD_POWER bist     decap leakage 0.0492 mW in 65570 cells (timing views 0.0486 mW)
   IR_LOAD  larger: bist, so the drop is judged at 1.25 x 119.53 mW = 149.41 mW
   IR_DROP bist     VDD  1.25 x 119.53 mW  drop  7.30 mV   0.61 %  limit 2.00 %  pass
   IR_DROP bist     VSS  1.25 x 119.53 mW  drop  7.96 mV   0.66 %  limit 2.00 %  pass
   IR_DROP PASS

The drop before and after the decap is compared in the next table.

====  ===================================  ===================================
Rail  Release 1.0 (r16), 1.25 x 119.48 mW  With decap (r19), 1.25 x 119.53 mW
====  ===================================  ===================================
VDD   7.39 mV (0.62%)                      7.30 mV (0.61%)
VSS   8.02 mV (0.67%)                      7.96 mV (0.66%)
====  ===================================  ===================================

4. Checks seen to fail
======================

``make din_hold`` with a limit of 0.14 ns in place of 0.05 ns failed on
six macros and exited with an error. The decap deck's runner, given a
cell netlist without the decap cells, stopped with ``ERROR: decap cells
not found``. The power step of the drop check, given no decap table,
stopped with ``ERROR: no leakage of sg13g2_decap_8 at the typ corner``,
and the grid step, given a BIST table without the decap rows, failed
with ``65570 of the layout's 65570 decap cells have no leakage``.

5. Not checked
==============

The main deck over the whole final GDS (four parts of one thread each)
was stopped after 27 minutes, with 15 of its 37 tables done and no
marker in any of them: activ, activfiller, cont, contbar, gatpoly,
gatpolyfiller, latchup, npnsubstratetie, nwell, psd, pwellblock,
schottkydiode, thickgateox, topmetal1 and topmetal2filler. Metal1 ran
alone, as above. The vias, Metal2 to Metal5 and the remaining tables
were not run over the whole die. The kit's extra rules ran only on the
windows of (b), where that part ended with KLayout's exit status 11 and
a report whose markers all lay on the cut edges. The sign-off's DRC, LVS
and routing verdicts of the final layout are still to come, and its LVS
must now match the 131,140 transistors of the decap cells.
