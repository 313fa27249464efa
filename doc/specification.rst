.. ====================================================================
.. specification.rst  Wantage-PEX design specification
.. ====================================================================

==================================
Wantage-PEX design specification
==================================

1. Design
=========

Wantage-PEX is a plot extractor for a monopulse secondary surveillance
radar. It sits behind the interrogator's receiver, takes sum, difference
and control-channel log video at 20 MS/s, decodes Mode A and Mode C
replies, correlates the replies of successive sweeps into plots and sends
one four-word report for each plot once the antenna beam has passed it.
The chip is built in IHP SG13G2 with a 115 MHz core clock, about 32,000
cells and 11 single-port SRAM macros, inside a ring of 81 pads.

The chip is one flat physical level, ``wantage_pex``. It holds the pad
cells and one instance of the core, ``pex_core``. Ports, registers, the
report format and the outcome of concurrent requests are given in the
interface specification.

1.1 Data flow
-------------

Samples enter on the west pads and are captured on both edges of the
forwarded sample clock. An asynchronous FIFO carries them into the core
clock domain. The pulse front end detects pulses, measures their
amplitude and off-boresight angle and keeps the last 512 samples in the
pulse store. The reply decoder finds framing pairs, reads the code
positions back from the pulse store and writes each reply into the hit
table of the current sweep. At the next trigger the tables swap, and the
correlator drains the full table, one reply every two core cycles, against
the open plots held in eight range-interleaved banks. Once a table is
drained, the sweeper closes the plots that the beam has passed and passes
their reports through a second asynchronous FIFO to the report port on
the sample clock. The control ring and the test port run on the ring clock.

The units are listed in data-flow order in the next table.

=================  ==============  ==============================================  =============
Unit               Clock           Function                                        Macros
=================  ==============  ==============================================  =============
sample_capture     smp_clk         DDR capture, sample assembly, FIFO write        
sample_fifo        smp_clk, core   16 x 44-bit asynchronous FIFO                   
pulse_front_end    clk_core        RSLS, leading edge, amplitude, angle, range     u_pulse
reply_decoder      clk_core        framing, code pulses, four reply slots          u_hit[0..1]
correlator         clk_core        drain, window, compare lanes, select, forward   u_bank[0..7]
plot_merge         clk_core        merge of a reply into a lane's entry            
plot_sweeper       clk_core        bank invalidation, beam-passed test, reports    
report_fifo        core, smp_clk   16 x 64-bit asynchronous FIFO, report port      
control_ring       ring_clk        ring protocol, registers, snapshot, counters    
memory_bist        clk_core        March C- on all 11 macros at once               all
test_port          ring_clk        WIR, bypass and BIST status registers           
=================  ==============  ==============================================  =============

The sizing parameter ``LANES`` sets the number of compare lanes. Only 4
and 8 divide the eight-bin window evenly. It was set once, after the first
synthesis, to the value whose cell count lies nearer 32,000, which is 8
(section 9.4).

2. Sample path
==============

2.1 Capture
-----------

The sample bus ``smp_d[14:0]`` carries one sample in two words. The chip
captures the first word at a rising edge of ``smp_clk`` and the second at
the following falling edge. The board launches each word half a period
before the edge that captures it, so the first word is launched at a
falling edge and the second at a rising edge. The fields are given in the
next table.

=============  ====================================  =====================================
Bits           Word captured at the rising edge      Word captured at the falling edge
=============  ====================================  =====================================
smp_d[9:0]     sum video, unsigned                   difference video, unsigned
smp_d[14:10]   control video bits 9:5                control video bits 4:0
=============  ====================================  =====================================

``az[11:0]``, ``trig`` and ``mode_c`` are captured at the same rising
edge as the first word and belong to that sample. A sample is complete at
the falling edge, and is written into the sample FIFO at the next rising
edge. One sample is written every ``smp_clk`` period (20 MS/s).

2.2 Sample FIFO
---------------

The sample FIFO holds 16 words of 44 bits (sum, difference, control,
azimuth, trigger, mode). Its pointers cross in Gray code through
two-stage synchronisers. The core side reads a word whenever one is
present and the decoder's word queue has room (section 3.5). A backlog
therefore waits in the FIFO, which fills only in the cases of section
9.2. A write while the FIFO is full is dropped.

The first drop of a run toggles the write side's drop toggle, which
reaches the core through a two-stage synchroniser and one more register.
The core counts an overflow event whenever its copy differs from its
acknowledge, which it then sets equal to the copy and returns to the
write side through a two-stage synchroniser. An overflow event adds one
to FIFO_OVERFLOW and opens the overflow gap of section 2.4.

A run of drops lasts while the FIFO is full as the write side sees it,
and ends at the first write edge at which it sees room, where that
sample is written. The write side also holds a drop flag, set from the
first drop of a run until the run has ended and the core has
acknowledged the toggle. The flag reaches the core as the toggle does,
and the overflow gap stays open while the core's copy of it is set.
Every run therefore reaches the core as an overflow event, whatever
``clk_core`` does, and FIFO_OVERFLOW counts runs of drops, not dropped
samples. A run that starts before the core has acknowledged the last
toggle does not toggle again, and counts with that event. With
``clk_core`` running the acknowledge returns within three ``smp_clk``
periods of the first drop, so only runs that close together merge. The
count also differs from the runs in these cases:

* A stopped ``ring_clk`` during the snapshot wait gives one run however
  long the stop lasts, counted once.
* A reset of either domain clears the toggle, the flag and the
  acknowledge, so a run that the core has not counted by then is not
  counted. After a sample-domain reset while ``clk_core`` is stopped the
  range is invalid by the reset.

2.3 Pulse front end
-------------------

The front end processes one sample at a time in arrival order. For each
sample ``s`` it computes the following values. All video values are
unsigned 10-bit log video units.

* Receiver sidelobe suppression: ``accept(s) = sum >= control + RSLS_MARGIN``,
  computed in 11 bits.
* Detection: ``above(s) = accept(s) and sum >= DET_THRESH``.
* Leading edge: ``le(s) = above(s) and not above(s-1)``. After any reset
  of the front end, ``above(s-1)`` of the first sample is 0. While the
  overflow gap of section 2.4 is open, ``above(s-1)`` counts as 0, and so
  it does for the first sample after the gap. These samples lie where the
  range is invalid, so no reply uses their leading edges.
* Off-boresight angle, in quarter azimuth counts, from the 16-segment
  calibration. With ``r = difference - sum`` (signed) and
  ``i = clamp(r + 512, 0, 1023)``, segment ``k = i[9:6]`` and
  ``f = i[5:0]`` give
  ``angle = base[k] + floor(slope[k] * f / 64)`` as a signed 10-bit value,
  where ``base`` and ``slope`` are the signed bytes of calibration
  register ``k``.

The pulse amplitude and angle are those of the sample that follows the
leading edge, since the video has then settled. The front end writes one
word into the pulse store for every sample, two samples late, so that a
leading edge one sample later can be seen. The word of sample ``s`` is
written at address ``s mod 512`` and holds the fields in the next table,
where ``s`` counts samples from the last reset of the front end.

==========  ============================================================
Bits        Field
==========  ============================================================
31:25       zero
24          le(s)
23          near(s) = le(s-1) or le(s) or le(s+1)
22          above(s)
21:20       offset of the nearest leading edge: 0 at s, 1 at s-1, 2 at s+1
            (checked in that order), 0 when near(s) is 0
19:10       amplitude: sum of the sample after that leading edge
9:0         angle of the sample after that leading edge
==========  ============================================================

Amplitude and angle are zero when ``near(s)`` is 0. After a core reset
the front end takes no sample until the settings snapshot has been loaded.
Samples wait in the FIFO meanwhile. The same word, with
the sample's azimuth, trigger, mode, range state and sample number, is
passed to the reply decoder.

