.. ====================================================================
.. interface.rst  Wantage-PEX pins, registers and port protocols
.. ====================================================================

====================================
Wantage-PEX interface specification
====================================

1. Pins
=======

Wantage-PEX has 63 signal pads and 18 supply pads. Every signal pad is a
pad cell of the kit, and outputs use the 16 mA pad into 10 pF. Input
budgets count from the clock pin's edge, and outputs are valid 12 ns after
the edge of their clock. The signal pins are listed in the next table.

==================  ====  ======  ==========  ==========================================
Pin                 Dir   Side    Clock       Timing
==================  ====  ======  ==========  ==========================================
smp_clk             in    west    (clock)     20 MHz, forwarded with the sample bus
smp_d[14:0]         in    west    smp_clk     both edges, valid 11 ns after each edge,
                                              held 2 ns after the next
az[11:0]            in    north   smp_clk     rising edge, as smp_d
trig                in    north   smp_clk     rising edge, as smp_d. Marks range zero,
                                              the sample at which the F1 of a reply
                                              from zero range arrives
mode_c              in    north   smp_clk     rising edge, as smp_d
rpt_data[15:0]      out   east    smp_clk     valid 12 ns after the rising edge
rpt_valid           out   east    smp_clk     valid 12 ns after the rising edge
rpt_last            out   east    smp_clk     valid 12 ns after the rising edge
rpt_ready           in    east    smp_clk     set up 22.5 ns after the rising edge
clk_core            in    south   (clock)     115 MHz
rst_n               in    south   (async)     low resets all but the test port
ring_clk            in    south   (clock)     25 MHz, also WRCK of the test port
ring_in             in    south   ring_clk    set up 18 ns after the rising edge
ring_sync_in        in    south   ring_clk    set up 18 ns after the rising edge
ring_out            out   south   ring_clk    valid 12 ns after the rising edge
ring_sync_out       out   south   ring_clk    valid 12 ns after the rising edge
wrstn               in    south   ring_clk    low for at least 40 ns resets the test
                                              port, rises 0 to 18 ns after the rising
                                              edge or 22 ns before it (section 5)
select_wir          in    south   ring_clk    as ring_in
shift_wr            in    south   ring_clk    as ring_in
capture_wr          in    south   ring_clk    as ring_in
update_wr           in    south   ring_clk    as ring_in
wsi                 in    south   ring_clk    as ring_in
wso                 out   south   ring_clk    valid 12 ns after the rising edge
==================  ====  ======  ==========  ==========================================

After ``rst_n`` rises, the ring domain and the report port leave reset at
the second rising edge of their clock, and the core and sample domains at
the third. The ring port takes a frame whose first bit is sampled at the
third rising edge of ``ring_clk`` after ``rst_n`` rises. With ``clk_core``
running, the first sample taken is the one whose first word is captured at
the sixth rising edge of ``smp_clk`` after ``rst_n`` rises, and earlier
samples are discarded while the two sides of the sample FIFO come up. What
each port does while each reset is asserted is given in the design
specification, section 5.3.

In scan shift, chain ``k`` (0 to 7) enters on ``smp_d[k]`` and leaves on
``rpt_data[k]``, and every clock pin runs at 40 ns with the test port's
budgets.

2. Sample bus
=============

A sample is two words on ``smp_d``. The chip captures the first word
(sum and control bits 9:5) at a rising edge of ``smp_clk`` and the second
(difference and control bits 4:0) at the following falling edge. The board
launches each word at the edge half a period before its capture, as the
waveform shows. ``az``, ``trig`` and ``mode_c`` are captured with the first
word.

.. code-block:: text

   smp_clk      ____/~~~~~~~~~~\__________/~~~~~~~~~~\__________/~~
   smp_d        ==X  sum k, ctrl[9:5]  X diff k, ctrl[4:0] X sum k+1
                    ^ launch (fall)    ^ capture sum k (rise)
                                          launch diff k    ^ capture diff k (fall)

3. Report port
==============

3.1 Transfer
------------

