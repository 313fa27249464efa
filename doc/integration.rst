.. ====================================================================
.. integration.rst  Wantage-PEX notes for chip integration
.. ====================================================================

==============================
Wantage-PEX integration notes
==============================

1. Design
=========

Wantage-PEX is a complete die in IHP SG13G2: a ring of 81 pads around one
flat core with 11 SRAM macros, 2799.36 um square with its seal ring and
fill. It sits behind an interrogator's receiver, takes the sample bus and
the antenna azimuth, and sends plot reports. Its function, floorplan and
clocking are given in the design specification, and its ports, registers
and port protocols in the interface specification. These notes give what
a package, board or test engineer needs beyond them, and the state of
sign-off.

2. Views
========

The hand-off holds the views in the next table, all of the one flat level
``wantage_pex`` and all written by ``make handoff`` from the final layout
of release 1.7, in its release run r37. The spare cell list is new with
release 1.3. The column on the right gives what each view was compared
with.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - View
     - File and content
     - Made by
     - Compared with
   * - GDS
     - ``wantage_pex.gds``, the die with pads, bond pads, seal ring and
       fill, macros merged
     - the flow's GDS step
     - byte for byte the GDS that the sign-off ran DRC and LVS on
   * - LEF
     - ``wantage_pex.lef``, the die outline (2799.36 um square), 63
       signal and 4 supply pins on the bond pads, and the blockages
     - the slow timing view's session
     - the die area of the final DEF
   * - Liberty
     - ``wantage_pex_slow.lib`` and ``wantage_pex_fast.lib``, setup and
       hold of every input and clock-to-output of every output against
       its clock pin, in functional mode
     - one session for each corner, on that corner's SPEF and the func
       constraints without the board's driving cell
     - flat timing of the same ports in the open timer, section 9.1
   * - Netlist
     - ``wantage_pex.v``, Verilog of the routed design with the scan
       chains stitched
     - the flow's final stage
     - written from the same database as the DEF that the sign-off read
   * - SPEF
     - ``spef/wantage_pex_slow_1p08V_125C.spef``, ``_typ_1p20V_25C`` and
       ``_fast_1p32V_m40C``, parasitics of every routed net at each corner
     - the sign-off's own extraction: in ``make signoff`` the files of
       the whole sign-off run, and in ``make handoff`` alone a run of
       that check on its own (``signoff run --only parasitics``)
     - the two equal each other but for the date line; neither holds
       the metal fill's coupling (run r13)
   * - SDC
     - ``sdc/``, the constraints of each mode: ``func.sdc``,
       ``shift.sdc``, ``capture.sdc`` and ``bist.sdc``, with the
       ``common.sdc`` and ``functional.sdc`` that they source
     - the committed constraints
     - the files that the sign-off times every mode with
   * - Pad order
     - ``wantage_pex.pads``, one pad a line: side, slot, pad cell, port
       or supply net and the bond pad's centre (section 4)
     - ``scripts/pad_order.tcl`` on the final DEF
     - the pad tables of section 4, in the same target, which writes no
       file where they differ
   * - Scan chains
     - ``wantage_pex.chains``, for each of the eight chains its scan-in
       and scan-out ports, length and lockup latches, then its cells in
       shift order with clock and edge (section 7.2)
     - ``scripts/scan_order.tcl`` on the final DEF
     - the layout's own chains by the scan check, and the scan shift
       simulation of the routed netlist with and without the layout's
       delays, which reads this file
   * - Scan patterns
     - ``wantage_pex.patterns``, the procedure and tester timing, the
       loads, the expected unloads and outputs with their masks, and
       ``wantage_pex_coverage.rst``, the faults by class, the coverage
       and the test points (section 7.4)
     - the project's pattern generator (``dft/atpg``) on the final
       netlist, the chain file and the procedure, run r37
     - the load, capture and unload simulation of the routed netlist
       (section 7.4): every pattern without delays, 45 with the
       layout's delays at slow and fast, and 526 faults injected at
       cell pins
   * - Spare cells
     - ``wantage_pex.spares``, one spare cell a line: instance, cell,
       lower left corner x and y in um and DEF orientation, with the
       counts of cells, clusters and tie cells in its header (section 7.8)
     - ``scripts/spare_list.tcl`` on the final DEF
     - none, but the script writes no file when the layout has no spare
       cell or leaves one unplaced