2.4 Range
---------

A trigger sample is one with ``trig`` high after one with ``trig`` low.
After a reset of the front end, the sample before the first counts as
high, so a ``trig`` that is already high then is no trigger.
The sample number since the trigger, ``n``, is 0 at the trigger sample and
counts up by one per sample, holding at 65,535. The range of a sample in
1/256 nmi is

    ``range(n) = min(65535, floor(n * 4244 / 4096))``

since one sample of 50 ns is 7.4948 m of range and 1/256 nmi is 7.2344 m
(ratio 1.03600, coded as 4244/4096 = 1.03613, an error of 0.013%). The
range bin is ``range[15:4]`` (4,096 bins of 1/16 nmi over 256 nmi), and
``range[3:0]`` is the fine part below the bin.

The range is valid only from a trigger to the next reset of either
domain or the next overflow event of the sample FIFO. After any of these,
no reply is accepted until the next trigger sample has restarted ``n``.
This keeps a reply from being stored at a range that was counted from a
lost sample or a cleared counter.

An overflow event opens the overflow gap, which ends once the core's
copy of the drop flag has fallen and the FIFO has then read empty. Every
sample read from the FIFO while the gap is open counts as ``trig`` high,
no word formed while it is open is a trigger sample, and the sample
before the first word formed after it counts as high. Every word still
in the FIFO at the event, and every word written while the flag was set,
is read inside the gap, and a word read shortly before the event is
formed inside it. The first trigger sample after the gap therefore
restarts ``n`` from contiguous samples. The gap does not stop the front
end, and the samples read in it are detected and written into the pulse
store as usual, with the range invalid.

3. Reply decoder
================

3.1 Framing
-----------

A Mode A or Mode C reply is a framing pair F1, F2 of pulses 20.3 us
apart (406 samples), with up to 12 code pulses between them at multiples
of 1.45 us (29 samples). Every leading edge is examined as a possible F2.
For a word ``s`` with ``le(s)``, the decoder reads the pulse store word of
``s - 406``. A reply is found when all of the following hold:

* ``near(s - 406)`` is set. F1 is then at ``s1 = s - 406``, ``s - 407`` or
  ``s - 405`` as the word's offset gives, so the pair spacing may be
  406 +/- 1 samples.
* The F2 pulse matches F1: its amplitude and angle each differ from F1's by
  at most ``AMP_TOL`` and ``ANG_TOL``.
* The range is valid at ``s`` and ``n(s) >= s - s1``, so F1 lies at or
  after the trigger.

3.2 Reply slots
---------------

The decoder tracks up to four overlapping replies in four slots. A reply
found at F2 sample ``s2`` occupies a slot until a later F2 at more than
``s2 + 406``, since no reply found later can then overlap it. A reply that
is found while all four slots are occupied is the fifth overlapping reply.
It is dropped and counted in the fifth-reply counter. Any reset of either
domain clears the slots.

3.3 Code pulses and garble
--------------------------

The 13 positions after F1 are at ``p(k) = s1 + 29k`` for ``k = 1..13``,
carrying C1, A1, C2, A2, C4, A4, X, B1, D1, B2, D2, B4 and D4. Position 7
(X) is not read. For each code position the decoder reads the pulse store
word of ``p`` and sets the bit and its confidence as in the next table.
A pulse matches the reply when its amplitude and angle each differ from
F1's by at most ``AMP_TOL`` and ``ANG_TOL``. A position is shared with a
slot's reply (a reply found earlier and still in its slot) when any of that reply's 15 pulse positions (its F1 plus
``29j``, ``j = 0..14``) lies within one sample of ``p``.

==========================================================  =====  ==========
Pulse store word at p                                       Bit    Confidence
==========================================================  =====  ==========
near, pulse matches, position shared with another slot      1      0
near, pulse matches, position not shared                    1      1
near, pulse does not match                                  0      0
not near, above                                             0      0
not near, not above                                         0      1
==========================================================  =====  ==========

A reply is garbled when any of its 12 bits has confidence 0, D1 included
in a Mode C reply.

The 12-bit code is ordered A4 A2 A1 B4 B2 B1 C4 C2 C1 D4 D2 D1 from bit
11 to bit 0. In a Mode C reply, D1 is not used, and the Gillham altitude
is ``code[11:1]``.

3.4 Hit tables
--------------

The mode of every reply of a sweep is the ``mode_c`` value of the sweep's
trigger sample. A decoded reply is written into the hit table of the
current sweep as the 64-bit hit in the next table, in the order of the F2
samples. Its azimuth is the antenna azimuth of the F2 sample, in quarter
counts, plus F1's angle, modulo 16,384.

=======  ==================================================
Bits     Field
=======  ==================================================
63:48    range of F1, 1/256 nmi
47:34    azimuth, quarter counts
33:22    code
21:10    confidence, one bit per code bit
9        Mode C reply
8        garbled
7:0      zero
=======  ==================================================

The decoder writes one table while the correlator drains the other. At a
trigger sample the tables swap: the table just written goes to the
correlator with its entry count and the trigger's azimuth, and the other
table is written from address 0. A table holds 512 replies. A further
reply in the same sweep is dropped and counted in the hit table full
counter. Such a reply still counts as decoded and occupies its slot.
Every trigger swaps the tables, the first after a core reset too, which
hands over an empty table. The first trigger after a sample-domain reset
hands over the replies decoded before the reset.

3.5 Word queue
--------------

The decoder works on one word at a time, in sample order. Trigger words,
and leading edges with a valid range and ``n`` of at least 405, enter a
queue of eight words. Every other word is dropped at once. The decoder
takes the head word, reads the F1 candidate, and for a found reply reads
the 12 code positions and writes the hit. Because words leave the queue
in sample order, a reply always belongs to the sweep of its F2 sample,
even when the trigger that follows it arrives while the reply is still
being decoded.

The front end reads the sample FIFO only while the queue has at least
three free entries, one for the word that the read can push and two for
the words still in the front end's pipeline, since the front end reads
at most every second core cycle and pushes a word four cycles after its
read. No word therefore meets a full queue, and a backlog waits in the
sample FIFO.

The front end writes the pulse store once per sample and has priority.
A decoder read waits for a cycle without a write, and its data arrives
two cycles after it is granted. Section 9.2 derives the decoder's cycle
counts, the queue depth and the time for which a pulse store word stays
valid.

4. Correlator
=============

4.1 Plot entries
----------------

Open plots are held in eight banks of 512 entries, one entry per range
bin. Bin ``b`` is held in bank ``b mod 8`` at address ``b div 8``. A plot
is normally stored in its own bin, the bin of its first reply's range.
When that bin is taken, it is stored in a neighbour bin, and the entry
keeps the displacement (stored bin minus own bin). The 63-bit entry is
given in the next table. Bit 63 is zero.

=======  ===============================================================
Bits     Field
=======  ===============================================================
62       valid
61:58    fine range of the plot (range[3:0] of its first reply)
57:55    displacement, signed, -2 to +3
54:41    azimuth, running mean, quarter counts
40:36    hit count, 1 to 31
35:24    Mode A code
23:12    Mode A confidence
11:1     Mode C altitude, 11 Gillham bits, zero for none
0        garbled
=======  ===============================================================

The plot's range is ``(stored bin - displacement) * 16 + fine``.

4.2 Drain and window
--------------------

When a table is handed over, the correlator issues its replies in table
order. At 8 lanes it issues one reply every two core cycles. At 4 lanes
the window takes two passes and it issues one every four. If the next
swap comes before the table is drained, the replies not yet issued are
dropped and counted in the undrained table counter.

A reply with range ``R`` in bin ``b`` reads the window of eight bins
``b-3`` to ``b+4``, one from each bank. Window slots outside bins 0 to
4095 are occupied and never match, so the window does not wrap.

