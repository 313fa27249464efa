diff --git a/design.json b/design.json
index 4d247b9..9d090bf 100644
--- a/design.json
+++ b/design.json
@@ -85,7 +85,8 @@
       "+test=resets",
       "+test=bist",
       "+test=testport",
-      "+test=testpoints"
+      "+test=testpoints",
+      "+test=overflow"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/pex_model.py b/model/pex_model.py
index 495ae3d..8da1850 100644
--- a/model/pex_model.py
+++ b/model/pex_model.py
@@ -108,8 +108,20 @@ OP_COUNTERS = 0x05
 OP_PHASE = 0x06
 OP_SCAN_RST = 0x07
 OP_CLOCK_STOP = 0x08
+OP_RING_STOP = 0x09
+OP_CORE_BURST = 0x0A
+OP_MID_RESET = 0x0B
 OP_END = 0xFF
 
+# Resets of a MID_RESET event in data[1:0], with data[4] set to keep
+# clk_core running
+RESET_CORE = 1
+RESET_SMP = 2
+RESET_CHIP = 3
+
+# Reset window of a MID_RESET event, as a ring action of the model only
+OP_MID_WINDOW = 0x100
+
 # Counter flags
 FLAG_EQUAL = 0x00
 FLAG_UNCHECKED = 0x01
@@ -175,7 +187,8 @@ class Profile:
 
     def __init__(self, name, ring_op, ring_effect, release_read, sync, core_restart,
                  sample_restart, decode_delay, drain_start, issue_interval, write_back,
-                 pass_start, row_cycles, report_row_cycles, fifo_delay, counter_ops):
+                 pass_start, row_cycles, report_row_cycles, fifo_delay, counter_ops,
+                 run_end, gap_end):
         self.name = name
         self.ring_op = ring_op
         self.ring_effect = ring_effect
@@ -192,19 +205,23 @@ class Profile:
         self.report_row_cycles = report_row_cycles
         self.fifo_delay = fifo_delay
         self.counter_ops = counter_ops
+        self.run_end = run_end
+        self.gap_end = gap_end
 
 
 # The testbench sends one ring operation every 69 ring_clk cycles (55.2 sample
 # periods), its last request bit 31 cycles after its first, and reads CONTROL
-# back with no gap after a write that clears it (32 cycles more).
+# back with no gap after a write that clears it (32 cycles more). A run of
+# drops ends run_end samples after the core reads again, and the overflow
+# gap gap_end samples after that.
 FAST = Profile("fast", ring_op=55, ring_effect=24, release_read=25, sync=1, core_restart=4,
                sample_restart=2, decode_delay=2, drain_start=0, issue_interval=0.3478,
                write_back=1.4, pass_start=0.5, row_cycles=5, report_row_cycles=7,
-               fifo_delay=1, counter_ops=20)
+               fifo_delay=1, counter_ops=20, run_end=2, gap_end=1)
 SLOW = Profile("slow", ring_op=60, ring_effect=32, release_read=28, sync=4, core_restart=16,
                sample_restart=6, decode_delay=25, drain_start=20, issue_interval=0.7,
                write_back=2.0, pass_start=8, row_cycles=6, report_row_cycles=9,
-               fifo_delay=4, counter_ops=22)
+               fifo_delay=4, counter_ops=22, run_end=6, gap_end=14)
 PROFILES = (FAST, SLOW)
 
 
@@ -289,12 +306,31 @@ class Run:
         self.counter_holds = {}
         self.drain_log = []
         self.stop_drops = []
+        self.gaps = []
         self.ring_results = []
         self.trace = []
         self.hits = []
         self.reports = []
         self.problems = []
 
+    # Sample FIFO overflow
+
+    def _overflow(self, time, first, last):
+        """One overflow event at the given time, with its gap over samples first to last - 1.
+
+        FIFO_OVERFLOW counts the rising edges of the core's copy of the drop
+        flag, so every run of drops counts once while clk_core runs. The count
+        differs from the runs where the core cannot see each edge of the flag:
+        - two runs inside one stop of clk_core count as one;
+        - a run whose flag a reset of either domain clears before the core sees
+          it is not counted and opens no gap. A sample-domain reset while
+          clk_core is stopped is such a case, and the range is then invalid by
+          the reset;
+        - a stopped ring_clk in the snapshot wait gives one run of any length.
+        """
+        self.count(float(time), FIFO_OVERFLOW)
+        self.gaps.append((float(first), float(last)))
+
     # Ring domain and resets
 
     def _ring_timeline(self):
@@ -330,18 +366,53 @@ class Run:
                 # s+data-2, of which the FIFO keeps 16, and sample s+data-1 is
                 # never written. The counters are read before the rst_n pulses
                 # that end the stop, all while smp_clk waits at sample s+data.
+                # The drops form one run, seen once clk_core runs again.
                 if queue_end > sample:
                     self.problems.append("ring frame in flight at the clock stop, sample %d" % sample)
                 if data < SAMPLE_FIFO_DEPTH:
                     self.problems.append("clock stop at sample %d fills no FIFO" % sample)
                 end = sample + data