The SPEF of each corner scales the capacitance of one extraction, by 1.12
at slow, 1.0 at typical and 0.88 at fast, as the sign-off does. The
Liberty's clock-to-output figures carry no on-chip variation, because a
design that reads them as cell arcs derates them itself (5% in the
project's constraints). Its setup and hold figures hold the derates
already. The fast corner uses the SRAM macros' only fast view,
characterised at 1.32 V and -55 C, beside the cells' -40 C view.


3. Supplies
===========

The die has four supply nets, each fed by its own pads as the next table
gives. The pad cells abut through I/O filler, and the supply rings that
this forms are joined to the four nets. The core supply pads feed the
core ring in the 60 um gap between pads and core.

=======  ====  ========================  ====================================
Net      Pads  Voltage                   Supplies
=======  ====  ========================  ====================================
VDD      6     1.2 V (1.08 to 1.32 V)    core cells, macro periphery and array
VSS      6     0 V                       core ground
IOVDD    3     3.3 V (3.0 to 3.6 V)      pad drivers and receivers
IOVSS    3     0 V                       pad ground
=======  ====  ========================  ====================================

3.1 Core load
-------------

The static drop on the die must stay under 2% of VDD on each rail,
counted from the core supply pads, at 1.25 times the larger of two loads:
the dense-garble workload and BIST on all 11 macros at once. Both loads
are costed at the typical corner (1.2 V, 25 C), the corner at which the
drop is solved, on the routed netlist with the sign-off extraction. The
workload takes the activity of the testbench's workload case, dense
garble over eight sweeps, simulated for 1.44 ms at 115 MHz, in which 17
replies arrive as a fifth overlapping reply and are dropped. BIST takes
the activity of a March C- run on the routed netlist, in which every
macro is accessed through its BIST port in every cycle. The pads' own
power is left out, because they draw it from their own rings, and the
leakage of the decap cells is counted in both. The next table gives the
two loads of the release run of release 1.7, r37.

===================  ==========  ==========  ======================
Load                 Core power  In macros   Current at 1.25 times
===================  ==========  ==========  ======================
Dense-garble         29.66 mW    8.45 mW     30.9 mA
BIST, all macros     120.89 mW   90.16 mW    125.9 mA
===================  ==========  ==========  ======================

BIST is the larger load, at 4.1 times the workload, so the rails are
judged at 151.11 mW. The workload with the pads' power included comes to
29.76 mW, against 29.76 mW from the sign-off's power check on the same
simulation.

3.2 Static drop
---------------

The drop is solved on the layout's supply grid with the resistances of
the flow's technology views. Each rail is fed where its TopMetal2 wiring
lies on a core supply pad, and every one of the 12 pads is joined. The
next table gives the worst drop on each rail in run r37.

====  ================  ===============  =======
Rail  BIST x 1.25       Workload x 1.25  Limit
====  ================  ===============  =======
VDD   7.58 mV (0.63%)   2.35 mV (0.20%)  24 mV
VSS   8.20 mV (0.68%)   2.41 mV (0.20%)  24 mV
====  ================  ===============  =======

The drop in the package and on the board is outside these figures and
adds to them, so the system's supply budget must leave room for both.

3.3 Pad currents
----------------

The next table gives the current that each core supply pad carries at
1.25 times the BIST load in run r37, by side and slot as in section 4.
The VDD pads together carry 125.91 mA and the VSS pads 125.93 mA,
against a load current of 125.93 mA.

=========  =====  ====  ==========
Pad        Side   Slot  Current
=========  =====  ====  ==========
VDD        West   0     10.88 mA
VDD        West   15    24.94 mA
VDD        North  16    30.28 mA
VDD        East   0     23.30 mA
VDD        East   23    17.26 mA
VDD        South  2     19.25 mA
VSS        West   1     21.23 mA
VSS        West   17    27.48 mA
VSS        North  17    15.51 mA
VSS        East   1     26.68 mA
VSS        East   24    24.39 mA
VSS        South  3     10.64 mA
=========  =====  ====  ==========

3.4 Decoupling cells
--------------------

The layout fills every row gap of four sites or more with the kit's
decap cells, after the repairs on the detailed routes. Releases 1.0 to
1.2 held none. The next table gives the decap of release 1.7 in run r37,
counted from the cells of the drop check's loads, with the capacitance
and leakage that the decap deck gives for each cell at the typical
corner.

===========================  =================================
Item                         Release 1.7 (r37)
===========================  =================================
``sg13g2_decap_8``           52,161 cells
``sg13g2_decap_4``           8,835 cells
Capacitance                  2.009 nF
Leakage at 1.2 V, 25 C       45.4 uW
Cells and macros over core   61.9%, or 79.4% with the decap
===========================  =================================

The decap leakage is part of both loads of the drop check, the workload
and BIST, and the check fails when a decap cell of the layout has no
leakage figure.
The design specification, section 7.6, sets the decap against the
switched capacitance of the core logic.

4. Pad order
============

The pads sit at a pitch of 86 um, 25 slots on each side, each with a
70 um bond pad on its outer side. Slots count from the south end of the
west and east sides and from the west end of the north and south sides,
so slot 0 lies nearest the southwest corner on the west and south sides,
nearest the northwest corner on the north side and nearest the southeast
corner on the east side. Every free slot, and the space between pads,
holds I/O filler. The next table gives the pad in every slot.

======  ==================  ==================  ==================  ==================
Slot    West                North               East                South
======  ==================  ==================  ==================  ==================
0       VDD                 ``mode_c``          VDD                 ``clk_core``
1       VSS                 ``trig``            VSS                 ``rst_n``
2       free                ``az[11]``          ``rpt_ready``       VDD
3       free                ``az[10]``          ``rpt_valid``       VSS
4       free                ``az[9]``           ``rpt_last``        ``ring_clk``
5       free                ``az[8]``           ``rpt_data[0]``     ``ring_in``
6       free                ``az[7]``           ``rpt_data[1]``     ``ring_sync_in``
7       ``smp_d[0]``        ``az[6]``           ``rpt_data[2]``     ``ring_out``
8       ``smp_d[1]``        ``az[5]``           ``rpt_data[3]``     ``ring_sync_out``
9       ``smp_d[2]``        ``az[4]``           ``rpt_data[4]``     IOVDD
10      ``smp_d[3]``        ``az[3]``           ``rpt_data[5]``     IOVSS
11      ``smp_d[4]``        ``az[2]``           ``rpt_data[6]``     ``wrstn``
12      ``smp_d[5]``        ``az[1]``           ``rpt_data[7]``     ``select_wir``
13      ``smp_d[6]``        ``az[0]``           IOVDD               ``shift_wr``
14      ``smp_d[7]``        free                IOVSS               ``capture_wr``
15      VDD                 free                ``rpt_data[8]``     ``update_wr``
16      ``smp_clk``         VDD                 ``rpt_data[9]``     ``wsi``
17      VSS                 VSS                 ``rpt_data[10]``    ``wso``
18      ``smp_d[8]``        free                ``rpt_data[11]``    free
19      ``smp_d[9]``        free                ``rpt_data[12]``    free
20      ``smp_d[10]``       free                ``rpt_data[13]``    free
21      ``smp_d[11]``       IOVDD               ``rpt_data[14]``    free
22      ``smp_d[12]``       IOVSS               ``rpt_data[15]``    free
23      ``smp_d[13]``       free                VDD                 free
24      ``smp_d[14]``       free                VSS                 free
======  ==================  ==================  ==================  ==================

The bond pad centres follow from the slot ``s`` as the next table gives,
in um from the lower left corner of the die.

======  ================  ================
Side    Centre x (um)     Centre y (um)
======  ================  ================
West    105               365 + 86 s
North   365 + 86 s        2694
East    2694              365 + 86 s
South   365 + 86 s        105
======  ================  ================

The pad cells are those of the kit's I/O library, as the next table
gives.

=======================  =====  ========================================
Cell                     Pads   Use
=======================  =====  ========================================
``sg13g2_IOPadIn``       42     signal inputs
``sg13g2_IOPadOut16mA``  21     signal outputs, 16 mA drive
``sg13g2_IOPadVdd``      6      core supply VDD
``sg13g2_IOPadVss``      6      core ground VSS
``sg13g2_IOPadIOVdd``    3      pad supply IOVDD
``sg13g2_IOPadIOVss``    3      pad ground IOVSS
=======================  =====  ========================================

The hand-off's pad order file (``wantage_pex.pads``) is read from the
final layout, and gives one pad a line: side, slot, pad cell, port or
supply net, and bond pad centre. ``make handoff_pads`` writes it only
when the three tables above agree with it.

5. Clocks
=========

The three clocks are asynchronous to each other in functional use, and
each enters on its own pad, as the next table gives. The constraints
take 3% of each period as setup uncertainty and 50 ps as hold
uncertainty, which must cover the jitter of the board's clocks.

==========  ==============  ==========  ================================================
Clock       Pad             Frequency   Board
==========  ==============  ==========  ================================================
clk_core    south, slot 0   115 MHz     no relation to the other clocks, may stop
smp_clk     west, slot 16   20 MHz      forwarded with the sample bus, both edges used
ring_clk    south, slot 4   25 MHz      control ring host, and WRCK of the test port
==========  ==============  ==========  ================================================

``clk_core`` may stop in functional use. The samples then wait in the
sample FIFO, and a stop within the bounds of the design specification,
section 9.2, drops none. Samples dropped behind a longer stop are
counted as overflow events, with the range invalid until the next
trigger (specification, sections 2.2 and 2.4).

``smp_clk`` carries data on both edges, and the constraints place its
falling edge at 25 ns. A duty cycle away from 50% takes its difference
from the setup or hold budget of the word captured at the falling edge.
Each word must be valid 11 ns after the edge that launches it and held
2 ns after the next edge. The reports leave system-synchronous on the
rising edge of ``smp_clk``, valid 12 ns after it at the pin into 10 pF,
so the receiver samples them with its own copy of ``smp_clk`` and the
board's flight times come out of the remaining 38 ns. A load above 10 pF
takes from the output margin, 3.34 ns at the slow corner in the final
layout (run r15).

In scan shift the tester drives all three clock pins at 25 MHz in phase.

6. Reset sequence
=================

In functional use ``wrstn`` is held low, so the test port stays in BYPASS
from power-up. ``rst_n`` acts asynchronously, so a low pulse of any length
resets every domain but the test port. The chip is brought up as
follows.

1. Power up with ``rst_n`` and ``wrstn`` low and the three clocks running.
2. Release ``rst_n``. The ring domain and the report port leave reset at
   the second rising edge of their clock, and the core and sample domains
   at the third.
3. The core writes every open-reply entry to zero in 512 core cycles
   (4.5 us) and loads the reset settings through a fresh snapshot, which
   needs ``ring_clk`` running.
4. From the third rising edge of ``ring_clk`` the ring takes frames. Write
   the calibration and the settings, then write SNAPSHOT and read it until
   bit 0 is 0.
5. Replies are stored from the first trigger after that. Samples are taken
   from the one whose first word is captured at the sixth rising edge of
   ``smp_clk`` after ``rst_n`` rises.

The core or the sample domain can be reset alone by writing its bit of
CONTROL (CORE_RST or SMP_RST) to 1 and then to 0. What each reset clears and what each port
does meanwhile is given in the design specification, sections 5.2 and
5.3. After a core reset the core takes the registers as they stand, so no
SNAPSHOT write is needed.

7. Test access
==============

A tester reaches the chip through the test port, a serial wrapper
instruction register (WIR) on its own pins on the south side. The port
selects the scan and BIST modes. The scan chains use the functional
sample and report pins, so no pin is added for scan.

7.1 Test port
-------------

The port is clocked by the rising edge of ``ring_clk`` at 25 MHz, which
is its WRCK, and reset asynchronously by ``wrstn`` low for at least
40 ns. ``wrstn`` rises 0 to 18 ns after a rising edge of ``ring_clk``,
in the window of the other test inputs, or with ``ring_clk`` idle at
least 22 ns before its next rising edge, and the next edge is the first
at which the port acts. Its registers are given in the interface
specification, section 5. The instructions that a tester uses are listed
in the next table, and any other code acts as BYPASS.

======  ===========  ==================================================
Code    Name         Use
======  ===========  ==================================================
000     BYPASS       functional mode, and the way out of SCAN and BIST
010     SCAN         scan shift and capture, ``shift_wr`` is the scan
                     enable
100     BIST         March C- on all 11 macros, status register selected
110     BIST_FAULT   as BIST with inverted compares, so every fail bit
                     must set
======  ===========  ==================================================

An instruction is loaded in five WRCK cycles with ``select_wir`` high,
code bit 0 first, as the next table gives. The controls of each cycle are
set after one rising edge and act at the next. The new instruction takes
effect at the rising edge of the update cycle, and ``wso``, read before
each shift edge, shows the captured 001 bit 0 first.

=====  ============  ============  ==========  ===========  ===========
Cycle  select_wir    capture_wr    shift_wr    update_wr    wsi
=====  ============  ============  ==========  ===========  ===========
1      1             1             0           0            0
2      1             0             1           0            code bit 0
3      1             0             1           0            code bit 1
4      1             0             1           0            code bit 2
5      1             0             0           1            0
=====  ============  ============  ==========  ===========  ===========

The testbench loads every instruction this way (task ``wir_load``, with
the controls set 10 ns after the rising edge) and checks the captured
001. The BIST netlist simulation drives the same five cycles. The scan
shift simulation leaves out the capture cycle and changes the controls at
the falling edge of its one tester clock.

7.2 Scan chains
---------------

The design has eight scan chains of 1,077 registers each, with 18 lockup
latches at the changes of clock or edge (run r37). The 8,616 scan
flip-flops include the 128 observation registers of the SRAM test points
(section 7.7) and the overflow gap register of the sample FIFO
(``u_sample_fifo.overflow_gap``), which lies on chain 0. The chains of
releases 1.0 to 1.2 (run r16) hold 1,060 registers each, and their
hand-off chain file and pattern file are written for that length. Chain
``k`` enters on ``smp_d[k]`` and leaves on ``rpt_data[k]``. The 24
registers of the test port stay out of the chains, so ``wso`` shows the
bypass register while the chains shift. Releases 1.3 and 1.5 have chains
of 1,076 registers, and release 1.5 kept the overflow gap register out
of them so that its eight chains were of equal length.

The hand-off's chain file (``wantage_pex.chains``) is traced in the
final layout. It gives each chain's scan-in and scan-out ports and
length, and then every register in shift order with its clock and edge,
and every lockup latch after the register that feeds it. Its header
names the script that wrote it and describes the columns. The lockup
latches add no shift cycle. On the final layout ``make scan_check``
compares the file with the layout line for line, and ``make scan_shift``
reads the file, shifts random bits through the routed netlist and reads
every listed cell in both clock phases over 32 cycles, so a wrong order,
edge or latch place fails it.

The scan shift simulation enters SCAN as the test setup of section 7.3
does and then shifts with its own tester clock, changing the scan inputs
at the falling edge, which is safe while ``shift_wr`` is high because
every register then takes its scan input. A tester uses the timing of
section 7.3 throughout.

7.3 Scan procedure
------------------

A scan test is a test setup followed by patterns. Each pattern loads the
chains, pulses one capture clock and unloads the chains while the next
pattern loads. Pulsing one clock a pattern fixes the result: registers
of the other two clocks hold their loaded values, so every path between
domains is launched by a register that does not change and no capture
depends on the order of edges. The procedure is held in
``dft/scan_procedure.txt``, which the pattern generator copies into the
pattern file and the capture simulation reads from there.

Every tester cycle is 40 ns. The next table gives the three waveforms,
with times from the start of the cycle.

========  ==========  ==========  ===============  ==========
Cycle     Clock rise  Clock fall  Inputs change    Strobe
========  ==========  ==========  ===============  ==========
shift     0 ns        20 ns       10 ns            35 ns
capture   0 ns        25 ns       12.5 ns (smp_d)  none
idle      none        none        10 ns            35 ns
========  ==========  ==========  ===============  ==========

The test setup is made as follows.

1. Hold ``rst_n`` and ``wrstn`` low for one cycle with no clock pulse,
   then release ``wrstn`` at 10 ns of the next idle cycle. It rises 70 ns
   before the first ``ring_clk`` edge of step 2, and so meets recovery as
   a release in the test inputs' window does.
2. Load SCAN (010) through the test port as section 7.1 gives, pulsing
   ``ring_clk`` alone.
3. In the cycle after the update, set ``select_wir`` low, ``shift_wr``
   high and ``rst_n`` high. Under SCAN ``rst_n`` drives every register
   reset directly, so the low level of step 1 has cleared every chain
   register that has a reset.

A pattern then runs the next cycles.

==========  ======  =================  ========  ==========================
Cycle       Count   Pulsed clocks      shift_wr  Strobe
==========  ======  =================  ========  ==========================
release     1       none               1         scan outputs (unload)
shift       1,077   all three          1         scan outputs in the first
                                                 1,076 (unload)
setup       1       none               0         all outputs
capture     1       the capture clock  0         none
==========  ======  =================  ========  ==========================

The shift count is the chain length that the pattern file gives. On the
layout of release 1.7 it is 1,077, and a capture pattern takes 1,080
tester cycles (run r37). Those of releases 1.3 and 1.5 give 1,076 and
1,079 (runs r22 and r32). Release 1.2's pattern file (run r18) gives
1,060, so its patterns shift 1,060 times and take 1,063 cycles.

The release cycle puts the load's bit for the last register of each
chain on ``smp_d[k]``, and each shift cycle but the last puts the next
one. The unload of the previous pattern is strobed on ``rpt_data[k]`` in
the release cycle and the first 1,076 shift cycles, the last register
first. The setup cycle lowers ``shift_wr``, applies the pattern's values
to the 32 free inputs and strobes the outputs. The capture cycle pulses
one of ``clk_core``, ``smp_clk`` and ``ring_clk``. For ``smp_clk`` the
rising-edge registers capture at 0 ns, then ``smp_d`` takes the
pattern's second value at 12.5 ns, half way between the edges, and the
``fall_word`` registers capture at 25 ns. The first pattern, the chain
test, has no setup and capture cycles.

The next timing diagram shows one capture of ``smp_clk``, from the last
shift cycle of the load to the first shift cycle of the unload. Each
character stands for 2.5 ns and ``|`` marks the start of a cycle. In the
shift cycles all three clocks pulse, and in the capture cycle only the
capture clock. ``X`` marks a change of the inputs and ``^`` a strobe.

.. code-block:: text

   cycle       shift L         setup           capture         release         shift 1
               |               |               |               |               |
   clock       --------\_______________________/---------\_____________________/-------\_______
   shift_wr    --------------------\_______________________________/---------------------------
   smp_d       ====X===============X================X==============X===============X===========
   other in    ====================X===============================X===========================
   strobe                                    ^                               ^               ^

A reset pattern pulses ``rst_n`` in place of a capture clock, which
tests the faults that need a register reset to act. It runs the same
cycles as a capture pattern, but its capture cycle uses the idle
waveform and pulses no clock. The release cycle after it, of the next
pattern or of the final unload, takes ``rst_n`` low at 5 ns and high
again at 25 ns, with no clock pulsed in that cycle either. The release
thus comes 15 ns before the first unload edge, and the first unload
strobe at 35 ns reads the registers after the reset. In the pattern file
a reset pattern has the clock field ``reset`` and no fall vector, and
the reset patterns follow the capture patterns. Release 1.2's pattern
file holds none.

During a capture the controls are as follows.

==========================  ===============================================
Item                        State during capture
==========================  ===============================================
``rst_n``                   high from the end of the test setup, so no
                            register reset acts at a capture edge, except
                            for the pulse in the release cycle after a
                            reset pattern
``wrstn``, ``select_wir``,  ``wrstn`` high, the other three low, so the test
``capture_wr``,             port holds SCAN and its registers keep their
``update_wr``               values at a ``ring_clk`` capture
``shift_wr``                low from the setup cycle to the release cycle,
                            so every scan flop takes ``D`` and every clock
                            gate follows its enable
Clock gates                 the latch of each gate takes its enable while
                            the clock is low, so a gated register captures
                            where its enable was true in the setup cycle
Lockup latches              open while their clock is low; they pass the
                            captured value of the register before them to
                            the next one for the first unload edge
SRAM macros                 deselected by the select gate of each
                            wrapper, which holds ``A_MEN``, ``A_BIST_EN``
                            and ``A_BIST_MEN`` at 0 under SCAN whatever
                            the chains hold (section 7.7), so no capture
                            pattern can read or write a macro, whatever
                            a pattern file holds. The read capture
                            registers take ``din`` in place of the
                            macro's DOUT. The contents of the macros are
                            undefined after a scan test.
==========================  ===============================================

The procedure therefore has no ``load_value`` records. The pattern
generator still checks the three select pins of every macro in every
capture pattern and fails on any value other than 0, and so fails on a
netlist without the gate (section 7.4). Release 1.2's pattern file
(run r18) was written before the gate and holds the deselect in 33
``load_value`` records, which load ``func_hold`` 1 and ``bist_en`` and
``bist_men`` 0 for all 11 macros. The capture simulation's bench stops
on a pattern of such a file that loads one of these registers with
another value.

``make tester_timing`` times the edges of the procedure with the
tester's delays on the routed layout, at slow and fast. The release of
``rst_n`` reaches 3,018 register resets and 39 clock gate enables, and
the scan enable ``shift_wr`` reaches 8,698 scan enable pins. The resets
of the 58 spare flip-flops are tied low and count as held. The next
table gives the worst slack of each check in run r37.

===================  ==================  =========  =========
Check                Edge                Slow (ns)  Fast (ns)
===================  ==================  =========  =========
``rst_n`` recovery   first unload edge   +6.236     +10.869
``rst_n`` removal    last load edge      +127.592   +125.927
``shift_wr`` setup   first unload edge   +24.368    +27.175
``shift_wr`` hold    last load edge      +31.781    +30.582
===================  ==================  =========  =========

7.4 Scan patterns
-----------------

``make patterns`` runs the project's own pattern generator
(``dft/atpg``) on the final netlist with the cell functions read from
the kit's Liberty, the hand-off chain file and the procedure of section
7.3. ``make handoff`` puts its pattern file (``wantage_pex.patterns``)
and coverage report (``wantage_pex_coverage.rst``) in the hand-off.

The pattern file is plain text with one record a line. Its header names
the generator, the netlist, the chain file and the procedure, copies
the procedure's records (waveforms, clock and held pins, the registers
with a fixed load, test setup and the cycles of a pattern), and gives the chains' scan ports and length
and the order of the free inputs, the outputs and the fall vector. Each
pattern then gives its capture clock (``none`` for the chain test), a
``load`` record per chain whose character ``i`` is the value of
register ``i`` after the load, the free inputs of the setup cycle, the
fall vector of a ``smp_clk`` capture, the outputs expected at the setup
strobe and an ``unload`` record per chain whose character ``i`` is the
value of register ``i`` after the capture. An ``X`` is not compared.