4.3 Compare and select
----------------------

A valid entry ``e`` matches reply ``r`` when all of these hold:

* ``|R - range(e)| <= RNG_TOL``.
* Azimuth continuity: the signed 14-bit difference ``d = r.az - e.az``
  modulo 16,384 satisfies ``|d| <= AZ_WIN``.
* Code agreement, for a Mode A reply only: the number of bits where
  reply and entry are both confident and differ, popcount
  ``((r.code xor e.code) and r.conf and e.conf)``, is at most ``CODE_TOL``.

Of the matching entries the one with the smallest ``|R - range(e)|``
is selected, and on a tie the lowest window slot (lowest bin).

4.4 Merge
---------

The selected entry is updated as follows.

* Hit count ``c' = min(c + 1, 31)``.
* Azimuth ``e.az' = e.az + floor(d * RECIP[c'] / 256)`` modulo 16,384,
  where ``RECIP[n] = round(256 / n)`` (``RECIP[1] = 256``), so the azimuth
  is a running mean.
* Mode A reply: for each bit with reply confidence 1, an entry bit with
  confidence 0 takes the reply's bit with confidence 1, an equal confident
  bit stays confident, and an unequal confident bit takes the reply's bit
  with confidence 0. Bits with reply confidence 0 are unchanged.
* Mode C reply: when ``conf[11:1]`` is all ones and ``code[11:1]`` is not
  zero, the altitude becomes ``code[11:1]``.
* ``garbled' = garbled or r.garbled``.

4.5 New plots
-------------

A reply that matches no entry opens a plot in the first free bin of
``b``, ``b-1``, ``b+1``, ``b-2``, ``b+2``, ``b+3``. A plot opened at
``b-2`` to ``b+3`` stays inside the window of every later reply one bin
to either side of ``b``. If none is free the reply is dropped and counted
in the window-full counter. The new entry holds valid, ``R[3:0]``, the
displacement, the reply's azimuth, a count of 1, the reply's code and
confidence for a Mode A reply (zero for Mode C), the altitude by the rule
of 4.4 for a Mode C reply (zero for Mode A) and the reply's garble bit.

4.6 Pipeline
------------

Reply n is read from the hit table at cycle 0 and takes the stages below.
A bank does one access a cycle. Reads use even cycles and writes odd
cycles.

=====  ====================================================================
Cycle  Stage
=====  ====================================================================
0      hit table read
1      hit table capture, window addressing, one address per bank
2      bank reads
3      bank capture at the macro pins
4      transport to the lanes, write-back list match
5      lane compare and each lane's merged candidate or new plot
6      lane select and forward
7      write-back of one entry
=====  ====================================================================

Cycle 0 is the macro's read, which the correlator requests one cycle
earlier, since the hit table's read data is registered beside the macro.
Write-back at cycle 7 is therefore nine cycles after the request, within
the nine allowed. Reply n+1
reads the banks at cycle 4 and n+2 at cycle 6, before n writes. In
cycle 6 the selected, already merged entry of n replaces the matching
lane input of n+1 as it is loaded, which is the one-cycle select and
forward. n's entry stays one more cycle in a one-entry write-back list,
which n+2 matches at its transport stage. Reply n+3 reads at cycle 8 and
finds n's entry in the bank. The result is exactly that of processing the
replies one at a time in table order.

4.7 Sweeper
-----------

When a drain is complete (every reply issued and written back), the
sweeper makes one pass over the 512 rows with the azimuth of the trigger
that handed the table over (``az_ref``, in quarter counts ``4 * az``). A
pass requested while one runs starts when that one ends, with the newer
azimuth, and several such requests make one pass. A drain that is not
complete when the next swap comes requests no pass of its own, since the
next drain's pass, with the newer azimuth, covers it. An empty table is
drained at once, so a pass follows every trigger that is not cut short,
and plots close in sweeps without replies too.

For each row the sweeper reads all eight banks and closes every valid
entry that the beam has passed. The beam has passed an entry when the
signed 14-bit difference ``az_ref - e.az``, taken modulo 16,384, is
greater than ``AZ_CLOSE``. The rule assumes an antenna whose azimuth
count increases as it turns, and a plot up to half a turn behind the
trigger azimuth counts as passed. The closed entries of a row are
written back as zero in one cycle, and a report is sent for each closed
entry whose hit count is at least ``MIN_HITS``, in bank order.

The sweeper uses bank cycles only when no reply is in flight, and a reply
waits while a sweeper row is in flight. A row starts only when the report
FIFO has room for eight reports, so back-pressure on the report port
delays closing plots and never stops the correlator. With the report port
ready and triggers further apart than a drain and its pass (9.2), a pass
ends before the next drain starts, and the reports come in pass, row and
bank order. Under back-pressure, or with closer triggers, the next drain
can start during a pass, which then stops at a row boundary whatever
``rpt_ready`` does. Rows and replies interleave at row boundaries, and
the order of the reports is free.

After a core reset the sweeper writes zero to all 4,096 entries in 512
cycles, and the correlator issues no reply before that ends.

4.8 Report
----------

The sweeper builds a 64-bit report from each closed entry. The range is
the plot's range of 4.1, ``(stored bin - displacement) * 16 + fine``. The
azimuth centroid is ``floor((e.az + 2) / 4) mod 4096``, in azimuth
counts. Code, confidence, altitude and the garble bit are copied from the
entry. The report's bit layout is given in the interface specification,
section 3.2.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The three clocks are asynchronous in functional use, and each is named
in the constraints as its port.

=========  ==========  ======================  ============================
Clock      Period      Pad                     Domain
=========  ==========  ======================  ============================
clk_core   8.696 ns    south edge, west end    core units, BIST, macros
smp_clk    50 ns       west edge               capture, FIFO sides, reports
ring_clk   40 ns       south edge              control ring, test port
=========  ==========  ======================  ============================

Crossings are the two FIFOs (Gray pointers through two-stage
synchronisers), the control snapshot (held data qualified by a
synchronised toggle), the status counters (held on a synchronised request),
the control-bit resets, and the test port's mode and BIST handshake.

5.2 Resets
----------

The chip has four resets. ``rst_n`` is asserted asynchronously and
released through a two-stage reset synchroniser in each domain. The
control-bit resets are synchronised into their domain on assertion and on
release, so that no register of a domain that stays out of reset sees an
asynchronous change. A CONTROL write takes effect at the ``ring_clk`` edge
after the one that samples the frame's last bit, and the domain's reset
asserts or ends at the third or fourth rising edge of that domain's clock
after it. The next table gives what each reset clears.

.. list-table::
   :header-rows: 1
   :widths: 20 46 34

   * - Reset
     - Clears
     - Leaves
   * - ``rst_n`` low
     - every domain but the test port, registers to their reset values
     - the test port
   * - CONTROL.CORE_RST
     - core domain: front end, decoder, correlator, sweeper, counters and
       both FIFOs' core sides, then the banks
     - registers, ring, sample capture, report output register
   * - CONTROL.SMP_RST
     - sample domain: capture and both FIFOs' sample sides. Through the
       sample FIFO also that FIFO's core side, the front end, and the
       decoder's slots and queued words.
     - core plots and hit tables, registers, report output register
   * - ``wrstn`` low
     - the test port only, to BYPASS
     - everything else. Leaving BIST runs the core reset.

Each asynchronous FIFO is one reset unit, so a reset of either domain
discards the samples waiting in the sample FIFO and the reports waiting
in the report FIFO. A reset of either side reaches
the other side through a synchroniser and clears it synchronously, and a
side returns only after the other has acknowledged the reset, so a reset
pulse of any length clears both. The read side holds its valid low until
both sides are out of reset. Samples are accepted again three ``smp_clk``
edges after a sample-domain reset ends, and the core side of both FIFOs is
ready 13 to 25 core cycles after a core reset ends. Samples in that window
are discarded and are not counted as overflow.