-                self.stop_drops.append((float(sample - 1 + SAMPLE_FIFO_DEPTH), float(end)))
-                self.count(float(sample - 1 + SAMPLE_FIFO_DEPTH), FIFO_OVERFLOW,
-                           data - SAMPLE_FIFO_DEPTH)
+                first_drop = sample - 1 + SAMPLE_FIFO_DEPTH
+                self.stop_drops.append((float(first_drop), float(end)))
+                if data > SAMPLE_FIFO_DEPTH:
+                    self._overflow(first_drop, sample - 1, first_drop)
                 ring_actions.append((float(end) - 0.5, 1, OP_COUNTERS, arg, 0, sample))
                 ring_actions.append((float(end), 0, OP_RST_PULSE, 0, 0, sample))
                 control = 0
                 queue_end = float(end) + 2 + profile.ring_op
+            elif op == OP_RING_STOP:
+                # CONTROL cleared with ring_clk stopped from the next edge on
+                # for data samples, before the core can fetch its snapshot
+                start = max(float(sample), queue_end)
+                queue_end = start + profile.ring_op + data
+                if control != 1:
+                    self.problems.append("ring_clk stop at sample %d ends no core reset" % sample)
+                control = 0
+                ring_actions.append((start + profile.ring_effect, 1, OP_RING_STOP, REG_CONTROL,
+                                     data, sample))
+            elif op == OP_CORE_BURST:
+                # As a clock stop, with smp_clk running on. The burst falls
+                # between two smp_clk edges after `before` writes, too short to
+                # read a word, so the drops form one run. After `after` writes
+                # more, clk_core runs again and the core reads from sample
+                # s+before+after-1 on.
+                if queue_end > sample:
+                    self.problems.append("ring frame in flight at the core burst, sample %d" % sample)
+                before, after = data >> 8, data & 0xFF
+                if before <= SAMPLE_FIFO_DEPTH or arg > 4:
+                    self.problems.append("core burst at sample %d is outside a run of drops or "
+                                         "reads a word" % sample)
+                first_drop = sample - 1 + SAMPLE_FIFO_DEPTH
+                run_end = sample + before + after - 1 + profile.run_end
+                self.stop_drops.append((float(first_drop), float(run_end)))
+                self._overflow(sample + before, sample - 1, run_end + profile.gap_end)
+            elif op == OP_MID_RESET:
+                if queue_end > sample:
+                    self.problems.append("ring frame in flight at the reset in mid-overflow, "
+                                         "sample %d" % sample)
+                self._mid_reset(sample, arg, data, ring_actions)
+                control = 0
+                queue_end = float(sample + 18) + 2 + profile.ring_op
         ring_actions.sort(key=lambda a: (a[0], a[1]))
 
         registers = dict(RESET_VALUES)
@@ -388,6 +459,28 @@ class Run:
                 self.ring_results.append((origin, arg, data, value))
             elif op == OP_COUNTERS:
                 holds.append((time, arg))
+            elif op == OP_RING_STOP:
+                # The FIFO keeps the first 16 samples after the core reset and
+                # drops the rest until the snapshot has come and the core reads
+                registers[REG_CONTROL] = 0
+                effect = time + profile.sync
+                if core_assert is None:
+                    continue
+                restart = effect + profile.core_restart
+                windows.append(("core", core_assert, effect, restart))
+                settings_changes.append((restart, Settings(registers)))
+                first_drop = restart + SAMPLE_FIFO_DEPTH
+                run_end = effect + data + profile.core_restart + profile.run_end
+                self.stop_drops.append((first_drop, run_end))
+                self._overflow(first_drop, restart, run_end + profile.gap_end)
+                core_assert = None
+            elif op == OP_MID_WINDOW:
+                windows.append(data)
+                if data[0] == "core":
+                    registers[REG_CONTROL] = 0
+                    settings_changes.append((data[3], Settings(registers)))
+                core_assert = None
+                sample_assert = None
         if core_assert is not None and registers[REG_CONTROL] & 1:
             windows.append(("core", core_assert, float("inf"), float("inf")))
         if sample_assert is not None and registers[REG_CONTROL] & 2:
@@ -397,6 +490,50 @@ class Run:
         self.windows = sorted(windows, key=lambda w: w[1])
         self.holds = holds
 