Faults are stuck-at 0 and 1 on every pin of the standard cells, on the
core side of the pad cells and on the macros' pins. A fault is
undetectable (UD) only where it is untestable with every port and the
instruction register free. A fault that only a constant of the
procedure blocks is ATPG-untestable (AU), stays in the test coverage's
denominator and is listed by that constant. The classes of run r18 are
given in the next table.

==========================================  =======  =========
Class                                       Faults   Collapsed
==========================================  =======  =========
Detected by a capture pattern (DT)          224,677  142,034
Detected by the chain test (DC)             82,181   70,912
Undetectable: unused, tied, redundant (UD)  11,087   8,751
ATPG-untestable: ``rst_n`` held high        4,661    3,719
ATPG-untestable: other constants            104      46
Not detected: SRAM shadow                   22,736   7,352
Not detected: changes shifting (ND-SHIFT)   4,161    3,629
Not detected: solver limit                  27       23
All                                         349,634  236,466
==========================================  =======  =========

Test coverage is 90.64% (93.51% of the collapsed faults) and fault
coverage 87.77%, in 1,804 patterns: the chain test, 1,226 of
``clk_core``, 226 of ``smp_clk`` and 351 of ``ring_clk``. The test takes
1,918,718 tester cycles, 76.7 ms. The coverage report gives the test
points that would recover the faults lost, with their gains: an
observation register on the macros' inputs (19,087 faults), a bypass of
their outputs in scan (3,400, or 22,487 with both), a pattern that
pulses ``rst_n`` (4,661) and a control point on ``scan_mode`` (4,677).
Holding the macros deselected blocks no fault outside the macros' shadow
(0 ATPG-untestable by the load values). In every one of the 1,803
capture patterns the generator checked all 33 macro select pins to be 0
in the setup cycle and at the capture edge (118,998 pin values).
Transition faults and at-speed capture are not covered.