The report output register, its word counter and ``rpt_valid`` are reset
by ``rst_n`` alone. A report that has started on the port therefore
always finishes after a control-bit reset, and no four-word report is
split. The next report is loaded only once both sides of the report FIFO
are out of reset.

After every core reset the core requests a fresh snapshot of the control
registers from the ring domain, and accepts no sample before it is
loaded. The core then runs on the registers as they stand at that copy,
whether or not a SNAPSHOT write followed their last change.

A BIST run holds the core domain in reset exactly as CONTROL.CORE_RST
does, from the synchronised start of the run until BIST is left, so it
also clears the counters and ends with the bank invalidation. The BIST
controller itself, the snapshot handshake and the counter hold are reset
by ``rst_n`` alone. A CONTROL.CORE_RST during a BIST run therefore does
not stop the run, and the core stays in reset until both have ended.

5.3 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset. The
next table gives what each port does while each reset is asserted. A
BIST run acts on the ports as CONTROL.CORE_RST does.

.. list-table::
   :header-rows: 1
   :widths: 19 22 22 22 15

   * - Port
     - ``rst_n`` low
     - CONTROL.CORE_RST
     - CONTROL.SMP_RST
     - ``wrstn`` low
   * - ``smp_clk``, ``smp_d``, ``az``, ``trig``, ``mode_c``
     - ignored
     - captured and discarded, since the sample FIFO's write side waits
       for its core side. Not counted as overflow.
     - ignored
     - normal
   * - ``rpt_data``, ``rpt_valid``, ``rpt_last``
     - low at once. A report in progress is cut.
     - a report already in the output register finishes, all four words.
       Then ``rpt_valid`` stays low. Waiting reports are discarded.
     - as CONTROL.CORE_RST
     - normal
   * - ``rpt_ready``
     - ignored
     - acts on the report in the output register only
     - as CONTROL.CORE_RST
     - normal
   * - ``ring_in``, ``ring_sync_in``
     - ignored. A frame in progress is discarded.
     - normal, every register can be read and written
     - normal
     - normal
   * - ``ring_out``, ``ring_sync_out``
     - low at once. A response in progress is cut.
     - normal
     - normal
     - normal
   * - ``select_wir``, ``shift_wr``, ``capture_wr``, ``update_wr``,
       ``wsi``
     - normal. Under the SCAN instruction ``rst_n`` drives every register
       reset directly (6.2).
     - normal
     - normal
     - ignored
   * - ``wso``
     - normal
     - normal
     - normal
     - low

When ``wrstn`` ends a BIST run or the SCAN instruction, the core leaves
test as 6.3 and 6.2 describe. The interface specification, section 1,
gives the first edge at which each port works after ``rst_n`` rises.

5.4 Modes
---------

The four modes are set by the WIR's update stage and the test port pins.

=======  ===============================  ==================================
Mode     Settings                         Clocks
=======  ===============================  ==================================
func     WIR in bypass                    as in 5.1
shift    scan instruction, shift_wr = 1   all three clock pins at 40 ns, in
                                          phase, timed together
capture  scan instruction, shift_wr = 0   functional periods, asynchronous
bist     BIST instruction                 functional periods, asynchronous
=======  ===============================  ==================================

A tester captures with one clock pulsed in a 40 ns cycle, as the
integration notes' scan procedure gives. The capture mode times the same
paths at the functional periods, which bounds them more tightly.

6. Test
=======

6.1 Test port
-------------

The test port follows the 1500 wrapper instruction register rules
(*Wrapper Instruction Register (WIR) Specifications*, IEEE P1500 WIR
task force). Its instruction register, instructions and data registers
are given in the interface specification. ``rst_n`` does not reset it.

6.2 Scan
--------

The design has eight scan chains of equal length within 1%, stitched by
placement after global placement. Chain ``k`` starts at the capture
register of ``smp_d[k]``, which takes ``smp_d[k]`` on its scan input, and
ends at the output register of ``rpt_data[k]``, so no pin multiplexer is
needed. Each synchroniser and reset synchroniser is stitched as one fixed
segment, first stage then last, and a clock change only follows a last
stage. A lockup latch sits at each change of clock along a chain. Every
register of the test port is kept out of the chains, so that ``wso``
shows the bypass register while the chains shift. ``shift_wr`` is the scan
enable under the scan instruction. Clock gates take the scan enable on
their test input, and ``rst_n`` drives every register reset directly under
the scan instruction. Scan leaves every register as the last shift or
capture left it, and no reset runs when the SCAN instruction is left, so
``rst_n`` must be pulsed before functional use.

6.3 Memory BIST
---------------

BIST runs March C- on all 11 macros at once at 115 MHz through their BIST
ports: write 0 up, read 0 and write 1 up, read 1 and write 0 up, read 0
and write 1 down, read 1 and write 0 down, read 0. Data words are all
zeros or all ones. Read data is compared from the functional capture
registers beside each macro. On the synchronised BIST start every
functional memory enable is held low, and ``A_BIST_EN`` rises two cycles
later. The same guard of two cycles applies when it falls. Leaving BIST,
by an update to another instruction or by ``wrstn``, runs the core reset
and the bank invalidation. ``rst_n`` during a run resets the controller
but not the test port, so the instruction stays and a new run starts when
``rst_n`` rises. An update that loads BIST or BIST_FAULT again restarts
the run and clears the previous result.

6.4 SRAM test points
--------------------

Each SRAM wrapper takes ``scan_mode`` from the test port, which is high
only under the scan instruction. With ``scan_mode`` low, in functional
mode and under BIST and BIST_FAULT, every macro pin and every read
capture register behaves as in release 1.2. Under the scan instruction
the wrapper holds its macro deselected, replaces the macro's read data
by its write data, and compacts the macro's inputs into observation
registers on ``clk_core``.

The three selects are gated as follows, and every other macro pin is
driven as before (``A_REN`` is ``~wen``):

- ``A_MEN = men & ~func_hold & ~scan_mode``
- ``A_BIST_EN = bist_en & ~scan_mode``
- ``A_BIST_MEN = bist_men & ~scan_mode``

No capture pattern can therefore write or read a macro, whatever the
chains load into the select registers. Note that functional traffic run
under the scan instruction does not reach the macros either.

The read capture register ``q`` takes ``din`` in place of ``A_DOUT``
while ``scan_mode`` is high (``q <= scan_mode ? din : dout``). The
chains then control the value that the logic behind ``q`` reads, and
the macro's output shadow is tested without the macro.

The observation vector ``v`` of a wrapper holds its macro's inputs in
the order of the next table, bit 0 first. N is the data width, 64 for
``u_bank[0..7]`` and ``u_hit[0..1]`` and 32 for ``u_pulse``, and the
vector has L = N + 30 bits (94 or 62).

==============  ======================  ====================================
Bits of v       Signal                  Note
==============  ======================  ====================================
N-1:0           ``A_DIN``               ``din``
N+8:N           ``A_ADDR``
N+9             ``A_WEN``
N+10            ``A_REN``               complement of ``A_WEN``
N+11            ``A_MEN``               gated value
N+12            ``men``
N+13            ``func_hold``
N+14            ``A_BIST_EN``           gated value
N+15            ``bist_en``
N+16            ``A_BIST_MEN``          gated value
N+17            ``bist_men``
N+18            ``A_BIST_WEN``
N+19            ``A_BIST_REN``
N+28:N+20       ``A_BIST_ADDR``
N+29            ``A_BIST_DIN[0]``       all N BIST data pins carry this bit
==============  ======================  ====================================

The vector is compacted into M trees, M = 12 for N = 64 and M = 8 for
N = 32. On each rising edge of ``clk_core`` with ``scan_mode`` high,
``obs[j]`` takes the XOR of every ``v[i]`` with i mod M = j. With
``scan_mode`` low it holds its value. It has no reset and no functional
reader, is read only through the scan chains, and is kept through
synthesis by a ``keep`` attribute. The registers are listed in the next
table.

