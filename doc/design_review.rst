.. ====================================================================
.. design_review.rst  Findings of the plan reviews and their covers
.. ====================================================================

==========================
Wantage-PEX design review
==========================

1. Findings
===========

The plan was reviewed before design work against the requirements alone,
and a second set of cases was later worked through the plan. Each finding
below was shown by a concrete case (R1 to R14 from the first review, S1 to
S6 from the second, K1 to K3 from the review of the change to the clock
tree below the root, K4 from that of the balance step after the tree
builder, both in 8.1 of the specification, T1 to T5 from the review
of the plan for scan capture and patterns after release 1.0, T6 from
the capture procedure of release 1.1, P1 to P9 from the review of
the plan for the production base release after release 1.2, and E1 to
E10 from the review of the plan for the metal-only change of release
1.4). The next
table
gives every finding with its severity, the fix that the design carries and
the test or run that covers it. Test names are runs of the testbench
(``test=NAME``), and sign-off items are named as the sign-off command
reports them.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Replies issue every two cycles and read the banks on even cycles. A
       write-back at cycle 8 met reply n+3's read of all eight banks in one
       cycle on a single-port bank.
     - serious
     - Merge moves into the lanes, select and forward stay in cycle 6, and
       write-back is at cycle 7, an odd cycle.
     - SRAM wrapper assertion of one access per cycle in every run;
       ``test=pipeline`` and ``test=workload`` at full rate.
   * - R2
     - Replies n and n+1 in one bin with no plot open. n's plot was merged
       only in cycle 7, so n+1 loaded the stale free entry and opened a
       second plot, which overwrote n's.
     - serious
     - Each lane builds its merged candidate or new plot in cycle 5, cycle 6
       forwards the finished entry into n+1's lane input, and a one-entry
       write-back list serves n+2.
     - ``test=pipeline``: replies n to n+3 in the same and adjacent bins,
       compared with the model.
   * - R3
     - Sixteen hits over eight azimuth counts needed 12 bits of sum and
       count against 10 left, and a plot opened in a neighbour bin was
       reported 116 m off.
     - serious
     - Running-mean azimuth at a quarter count, 5-bit count, 3-bit
       displacement and 11-bit altitude in a 63-bit entry.
     - ``test=pipeline``: a plot of 31 hits and more, and a plot opened in a
       neighbour bin.
   * - R4
     - At 33,400 cells for 8 lanes the nearest-count rule picked 6 lanes,
       which still need two passes, so 24 lane-cycles a reply against 16.
     - serious
     - LANES is 4 or 8, whichever count is nearer 32,000.
     - ``test=workload`` figures ``corr_cycles_per_reply`` and
       ``corr_lanes`` against the goals.
   * - R5
     - Range, azimuth, code and confidence left 12 bits, so a 12-bit Mode C
       code left no room for a garble flag.
     - minor
     - 11-bit Gillham altitude and one garble bit in exactly four words.
       Altitude zero marks no Mode C.
     - Report format in the interface specification, and every run's
       report compare.
   * - R6
     - A core-only reset cleared the report FIFO's write pointer alone, so
       the read side saw 27 entries and sent stale reports during the
       reset.
     - serious
     - Each asynchronous FIFO is one reset unit, and the read side holds
       valid low until both sides are out of reset.
     - ``test=resets``: each reset alone in mid-traffic with an access in
       the first cycle after it, and the bench's assertions that no port
       transfers in reset.
   * - R7
     - With ``rpt_ready`` low the report FIFO filled, a sweeper row stalled,
       the correlator could not drain, and the next swap overwrote a sweep
       without a count.
     - serious
     - A sweeper row starts only with room for eight reports. A full table
       and an undrained table are dropped and counted.
     - ``test=backpressure``, with the counters read over the ring.
   * - R8
     - Stitching by placement hung a lockup latch on a synchroniser's first
       stage, which then fed more than its second stage.
     - serious
     - Each synchroniser and reset synchroniser is stitched as one fixed
       segment, and a clock change follows only a last stage.
     - The scan check in CI and the crossings check of the full sign-off.
   * - R9
     - The bist mode defined no sample clock, so the sample and report
       logic were unclocked and the locked entries matched nothing.
     - minor
     - bist defines all three clocks at their functional periods.
     - Early sign-off in CI, which times all four modes.
   * - R10
     - A reply in bin 4094 read bins 4096 to 4098 as bins 0 to 2 and could
       open a plot reported at 0 nmi.
     - minor
     - Window slots outside bins 0 to 4095 are occupied and never match.
     - ``test=edges``: replies in bins 0, 1, 4094 and 4095.
   * - R11
     - The core kept running into BIST, so a bank could be accessed one
       cycle around an ``A_BIST_EN`` edge, and leaving BIST by ``wrstn``
       left March data in the banks.
     - minor
     - Functional enables are held low two cycles around each
       ``A_BIST_EN`` edge, and leaving BIST runs the core reset and the
       bank invalidation.
     - SRAM wrapper assertion in every run, and ``test=bist`` with BIST
       aborted by ``wrstn`` and then traffic.
   * - R12
     - With face-to-face bank pairs, banks 2 to 5 turned their backs to the
       correlator band, and the 100 um centre gap held about 250 tracks
       against 280 wires.
     - serious
     - Inner rows face the correlator band, the pairs stand back to back,
       and the centre gap is at least 150 um.
     - Congestion map of the first global route, and the CI floorplan
       check of macro orientation.
   * - R13
     - The derated SRAM access leaves 1.44 ns for the read path, and hold
       into the macros is up to 1.05 ns at slow.
     - minor
     - Budgets corrected. Hold is repaired, and the macro clock pins may
       lead the register tree within the skew target.
     - Placed timing of the DOUT paths, and hold in every mode at both
       corners in sign-off.
   * - R14
     - The SRAM macros ship only a fast view at 1.32 V and -55 C.
     - note
     - The fast corner uses that view.
     - The corners check of sign-off.
   * - S1
     - A control-bit reset of one domain reached the far FIFO side through
       a synchroniser that asserts asynchronously, so a FIFO flag changed
       inside the setup window of registers that were not in reset.
     - serious
     - Control-bit resets are synchronised on assertion as well as release,
       and clear the far FIFO side synchronously. Only ``rst_n`` asserts
       asynchronously.
     - Recovery and removal in sign-off timing, the crossings check, and
       ``test=resets``.
   * - S2
     - After a core-only reset in mid-sweep the range counter restarted
       while replies were accepted again, so later replies were stored at
       wrong ranges.
     - serious
     - After a reset of either domain, slots are cleared and no reply is
       accepted until the next trigger restarts the range.
     - ``test=resets``: no reply before the next trigger, compared with the
       model.
   * - S3
     - "Sum on the rising edge" could mean the launch edge or the capture
       edge, and the two readings swap sum with difference.
     - serious
     - The interface specification names the capture edge of each field,
       the launch edge half a period earlier, and shows the waveform.
     - Every traffic run, since a swap changes detection and angle.
   * - S4
     - A plot opened three bins below or four bins above its reply left the
       window of the next reply one bin further away.
     - serious
     - New plots open only in bins b-2 to b+3.
     - ``test=pipeline``: plots displaced by -2 and +3 whose aircraft then
       moves one bin.
   * - S5
     - A sample-domain reset after two words of a report withdrew
       ``rpt_valid`` and began a new report, so a receiver that counts four
       words lost alignment.
     - serious
     - The report output register, its word counter and ``rpt_valid`` are
       reset only by ``rst_n``, so a started report always finishes.
     - ``test=resets``: a sample reset during a report transfer.
   * - S6
     - After an even number of snapshot updates the two toggles agreed, so
       a core-only reset left the core on default settings.
     - serious
     - After every core reset the core requests a fresh snapshot and
       accepts no sample until it is loaded.
     - ``test=resets``: an even number of snapshots, then a core reset.

   * - K1
     - The tree builder balances the 22 macro clock pins with the
       registers, so the lead that the plan allows them is not built. At a
       lag of 0.40 ns each macro input needs about 1.10 ns of hold delay at
       slow, and the read path keeps 0.78 ns of its 1.44 ns for wire and
       setup.
     - minor
     - None in the tree. The lead was allowed, not required. Hold into
       the macros is repaired behind the tree, at global route and on the
       extracted routes with a 0.05 ns margin, and the read paths meet
       setup.
     - Setup and hold in every mode at both corners in sign-off. The own
       clock check gives the macro pins' arrivals beside the flip-flops'.
   * - K2
     - The own clock check took its sinks from the timer's register list,
       which leaves out a macro's BIST clock pin where no check of the
       mode starts from it, so 11 of the 22 macro clock pins were not
       measured.
     - minor
     - The check measures every clock pin of every macro, gives the count
       and arrival range of each kind of sink, and fails if a macro clock
       pin is not reached.
     - Own clock tree check, at every corner.
   * - K3
     - The builder's tree was accepted on one layout, while the two-level
       H-tree that it replaced moved its skew by 0.16 ns between two
       placements (run r08).
     - note
     - The figures of the tree are recorded from each layout that was
       built with it.
     - Run records of the clock study and of the sign-off run.
   * - K4
     - The builder's tree met the clk_core skew target at the slow
       corner by 0.004 ns (run r10). The registers behind the
       correlator's write clock gates, two of them 500 um from their
       gate, ended 0.2 ns after the rest (run r12), and a lockup latch at the east
       edge first. Between placements the builder's result moved by
       0.2 ns (run r08).
     - serious
     - The builder times no data paths, and a balance step after it moves
       late branches up the tree and puts a buffer ahead of early ones,
       down to 0.30 ns on the placement estimate. The step only changes
       connections and adds buffers inside the tree, never past a clock
       gate, and keeps the fanout limit of eight.
     - Own clock tree check at every corner, on each layout: 0.374 and
       0.341 ns of skew at slow on two layouts (run r12), 0.396 ns on the
       release layout (run r16). Setup and hold in every mode at both
       corners in sign-off.
   * - T1
     - ``fall_word`` takes ``smp_d`` at the falling edge of ``smp_clk``,
       and the release 1.0 procedure changed ``smp_d[7:0]``, also scan
       inputs, at that same edge, so the captured value was left to
       event order or clock delay.
     - serious
     - The procedure fixes every input's time: inputs change at 10 ns of
       a 40 ns cycle, clocks rise at 0 ns and fall at 20 ns (25 ns in a
       capture), and a ``smp_clk`` capture takes a second ``smp_d`` value
       at 12.5 ns. The timing is in the procedure file, the pattern file
       and the tester capture constraints.
     - ``make tester_timing``: the fall value's setup to the falling
       edge has 8.217 ns at slow and its hold after the rising edge
       11.670 ns (run r17). The capture simulation with delays at slow
       and fast passes 11 patterns of ``smp_clk``, each with a definite
       capture into ``fall_word`` (runs r17 and r18).
   * - T2
     - The SDF of the timed shift run leaves out the setup and hold
       checks on the flip-flops' ``D`` and the clock gates' ``GATE``,
       the checks that matter at a capture edge.
     - serious
     - The capture simulation reads the full SDF and fails on any timing
       check that fails between the last load edge and the first unload
       edge; checks while shifting are reported without setting a cell
       unknown and counted apart.
     - ``make capture_sim_timed`` at slow and fast: 34 patterns, no
       check failed in any capture window (runs r17 and r18).
   * - T3
     - Faults blocked by the procedure's constants (``rst_n`` high,
       ``scan_mode``, ``shift_wr`` low) would leave the test coverage's
       denominator, and a proof under the same constants calls them
       redundant.
     - serious
     - A fault is undetectable only if it is untestable with every port
       and the instruction register free. Faults blocked by a constant
       of the procedure stay in the denominator as ATPG-untestable,
       listed by cause.
     - The coverage report's classes, 11,087 undetectable and 4,765
       ATPG-untestable faults, the latter in the denominator (runs r17
       and r18).
   * - T4
     - Forcing a whole net breaks the scan path through it, so every
       forced fault fails whether its detection is real or not, and 20
       samples cannot bound an over-credit of a few percent.
     - serious
     - Faults are injected at the cell pin in a copy of the netlist, from
       the last load edge to the first unload edge of their recorded
       pattern, and each must fail at the recorded pattern and bit;
       undetectable faults injected the same way must pass.
     - ``make fault_inject``: 320 capture faults each fail at their
       recorded pattern and bit, 40 chain test faults at their recorded
       strobe, and 40 undetectable faults pass (runs r17 and r18).
   * - T5
     - ``shift_wr`` is a constant in both scan modes, so the scan enable
       tree into the 8,480 flip-flops and the clock gates' ``SCE`` is
       timed in no mode.
     - serious
     - The tester capture constraints time ``shift_wr`` from both of its
       edges at the procedure's tester times against the last load
       edges, every capture edge and the first unload edge.
     - ``make tester_timing`` at slow and fast: 8,562 SCE pins timed
       from both edges of ``shift_wr``, worst setup slack 22.597 ns and
       worst hold slack 25.833 ns (run r17).
   * - T6
     - The macros take ``clk_core``, and their select pins (``A_MEN``,
       ``A_BIST_EN``, ``A_BIST_MEN``) come from scan registers, so a
       ``clk_core`` capture of release 1.1 read or wrote whichever macro
       a random load selected: 38,586 of 92,532 select values were not
       0 in its random patterns.
     - minor
     - Every capture pattern loads the macros' select registers with
       fixed values (``func_hold`` 1, ``bist_en`` and ``bist_men`` 0),
       the procedure's ``load_value`` records; the pattern generator
       checks the select pins of every macro in every capture pattern
       and fails on any value but 0, and the capture simulation's bench
       stops on a load that breaks a record.
     - ``make patterns``: 118,998 select pin values of 1,803 capture
       patterns, all 0; the check fails on the procedure without the
       records, and the bench on a flipped load (run r18).
   * - P1
     - Decap cells placed in every free site before routing would leave
       the repair after detailed routing (about 1,100 nets rerouted and
       hold cells added in run r09) and the router's antenna diodes no
       site, and the SRAM input hold at fast would be lost, as at
       ``u_bank[1]/A_DIN[43]`` (-0.016 ns) in a failed repair of r09.
       The M1.b markers held against the kit's decap cells had no run
       behind them.
     - serious
     - The point of insertion was chosen by a DRC run (r19): decap placed
       before detailed routing and decap placed as fill after the
       repairs both gave no Metal1 marker, because the router lays no
       Metal1 wire and the decap cells' Metal1 lies inside their outline.
       Decap goes in as fill after the repairs, so the routed database up
       to the fill step is that of a layout without decap.
     - ``check_placement`` clean after the repair and the fill (r19);
       worst ``A_DIN`` hold of the banks at fast 0.111 ns in r20 and
       0.066 ns in the release run r22, and no endpoint within 50 ps of
       zero (own margin report); the sign-off DRC with the extra rules
       passes with no marker on the layouts of r20 (61,792 decap cells)
       and r22 (60,565).
   * - P2
     - The equivalence check of the flow compares the placed netlist with
       the current RTL and leaves ``scan_mode`` free, so it would pass
       whatever the test points changed in functional mode.
     - serious
     - An RTL-against-RTL proof takes release 1.2's RTL as reference and
       holds ``u_core.u_test_port.scan_mode`` at 0 on both sides, with
       the observation registers unmatched and the macros compared at
       their pins. A control leaves ``scan_mode`` free.
     - ``make rtl_equiv`` (in CI up to commit 12f9005, the RTL of
       releases 1.5 and 1.6 differs in function): 31,900 of 31,900 points proved; the control
       leaves 3,849 points unproven, among them all 672 bits of the read
       capture registers ``q`` (run r20).
   * - P3
     - Fault injection turned a fault on only between the last load edge
       and the first unload edge, where a scan enable stuck at 0 is
       inert, and shift captures across clocks that shift in phase,
       whose hold the shift constraints cut, could be credited, so
       shift-frame credits could stand that nothing fails.
     - serious
     - Faults that change shifting are graded on the written pattern
       file in tester order after compaction; a shift capture whose data
       is launched by another clock counts as X. Fault injection draws
       shift-frame credits, some on registers beside a change of clock,
       each active from power-up, and each must fail at its recorded
       strobe in its recorded tester cycle.
     - ``make fault_inject``: 36 shift-frame credits (10
       beside a change of clock) fail at their recorded strobe and cycle
       (run r20); a record moved to a matching bit fails the target.
   * - P4
     - The scan swap turns every plain flop not excluded by name into a
       scan flop and the stitch takes every scan flop, so a spare
       inserted before the swap would join a chain with its clock tied
       off; one inserted after the stitch broke the floorplan check's
       rule that every plain flop is kept out.
     - serious
     - The spares are named ``spare_*``, a pattern that the scan
       exclusion lists, and inserted after the stitch. The floorplan
       check counts the spare flip-flops as kept out by their prefix.
     - ``make check_floorplan``: 8,608 scan flip-flops and 82 plain ones
       (58 spares), all kept out; ``make scan_check``: eight chains of
       1,076 registers with a lockup latch at every change of clock
       (run r20).
   * - P5
     - The shift, capture and tester constraints and the sign-off
       configuration held ``rst_n`` at 1 under the scan instruction, so
       the release of ``rst_n`` in a reset pattern into 3,010 register
       resets and 39 clock gate enables was timed nowhere.
     - serious
     - ``rst_n`` stays at 1 only in shift. In capture its release is
       bounded to the 15 ns that the procedure leaves before the first
       unload edge, and the tester constraints time it from the
       procedure's times: recovery against the first unload edge and
       removal against the last load edge.
     - ``make tester_timing``: recovery +8.207 ns at slow and
       +11.641 ns at fast, removal +124.924 ns and +124.868 ns;
       a release at 37 ns fails it (run r20). The timed capture
       simulation plays reset patterns, and its control with ``rst_n``
       released at 37 ns fails (28 recovery or removal failures and 29 wrong bits at slow, run r20).
   * - P6
     - An XOR tree cancels a signal with its complement (``A_WEN`` and
       ``A_REN``) or an even number of copies (the repeated BIST data).
     - minor
     - ``A_WEN`` and ``A_REN`` fall into neighbouring trees and the BIST
       data enters each tree once (specification 6.4).
     - ``make obs_trees`` (in CI): 128 trees, no cancelled or repeated
       input; a netlist copy with one input moved fails it. The same
       check passes on the routed netlist, whose tree inputs the layout
       moves to the macro pin nets (``make obs_trees_routed``, r22).
   * - P7
     - The observation registers have no reader in the functional RTL,
       so a mutant drawn there would survive.
     - minor
     - The testbench's ``testpoints`` run works under SCAN with traffic
       and two BIST runs, and a probe checks every register, select
       gate and read capture register of the 11 wrappers each cycle.
     - ``test=testpoints`` and ``make bench_probe`` (in CI); the draw
       ``u_pulse.access`` stuck at 1 is caught; a tree with one input
       removed fails the probe.
   * - P8
     - Every ``clk_core`` leaf is built to its fanout limit of 8, so a
       spare flip-flop could be clocked by a metal change only through a
       spare buffer.
     - minor
     - Each spare cluster holds a ``sg13g2_buf_8`` beside its two
       flip-flops.
     - ``make check_floorplan``: every cluster with spare flip-flops
       holds a spare buffer (run r20).
   * - P9
     - About three quarters of the BIST load switches inside the macros,
       so decap set against the whole P / V²f would be sized to a load
       that the rows do not carry.
     - note
     - The decap total is set against the core logic's switched
       capacitance with the macros' own power taken out (specification
       7.6).
     - 2.18 nF of decap against 121 pF (dense garble) and 177 pF (BIST)
       of switched capacitance (r19).
   * - E1
     - ``clk_core`` stopped for 18 writes, with ``trig`` rising among the
       16 kept samples. After the restart the single event reaches the
       front end before the first pop, all 16 words follow it and the
       buffered trigger restarts the range. The write side then drops
       three more samples in the same run with no second event, and the
       rest of the sweep is stored 5/256 nmi short.
     - serious
     - The invalidation is ordered with the data: from the event, the
       overflow gap holds the range invalid and takes no trigger until
       the synchronised flag has fallen and the FIFO has then read empty
       (specification 2.4).
     - ``test=overflow``, cases ``overflow_ring`` and ``overflow_burst``:
       fail on release 1.3 (r25), pass on the patched RTL (r26) and in
       the sign-off's gate simulation of the change's netlist (r28).
   * - E2
     - Two drops behind a stopped ``clk_core`` with traffic going on:
       release 1.3 invalidates the range through the drops at the
       restart and fails only on FIFO_OVERFLOW, so the planned test did
       not show the ordering fault.
     - serious
     - The fault statement names both faults as they occur, and the
       tests that must fail on release 1.3 are the counter read before
       ``smp_clk`` resumes, the stopped ``ring_clk`` with a late buffered
       trigger, and the short burst.
     - ``make eco_bench_control``: exactly the three fault cases fail on
       release 1.3's RTL (r25), and every case passes on the patched RTL
       (r26).
   * - E3
     - An incremental route on the routed database also moves neighbours
       and the ``clk_core`` trunk on Metal5, and a moved wire on Metal2 to
       Metal4 changes coupling in the decoder band, where bank ``A_DIN``
       hold at fast is 0.066 ns.
     - serious
     - Only the change nets are routed, with every other net held as
       special wiring in a scratch session from the DEF, and a net that
       only gains a pin keeps its wires. The routes are spliced back, and
       a goal holds ``nets_rerouted``.
     - [frozen] of the change's sign-off: 14 of 14 items, Via4 to
       TopMetal2 unchanged, ``nets_rerouted`` 28 (27 nets and the redrawn
       fill); worst hold at fast 0.066 ns as in release 1.3 (r27, r28).
   * - E4
     - The changed registers capture differently (the write side's flag
       at 1 with the FIFO not full, the core's event with the copy at 0
       after 1), so every pattern that loads such a state fails on the
       changed silicon if release 1.3's responses are kept.
     - serious
     - The expected responses are made again on the change's netlist,
       simulated and handed off with it.
     - ``make eco_patterns`` and the capture simulations of the change's
       netlist on the new file (r29).
   * - E5
     - The Activ and GatPoly fill and the seal ring are drawn on the GDS
       after the final DEF, and [frozen] compares databases, so a change
       in them would pass and still need new base masks.
     - serious
     - ``make mask_compare`` compares the change's GDS with release 1.3's
       layer by layer, requires every front-end and frozen layer to be
       unchanged and writes the list of changed masks.
     - MASKS PASS with Metal1 to Metal4 and Via1 to Via3 changed, and
       ``make mask_compare_control`` with a moved Activ fill shape and a
       moved TopMetal2 fill shape, both of which fail (r29).
   * - E6
     - A sample-domain reset while ``clk_core`` is stopped clears the flag
       before the core sees it, and two runs inside one stop count as one.
     - minor
     - The specification (2.2) and the model state both cases, and the
       range is invalid by the reset in the first.
     - ``overflow_smp_stopped`` and ``overflow_burst`` (r26).
   * - E7
     - A spare O21AI at the 320 um reach has about 0.98 ns of rising slew
       at slow against the 1.0 ns limit, and a wire may not cross a macro
       below Metal5.
     - minor
     - The changed registers were located in the DEF of release 1.3
       before the spares were chosen, and the change report holds every
       change net to 1.0 ns at slow.
     - Change report of r27: worst 0.576 ns (``_17494_``), the O21AI
       drives 4 um; the change routes on Metal1 to Metal4 around the
       macros.
   * - E8
     - With runs counted, a stopped ``ring_clk`` of any length counts
       once, which the rates section did not say.
     - minor
     - The rates section (9.2) says so.
     - ``overflow_ring``: FIFO_OVERFLOW 1 after 200 samples of stop (r26).
   * - E9
     - The overflow crossing's reason (one toggle for each dropped sample)
       becomes wrong.
     - minor
     - The change's sign-off configuration gives the flag's reason.
     - Crossings of the change's sign-off (r28).
   * - E10
     - A cluster's three tie cells carry 23 of their 24 allowed inputs, so
       a disconnected cell cannot be tied.
     - minor
     - A cell that the change disconnects keeps its inputs and leaves its
       output open.
     - Change list and r27: ``_58668_``, ``_58566_`` and
       ``spare_c14_tie2`` left with open outputs.

2. Not adopted
==============

Two findings were not adopted, for the reasons in the next table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Finding
     - Reason
   * - The cells limit should be 32,000.
     - The limit is a ceiling at twice the estimate, because synthesis
       settings alone move a count by half. The 32,000 target is held by
       the LANES rule, and the README reports the count.
   * - Insertion delay and skew should be goals in the limits.
     - The sign-off command's clock figures count registers only, not the
       macro clock pins. The project's own script measures both over every
       clk_core sink at every corner.