Release 1.3 added the SRAM test points, reset patterns and the spare
cells. On the layout of release 1.7 (run r37) the generator made 1,795
patterns: the chain test, 1,202 of ``clk_core``, 234 of ``smp_clk``, 347
of ``ring_clk`` and 11 reset patterns, 77.6 ms of tester time. Test
coverage is 95.24% (95.07% of the collapsed faults) and fault coverage
91.80%, of 377,902 faults, as the next table gives against release 1.2.

==========================================  ===========  =================
Class                                       Release 1.2  Release 1.7 (r37)
==========================================  ===========  =================
Detected by a capture or reset pattern      224,677      257,286
Detected in the shift cycles (DC)           82,181       89,642
Undetectable (UD), spare cells included     11,087       13,652
ATPG-untestable (AU)                        4,765        1,258
Not detected: SRAM shadow                   22,736       13,103
Not detected: changes shifting              4,161        2,934
Not detected: solver limit                  27           27
All                                         349,634      377,902
==========================================  ===========  =================

The faults of the 377 spare cells form a class of their own (UD-SPARE,
2,204, the same as in releases 1.3, 1.5 and 1.6), outside the test
coverage's denominator. The procedure holds no ``load_value`` record, and
the generator still checks every macro select pin at every capture edge.
The faults still lost at the macros
lie on the macro pins themselves, on clock buffers that serve only the
macros, on the DOUT side of the bypass multiplexers and on the ties of
the macros' constant pins.