=========================  =======  =========
Registers                  M        Count
=========================  =======  =========
``u_core.u_bank[k].obs``   12       8 x 12
``u_core.u_hit[k].obs``    12       2 x 12
``u_core.u_pulse.obs``     8        8
All                                 128
=========================  =======  =========

No tree may take one signal twice, or a signal together with its
complement, because XOR cancels them. ``A_WEN`` and ``A_REN`` therefore
sit in neighbouring trees, and the repeated BIST data enters once. Some
data bits are constant in the core (``din[63]`` of the banks,
``din[7:0]`` of the hit tables and ``din[31:25]`` of the pulse store)
and add nothing to their trees.

The rule is checked on the synthesized netlist by ``make obs_trees``,
which traces every tree input through XOR, XNOR, buffer and inverter
cells to its driving net. Where synthesis also gates the data arm of the
hold choice with the mode register, the arm is traced with the mode
register at the value that selects it (``u_bank[2].obs[10]`` in run
r34). It fails where a tree takes a net twice or
with its complement, lacks a non-constant bit of the vector, or takes a
net outside it. ``make obs_trees_control`` moves one input of
``u_bank[0].obs[2]`` from ``din[2]`` to ``wen`` in a copy of the netlist
and passes only if the check fails on it.

In the layout, the repairs put buffers and hold delay cells between the
point where a tree reads a macro input and the macro pin, and a fault
on those cells would reach only the macro. After each hold repair the
flow therefore moves every tree input down its chain of buffers, delay
cells and inverters to the net nearest the pin with the same polarity,
so that the tree reads the value at the pin and its function is
unchanged. A tree input on a net that two pins of one macro share stays
where it is, and one whose capture path would miss setup in the capture
mode steps back up its chain (layout flow, section 7). The same check
runs on the routed netlist (``make obs_trees_routed``).

The test points were proved inert with
``u_core.u_test_port.scan_mode`` held at 0 against the RTL of release
1.2 (``make rtl_equiv`` at commit 12f9005), with the macros compared at
their pins and the ``obs`` registers unpaired. The control run left
``scan_mode`` free and failed on all 672 bits of the read capture
registers ``q``. The RTL of releases 1.5 and 1.6 differs from release
1.2's in function (integration notes, section 10), so the proof is not run on
it.

7. Floorplan
============

7.1 Outline
-----------

The core is square and sized so that the synthesised cells and the 11
macros fill 54% of it. The die adds a 60 um gap for the core ring and
320 um of pad ring on each side (the 180 um I/O cell, the 70 um bond pad
and the 70 um seal ring offset). The outline is fixed at RTL freeze,
declared at commit 089797d, so a later growth of the netlist raises the
utilisation instead. The frozen die is 2799.36 um square (7,836,416 um2)
and the core 2037.60 x 2037.42 um (4,151,447 um2). The next
table derives the outline. These figures come from the first placed run
(run r03), with eight compare lanes.

============================  ======================  ==========================================
Item                          Value                   Derivation
============================  ======================  ==========================================
Cell area                     663,477 um2             synthesis, without pads and macros
Macro area                    1,580,744 um2           10 x 784.48 x 191.34 + 416.64 x 191.34
Core area for 54%             4,155,965 um2           (cells + macros) / 0.54
Core                          2037.60 x 2037.42 um    4,245 sites of 0.48 um, 539 rows of 3.78 um
Utilisation at synthesis      54.1%                   cells and macros over the core
Utilisation at floorplan      54.8%                   with the tie cells of unreset flip-flops
Utilisation after placement   59%                     with repair buffers and the scan chains
Die                           2799.36 x 2799.36 um    core + 2 x (60 + 320)
Pad pitch                     86 um                   25 slots a side, (2799.36 - 640) / 25
============================  ======================  ==========================================

The core's two sides differ by less than one site, since its width is a
whole number of sites and its height a whole number of rows.

7.2 Pad ring
------------

The ring holds 81 pads: 63 signal pads, 6 VDD, 6 VSS, 3 IOVDD and 3
IOVSS. Each side has 25 slots at one pitch. Every free slot holds I/O
filler, and no pad abuts another one. Each interface sits on the side
that faces the logic it serves, as the next table gives. The slot of
every pad is listed in the integration notes, section 4.

.. list-table::
   :header-rows: 1
   :widths: 8 36 20 36

   * - Side
     - Signal pads
     - Supply pads
     - Reason
   * - West
     - ``smp_d[0]`` to ``smp_d[7]``, ``smp_clk``, ``smp_d[8]`` to
       ``smp_d[14]``, at the north end
     - VDD and VSS at the south end and on each side of ``smp_clk``
     - The DDR capture registers sit beside these pads, and the front
       end and pulse store lie at the west end of the decoder band to the
       north. ``smp_clk`` in the middle keeps the capture branch short.
   * - North
     - ``mode_c``, ``trig``, ``az[11]`` to ``az[0]``, at the west end
     - VDD, VSS, IOVDD, IOVSS
     - Azimuth, trigger and mode join the sample at the same northwest
       corner.
   * - East
     - ``rpt_ready``, ``rpt_valid``, ``rpt_last``, ``rpt_data[0]`` to
       ``rpt_data[15]``, in the middle
     - VDD and VSS at each end, IOVDD and IOVSS between the data bytes
     - The report FIFO and the output registers sit at the east end of
       the correlator band, halfway up the core.
   * - South
     - ``clk_core``, ``rst_n`` at the west end, then the ring and the
       test port
     - VDD, VSS, IOVDD, IOVSS
     - ``clk_core`` enters at the southwest corner. The control ring,
       test port, BIST controller and reset synchronisers lie in the
       south band.

Each side has at least one VDD and VSS pair, and the west and east sides
have two.

7.3 Bands and macros
--------------------

All signal pins of both SRAM macros lie on the macro's lower edge, on
Metal2, and their supply pins run upright on Metal4 over the whole
macro. R0 therefore faces the pins south and MX faces them north. Each
macro faces its pins to the band that holds its capture registers and
the logic that uses it. The bank pairs stand back to back, so that the
inner rows (banks 2 to 5) face the correlator band, which holds the
lanes, and the outer rows face the decoder band and the south band. The
core is built as bands from north to south, as the next table gives.

===============  ======  ========================================  ==============================================
Band             Height  Macros                                    Logic
===============  ======  ========================================  ==============================================
Hit row          191     ``u_hit[0..1]`` R0                        none
Decoder band     300     ``u_pulse`` R0, west end, 40 um below     hit table and bank 0 to 1 capture, front end,
                         the hit row                               decoder
Bank pair 1      403     ``u_bank[0..1]`` MX, ``u_bank[2..3]``     none
                         R0, 20 um apart
Correlator band  542     none                                      bank 2 to 5 capture, transport, lanes, select
                                                                   and forward, merge, sweeper, report FIFO at
                                                                   the east end
Bank pair 2      403     ``u_bank[4..5]`` MX, ``u_bank[6..7]``     none
                         R0, 20 um apart
South band       197     none                                      bank 6 to 7 capture, control ring, test port,
                                                                   BIST controller, reset synchronisers
===============  ======  ========================================  ==============================================

Heights are in um. The correlator band takes what the other bands leave
of the 2037 um core height. The sample capture registers sit at the west
pads and the report output registers at the east pads.