Reports leave as four 16-bit words on a valid/ready port clocked by the
rising edge of ``smp_clk``. A word transfers at a rising edge where
``rpt_valid`` and ``rpt_ready`` are both high. ``rpt_valid`` stays high and
``rpt_data`` stays unchanged until the word transfers. ``rpt_last`` marks
the fourth word. Bits 63:48 of the report go first. The port sends at most
one word a cycle and may send the words of consecutive reports back to
back. Once a report is on the port, ``rpt_valid`` stays high until its
fourth word has transferred, and only ``rst_n`` cuts it short.
``rpt_valid`` is low while no report is waiting.

3.2 Format
----------

A report is 64 bits, with the fields in the next table. How each field is
derived from a plot is given in the design specification, section 4.8.

=======  =============================================================
Bits     Field
=======  =============================================================
63:48    range, 1/256 nmi
47:36    azimuth centroid, azimuth counts
35:24    Mode A code, A4 A2 A1 B4 B2 B1 C4 C2 C1 D4 D2 D1 from bit 35
23:12    Mode A confidence, one bit per code bit in the same order
11:1     Mode C altitude, 11 Gillham bits, zero for none
0        garbled
=======  =============================================================

4. Control ring
===============

4.1 Frames
----------

The host sends 32-bit request frames on ``ring_in``, most significant bit
first, with ``ring_sync_in`` high on the first bit only. The chip samples
both at the rising edge of ``ring_clk``. Frames may follow each other
without a gap. A ``ring_sync_in`` in mid-frame starts a new frame, and the
partial one is discarded.

==========  ===================================================
Bits        Request field
==========  ===================================================
31          1 for a write, 0 for a read
30:24       register address
23:16       zero
15:0        write data, ignored for a read
==========  ===================================================

The chip answers every request with a 32-bit response frame on
``ring_out``, with ``ring_sync_out`` high on its first bit. The response's
first bit is driven from the second rising edge after the edge that
sampled the request's last bit. ``ring_out`` and ``ring_sync_out`` are low
outside response frames.

==========  ===================================================
Bits        Response field
==========  ===================================================
31          write bit of the request
30:24       address of the request
23:17       zero
16          1 when the address is a register, 0 otherwise
15:0        the register's value after the request
==========  ===================================================

A read of an unmapped address returns zero with bit 16 clear, and a write
to it or to a read-only register changes nothing. Request bits 23:16 are
ignored.

4.2 Registers
-------------

All registers are 16 bits. Bits not listed read as zero and ignore writes.
The register file lies in the ring domain. Settings reach the core only
through a snapshot. A write to SNAPSHOT copies every setting register to
the core at once, and after every core reset the core takes a fresh copy
of the registers as they stand. Counters are read from a held copy made
on request. The next table lists the registers with their reset values.

=========  ==============  ====  ========  ===================================================
Address    Name            Acc   Reset     Function
=========  ==============  ====  ========  ===================================================
0x00       CAPABILITY      RO    0x5718    [15:8] 0x57, [7:4] version 1, [3:0] LANES
0x01       CONTROL         RW    0x0000    [0] CORE_RST, [1] SMP_RST: 1 holds the domain in reset
0x02       SNAPSHOT        RW    0x0000    write: copy settings to the core, read [0]: pending
0x03       STATUS_REQ      RW    0x0000    write: copy the counters, read [0]: pending
0x04       DET_THRESH      RW    0x00C8    [9:0] detection threshold
0x05       RSLS_MARGIN     RW    0x0010    [9:0] sum must exceed control by this
0x06       AMP_TOL         RW    0x0028    [9:0] amplitude tolerance
0x07       ANG_TOL         RW    0x0018    [9:0] angle tolerance, quarter counts
0x08       RNG_TOL         RW    0x000C    [7:0] range tolerance, 1/256 nmi
0x09       AZ_WIN          RW    0x0060    [7:0] azimuth continuity window, quarter counts
0x0A       AZ_CLOSE        RW    0x00C8    [11:0] beam-passed distance, quarter counts
0x0B       CODE_TOL        RW    0x0000    [3:0] confident code bits allowed to differ
0x0C       MIN_HITS        RW    0x0001    [4:0] hits needed for a report
0x10-0x1F  CAL0-CAL15      RW    0x0000    [15:8] slope, [7:0] base, signed, segment 0-15
0x20-0x31  counters        RO    0         nine 32-bit counters, low half at the even address
=========  ==============  ====  ========  ===================================================