The patterns are checked on the routed netlist (``make capture_sim``,
``capture_sim_timed`` and ``fault_inject``), as the next table gives.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Run
     - Patterns or faults
     - Result (run r18)
   * - Without delays (``make capture_sim``)
     - all 1,804 patterns, 14,511,911 bits compared and 823,872 masked
     - every bit as expected; a copy of the file with one expected bit
       flipped fails at that bit alone, and a copy whose pattern 1
       loads ``func_hold[0]`` with 0 stops the bench
   * - With delays at slow and fast (``make capture_sim_timed``)
     - the chain test and 11 patterns of each capture clock, those of
       ``smp_clk`` with a definite capture into ``fall_word``, with the
       full SDF of the sign-off extraction, every entry applied
     - every bit as expected at both corners, and no timing check fails
       between a pattern's last load edge and its first unload edge;
       the 159,665 (slow) and 79,890 (fast) checks that fail while the
       three clocks shift in phase are reported without setting a cell
       unknown
   * - Fault injection (``make fault_inject``)
     - 320 faults counted as detected by capture patterns (200 at random,
       30 each in the cones of ``fall_word``, clock gate enables, paths
       between clocks and cells beside lockup latches), 40 chain test
       faults and 40 undetectable faults, each at its cell pin in a copy
       of the netlist
     - every capture fault fails at its recorded pattern and bit, every
       chain test fault at its recorded strobe (seven of them as held
       unknowns), and every undetectable fault passes

On the layout of release 1.7 (run r37) all 1,795 patterns pass without
delays, with 15,503,394 bits compared and none masked, since the pattern
file expects no unknown value. The five registers of the pulse front end
whose captures depend on the overflow gap register (``range_valid``,
``word_range_valid``, ``trig_last``, ``above_last`` and the trigger bit
of ``in_sample``) are compared in every pattern, because a chain now
loads that register (section 7.2). Release 1.5 kept it off the chains,
and its patterns masked 747 bits at those five registers (run r32).
With delays, on the layout of release 1.7 (run r37), 45 patterns pass
at slow and fast, reset patterns among them, with no timing check failed
in a capture window (777,288 bits compared, none masked). Every check
that fails outside the windows is a setup check on a scan flip-flop's
``D``, and a reset pattern whose ``rst_n`` rises at 37 ns fails. Fault
injection on release 1.7 (run r37) passes 526 faults: 410 detected by
capture and reset patterns, with shares in the observation registers and
their trees, the select gates and bypass multiplexers and the register
resets, 40 chain test faults, 36 shift-frame credits (6 on registers
beside a change of clock or fed by another clock) and 40 undetectable
faults.

The checks that fail outside the windows come from crossings between
clocks that are asynchronous in function and pulse together while
shifting, as the next list gives (capture simulation with delays of run
r37, counted by register from its check reports, the same as in r35):

- 1,353,470 of the 1,514,390 at slow (78 registers) and 81,829 of the
  290,515 at fast (5 registers) are on the core copy of the control
  settings (``u_control_snapshot.settings``), whose ``D`` pins are fed
  by the ring's settings registers on ``ring_clk``. At slow the ``D``
  pins change on average 2.014 ns into the shift cycle and the
  ``clk_core`` edge reaches those registers at 2.339 ns, inside the
  setup limit of about 0.351 ns, which they miss by 27 ps on average.
- 160,917 at slow (44 registers) and 208,679 at fast (43 registers) are
  on the pulse front end's sample register
  (``u_pulse_front_end.in_sample``), fed from the sample FIFO's store on
  ``smp_clk``.
- 3 at slow and 7 at fast are on ``fall_word`` registers of the sample
  capture, within the first 2 ns of the simulation, before any clock is
  pulsed.

While shifting, the scan enable selects the scan input, so none of
these values reaches a register, and in a capture only one clock
pulses. Their count follows the few tens of picoseconds by which the
ring's data and the ``clk_core`` edge meet at the settings registers,
and so changes from layout to layout (run r18 of release 1.2 counted
159,665 at slow, of which 9,043 on ``settings``).

A capture fault acts from the last load edge to the first unload edge of
its recorded pattern, so that the chains load and unload unharmed, and a
chain test fault acts from power-up, with the next pattern's load
shifted in while the chain test unloads, as on the tester. A chain test
fault that stops the
clock of a register without reset is credited as a held unknown: the
simulation shows X from the recorded strobe on, and a tester sees the
register's power-up value, which the flush fails whatever it is.

7.5 Memory BIST
---------------

BIST runs March C- on all 11 macros at once on ``clk_core`` at 115 MHz,
and a capture reads done about 44.8 us after the update edge that starts
the run (interface specification, section 5). The core is held in reset
for the whole run, so reports and samples stop and the counters clear. A
run is made as follows.

1. With ``clk_core`` and ``ring_clk`` running, release ``wrstn`` 0 to
   18 ns after a rising edge of ``ring_clk``, and load BIST (100) from
   the next edge. The update starts the run.
2. Wait 5 us, then read the status register: one cycle with
   ``capture_wr`` high and ``select_wir`` low, then 12 cycles with
   ``shift_wr`` high. ``wso``, read before each shift edge, gives bits 0
   to 11.
3. Repeat step 2 every 5 us until bit 0 (done) reads 1. The first read
   must show done low, since the register captures zeros from the update
   until the previous result has been cleared.
4. A pass reads 0x001. A run under BIST_FAULT (110) must read 0xFFF.
5. Leave BIST as section 7.6 gives.

The status bits are given in the interface specification, section 5.
The testbench drives this sequence in its bist run, for BIST and then
BIST_FAULT, and shifts 16 bits with a known pattern behind the status
to check its length. It first reads done 45.8 us after it starts to poll,
on the RTL and on the routed netlist (r16). The BIST netlist simulation
drives the same sequence for BIST alone and reads 0x001 50.0 us after the
load (r16, and the same in r37).

7.6 Leaving test mode
---------------------

Scan and BIST are left in one of two ways, as the next table gives.

==================================  ==========================================
Action                              Result
==================================  ==========================================
Load BYPASS (000) with an update    SCAN or BIST ends at the update edge
``wrstn`` low                       both WIR stages return to BYPASS at once,
                                    and SCAN or BIST ends
==================================  ==========================================

``wrstn`` is released 0 to 18 ns after a rising edge of ``ring_clk``, as
section 7.1 gives. After scan the registers hold what the last shift or
capture left, so ``rst_n`` must be pulsed low before functional use.
After BIST the core reset runs by itself with the bank invalidation.

The testbench drives both, and releases ``wrstn`` 10 ns after a rising
edge of ``ring_clk`` with a WIR capture set up for the next edge, which
must read 001. A release outside the window fails the run. Its testport
run loads BYPASS after SCAN and pulses ``rst_n``, and its bist run loads
BYPASS after each run and aborts a third run with ``wrstn`` low. Its
resets run takes ``wrstn`` low under SCAN before ``rst_n`` rises, which
keeps the scan enable low throughout.

The testpoints run first loads SCAN over the F1 pulse of a reply and
leaves it by ``wrstn`` before F2. The reply must not be found (DECODED,
read before and after F2, stays the same), because the deselected pulse
store has not taken F1. The run then holds SCAN with ``shift_wr`` low
over four sweeps of traffic. Twice it leaves SCAN by ``wrstn``, loads
BIST and loads SCAN again while BIST still runs, first after 18 us, when
the macros read ones, and then after 3 us, when the BIST address moves
every cycle. It loads BYPASS while ``rst_n`` is low. Three plots after
the reset must then be reported.