Ten macros are 784.48 um wide, so a row holds two, in a west and an east
column. The columns leave a centre gap of 300 um and side gaps of 84 um.
Metal5 is the only signal layer over a macro and runs east to west, so
every north to south wire crosses a macro row in a gap. The read and
write buses of banks 0, 1, 6 and 7 and the hit table data cross the
bank rows there, about 700 wires at each crossing. The first global
route (run r02) with a 160 um centre gap overflowed on 9,721 gcell
edges at the crossings of the bank pairs while the side gaps stayed
nearly empty, so the centre gap was widened to 300 um. Each macro keeps
a halo of 10 um with no rows, and the cell density in the channels
beside the macro rows is held low.

7.4 Power grid
--------------

The core ring lies in the 60 um gap, on TopMetal1 and TopMetal2, 12 um
wide and 5 um apart, and is joined to the core supply pads. The space
is the kit's recommended least space beside a TopMetal2 line wider than
5 um over a run of more than 50 um (rule TM2.bR). TopMetal1
straps run north to south and TopMetal2 straps east to west, in 4 um
pairs every 60.48 um. Metal5 straps, 2.2 um pairs every 39.6 um, cross
each macro to reach its Metal4 supply pins, and Metal1 rails run on every
row. The router uses Metal2 to Metal5 for signals, and Metal1 holds the
cell pins and rails.

7.5 Spare cells
---------------

The core holds spare cells for a later metal-only change, in clusters
on a grid over the cell bands. Each cluster contains the cells of the
next table. Every input is tied low by the cluster's own tie cells, every
output is open, and every spare cell, tie cell and tie net is
dont_touch, so that no repair removes or resizes them.

================  =====  ======================================================
Cell              Count  Use
================  =====  ======================================================
sg13g2_nand2_1    1      NAND2
sg13g2_nor2_1     1      NOR2
sg13g2_inv_1      1      inverter
sg13g2_a21oi_1    1      AOI21
sg13g2_o21ai_1    1      OAI21
sg13g2_mux2_1     1      MUX2
sg13g2_xor2_1     1      XOR2
sg13g2_buf_8      1      clock buffer for the cluster's flip-flops, or a buffer
sg13g2_dfrbp_1    2      resettable flip-flops
sg13g2_tielo      3      tie cells, each on at most eight inputs
================  =====  ======================================================

The 23 inputs of a cluster take three tie cells, because Liberty's
fanout limit of 8 holds on tie nets too. The 29 clusters hold 290 spare
cells and 87 tie cells, 377 cells in all, which is 1.1% of the 34,891
cells of the synthesised netlist.

Every ``clk_core`` leaf is built to the fanout limit of 8, so a spare
flip-flop cannot join a leaf. A change clocks it through the buffer of
its own cluster, whose input is tapped onto a clock net with a free
load. That buffer is sg13g2_buf_8, the strongest cell that drives a
leaf of the tree.

The flip-flops have D, CLK and RESET_B tied low. They are held in reset
with no clock edge, so their output is a known 0 from power-up, no
simulation or pattern sees an unknown from them, and no timing check
applies until a change connects them. A change then moves all three
pins, D to its logic, CLK to the cluster's buffer and RESET_B to the
reset of its domain.

Spare cells are named ``spare_c``\ *NN*\ ``_``\ *role*, for example
``spare_c07_nand2``, with clusters numbered from south to north and west
to east. They are inserted after the scan chains are stitched and are
legalised with the other cells by detailed placement. The prefix
``spare_`` is also in the scan swap's exclusion list, so a spare
flip-flop can never become a scan flop. No spare cell is a sink of a
clock tree. The floorplan check counts the spare flip-flops as kept out
by that prefix, and fails unless every cluster with flip-flops holds a
spare buffer. The hand-off lists every spare cell with its cell,
location and orientation (``wantage_pex.spares``).

The grid pitch follows from the longest wire that a spare gate may
drive in a change, its reach. That wire and the gate are allowed 10% of
the 8.696 ns ``clk_core`` period at the slow corner (1.08 V, 125 C). The
weakest gate of the mix is sg13g2_o21ai_1, whose rising output has a
drive resistance of 10.6 kohm and an intrinsic delay of 0.153 ns at an
input slew of 0.174 ns in the kit's slow Liberty. The wire takes the
higher resistance and capacitance of Metal2 and Metal3 in the flow
platform's parasitic estimates, 2.54 ohm/um and 0.183 fF/um, which lie
above the technology LEF's Metal2 figures (0.103 ohm per square, or
0.52 ohm/um at the minimum width of 0.20 um). The far end carries one
input pin of 5 fF. The reach is derived in the next table.

=====================  ============  =============================================
Item                   Value         Derivation
=====================  ============  =============================================
Budget                 0.870 ns      10% of 8.696 ns
Gate into the pin      0.206 ns      0.153 ns + 10.6 kohm x 5 fF
Wire on the gate       1.94 ps/um    10.6 kohm x 0.183 fF/um
Wire into the pin      0.013 ps/um   2.54 ohm/um x 5 fF
Wire's own delay       0.232 fs/um2  2.54 ohm/um x 0.183 fF/um / 2
Longest wire           327 um        0.206 ns + 1.953 ps/um x L + 0.232 fs/um2 x
                                     L\ :sup:`2` = 0.870 ns
Reach                  320 um        rounded down
=====================  ============  =============================================

A cell lies within reach when its Manhattan distance to the centre of
a cluster is at most 320 um. A row of clusters at pitch *p* in a band of
height *h* reaches every cell of the band within *p*/2 + *h*/2, and a
band with two rows within *p*/2 + *h*/4. The grid of each band is given
in the next table, with heights between the core edge and the macro
halos.

===============  ==========  ======  ======  =========  =========
Band             Height      Rows    Pitch   Reach      Clusters
===============  ==========  ======  ======  =========  =========
Decoder band     280.1 um    1       254.7   267 um     8
Correlator band  522.0 um    2       254.7   258 um     16
South band       186.6 um    1       407.5   297 um     5
===============  ==========  ======  ======  =========  =========

The decoder and correlator bands hold the decoder, the lanes and the
one-cycle select and forward path, where a change is most likely, so
their columns stand at most 260 um apart. The south band takes the
widest pitch that keeps its reach, at most 2 x (320 - 93.3) = 453 um.
Two decoder clusters fall on the pulse store and are moved to its west
and south edges, so the few cells in the strip between the pulse store
and the hit row lie up to 350 um from a cluster. The channels beside and
between the macro rows have no cluster, because their 20% density limit
made the legaliser move clusters placed there out into the bands. They
hold the bus repeaters, which lie up to 480 um from a cluster.

7.6 Decoupling cells
--------------------

The free sites of the rows hold the kit's decap cells, ``sg13g2_decap_8``
and ``sg13g2_decap_4``. Each is an NMOS and a PMOS transistor of 1 um
gate length with their gates tied across the supply. Their capacitance
and static current are simulated from the kit's cell netlist (standard
cell library sg13g2_stdcell, revision 0.1.4) and its MOS models (SG13G2
low-voltage devices, PSP 103.6, in their typical, slow and fast
sections) by ``make decap_cap``. The capacitance is the current drawn by
a ramp of 100 mV about the supply, divided by its slope, and agrees with
an AC analysis at 1 MHz and 100 MHz within 0.1%. The next table gives
both cells at the corners of the timing views.

================  =====  ====================  ===========  =========
Cell              Sites  Corner                Capacitance  Leakage
================  =====  ====================  ===========  =========
sg13g2_decap_8    7      typical, 1.20 V 25 C  35.48 fF     0.80 nW
sg13g2_decap_8    7      slow, 1.08 V 125 C    33.77 fF     0.20 nW
sg13g2_decap_8    7      fast, 1.32 V -40 C    36.88 fF     2.99 nW
sg13g2_decap_4    4      typical, 1.20 V 25 C  17.92 fF     0.40 nW
sg13g2_decap_4    4      slow, 1.08 V 125 C    17.07 fF     0.10 nW
sg13g2_decap_4    4      fast, 1.32 V -40 C    18.62 fF     1.47 nW
================  =====  ====================  ===========  =========