+    def _mid_reset(self, sample, block, data, ring_actions):
+        """A reset of one domain with the drop flag set, as the testbench runs it.
+
+        smp_clk waits at sample s while the core empties the FIFO, and clk_core
+        stops. For a sample reset, 15 writes then CONTROL.SMP_RST, and three more
+        edges: the 16th word, the first drop and the edge at which the reset
+        asserts. For the others, 17 writes, one drop. With clk_core running, the
+        core reads the 16 words in the gap and counts the run before the reset.
+        With it stopped, the reset discards them and the run is not counted.
+        Everything after the writes happens with smp_clk held at sample end.
+
+        clk_core starts a quarter period after the 16th word for a sample reset,
+        so the core reads samples s-1 to s+3 before the reset reaches its side,
+        and the event of the first drop falls after the third of them.
+        """
+        profile = self.profile
+        kind = data & 3
+        running = bool(data >> 4 & 1)
+        edges = 18 if kind == RESET_SMP else 17
+        end = float(sample + edges)
+        first_drop = sample - 1 + SAMPLE_FIFO_DEPTH
+        if running and kind == RESET_SMP:
+            self.stop_drops.append((float(sample + 4), end))
+            self._overflow(first_drop, sample + 2, sample + 4)
+        elif running:
+            self.stop_drops.append((float(first_drop), end))
+            self._overflow(first_drop, sample - 1, first_drop)
+        else:
+            self.stop_drops.append((float(sample - 1), end))
+        if running and kind != RESET_SMP:
+            ring_actions.append((end - 0.5, 1, OP_COUNTERS, block, 0, sample))
+        else:
+            ring_actions.append((end, 1, OP_COUNTERS, block, 0, sample))
+        if kind == RESET_CHIP:
+            ring_actions.append((end, 0, OP_RST_PULSE, 0, 0, sample))
+        elif kind == RESET_CORE:
+            restart = end + profile.core_restart
+            ring_actions.append((end - 0.4, 0, OP_MID_WINDOW, 0,
+                                 ("core", end - 0.4, end, restart), sample))
+        else:
+            restart = end + profile.sync + profile.sample_restart
+            ring_actions.append((end - 0.4, 0, OP_MID_WINDOW, 0,
+                                 ("sample", float(first_drop + 1), end, restart), sample))
+
     # Pulse front end
 
     def _front_end(self):
@@ -453,10 +590,12 @@ class Run:
         self.above, self.le, self.setting_of = above, le, setting_of
         self.word_cache = {}
 
+        # A sample read in an overflow gap counts as trig high
+        held = [any(first <= g < last for first, last in self.gaps) for g in seen]
         triggers = []
         for x in range(count):
-            previous = 1 if first_of_segment[x] else trigs[x - 1]
-            if trigs[x] and not previous:
+            previous = 1 if first_of_segment[x] else trigs[x - 1] or held[x - 1]
+            if trigs[x] and not previous and not held[x]:
                 triggers.append(x)
         self.triggers = triggers
 
@@ -765,6 +904,8 @@ class Run:
 
         for window in self.windows:
             push(window[1], 0, "reset", window)
+        for first, _ in self.gaps:
+            push(first, 1, "overflow")
         seen = self.seen
         trigger_times = [float(seen[x]) for x in self.triggers]
         for x in self.triggers:
@@ -781,6 +922,9 @@ class Run:
             self._advance(time)
             if kind == "reset":
                 self._reset(payload)
+            elif kind == "overflow":
+                self.trigger_index = None
+                self.trace.append(("overflow", time))
             elif kind == "trigger":
                 x = payload
                 handed = self.table