A probe bound into the testbench checks the SRAM test points in every
``clk_core`` cycle of that run. It compares each macro's select and
enable pins with the gate, each ``obs`` register with the XOR trees that
it computes from the macro pins, and each read capture register with
``din`` under SCAN and with DOUT otherwise. The run fails unless every
``obs`` bit has taken both values and every gate has had a select to
hold off. The probe reaches inside the design, which the sign-off's
benches must not, so it runs apart in the simulator
(``make bench_probe``). ``make bench_probe_control`` leaves one input
out of a tree in a copy of the RTL and passes only when the probe stops
on ``obs``.

The resets run leaves SCAN by ``wrstn`` right after its short ``rst_n``
pulse, because under SCAN the macros are deselected and the read capture
registers take ``din``.

7.7 SRAM test points
--------------------

Each SRAM wrapper takes ``scan_mode`` from the test port, which is high
only under SCAN. The wrapper then holds its macro deselected, bypasses
its read data and compacts its input pins into observation registers,
as the next table gives for the layout of release 1.7 (run r37).

======================  ====================================================
Test point              Under SCAN
======================  ====================================================
Select gate             ``A_MEN``, ``A_BIST_EN`` and ``A_BIST_MEN`` held at
                        0 whatever the chains or the core drive
Output bypass           the read capture registers ``q`` take ``din`` in
                        place of DOUT
Observation registers   128 ``obs`` registers on ``clk_core``, 12 for each
                        512x64 macro and 8 for the 512x32 pulse store, each
                        taking the XOR of a tree of the macro's input pins
                        at every rising edge, and holding otherwise
======================  ====================================================

The observation registers have no reset and no functional reader, and
are read only through the scan chains. The trees and their inputs are
given in the design specification, section 6.4. In the layout each tree
input reads the net at its macro pin, past the buffers and hold delay
cells in front of the pin, except 35 on nets that two pins of one macro
share (run r37) and a few that the flow keeps further up for setup in capture or
for the pin's slew. Note that functional
traffic run under SCAN does not reach the macros either, which the
testpoints run of section 7.6 relies on.

With ``scan_mode`` low, in functional mode and under BIST and
BIST_FAULT, the test points are inert. Every macro pin and every read
capture register then behaves as in release 1.2, and the ``obs``
registers hold their values. This was proved against the RTL of release
1.2 with ``scan_mode`` held at 0 in both (``make rtl_equiv`` at commit
12f9005), before the changes of section 10.

7.8 Spare cells
---------------

The core holds 377 spare cells for a metal-only change, in 29 clusters
on a grid over the cell bands (run r37, the same as in releases 1.3,
1.5 and 1.6).
Each cluster contains the cells of the next table, so the core holds 29
of each gate, 58 flip-flops and 87 tie cells.

================  =====  ====================================================
Cell              Count  Use
================  =====  ====================================================
sg13g2_nand2_1    1      NAND2
sg13g2_nor2_1     1      NOR2
sg13g2_inv_1      1      inverter
sg13g2_a21oi_1    1      AOI21
sg13g2_o21ai_1    1      OAI21
sg13g2_mux2_1     1      MUX2
sg13g2_xor2_1     1      XOR2
sg13g2_buf_8      1      clock buffer for the cluster's flip-flops, or a buffer
sg13g2_dfrbp_1    2      resettable flip-flops
sg13g2_tielo      3      tie cells of the cluster's inputs
================  =====  ====================================================

Every input of a spare cell is tied low by a tie cell of its cluster,
and every output is open. The flip-flops have D, CLK and RESET_B tied
low and stay outside the scan chains. Their outputs are therefore a
known 0 from power-up, and no timing check applies to them until a
change connects them. A change that uses a flip-flop must move all
three pins: D to its logic, CLK to the buffer of its cluster, whose
input is tapped onto a clock net, and RESET_B to the reset of its
domain. Every ``clk_core`` leaf is already at the fanout
limit, so a spare flip-flop cannot join a leaf directly.

Spare cells are named ``spare_c``\ *NN*\ ``_``\ *role* (for example
``spare_c07_nand2``), with the clusters numbered from south to north and
west to east. The hand-off spare list (``wantage_pex.spares``) gives
every one with its cell, the lower left corner of its placement in um
and its DEF orientation, written by ``make handoff`` from the final
layout.

A spare gate can drive a wire of up to 320 um, its reach, within 10% of
the ``clk_core`` period at the slow corner. The grid keeps the cells of
the decoder, correlator and south bands within that Manhattan distance
of a cluster centre, but for the few cells in the strip between the
pulse store and the hit row, which lie up to 340 um away (run r37). The
channels beside the macro rows hold no cluster, and their bus repeaters
lie up to 477 um from one. The reach is derived in the design specification,
section 7.5.

8. Sign-off state
=================

The design is not signed off. The release run of release 1.7 is r37,
``make signoff`` from a clean checkout of commit 0f6be8e with an empty
build folder, which read SIGNOFF OPEN: 27 checks of the sign-off command
pass, routing and electrical are open, and frozen, rebuilt, levels,
faults and record do not apply. The pattern generator ran into its
time-out of 3600 s on the first try, because the host is slower than
that of r35. The time-out was raised to 3 hours (commit d23663a) and the
four steps of the pattern lane (``handoff_patterns``, ``capture_sim``,
``fault_inject`` and ``capture_sim_timed``) were run again on the same
build, where all four passed. Every other step of the project's own
passed at the first try.

The two open items are the two ``tool:`` rows of the pending list,
faults of the sign-off command with the project's own check beside each:
the slew of the output bond pads into 10 pF (2.81, 1.83 and 1.30 ns at
slow, typical and fast) and the 63 bond-pad port terminals counted as
routing on TopMetal2. Both were tried again in r37 with the same
figures. The record check does not apply because the
run recorded its 16 figures in ``runs/signoff.csv``, where they equal
those of r35. The layout of r37 is the one that run r36 built at
commit 0f6be8e, byte for byte (routed DEF MD5 6b1b6f21...).

The next table gives every item of sign-off and its state in run r37.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - State
   * - Testbench, coverage, mutants
     - All runs pass on the RTL and on the routed netlist, with reports
       compared in port order wherever the interface specification fixes
       it. Coverage is 99.0% of lines and 98.5% of branches. Mutants: 28
       of 30 and 18 of 20 in control logic are caught, and the four
       survivors are analysed in the README.
   * - Equivalence
     - The placed netlist is proved equal to the RTL with the scan enable
       low. The sign-off's comparisons of the routed netlist with the
       synthesised netlist and with the RTL pass, with the scan enable
       low. In the RTL comparison 89 of 28,553 compare points rest on
       64 random runs of 20,000 cycles in place of a proof. The
       comparison of the RTL with release 1.2's ran at commit 12f9005
       and is no longer run, since the RTL now differs from it in
       function (section 7.7).
   * - Setup and hold, four modes
     - Met at slow, typical and fast on the sign-off extraction with 5%
       derates: worst setup slack 0.000 ns, time borrowed by a lockup
       latch, and 0.614 ns to flip-flops in func (a read of bank 6 into
       its capture register at slow) and 0.436 ns in capture. The worst
       hold slack is +0.113 ns, at a bank's ``A_DIN`` at fast. The
       extraction leaves out the metal fill, whose coupling run r13
       bounded and the repairs keep as margin.
   * - Slew, capacitance, fanout
     - Met everywhere but on the 21 output bond pads, whose slew into the
       10 pF board load (2.81 ns at slow) the command holds to the
       on-chip 1.0 ns limit. The own board_pads check holds each output
       pad to its delay tables at every corner and passes. Every slew
       item of the run counts the 21 bond pads alone.
   * - Routing layers
     - The command counts the 63 port terminals on the bond pads as
       routing on TopMetal2. The own signal_layers check finds no signal
       wire above Metal5.
   * - Clock insertion and skew
     - clk_core 2.577 to 2.921 ns and 0.344 ns skew at slow, 1.075 to
       1.288 ns and 0.213 ns at fast, over all 6,703 sinks (own check).
   * - Static IR drop
     - 0.63% on VDD and 0.68% on VSS at 1.25 times the 120.89 mW BIST
       load, fed at all twelve core supply pads (own check, section 3).
   * - DRC, LVS, antennas
     - The kit's main, density and extra rules leave no marker. The kit's
       recommended rule TM2.bR (5.0 um beside a TopMetal2 line wider than
       5.0 um over a parallel run of more than 50 um), which the kit's
       deck misses between two wide lines, is held by the own tm2_space
       check on the final GDS, with 0 markers (r37). LVS and antennas
       pass.
   * - BIST on the routed netlist
     - March C- passes on all 11 macros in the sign-off's gate simulation
       and in the own runs, without delays and with the layout's delays
       at slow and fast (status 0x001, 50.0 us after the update).
   * - Scan shift through every chain
     - A pattern passes through all eight chains of the routed netlist in
       the order of the hand-off chain file, without delays and with the
       layout's delays at slow and fast, and ``wso`` follows the bypass
       register meanwhile. The scan check finds the chains of the layout
       equal to the chain file line for line.
   * - Stuck-at patterns
     - 1,795 patterns at 95.24% test coverage. All pass the zero-delay
       simulation of the routed netlist with no bit masked, and 526
       injected faults fail or pass where the generator recorded them.
       On the layout of release 1.7 (r37), 45 passed with the layout's
       delays at slow and fast (section 7.4).