The leakage agrees with the cells' figures in the kit's timing views
within 2%.

The charge that the core logic takes from the rails in a cycle is set
against the decap as a switched capacitance C = P / (V^2 f), at
1.2 V and 115 MHz. P is the core power of each load of the drop check
(integration notes, section 3.1, run r16) less the macros' own power,
which the macros draw inside their arrays, beyond the reach of the rows.
About three quarters of the BIST load lies in the macros. The workload's
power with the pads, 28.61 mW, agrees with the 28.66 mW of the sign-off's
power check on the same layout. The next table derives both figures.

===================  ==========  =========  ==========  ===========
Load                 Core power  In macros  Core logic  Switched C
===================  ==========  =========  ==========  ===========
Dense-garble         28.51 mW    8.45 mW    20.06 mW    121 pF
BIST, all macros     119.48 mW   90.16 mW   29.32 mW    177 pF
===================  ==========  =========  ==========  ===========

Decap is placed by the flow's fill step, after the repairs on the
detailed routes, in every gap of four sites or more. The hold cells and
antenna diodes of those repairs therefore find every free site, and plain
fill takes only the gaps of one to three sites. Decap placed after
routing leaves no marker of the kit's Metal1 spacing rule (M1.b in the
*IHP SG13G2 Open Source Layout Rules*, Rev. 0.4, section 5.16) over the
whole die of the final GDS, fill included, nor does decap placed before
routing (run r19). The next table gives the decap of the final layout
of run r19.

===========================  ===========================
Item                         Value
===========================  ===========================
sg13g2_decap_8               57,201 cells, 2,029.5 pF
sg13g2_decap_4               8,369 cells, 150.0 pF
Total capacitance            2.18 nF
Ratio to dense-garble        18.0
Ratio to BIST                12.3
Leakage at 1.20 V, 25 C      49.2 uW
Area                         787,237 um2
===========================  ===========================

The cells and macros take 60.6% of the core, as before, and 79.5% with
the decap.

The decap leakage joins both loads of the drop check (integration
notes, section 3), which costs every decap cell at the deck's figure for
the typical corner and fails when a decap cell of the layout has none.
It adds 0.05 mW to each load. The next table gives the worst drop at
1.25 times the BIST load, the larger one, without the decap (run r16)
and with it (run r19).

====  ========================  ========================
Rail  Without decap, 149.35 mW  With decap, 149.41 mW
====  ========================  ========================
VDD   7.39 mV (0.62%)           7.30 mV (0.61%)
VSS   8.02 mV (0.67%)           7.96 mV (0.66%)
====  ========================  ========================

The dense-garble load at 1.25 times 28.56 mW drops 2.35 mV on VDD and
2.40 mV on VSS.

8. Clocking
===========

8.1 Clock trees
---------------

Each clock enters through its own pad and has a tree of its own, since
the three clocks are asynchronous and their sinks lie in different parts
of the die. The plan of each tree is given in the next table, with its
sinks in the final layout of release 1.0 (run r16), lockup latches
included. The trunks
are routed with twice the width and spacing, and neither the tree
builder nor later repairs add buffers to them. Each clock gate
is placed at the centre of the registers that it drives before the trees
are built.

.. list-table::
   :header-rows: 1
   :widths: 12 14 56 18

   * - Clock
     - Pad
     - Tree
     - Sinks
   * - clk_core
     - south, slot 0
     - A trunk climbs the west side gap with a buffer every 700 um and
       crosses the correlator band to a root buffer at the core centre.
       From the root the tree builder fans out a balanced tree to every
       sink, macro clock pins included, with at most eight sinks on a
       leaf buffer. A balance step then evens out its extremes.
     - 6,549 registers, 22 macro clock pins
   * - smp_clk
     - west, slot 16
     - A short branch feeds the DDR capture registers at the west pads.
       A trunk across the correlator band feeds the report registers at
       the east pads.
     - 897 registers
   * - ring_clk
     - south, slot 4
     - The tree builder builds it from the pad, with no structure of its
       own.
     - 1,076 registers

The macro clock pins are sinks of the tree like any register. They may
lead the register tree within the skew target, which adds to the SRAM
read budget and to the hold of the macros' inputs (9.3). A trunk step of
700 um gave the lowest insertion of the steps tried, from 400 to
1,400 um (run r04). The plan's fixed H-tree below the root was replaced
by the builder's tree, because the builder balances the tree below each
tap of an H-tree on its own. With three levels, eight taps and a buffer
beside each macro, it padded the macro branches to meet the registers
and the insertion reached 3.59 ns at the slow corner on the sign-off
extraction (run r07). With two levels and four taps the skew moved
between 0.54 and 0.70 ns from one placement to the next (run r08). The
change is entered in the design review table.

The builder balances the branches behind clock gates coarsely, and
times them against the data paths unless told not to. Its own tree ended
the registers behind a clock gate, or a few of them far from their gate,
up to 0.2 ns after every other sink, and the registers and lockup latches
at the east edge first (run r12). It is therefore built without regard to the data
paths, and a balance step follows it before any timing repair. On the
placement estimate, with the constraints' derates, the step moves the
latest branch up to a net nearer the root (up to three levels, past
buffers only, and never past a clock gate or onto a net with eight
loads), or puts a buffer ahead of the earliest branch. A step is kept
only if the skew, or the number of sinks within 20 ps of either end,
falls, and the step stops at 0.30 ns. That change is entered in the
design review table too.

8.2 Targets
-----------

The targets apply at every corner and to every sink, macro clock pins
included. The next table gives the targets and the figures of the
adopted tree on the sign-off extraction of the final layout (run r16),
as the own clock check measures them without derates.

============================  ==============================  ================  ================
Item                          Target                          Slow (ns)         Fast (ns)
============================  ==============================  ================  ================
clk_core insertion            under 3.5 ns                    2.536 to 2.932    1.109 to 1.241
clk_core skew                 under 0.6 ns                    0.396             0.132
clk_core at the macros        within the skew                 2.571 to 2.754    1.109 to 1.169
smp_clk insertion             sample bus hold, report budget  1.328 to 2.017    0.547 to 0.856
ring_clk insertion            ring and test output budget     1.714 to 2.004    0.752 to 0.825
============================  ==============================  ================  ================

The skew at slow leaves 0.204 ns to the target and the insertion
0.568 ns, more than the 10% margin that the tree aims at. Two earlier
layouts with the balance step gave 0.374 and 0.341 ns of skew at slow
(run r12), against 0.596 ns without it (run r10).

8.3 Shift mode
--------------

In shift mode the tester drives all three clock pins at 40 ns in phase,
and the three trees are timed together. At the slow corner of run r16
their insertion differs by up to 1.6 ns (smp_clk from 1.33 ns, clk_core
up to 2.93 ns). The lockup latch at each change of clock along a chain holds
its data for half a period, which absorbs that spread.

9. Sizes and margins
====================

9.1 Tables and stores
---------------------

The banks hold one entry for each of the 4,096 range bins of 1/16 nmi
(115.75 m) over 256 nmi, 512 rows in each of eight banks.

A hit table holds 512 replies. At most four replies are decoded in any
407 consecutive samples, since a slot is freed only by an F2 more than
406 samples after its own. Range reaches 65,535 at ``n`` = 63,250, so a
sweep over the full range of 63,251 samples can hold up to
4 x ceil(63,251 / 407) = 624 replies. The limit of 512 therefore binds
only in dense garble at long range, and the replies beyond it are counted
in TABLE_FULL.

The pulse store holds the words of the last 512 samples. For a reply
with F2 at sample ``s2``, the decoder reads the word of ``s2 - 406`` for
F1, which the word of ``s2 + 106`` overwrites. F1 lies at most 407
samples before F2, so the earliest code position is ``s2 - 378``, which
the word of ``s2 + 134`` overwrites. The F1 word must therefore be read
within 106 samples of F2, and every code position of the reply within
134 samples. The decoder meets both (9.2).