CAPABILITY is a constant whose bits 3:0 give LANES. A write to SNAPSHOT
or STATUS_REQ acts whatever its data, and its response reads 1. The
pending bit reads 1 until the copy is loaded. With ``clk_core`` running
and no core reset, the copy is loaded before the next frame ends, so a
read in that frame returns 0.

4.3 Counters
------------

The counters lie in the core domain, count up by one per event and wrap
at 2^32. They are cleared by ``rst_n``, by the core reset and by a BIST
run, which holds the core in reset. A write to STATUS_REQ copies all of
them in one core cycle into a held copy in the ring domain, and
STATUS_REQ[0] reads 1 until the copy is loaded. Reads of 0x20 to 0x31
return the copy, which only ``rst_n`` clears. A 32-bit counter is read in
two frames, and section 6 says when both halves come from one copy. The
next table lists the counters.

=======  ============================  =========================================================
Address  Counter                       Event
=======  ============================  =========================================================
0x20     FIFTH_DROPS                   a reply found while four slots are occupied
0x22     WINDOW_FULL                   a reply that matched nothing and found no free bin
0x24     TABLE_FULL                    a reply decoded after 512 in one sweep
0x26     UNDRAINED                     a reply left in a table at the swap, one per reply
0x28     FIFO_OVERFLOW                 a run of samples dropped at a full sample FIFO, once at
                                       its overflow event (specification section 2.2)
0x2A     DECODED                       a reply placed in a slot and decoded
0x2C     CORRELATED                    a reply issued from a hit table into the correlator
0x2E     CLOSED                        a report sent by the sweeper to the report FIFO
0x30     ISSUE_CYCLES                  a core cycle from the first to the last issue of a
                                       drain, both counted
=======  ============================  =========================================================

The correlator's throughput is ISSUE_CYCLES divided by CORRELATED. A
drain that a swap cuts short counts its cycles from its first issue up
to, not including, the cycle in which the next table is handed over.
CLOSED also counts reports lost when a sample-domain reset clears the
report FIFO in the middle of a sweeper row.

5. Test port
============

The test port follows the rules of the *Wrapper Instruction Register (WIR)
Specifications* (IEEE P1500 WIR task force). It is clocked by the rising
edge of ``ring_clk``, which is its WRCK, and reset asynchronously by
``wrstn`` low. ``rst_n`` does not reset it. ``wrstn`` must stay low for
at least one ``ring_clk`` period (40 ns), and must rise 0 to 18 ns after
a rising edge of ``ring_clk``, the window of the other test inputs, or
with ``ring_clk`` idle at least 22 ns before its next rising edge, so
that its release meets recovery and removal at every register of the
port. The next rising edge is the first at which the port acts, so a WIR
capture set up for it reads 001. ``wso`` is a register that shows bit 0
of the selected register as it stands after each rising edge, so after a
capture it shows the captured bit 0 and after ``k`` shifts bit ``k``.
With ``select_wir`` high the WIR lies between ``wsi`` and ``wso``. With
it low, the data register that the active instruction selects does.
``capture_wr``, ``shift_wr`` and ``update_wr`` act at the rising edge when
high, and update acts only with ``select_wir`` high. Section 6 gives the
outcome when more than one of them is high.

The WIR is three bits. Capture loads 001, so its two bits nearest ``wso``
read 01. Shift moves ``wsi`` into bit 2 and bit 0 out on ``wso``. Update
copies the shift stage into the update stage, which holds the active
instruction while a new one is shifted. ``wrstn`` low clears both stages
to BYPASS. The instructions are listed in the next table, and codes not
listed act as BYPASS.

======  ===========  ====================================================
Code    Name         Function
======  ===========  ====================================================
000     BYPASS       functional mode, bypass register selected
010     SCAN         scan mode, shift_wr is the scan enable, bypass
                     register selected
100     BIST         runs March C- on all macros, BIST status selected
110     BIST_FAULT   as BIST, with every read compared against the
                     inverted expected value, so every macro fails
======  ===========  ====================================================