9. Port timing by mode
======================

The figures below count from the clock edge at its pin, with ideal edges
at the pins, so the board's driver and flight times come on top. They
are the worst over the bits of a bus, both data edges and the slow and
fast corners, from flat timing of the routed layout in the open timer,
on the sign-off extraction of each corner and with the 5% derates of the
constraints, one session for each mode and corner (``make handoff``, in
the release run of release 1.7, r37). Setup is the time that an input
must be valid before the clock edge and hold the time that it must stay
after it, so a negative hold may change before the edge. Outputs are
valid at the pin into 10 pF at most the first figure after the edge, and
stay at least the second. The tables of sections 9.2 to 9.5 are
generated by ``flow/port_modes.py`` from the port timing of the hand-off
of r37.

9.1 Liberty against flat timing
-------------------------------

Every setup, hold and clock-to-output figure of the two Liberty views,
which are written in functional mode, was compared with the same figure
of flat timing in functional mode at the view's corner. The check fails
when a port is missing from either side or a figure differs by more than
20 ps or 1.5% of the flat figure, whichever is larger, or by more than
60 ps on an input of the test port. The Liberty's
clock-to-output was taken with the 5% derates that a reading design
applies to it. The next table gives the largest difference of each kind,
over 297 arcs of 60 ports at each corner, in the release run of release
1.7 (r37), to the four decimals of the comparison report. Where several
ports share the largest figure, the table names one of them.

============  ===========================  =========================
Figure        Slow (ns)                    Fast (ns)
============  ===========================  =========================
Setup         -0.0153 (``wsi``)            -0.0045 (``wsi``)
Hold          -0.0165 (``update_wr``)      -0.0044 (``update_wr``)
Valid after   +0.0060 (``ring_out``)       +0.0022 (``wso``)
Held after    -0.0022 (``rpt_data[14]``)   -0.0008 (``ring_out``)
============  ===========================  =========================

The largest differences lie on the test port's inputs, whose paths run
through the scan muxes, where the layout tool's model writer and the open
timer calculate delays apart. The input ``rst_n`` carries a maximum
delay in the constraints, not a window, and the Liberty gives it a setup
figure against each clock, which the check compares like the others.

9.2 Functional mode
-------------------

In functional use every port is timed against its own clock, as the next tables give.

================  =============  ==========  =========
Input             Clock edge     Setup (ns)  Hold (ns)
================  =============  ==========  =========
``az[11:0]``      smp_clk rise   1.23        0.50
``capture_wr``    ring_clk rise  3.62        -0.85
``mode_c``        smp_clk rise   0.39        0.53
``ring_in``       ring_clk rise  3.24        -0.83
``ring_sync_in``  ring_clk rise  3.54        -0.72
``rpt_ready``     smp_clk rise   10.25       -0.53
``select_wir``    ring_clk rise  5.91        -0.89
``shift_wr``      ring_clk rise  3.87        -0.87
``smp_d[14:0]``   smp_clk fall   2.74        0.75
``smp_d[14:0]``   smp_clk rise   3.41        0.87
``trig``          smp_clk rise   0.95        0.05
``update_wr``     ring_clk rise  4.54        -0.42
``wrstn``         ring_clk rise  6.89        -0.79
``wsi``           ring_clk rise  4.02        -0.86
================  =============  ==========  =========

==================  =============  ================  ===============
Output              Clock edge     Valid after (ns)  Held after (ns)
==================  =============  ================  ===============
``ring_out``        ring_clk rise  6.83              2.24
``ring_sync_out``   ring_clk rise  6.84              2.24
``rpt_data[15:0]``  smp_clk rise   6.84              2.19
``rpt_last``        smp_clk rise   6.63              2.22
``rpt_valid``       smp_clk rise   6.69              2.23
``wso``             ring_clk rise  6.67              2.19
==================  =============  ================  ===============

Bounded by a maximum delay, with no window: ``rst_n``.

9.3 Scan shift
--------------

In scan shift only the scan inputs ``smp_d[7:0]`` and the test port keep a window, as the next tables give. The other inputs reach only deselected D pins.

==============  =============  ==========  =========
Input           Clock edge     Setup (ns)  Hold (ns)
==============  =============  ==========  =========
``capture_wr``  ring_clk rise  3.62        -0.85
``select_wir``  ring_clk rise  5.91        -0.89
``smp_d[7:0]``  smp_clk fall   0.36        --
``smp_d[7:0]``  smp_clk rise   3.41        -0.46
``update_wr``   ring_clk rise  4.54        -0.42
``wrstn``       ring_clk rise  6.89        -0.79
``wsi``         ring_clk rise  4.02        -0.86
==============  =============  ==========  =========

==================  =============  ================  ===============
Output              Clock edge     Valid after (ns)  Held after (ns)
==================  =============  ================  ===============
``ring_out``        ring_clk rise  6.83              2.24
``ring_sync_out``   ring_clk rise  6.84              2.24
``rpt_data[15:0]``  smp_clk rise   6.84              2.19
``rpt_last``        smp_clk rise   6.63              2.22
``rpt_valid``       smp_clk rise   6.69              2.23
``wso``             ring_clk rise  6.67              2.19
==================  =============  ================  ===============

Bounded by a maximum delay, with no window: ``az[11:0]``, ``mode_c``, ``ring_in``, ``ring_sync_in``, ``rpt_ready``, ``smp_d[14:8]``, ``trig``.

9.4 Scan capture
----------------

In the capture mode of the sign-off the clocks run at their functional periods, as the next tables give. A tester captures by the procedure of section 7.3 instead, one clock pulse in a 40 ns cycle, whose own timing with the tester's delays passes at slow and fast (``make tester_timing``, section 7.3). The capture constraints leave ``rst_n`` free for the reset patterns, bounded to 15 ns into the register resets and clock gate enables.