9.2 Rates and depths
--------------------

At 8 lanes the correlator issues one reply every two core cycles, so a
drain of ``N`` replies issues over ``2N - 1`` cycles and a full table
drains in about 9 us. The workload of run r16 measures 1.931 core cycles
per reply (ISSUE_CYCLES over CORRELATED). A sweeper pass takes 5 cycles
for a row without reports and ``k + 7`` cycles for a row with ``k``
reports, so a pass takes at least 2,560 cycles (22.3 us). A full range
sweep lasts 3.2 ms, so a drain and its pass end long before the next
trigger.

The decoder takes 20 core cycles for a reply, plus one cycle for each
pulse store write that meets one of its 13 reads, about 24 in steady flow
and at most 33 while the front end writes every second cycle. A leading
edge that finds no reply, and a fifth reply, take 5 or 6 cycles and a
trigger word 2. Leading edges come at most every second sample (11.5
core cycles) and replies at most four in 407 samples, so the worst load
takes about 56% of the decoder's cycles. In steady flow words reach the
queue at the sample rate, and its eight words cover four replies decoded
back to back (about 96 cycles, 17 samples) while leading edges keep
arriving every second sample. The word of a sample reaches the decoder
two samples late, and a reply's last code read then comes at most about
25 samples after its F2.

The sample FIFO holds 16 words. The front end reads a word at most every
second core cycle (57.5 MS/s against 20 MS/s), so in steady flow the FIFO
holds only the words in transit through its pointer synchronisers. It
fills while the front end waits for the fresh snapshot after a core
reset, about 4 ``ring_clk`` periods and 6 core cycles (0.2 us, 5
samples), of which part overlaps the FIFO's own recovery. Sixteen words
leave a margin of more than 10 samples. If ``ring_clk`` stops, the
snapshot never arrives and the FIFO overflows. The drops form one run
however long the stop lasts, and FIFO_OVERFLOW rises by one.

Behind a stop of ``clk_core`` the FIFO gains one word per sample. After
the restart the write side sees the room of the first reads only from
the fourth rising edge of ``smp_clk`` after them, since the read pointer
crosses through a two-stage synchroniser and is decoded in one more
register, so about three more samples arrive before it sees room. The
front end then empties the backlog at up to 57.5 MS/s. A backlog of 16
words holds up to eight leading edges, which would reach the queue while
the decoder is still on four replies (about 96 cycles). With the read
held back (3.5), the backlog stays in the sample FIFO and drains as the
decoder takes words. While the queue is full, each word that the decoder
takes lets at least two samples in, since leading edges are at least two
samples apart, and the worst load leaves 44% of the decoder's cycles for
the catch-up.

The next table gives the stop of ``clk_core`` that a host can rely on to
drop no sample, under any load that the specification allows. A stop of
11 samples fills the FIFO to 11 + 2 + 3 = 16 words at most, since at most
two words wait in the FIFO with ``clk_core`` running and three more
arrive after the restart. Under the densest load of the restart test
cases the FIFO held at most two words with ``clk_core`` running, and the
backlog of a 550 ns stop drained within 1.3 us of the restart (run r34).
The least time between stops leaves more than seven times that.

=======================================  ================
Item                                     Value
=======================================  ================
Longest stop that drops no sample        550 ns
Least running time before the stop       10 us
=======================================  ================

A stop outside these bounds can drop samples. Every run of drops is then
an overflow event, counted and with the range invalid as 2.2 and 2.4
give.

The held read also bounds how far the front end runs ahead of the
decoder. When a word is pushed, at most seven words wait ahead of it in
the queue and one is in the decoder, because the read that led to it
found at least three free entries and at most two earlier words were
still in the pipeline. At most four of these eight are replies (9.1). A
reply takes at most 33 cycles and any other word 6, so the F1 read of a
word, and the last code read of a reply, come within about 160 cycles of
its push. The front end writes at most one pulse store word every second
cycle, so by then at most about 80 words have been written after the F2
sample, against the 106 and 134 samples of 9.1.

The report FIFO holds 16 reports and the output register a seventeenth.
A sweeper row closes at most eight plots, one from each bank, and starts
only with room for eight, so the FIFO never overflows. With ``rpt_ready``
high the port sends a report in four ``smp_clk`` periods (200 ns, 23 core
cycles), and the FIFO takes the bursts of a pass. Under back-pressure
the sweeper stops at a row boundary and the correlator goes on.

9.3 Timing budgets
------------------

The next table derives the main timing budgets and gives the worst
slack of each in the final layout, on the sign-off extraction in mode
func, at the slow corner unless the entry names the fast one (run r15,
whose layout run r16 repeats byte for byte).

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Path
     - Budget
     - Final layout
   * - SRAM DOUT to capture register
     - 8.696 - 0.261 uncertainty - 6.99 derated access (6.66 x 1.05)
       = 1.44 ns for wire, setup and clock skew
     - 0.94 ns (``u_hit[0]``)
   * - SRAM inputs, hold
     - up to 1.05 ns at slow, met with delay cells and a 0.1 ns margin,
       helped by a leading macro clock
     - 0.32 ns, and 0.10 ns at fast (``u_bank[3]``)
   * - Lane compare and merge
     - one cycle for the range, azimuth and code compare and the merged
       candidate with its reciprocal multiply
     - 1.19 ns. It was the worst path at placement (-0.740 ns, run r03).
   * - Lane select and forward
     - one cycle for the select of merged candidates, the 64-bit
       multiplexer, the row match and the lane input multiplexer, with
       0.261 ns uncertainty and 5% derate
     - 1.29 ns
   * - Reply to write-back
     - 8 cycles from the table read and 9 from its request, against 9
       specified
     - by construction
   * - Sample bus hold
     - 2 ns minimum input delay plus the input pad must exceed the
       ``smp_clk`` insertion at the capture register plus its hold time
       and 0.05 ns
     - 1.05 ns, 1.56 ns at fast
   * - Sample bus setup
     - 11 ns maximum input delay from the launching edge, 25 ns before
       the capture edge
     - 8.36 ns
   * - Report output
     - 12 - 1.50 uncertainty = 10.50 ns for the ``smp_clk`` insertion,
       clock to Q and the 16 mA pad into 10 pF (about 4.4 ns)
     - 3.34 ns
   * - Ring and test outputs
     - 12 - 1.20 uncertainty = 10.80 ns, as the report output
     - 3.66 ns
   * - ``rpt_ready``, ring and test inputs
     - 45% of the period, 22.5 ns and 18 ns
     - 15.43 and 15.76 ns

9.4 Cells and area
------------------

The synthesised netlist is counted in the next table at both allowed
lane counts. Synthesis buffers are removed before placement,
which builds its own, so the ``LANES`` rule compares the counts without
buffers and ties. At 8 lanes that count is 32,837 against 28,966 at 4
lanes (run ``r01``, commit e5b78c9), and ``LANES`` is 8.

=========================  ============  ============
Item                       8 lanes       4 lanes
=========================  ============  ============
Registers                  8,504         8,251
Clock gates                82            78
Logic cells                24,251        20,637
Without buffers and ties   32,837        28,966
Buffers and ties           1,962         1,789
All core cells             34,799        30,755
Cell area (um2)            662,261       615,051
=========================  ============  ============

The sign-off limit is a ceiling of 64,000 cells. In the final layout,
with the repair buffers, the scan chains, the clock trees and the tie
cells, the cells take 933,342 um2 and with the macros 2,514,086 um2,
60.6% of the core (run r16). Scan stitching puts 8,480 registers into
eight chains of 1,060 with 18 lockup latches, and the 24 registers of
the test port stay out of the chains (run r16).