diff --git a/model/scenarios.py b/model/scenarios.py
index fe7259e..2d6f5b0 100644
--- a/model/scenarios.py
+++ b/model/scenarios.py
@@ -12,11 +12,12 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from pex_model import (  # noqa: E402
     CODE_SAMPLES, COUNTER_NAMES, FLAG_CUT_DRAIN, FLAG_EQUAL, FLAG_UNCHECKED, HEADER, POSITION_BIT,
-    SLOW, RESET_VALUES, RST_N_LOST, SETTING_MASKS, CAPABILITY, Expectation,
+    FAST, SLOW, RESET_VALUES, RST_N_LOST, SAMPLE_FIFO_DEPTH, SETTING_MASKS, CAPABILITY, Expectation,
     calibration_angle, make_sample, read_case, range_of,
     report_lines, signed,
     OP_RING_WRITE, OP_RING_CHECK, OP_RPT_READY, OP_RST_PULSE, OP_COUNTERS,
-    OP_PHASE, OP_SCAN_RST, OP_CLOCK_STOP, OP_END,
+    OP_PHASE, OP_SCAN_RST, OP_CLOCK_STOP, OP_RING_STOP, OP_CORE_BURST, OP_MID_RESET, OP_END,
+    RESET_CORE, RESET_SMP, RESET_CHIP,
     REG_CAPABILITY, REG_CONTROL, REG_SNAPSHOT, REG_DET_THRESH, REG_RSLS_MARGIN,
     REG_AMP_TOL, REG_ANG_TOL, REG_RNG_TOL, REG_AZ_WIN, REG_AZ_CLOSE, REG_CODE_TOL,
     REG_MIN_HITS, REG_CAL0,
@@ -358,6 +359,31 @@ class Case:
         self.registers = dict(RESET_VALUES)
         self.core = dict(RESET_VALUES)
 
+    def ring_stop(self, samples, at=None):
+        """CONTROL cleared after a core reset, with ring_clk stopped before the snapshot."""
+        self.event(OP_RING_STOP, 0, samples, at)
+        self._queue(at=at, extra=samples)
+        self.registers[REG_CONTROL] = 0
+
+    def core_burst(self, before, after, cycles=4, at=None):
+        """Sample FIFO filled behind a stopped clk_core, with a burst of it in the drops."""
+        at = self.now() if at is None else at
+        if self.queue_end > at:
+            raise ValueError("ring frame in flight at the core burst")
+        self.event(OP_CORE_BURST, cycles, (before << 8) | after, at)
+
+    def mid_reset(self, block, kind, running, at=None):
+        """One domain reset with the sample FIFO's drop flag set."""
+        at = self.now() if at is None else at
+        if self.queue_end > at:
+            raise ValueError("ring frame in flight at the reset in mid-overflow")
+        self.event(OP_MID_RESET, block, kind | (int(running) << 4), at)
+        self.queue_end = float(at + 18) + 2 + SLOW.ring_op
+        self.registers[REG_CONTROL] = 0
+        if kind == RESET_CHIP:
+            self.registers = dict(RESET_VALUES)
+            self.core = dict(RESET_VALUES)
+
     def settle(self, margin=400):
         """Idle until the last snapshot has landed, plus a margin."""
         target = int(self.landing) + 1 + margin
@@ -1437,6 +1463,144 @@ def case_testpoints():
     return case
 
 
+# --------------------------------------------------------------------
+# Cases: sample FIFO overflow
+# --------------------------------------------------------------------
+
+# Each case runs on the reset settings, where MIN_HITS is 1, so every reply
+# that is stored gives a report of its own range. Sweeps move the beam far
+# enough to close the plots of the sweep before.
+OVERFLOW_AZ = 400
+OVERFLOW_STEP = 150
+OVERFLOW_AT = 600
+
+
+def overflow_case(name, seed, title, codes):
+    """Sweep A with two plots, then sweep B, in which the overflow falls at OVERFLOW_AT."""
+    case = Case(name, seed, title)
+    case.idle(60)
+    case.sweep(1200, OVERFLOW_AZ, [Reply(200, 600, 0, mode_a(codes[0]), label="A1"),
+                                   Reply(700, 560, 0, mode_a(codes[1]), label="A2")])
+    start = case.sweep(OVERFLOW_AT, OVERFLOW_AZ + OVERFLOW_STEP,
+                       [Reply(150, 620, 0, mode_a(codes[2]), label="B1")])
+    return case, start + OVERFLOW_AT
+
+
+def overflow_finish(case, codes, block=1):
+    """Sweep C with two plots, a closing trigger and the last counter block."""
+    case.sweep(1200, OVERFLOW_AZ + 2 * OVERFLOW_STEP,
+               [Reply(250, 600, 0, mode_a(codes[3]), label="C1"),
+                Reply(700, 580, 0, mode_a(codes[4]), label="C2")])
+    closing_trigger(case, OVERFLOW_AZ + 3 * OVERFLOW_STEP)
+    case.finish(block)
+    return case
+
+
+def late_replies(case, at, codes):
+    """Replies of sweep B after the overflow gap, which must not be stored."""
+    case.idle(at + 1400 - case.now())
+    for offset, code, label in ((450, codes[0], "L1"), (900, codes[1], "L2")):
+        reply = Reply(offset, 600, 0, mode_a(code), found=False, label=label)
+        case.add_reply(at, reply)
+
+
+def case_overflow_counter():
+    codes = ("1111", "1112", "1113", "1114", "1115")
+    case, at = overflow_case("overflow_counter", 9101, "two drops behind a stopped clk_core", codes)
+    case.idle(at - case.now())
+    case.clock_stop(0, writes=18, at=at)
+    case.idle(1400)
+    case.notes.append("18 samples written with clk_core stopped, two dropped in one run, "
+                      "counted once before smp_clk runs again (block 0)")
+    return overflow_finish(case, codes)
+
+
+def case_overflow_ring():
+    codes = ("2221", "2222", "2223", "2224", "2225")
+    case, at = overflow_case("overflow_ring", 9102,
+                             "ring_clk stopped in the snapshot wait after a core reset", codes)
+    case.idle(at - case.now())
+    case.write(REG_CONTROL, 1, at=at)
+    case.ring_stop(200, at=at)
+
+    # Trigger samples every third sample from before the earliest to after
+    # the latest end of the 16 buffered words, so that one falls among the
+    # last words read whatever the exact start of the drops
+    first = at + FAST.ring_op + FAST.ring_effect + FAST.sync + FAST.core_restart - 20
+    last = (at + SLOW.ring_op + SLOW.ring_effect + SLOW.sync + SLOW.core_restart
+            + SAMPLE_FIFO_DEPTH + 20)
+    late_replies(case, at, ("2226", "2227"))
+    for g in range(first, last, 3):
+        case.trigs[g] = 1
+    case.notes.append("core reset at sample %d, ended with ring_clk stopped for 200 samples. "
+                      "The trig pulses over samples %d to %d fall in the overflow gap or are "
+                      "dropped, and L1 and L2 after it must not be stored" % (at, first, last - 1))
+    return overflow_finish(case, codes, block=0)
+
+
+def case_overflow_burst():
+    codes = ("3331", "3332", "3333", "3334", "3335")
+    case, at = overflow_case("overflow_burst", 9103,
+                             "clk_core burst inside a run of drops", codes)
+    case.idle(at - case.now())
+    case.core_burst(18, 2, at=at)
+
+    # Samples at - 1 to at + 14 are the buffered words. The trigger samples
+    # lie among the last of them, which are read after every overflow event
+    # of a toggle that counts each drop.
+    late_replies(case, at, ("3336", "3337"))
+    for g in (at + 10, at + 12, at + 14):
+        case.trigs[g] = 1
+    case.notes.append("clk_core stopped at sample %d, run for 4 cycles after 18 writes and "
+                      "restarted after 2 more, so one run is counted once. The trig pulses at "
+                      "samples %d, %d and %d fall in the overflow gap, and L1 and L2 after it "
+                      "must not be stored" % (at, at + 10, at + 12, at + 14))
+    return overflow_finish(case, codes, block=0)
+
+
+def mid_reset_case(name, seed, kind, running, codes):
+    reset = {RESET_CORE: "CONTROL.CORE_RST", RESET_SMP: "CONTROL.SMP_RST", RESET_CHIP: "rst_n"}[kind]
+    clock = "running" if running else "stopped"
+    case, at = overflow_case(name, seed, "%s in mid-overflow with clk_core %s" % (reset, clock), codes)
+    case.idle(at - case.now())
+    case.mid_reset(0, kind, running, at=at)
+    case.idle(700)
+    counted = "counted" if running else "not counted"
+    case.notes.append("%s at sample %d with the drop flag set and clk_core %s: the run is %s "
+                      "(block 0)" % (reset, at, clock, counted))
+    return overflow_finish(case, codes)
+
+
+def case_overflow_smp_running():
+    return mid_reset_case("overflow_smp_running", 9104, RESET_SMP, True,
+                          ("4441", "4442", "4443", "4444", "4445"))
+
+
+def case_overflow_smp_stopped():
+    return mid_reset_case("overflow_smp_stopped", 9105, RESET_SMP, False,
+                          ("4451", "4452", "4453", "4454", "4455"))
+
+
+def case_overflow_core_running():
+    return mid_reset_case("overflow_core_running", 9106, RESET_CORE, True,
+                          ("5541", "5542", "5543", "5544", "5545"))
+
+
+def case_overflow_core_stopped():
+    return mid_reset_case("overflow_core_stopped", 9107, RESET_CORE, False,
+                          ("5551", "5552", "5553", "5554", "5555"))
+
+
+def case_overflow_rst_n_running():
+    return mid_reset_case("overflow_rst_n_running", 9108, RESET_CHIP, True,
+                          ("6641", "6642", "6643", "6644", "6645"))
+
+
+def case_overflow_rst_n_stopped():
+    return mid_reset_case("overflow_rst_n_stopped", 9109, RESET_CHIP, False,
+                          ("6651", "6652", "6653", "6654", "6655"))
+
+
 CASE_BUILDERS = [
     ("basic", case_basic),
     ("garble", case_garble),
@@ -1447,6 +1611,15 @@ CASE_BUILDERS = [
     ("resets", case_resets),
     ("bist", case_bist),
     ("testpoints", case_testpoints),
+    ("overflow_counter", case_overflow_counter),
+    ("overflow_ring", case_overflow_ring),
+    ("overflow_burst", case_overflow_burst),
+    ("overflow_smp_running", case_overflow_smp_running),
+    ("overflow_smp_stopped", case_overflow_smp_stopped),
+    ("overflow_core_running", case_overflow_core_running),
+    ("overflow_core_stopped", case_overflow_core_stopped),
+    ("overflow_rst_n_running", case_overflow_rst_n_running),
+    ("overflow_rst_n_stopped", case_overflow_rst_n_stopped),
 ]
 
 
@@ -1536,10 +1709,23 @@ def spacing_problems(case):
             done = sample + periods + RST_N_LOST
             queue_end = float(sample + periods) + 2 + SLOW.ring_op
             control = 0
+        elif op == OP_RING_STOP:
+            start = max(float(sample), queue_end)
+            queue_end = start + SLOW.ring_op + data
+            done = (start + SLOW.ring_effect + SLOW.sync + data + SLOW.core_restart
+                    + SLOW.run_end + SLOW.gap_end)
+            control = 0
+        elif op == OP_CORE_BURST:
+            done = sample + (data >> 8) + (data & 0xFF) + SLOW.run_end + SLOW.gap_end
+        elif op == OP_MID_RESET:
+            done = sample + 18 + SLOW.sync + SLOW.core_restart
+            queue_end = float(sample + 18) + 2 + SLOW.ring_op
+            control = 0
         else:
             done = sample
         critical = (op == OP_RING_WRITE and arg in (REG_SNAPSHOT, REG_CONTROL)
-                    or op in (OP_RST_PULSE, OP_SCAN_RST, OP_CLOCK_STOP))
+                    or op in (OP_RST_PULSE, OP_SCAN_RST, OP_CLOCK_STOP, OP_RING_STOP,
+                              OP_CORE_BURST, OP_MID_RESET))
         if not critical:
             continue
         later = [t for t in case.triggers if t >= sample]
diff --git a/tb/wantage_pex_tb.sv b/tb/wantage_pex_tb.sv
index 8c254be..8637dbe 100644
--- a/tb/wantage_pex_tb.sv
+++ b/tb/wantage_pex_tb.sv
@@ -39,8 +39,17 @@ module wantage_pex_tb;
   localparam logic [7:0] OP_PHASE      = 8'h06;
   localparam logic [7:0] OP_SCAN_RST   = 8'h07;
   localparam logic [7:0] OP_CLOCK_STOP = 8'h08;
+  localparam logic [7:0] OP_RING_STOP  = 8'h09;
+  localparam logic [7:0] OP_CORE_BURST = 8'h0A;
+  localparam logic [7:0] OP_MID_RESET  = 8'h0B;
   localparam logic [7:0] OP_END        = 8'hFF;
 
+  // Resets of a MID_RESET event in data[1:0], with data[4] set to keep
+  // clk_core running
+  localparam int RESET_CORE = 1;
+  localparam int RESET_SMP  = 2;
+  localparam int RESET_CHIP = 3;
+
   // Counter flags
   localparam logic [7:0] FLAG_EQUAL    = 8'h00;
   localparam logic [7:0] FLAG_PRINT    = 8'h01;
@@ -108,6 +117,7 @@ module wantage_pex_tb;
 
   string test_name    = "";
   string case_name    = "";
+  string cases_dir    = "tests/cases/";
   real   core_period  = 8.696;
   int    error_count  = 0;
   bit    traffic_test = 1'b0;
@@ -209,11 +219,23 @@ module wantage_pex_tb;
   // No other bench time step falls in between, because every simulated
   // time step evaluates the whole chip.
 
+  // ring_clk can be held low before a chosen edge for a given time
+  bit  ring_stop_armed = 1'b0;
+  int  ring_stop_edge  = 0;
+  real ring_stop_ns    = 0.0;
+  int  ring_stops      = 0;
+
   initial begin : ring_clock
     #7.7;
     forever begin
       ring_clk = 1'b0;
       #(RING_PERIOD / 2.0);
+      if (ring_edge + 1 == ring_stop_edge) begin
+        $display("%0.3f ns  ring_clk held for %0.1f us", $realtime, ring_stop_ns / 1000.0);
+        #(ring_stop_ns);
+        ring_stop_edge = 0;
+        ring_stops++;
+      end
       ring_edge++;
       ring_edge_time = $realtime;
       ring_clk = 1'b1;
@@ -453,6 +475,13 @@ module wantage_pex_tb;
         last_edge[f] = ring_edge + 1;
         if (b == 31)
           request_sent(burst_request[f]);
+
+        // The request is written one edge after its last bit, and the
+        // clock stops before the edge after that
+        if (b == 31 && ring_stop_armed) begin
+          ring_stop_edge = ring_edge + 3;
+          ring_stop_armed = 1'b0;
+        end
       end
       if (aborted)
         break;
@@ -660,6 +689,11 @@ module wantage_pex_tb;
           ring_write(address, data, value, aborted);
         end
       end
+      OP_RING_STOP: begin
+        ring_stop_ns = SMP_PERIOD * real'(data);
+        ring_stop_armed = 1'b1;
+        ring_write(REG_CONTROL, 16'h0000, value, aborted);
+      end
       OP_RING_CHECK: begin
         ring_read(address, value, aborted);
         if (!aborted && value !== data)
@@ -954,7 +988,7 @@ module wantage_pex_tb;
     arg = entry[23:16];
     data = entry[15:0];
     case (op)
-      OP_RING_WRITE, OP_RING_CHECK:
+      OP_RING_WRITE, OP_RING_CHECK, OP_RING_STOP:
         ring_queue.push_back(entry[31:0]);
       OP_COUNTERS: begin
         if (int'(arg) >= block_count)
@@ -976,6 +1010,18 @@ module wantage_pex_tb;
           clock_stop(int'(arg), int'(data));
         join_none
       end
+      OP_CORE_BURST: begin
+        smp_hold = 1'b1;
+        fork
+          core_burst(int'(arg), int'(data[15:8]), int'(data[7:0]));
+        join_none
+      end
+      OP_MID_RESET: begin
+        smp_hold = 1'b1;
+        fork
+          mid_reset(int'(arg), int'(data[1:0]), data[4]);
+        join_none
+      end
       OP_END:
         end_seen = 1'b1;
       default:
@@ -994,7 +1040,7 @@ module wantage_pex_tb;
   task automatic drive_samples();
     logic [63:0] word;
     word = '0;
-    for (int index = 0; ; index++) begin
+    for (int index = 0; traffic_go; index++) begin
       @(negedge smp_clk);
       #(SMP_DRIVE);
       run_events(index);
@@ -1014,9 +1060,15 @@ module wantage_pex_tb;
     end
   endtask
 
+  bit driver_busy = 1'b0;
+
   initial begin : sample_driver
-    wait (traffic_go);
-    drive_samples();
+    forever begin
+      wait (traffic_go);
+      driver_busy = 1'b1;
+      drive_samples();
+      driver_busy = 1'b0;
+    end
   end
 
   // ==================================================================
@@ -1034,7 +1086,7 @@ module wantage_pex_tb;
 
   task automatic load_case();
     string directory;
-    directory = {"tests/cases/", case_name, "/"};
+    directory = {cases_dir, case_name, "/"};
     foreach (sample_mem[i])
       sample_mem[i] = '1;
     foreach (event_mem[i])
@@ -1441,6 +1493,236 @@ module wantage_pex_tb;
     smp_hold = 1'b0;
   endtask
 
+  // ------------------------------------------------------------------
+  // Overflow of the sample FIFO
+  // ------------------------------------------------------------------
+
+  int overflow_ops = 0;
+
+  // Entered with smp_clk held. Once the core has read every sample,
+  // clk_core stops and smp_clk runs on, so the FIFO fills with 16 and drops
+  // the rest. After the given number of edges clk_core runs for a few
+  // cycles between two smp_clk edges and stops again, and after more edges
+  // it starts for good.
+  task automatic core_burst(input int cycles, input int writes, input int later);
+    $display("%0.3f ns  smp_clk held at sample %0d, clk_core stopped for %0d + %0d sample writes around a burst of %0d cycles",
+             $realtime, sample_index, writes, later, cycles);
+    #500;
+    stop_core_clock();
+    smp_hold = 1'b0;
+    repeat (writes) @(posedge smp_clk);
+
+    #(SMP_PERIOD / 4.0);
+    core_hold = 1'b0;
+    repeat (cycles) @(posedge clk_core);
+    core_hold = 1'b1;
+    wait (core_stopped);
+
+    repeat (later) @(posedge smp_clk);
+    #(SMP_PERIOD / 4.0);
+    start_core_clock();
+    overflow_ops++;
+  endtask
+
+  task automatic chip_reset_pulse();
+    int accesses;
+    accesses = first_accesses;
+    pulse_count++;
+    rst_n = 1'b0;
+    $display("%0.3f ns  rst_n low for %0.1f ns", $realtime, 2.0 * RING_PERIOD);
+    #(2.0 * RING_PERIOD);
+    rst_n = 1'b1;
+    ring_acquire();
+    ring_release();
+    if (first_accesses != accesses + 1)
+      fail("no ring access in the first cycle after rst_n");
+  endtask
+
+  task automatic control_write(input logic [15:0] value);
+    logic [15:0] answer;
+    bit          aborted;
+    ring_acquire();
+    ring_write(REG_CONTROL, value, answer, aborted);
+    ring_release();
+    if (aborted)
+      fail($sformatf("CONTROL write of %04h cut by rst_n", value));
+  endtask
+
+  // CONTROL cleared and read back in the next frame, the first access
+  // after the reset ends
+  task automatic control_release();
+    bit aborted;
+    ring_acquire();
+    burst_request[0] = {1'b1, REG_CONTROL, 8'h00, 16'h0000};
+    burst_request[1] = {1'b0, REG_CONTROL, 8'h00, 16'h0000};
+    ring_burst(2, 0, aborted);
+    ring_release();
+    if (aborted)
+      fail("CONTROL release cut by rst_n");
+    else if (burst_response[1][15:0] !== 16'h0000)
+      fail($sformatf("CONTROL reads %04h right after its release", burst_response[1][15:0]));
+    else
+      first_accesses++;
+  endtask
+
+  task automatic held_counters(input int block);
+    bit aborted;
+    ring_acquire();
+    read_counters(aborted);
+    ring_release();
+    if (aborted)
+      fail("counter read with smp_clk held cut by rst_n");
+    else
+      compare_counters(block);
+  endtask
+
+  // Entered with smp_clk held. clk_core stops once the core has read every
+  // sample and the FIFO fills with 16, so that one domain is reset with
+  // its drop flag set, with clk_core running or stopped. The counters are
+  // read with smp_clk still held, before the reset where clk_core runs and
+  // after it where clk_core was stopped.
+  task automatic mid_reset(input int block, input int kind, input bit running);
+    string name;
+    name = (kind == RESET_CORE) ? "CONTROL.CORE_RST" : (kind == RESET_SMP) ? "CONTROL.SMP_RST" : "rst_n";
+    $display("%0.3f ns  smp_clk held at sample %0d, %s in mid-overflow with clk_core %s",
+             $realtime, sample_index, name, running ? "running" : "stopped");
+    #500;
+    stop_core_clock();
+
+    // A sample reset asserts at the third smp_clk edge after CONTROL, so
+    // CONTROL is written with 15 samples in the FIFO. The 16th fills it,
+    // and the next one is the first drop, seen by a running core before
+    // the reset clears the flag.
+    if (kind == RESET_SMP) begin
+      smp_hold = 1'b0;
+      repeat (15) @(posedge smp_clk);
+      smp_hold = 1'b1;
+      control_write(16'h0002);
+      smp_hold = 1'b0;
+      @(posedge smp_clk);
+      if (running) begin
+        #(SMP_PERIOD / 4.0);
+        start_core_clock();
+      end
+      repeat (2) @(posedge smp_clk);
+      smp_hold = 1'b1;
+      #1000;
+      control_release();
+      if (!running)
+        start_core_clock();
+      #1000;
+      held_counters(block);
+    end else begin
+      smp_hold = 1'b0;
+      repeat (17) @(posedge smp_clk);
+      smp_hold = 1'b1;
+      #(SMP_PERIOD / 4.0);
+      if (running) begin
+        start_core_clock();
+        #1000;
+        held_counters(block);
+      end
+      if (kind == RESET_CORE) begin
+        control_write(16'h0001);
+        if (!running)
+          start_core_clock();
+        #1000;
+        control_release();
+      end else begin
+        chip_reset_pulse();
+        if (!running)
+          start_core_clock();
+      end
+      #3000;
+      if (!running)
+        held_counters(block);
+    end
+    $display("%0.3f ns  smp_clk runs on", $realtime);
+    overflow_ops++;
+    smp_hold = 1'b0;
+  endtask
+
+  // Cases of the overflow run, each from a chip reset
+  string overflow_cases [9] = '{
+    "overflow_counter", "overflow_ring", "overflow_burst",
+    "overflow_smp_running", "overflow_smp_stopped", "overflow_core_running",
+    "overflow_core_stopped", "overflow_rst_n_running", "overflow_rst_n_stopped"
+  };
+
+  task automatic clear_case();
+    sample_count = 0;
+    event_count = 0;
+    report_count = 0;
+    block_count = 0;
+    event_next = 0;
+    sample_index = 0;
+    end_seen = 1'b0;
+    samples_done = 1'b0;
+    current_phase = 0;
+    ready_request = 1'b1;
+    got_report.delete();
+    got_phase.delete();
+    counter_before = '{default: '0};
+    cut_blocks = 0;
+    swap_issues = 0;
+  endtask
+
+  // rst_n in the phase that the power-on pulse has against smp_clk, for
+  // the next case of the run. Its first access is left out, as at power-on.
+  task automatic restart_chip();
+    traffic_go = 1'b0;
+    wait (!driver_busy);
+    first_access = 1'b0;
+    @(posedge smp_clk);
+    #22.2;
+    rst_n = 1'b0;
+    #(4.0 * SMP_PERIOD);
+    rst_n = 1'b1;
+    wait (ring_ready);
+    first_access = 1'b1;
+  endtask
+
+  task automatic run_overflow();
+    int    errors;
+    int    failed;
+    int    ops;
+    int    ran;
+    string only;
+    only = case_name;
+    failed = 0;
+    ran = 0;
+    first_access = 1'b1;
+    foreach (overflow_cases[k]) begin
+      if (only != "overflow" && only != overflow_cases[k])
+        continue;
+      if (only == "overflow" && k > 0)
+        restart_chip();
+      case_name = overflow_cases[k];
+      clear_case();
+      load_case();
+      watchdog_ns = $realtime + 500000.0 + 2.0 * SMP_PERIOD * real'(sample_count);
+      errors = error_count;
+      ops = overflow_ops + clock_stops + ring_stops;
+      ran++;
+      if (only == "overflow" && k > 0)
+        repeat (3) @(posedge smp_clk);
+      else
+        start_after_reset();
+      run_traffic();
+      if (overflow_ops + clock_stops + ring_stops != ops + 1)
+        fail($sformatf("case %s ran %0d overflow event(s), expected 1", case_name,
+                       overflow_ops + clock_stops + ring_stops - ops));
+      errors = error_count - errors;
+      if (errors != 0)
+        failed++;
+      $display("SUBCASE %s %s  %0d error(s)", case_name, (errors == 0) ? "PASS" : "FAIL", errors);
+    end
+    if (ran == 0)
+      fail($sformatf("no overflow case is named %s", only));
+    else
+      $display("overflow cases: %0d run, %0d failed", ran, failed);
+  endtask
+
   task automatic run_resets();
     first_access = 1'b1;
     fork
@@ -1732,6 +2014,8 @@ module wantage_pex_tb;
     end
     if (!$value$plusargs("case=%s", case_name))
       case_name = test_name;
+    if ($value$plusargs("cases=%s", cases_dir) == 0)
+      cases_dir = "tests/cases/";
     verbose = $test$plusargs("verbose");
     if ($value$plusargs("period_ns=%f", core_period) == 0)
       core_period = 8.696;
@@ -1741,6 +2025,8 @@ module wantage_pex_tb;
       "basic", "garble", "workload", "pipeline", "edges", "backpressure", "resets", "bist",
       "testpoints":
         traffic_test = 1'b1;
+      "overflow":
+        traffic_test = 1'b0;
       "testport":
         traffic_test = 1'b0;
       default: begin
@@ -1755,6 +2041,10 @@ module wantage_pex_tb;
       watchdog_ns = 500000.0;
     end
 
+    if (test_name == "overflow") begin
+      run_overflow();
+      finish_run();
+    end
     start_after_reset();
     case (test_name)
       "testport":   run_testport();