================  =============  ==========  =========
Input             Clock edge     Setup (ns)  Hold (ns)
================  =============  ==========  =========
``az[11:0]``      smp_clk rise   1.23        0.50
``capture_wr``    ring_clk rise  3.62        -0.86
``mode_c``        smp_clk rise   0.39        0.53
``ring_in``       ring_clk rise  3.24        -0.83
``ring_sync_in``  ring_clk rise  3.54        -0.72
``rpt_ready``     smp_clk rise   10.25       -0.53
``select_wir``    ring_clk rise  5.91        -0.89
``smp_d[14:0]``   smp_clk fall   2.74        0.75
``smp_d[14:0]``   smp_clk rise   3.41        0.87
``trig``          smp_clk rise   0.95        0.05
``update_wr``     ring_clk rise  4.54        -0.42
``wrstn``         ring_clk rise  6.89        -0.79
``wsi``           ring_clk rise  4.02        -0.97
================  =============  ==========  =========

==================  =============  ================  ===============
Output              Clock edge     Valid after (ns)  Held after (ns)
==================  =============  ================  ===============
``ring_out``        ring_clk rise  6.83              2.24
``ring_sync_out``   ring_clk rise  6.84              2.24
``rpt_data[15:0]``  smp_clk rise   6.84              2.19
``rpt_last``        smp_clk rise   6.63              2.22
``rpt_valid``       smp_clk rise   6.69              2.23
``wso``             ring_clk rise  6.67              2.19
==================  =============  ================  ===============

Bounded by a maximum delay, with no window: ``rst_n``.

9.5 Memory BIST
---------------

During BIST the test port and the functional ports are timed as the next tables give.

================  =============  ==========  =========
Input             Clock edge     Setup (ns)  Hold (ns)
================  =============  ==========  =========
``az[11:0]``      smp_clk rise   1.23        0.50
``capture_wr``    ring_clk rise  6.85        -0.85
``mode_c``        smp_clk rise   0.39        0.53
``ring_in``       ring_clk rise  3.24        -0.83
``ring_sync_in``  ring_clk rise  3.54        -0.72
``rpt_ready``     smp_clk rise   10.25       -0.53
``select_wir``    ring_clk rise  7.63        -0.83
``shift_wr``      ring_clk rise  6.79        -0.87
``smp_d[14:0]``   smp_clk fall   2.74        0.75
``smp_d[14:0]``   smp_clk rise   3.41        0.87
``trig``          smp_clk rise   0.95        0.05
``update_wr``     ring_clk rise  4.54        -0.35
``wrstn``         ring_clk rise  6.89        -0.79
``wsi``           ring_clk rise  3.81        -0.86
================  =============  ==========  =========

==================  =============  ================  ===============
Output              Clock edge     Valid after (ns)  Held after (ns)
==================  =============  ================  ===============
``ring_out``        ring_clk rise  6.83              2.24
``ring_sync_out``   ring_clk rise  6.84              2.24
``rpt_data[15:0]``  smp_clk rise   6.84              2.19
``rpt_last``        smp_clk rise   6.63              2.22
``rpt_valid``       smp_clk rise   6.69              2.23
``wso``             ring_clk rise  6.67              2.19
==================  =============  ================  ===============

Bounded by a maximum delay, with no window: ``rst_n``.

10. Changes from release 1.3
============================

Release 1.6 changes the overflow signalling of the sample FIFO, holds the
front end's FIFO reads while the decoder's word queue lacks room, and
times the release of ``wrstn`` against ``ring_clk``. It is a new layout
on the outline, pads, pin order, clocks and modes of release 1.3, so
every mask, the scan chains, the spare list and the pattern file are new.

Release 1.5 made the same changes, but a run of drops that started and
ended while ``clk_core`` was stopped went uncounted and opened no gap
there, so the range could be counted across a lost sample. Release 1.6
holds the drop flag until the core has acknowledged the run (section
10.1). It is a new layout against release 1.5 too, and its eight scan
chains hold 1,077 registers each, the overflow gap register included,
against 1,076 in release 1.5.

Release 1.7 is the layout of release 1.6 with the two halves of the core
ring 5 um apart in place of 4 um. At 4 um the ring broke the kit's
recommended rule TM2.bR on its north and south sides, which the kit's
deck misses between two wide lines (section 8). The outer VDD ring
moves out by 1 um, and the core, the inner VSS ring and the stripes stay
where they were.
Every cell is placed as in release 1.6, and 5 of 55,554 signal nets are
routed differently, each by a jog of at most 2.1 um under the ring. The
RTL, the scan chains, the patterns and the timing are those of release
1.6, and the sign-off's 16 recorded figures are unchanged. The static
drop moves by 0.02 mV at most and each pad current by 0.23 mA at most
(section 3).

10.1 Counter and overflow gap
-----------------------------

The first drop of a run at the sample FIFO toggles a signal that the
core acknowledges, and the core counts one overflow event for each
toggle (specification, section 2.2). The write side holds its drop flag
until the run has ended and the acknowledge has returned. From the event
the front end keeps the range invalid and takes no trigger until the
flag has fallen and the FIFO has read empty (section 2.4). The next
table gives what a host reads in each overflow case, against releases
1.3 and 1.5.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Case
     - Release 1.3
     - Release 1.5
     - Releases 1.6 and 1.7
   * - N samples dropped with ``clk_core`` running
     - FIFO_OVERFLOW rises by N
     - rises by 1 for each run of drops
     - rises by 1 for each run of drops
   * - N samples dropped behind a stopped ``clk_core``
     - rises by N mod 2
     - rises by 1, or by 0 with no overflow gap if the flag has fallen
       before ``clk_core`` restarts
     - rises by 1
   * - Two runs close together, the second starting before the core
       has acknowledged the first, or both inside one stop of
       ``clk_core``
     - rises by the parity of the drops between two rising edges of
       ``clk_core``
     - rises by 1 for both runs where no rising edge of ``clk_core``
       samples the flag clear between them, else by 2
     - rises by 1 for both runs
   * - ``ring_clk`` stopped in the snapshot wait, any length
     - rises by every drop
     - rises by 1
     - rises by 1
   * - Sample-domain reset while ``clk_core`` is stopped, after drops
     - not counted
     - not counted, the range invalid by the reset
     - not counted, the range invalid by the reset
   * - Trigger among the words buffered before the drops
     - may restart the range across the lost samples
     - ignored, the range valid again from the first trigger after the
       gap
     - ignored, the range valid again from the first trigger after the
       gap

A host that turned FIFO_OVERFLOW into a count of lost samples must read
it as a count of overflow episodes.

10.2 Word queue and test port reset
-----------------------------------

After a stop of ``clk_core`` the front end of release 1.3 read the FIFO's
backlog at up to 57.5 MS/s whatever the room in the decoder's queue, and
words that met a full queue, trigger words among them, were lost. A lost
trigger merged two sweeps into one table. From release 1.5 on the front
end reads the FIFO only while the queue has room for every word that its
pipeline can still deliver (specification, sections 3.5 and 9.2), so the
backlog waits in the FIFO. A stop within the bounds of specification
section 9.2 drops nothing, and a longer one gives a counted overflow with
the range invalid.

Release 1.3 bounded the release of ``wrstn`` by a maximum delay alone.
Releases 1.5 to 1.7 time it for recovery and removal against ``ring_clk`` at
every register of the test port, in every mode, so a board or tester
must release ``wrstn`` in the window of the interface's pin table. No
other register, port or timing changes.

10.3 Release 1.4
----------------

Release 1.4 made the overflow change of section 10.1 on the metal and
via layers of release 1.3 alone, with nine spare cells. It was built and
signed off to SIGNOFF OPEN (runs r27 to r29) but never cut, and releases
1.5 to 1.7 take its place. Its patches, flow variant, sign-off configuration
and checks (``eco/``, ``flow/eco.mk``, ``flow/eco_*``,
``scripts/mask_compare.*``, ``signoff/wantage_pex_eco.toml``) run at
commit 12f9005 and are outside the build.