The bypass register is one bit. It captures 0 and shifts ``wsi`` to
``wso``. The BIST status register is 12 bits: bit 0 (nearest ``wso``) is
done, bits 1 to 8 are the fail bits of ``u_bank[0]`` to ``u_bank[7]``,
bits 9 and 10 of ``u_hit[0]`` and ``u_hit[1]``, and bit 11 of ``u_pulse``.
It captures the BIST result and shifts ``wsi`` in at bit 11. It captures
zeros while done is 0, and from an update that starts a run until the
previous result has been cleared, so an old result is never read after a
new start. A passing BIST run reads 0x001. A BIST_FAULT run reads 0xFFF,
which shows that every fail bit can be set.

Every update that loads BIST or BIST_FAULT starts one BIST run and
clears the previous result. The core is held in reset from the
synchronised start of the run until BIST is left. BIST takes 10 x 512
operations. Done rises 5,130 to 5,132 core cycles (44.6 us) after the
update edge that starts the run, two fewer after an update that restarts
it. A capture reads done from the third or fourth rising edge of
``ring_clk`` after that, so the first capture that reads done comes 5,140
to 5,151 core cycles (44.7 to 44.8 us) after the update edge. An update
to another instruction, or ``wrstn`` low, leaves BIST, and the core reset
then runs with the bank invalidation.

6. Concurrent requests
======================

Wherever two requests can meet on one address or resource, the outcome is
fixed, and the next table gives it. The one order left free is that of
reports under back-pressure or with close triggers, as the table says.
Cycle numbers refer to the correlator pipeline of the design
specification, section 4.6.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Resource
     - Requests that meet
     - Outcome
   * - Bank
     - correlator read and write-back
     - Reads fall on even cycles and write-backs on odd cycles of the
       issue phase, so they never meet. A reply that reads a bin before an
       earlier reply has written it gets that reply's entry, by the
       forward in cycle 6 for the next reply and from the write-back list
       for the one after. The result is that of processing the replies one
       at a time in table order.
   * - Bank
     - two write-backs to one entry
     - They fall on different cycles. The later reply's entry was built
       from the earlier one, so the later write holds both.
   * - Bank
     - sweeper row and replies
     - Never together. A row starts only when no reply is in flight and
       the current drain has none left to issue, and no reply issues while
       a row is in flight. A row in flight when a drain starts delays its
       first issue by at most 13 core cycles.
   * - Bank
     - invalidation after a core reset and any other access
     - The invalidation writes every row in the first 512 core cycles. No
       reply issues and no sweeper pass starts before it ends, and a table
       handed over meanwhile waits.
   * - Every macro
     - BIST and functional access
     - Never together. The core is held in reset for the whole run, and
       the functional enables are held low from two cycles before
       ``A_BIST_EN`` rises until two cycles after it falls.
   * - Open plot
     - sweeper pass and the next drain
     - With ``rpt_ready`` high and triggers further apart than a drain and
       its pass (design specification, section 9.2), a pass ends before
       the next drain starts. Under back-pressure, or with closer triggers,
       rows and replies interleave at row boundaries, and each sees the
       other's completed writes. A plot whose row is swept after a reply
       of the next drain has merged into it closes with that reply, or in
       a later pass. The order of the reports is then free.
   * - Sweeper
     - pass request while a pass runs
     - Kept, and started when the running pass ends, with the newest
       trigger azimuth. Several such requests make one pass.
   * - Hit table
     - decoder write and correlator read
     - Never on the same table. The tables swap only at a trigger sample.
   * - Hit table
     - swap while a drain is in progress
     - Replies already issued finish with their own data. Replies not
       yet issued are dropped and added to UNDRAINED, ISSUE_CYCLES counts
       up to, not including, the cycle in which the next table is handed
       over, and the cut drain requests no sweeper pass.
   * - Hit table
     - reply after 512 in one sweep
     - Dropped. It is counted in TABLE_FULL and in DECODED, and occupies
       its slot.
   * - Sweep
     - trigger while a reply is being decoded
     - The reply goes to the table of the sweep of its F2 sample, since
       the decoder takes words in sample order.
   * - Pulse store
     - front end write and decoder read
     - The write goes first and the read waits one cycle. Every read
       returns its word before the word is overwritten (design
       specification, section 9.1).
   * - Setting registers
     - setting write while a snapshot copy is in flight
     - The copy holds the registers as they stood when it started. The
       write reaches the core with the next SNAPSHOT write, or with the
       fresh copy after the next core reset.
   * - SNAPSHOT
     - SNAPSHOT write while a copy is in flight
     - Kept and served once that copy is loaded, with the registers as
       they then stand. Several such writes make one copy. SNAPSHOT[0]
       reads 1 until the last copy is loaded.
   * - Counter copy
     - STATUS_REQ write while a copy is in flight
     - Kept and served once that copy is loaded. Several such writes make
       one copy. STATUS_REQ[0] reads 1 until the last copy is loaded.
   * - Counter copy
     - counter read while a copy loads
     - All nine counters are taken in one core cycle and loaded into the
       copy in one ``ring_clk`` cycle. A read returns the previous copy
       until then. The two halves of a counter come from one copy when
       both are read after STATUS_REQ[0] reads 0 and no STATUS_REQ write
       is sent between them.
   * - Counters, snapshot
     - STATUS_REQ or SNAPSHOT during a core reset or a BIST run
     - Answered. The counters read zero. A snapshot is loaded, and the
       core then waits for the fresh copy that follows the reset.
   * - Ring port
     - two frames back to back
     - Served in order, with the responses back to back. A read in the
       next frame returns a value written by the frame before. The copy
       that a SNAPSHOT write starts takes the registers before the next
       frame ends, so a setting write in the next frame is not in it.
   * - Ring port
     - ``ring_sync_in`` in mid-frame
     - The partial frame is discarded and gets no response. A response in
       progress is never cut by a new request.
   * - Ring port
     - ``rst_n`` during a frame or a response
     - The frame is discarded and the response cut, with ``ring_out`` low.
       The host sends the request again once the ring takes frames
       (section 1). Control-bit resets and ``wrstn`` do not touch the
       ring.
   * - CONTROL
     - CORE_RST and SMP_RST set together
     - Both domains reset. Each leaves reset when its own bit clears.
   * - Sample FIFO
     - write while full
     - The sample is dropped. Every run of drops is an overflow event,
       which counts once in FIFO_OVERFLOW, and runs close together can
       merge into one (specification, section 2.2). The range is invalid
       from that event until the first trigger after the overflow gap
       (specification, section 2.4), so no reply of that sweep is stored
       at a wrong range.
   * - Sample FIFO
     - read while empty
     - The front end waits for the next sample.
   * - Report FIFO
     - sweeper row and a full FIFO
     - A row starts only when at most 8 of the 16 entries are used and
       writes at most eight reports, so no write meets a full FIFO. With
       ``rpt_ready`` low, 17 reports can wait, the last in the output
       register.
   * - Report port
     - empty FIFO
     - ``rpt_valid`` stays low after the last word of the last report.
   * - Report port
     - reset during a report transfer
     - ``rst_n`` cuts the report at once. A control-bit reset or a BIST run
       lets the report in the output register finish, all four words,
       and discards the reports waiting in the FIFO.
   * - Test port
     - ``wrstn`` during a shift
     - The WIR and the data registers clear, the instruction becomes
       BYPASS and ``wso`` goes low. ``rst_n`` does not touch the test port,
       but under the SCAN instruction it clears every scan register.
   * - Test port
     - ``capture_wr``, ``shift_wr`` and ``update_wr`` high together
     - Capture wins over shift in the selected register. An update at the
       same edge copies the shift stage as it stood before that edge. With
       ``select_wir`` low an update does nothing.
   * - BIST run
     - ``wrstn`` or an update to another instruction
     - The run stops, and the core reset and the bank invalidation follow.
   * - BIST run
     - update that loads BIST or BIST_FAULT again
     - The run restarts and the previous result is cleared.
   * - BIST run
     - ``rst_n``
     - The controller resets and the instruction stays, so a new run
       starts when ``rst_n`` rises.
   * - BIST run
     - CONTROL.CORE_RST
     - The run goes on. The core stays in reset until both have ended.
