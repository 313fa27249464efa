# ====================================================================
# pex_model.py  Wantage-PEX reference model of reports and counters
# ====================================================================

import heapq
import math
from collections import Counter

# --------------------------------------------------------------------
# Sizes and formats
# --------------------------------------------------------------------

FRAME_SAMPLES = 406
CODE_SAMPLES = 29
RANGE_STEP = 4244
BINS = 4096
TABLE_SIZE = 512
SLOTS = 4
LANES = 8
AZ_MODULUS = 16384
COUNT_MAX = 31
N_MAX = 65535
ROWS = 512
FIFO_DEPTH = 16
SAMPLE_FIFO_DEPTH = 16
ROOM_NEEDED = 8
SAMPLE_NS = 50.0
CORE_SAMPLES = 8.696 / SAMPLE_NS
INVALIDATION_SAMPLES = 512 * CORE_SAMPLES

# The first sample taken after rst_n rises is captured at the sixth rising edge
# of smp_clk, and sample 0 of a case at the fourth.
FIRST_SAMPLE = 2
RST_N_LOST = 5

# Code position k (1..13) to code bit, None for X
POSITION_BIT = [None, 3, 9, 4, 10, 5, 11, None, 6, 0, 7, 1, 8, 2]

# Reciprocals of the running mean
RECIP = [0] + [(512 + n) // (2 * n) for n in range(1, 32)]

# --------------------------------------------------------------------
# Register map
# --------------------------------------------------------------------

REG_CAPABILITY = 0x00
REG_CONTROL = 0x01
REG_SNAPSHOT = 0x02
REG_STATUS_REQ = 0x03
REG_DET_THRESH = 0x04
REG_RSLS_MARGIN = 0x05
REG_AMP_TOL = 0x06
REG_ANG_TOL = 0x07
REG_RNG_TOL = 0x08
REG_AZ_WIN = 0x09
REG_AZ_CLOSE = 0x0A
REG_CODE_TOL = 0x0B
REG_MIN_HITS = 0x0C
REG_CAL0 = 0x10
REG_COUNTER0 = 0x20

CAPABILITY = 0x5700 | (1 << 4) | LANES

SETTING_MASKS = {
    REG_DET_THRESH: 0x3FF,
    REG_RSLS_MARGIN: 0x3FF,
    REG_AMP_TOL: 0x3FF,
    REG_ANG_TOL: 0x3FF,
    REG_RNG_TOL: 0xFF,
    REG_AZ_WIN: 0xFF,
    REG_AZ_CLOSE: 0xFFF,
    REG_CODE_TOL: 0xF,
    REG_MIN_HITS: 0x1F,
}
for _k in range(16):
    SETTING_MASKS[REG_CAL0 + _k] = 0xFFFF

RESET_VALUES = {
    REG_CAPABILITY: CAPABILITY,
    REG_CONTROL: 0x0000,
    REG_SNAPSHOT: 0x0000,
    REG_STATUS_REQ: 0x0000,
    REG_DET_THRESH: 0x00C8,
    REG_RSLS_MARGIN: 0x0010,
    REG_AMP_TOL: 0x0028,
    REG_ANG_TOL: 0x0018,
    REG_RNG_TOL: 0x000C,
    REG_AZ_WIN: 0x0060,
    REG_AZ_CLOSE: 0x00C8,
    REG_CODE_TOL: 0x0000,
    REG_MIN_HITS: 0x0001,
}
for _k in range(16):
    RESET_VALUES[REG_CAL0 + _k] = 0x0000

COUNTER_NAMES = [
    "FIFTH_DROPS", "WINDOW_FULL", "TABLE_FULL", "UNDRAINED", "FIFO_OVERFLOW",
    "DECODED", "CORRELATED", "CLOSED", "ISSUE_CYCLES",
]
FIFTH_DROPS, WINDOW_FULL, TABLE_FULL, UNDRAINED, FIFO_OVERFLOW = range(5)
DECODED, CORRELATED, CLOSED, ISSUE_CYCLES = range(5, 9)

# Event operations
OP_RING_WRITE = 0x01
OP_RING_CHECK = 0x02
OP_RPT_READY = 0x03
OP_RST_PULSE = 0x04
OP_COUNTERS = 0x05
OP_PHASE = 0x06
OP_SCAN_RST = 0x07
OP_CLOCK_STOP = 0x08
OP_RING_STOP = 0x09
OP_CORE_BURST = 0x0A
OP_MID_RESET = 0x0B
OP_CORE_PAUSE = 0x0C
OP_CORE_HOLD = 0x0D
OP_CORE_RUN = 0x0E
OP_END = 0xFF

# Resets of a MID_RESET event in data[1:0], with data[4] set to keep
# clk_core running
RESET_CORE = 1
RESET_SMP = 2
RESET_CHIP = 3

# Words that the sample FIFO may hold in transit when clk_core stops
PAUSE_TRANSIT = 4

# HOLD and RUN events fall data picoseconds after the launch of their sample.
# Holds that start less than 10 us (200 samples) after the last one ended
# may share one backlog in the FIFO, the least running time of the
# specification's stop bound.
SAMPLE_PS = 50000
HOLD_SEPARATION = 200

# Outcomes of a case whose clk_core holds may or may not drop a sample
OUTCOME_ANY = 0
OUTCOME_KEPT = 1
OUTCOME_DROPPED = 2
OUTCOME_NAMES = {OUTCOME_KEPT: "no drop", OUTCOME_DROPPED: "overflow"}

# Reset window of a MID_RESET event, as a ring action of the model only
OP_MID_WINDOW = 0x100

# Counter flags
FLAG_EQUAL = 0x00
FLAG_UNCHECKED = 0x01
FLAG_NONZERO = 0x02
FLAG_AT_MOST = 0x03
FLAG_CUT_DRAIN = 0x04


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def popcount(value):
    return bin(value).count("1")


def range_of(n):
    return min(N_MAX, (n * RANGE_STEP) >> 12)


# --------------------------------------------------------------------
# Core settings
# --------------------------------------------------------------------

class Settings:
    __slots__ = ("det_thresh", "rsls_margin", "amp_tol", "ang_tol", "rng_tol",
                 "az_win", "az_close", "code_tol", "min_hits", "base", "slope")

    def __init__(self, registers):
        self.det_thresh = registers[REG_DET_THRESH]
        self.rsls_margin = registers[REG_RSLS_MARGIN]
        self.amp_tol = registers[REG_AMP_TOL]
        self.ang_tol = registers[REG_ANG_TOL]
        self.rng_tol = registers[REG_RNG_TOL]
        self.az_win = registers[REG_AZ_WIN]
        self.az_close = registers[REG_AZ_CLOSE]
        self.code_tol = registers[REG_CODE_TOL]
        self.min_hits = registers[REG_MIN_HITS]
        cal = [registers[REG_CAL0 + k] for k in range(16)]
        self.base = [signed(c, 8) for c in cal]
        self.slope = [signed(c >> 8, 8) for c in cal]

    def angle(self, sum_video, diff_video):
        index = min(1023, max(0, diff_video - sum_video + 512))
        segment = index >> 6
        fraction = index & 63
        return signed(self.base[segment] + ((self.slope[segment] * fraction) >> 6), 10)


def calibration_angle(cal_registers, index):
    base = signed(cal_registers[index >> 6], 8)
    slope = signed(cal_registers[index >> 6] >> 8, 8)
    return signed(base + ((slope * (index & 63)) >> 6), 10)


# --------------------------------------------------------------------
# Timing profiles
# --------------------------------------------------------------------

class Profile:
    """Bounds of the chip's and the testbench's latencies, in sample periods."""

    def __init__(self, name, ring_op, ring_effect, release_read, sync, core_restart,
                 sample_restart, decode_delay, drain_start, issue_interval, write_back,
                 pass_start, row_cycles, report_row_cycles, fifo_delay, counter_ops,
                 run_end, gap_end):
        self.name = name
        self.ring_op = ring_op
        self.ring_effect = ring_effect
        self.release_read = release_read
        self.sync = sync
        self.core_restart = core_restart
        self.sample_restart = sample_restart
        self.decode_delay = decode_delay
        self.drain_start = drain_start
        self.issue_interval = issue_interval
        self.write_back = write_back
        self.pass_start = pass_start
        self.row_cycles = row_cycles
        self.report_row_cycles = report_row_cycles
        self.fifo_delay = fifo_delay
        self.counter_ops = counter_ops
        self.run_end = run_end
        self.gap_end = gap_end


# The testbench sends one ring operation every 69 ring_clk cycles (55.2 sample
# periods), its last request bit 31 cycles after its first, and reads CONTROL
# back with no gap after a write that clears it (32 cycles more). A run of
# drops ends run_end samples after the core reads again, and the overflow
# gap gap_end samples after that.
FAST = Profile("fast", ring_op=55, ring_effect=24, release_read=25, sync=1, core_restart=4,
               sample_restart=2, decode_delay=2, drain_start=0, issue_interval=0.3478,
               write_back=1.4, pass_start=0.5, row_cycles=5, report_row_cycles=7,
               fifo_delay=1, counter_ops=20, run_end=2, gap_end=1)
SLOW = Profile("slow", ring_op=60, ring_effect=32, release_read=28, sync=4, core_restart=16,
               sample_restart=6, decode_delay=25, drain_start=20, issue_interval=0.7,
               write_back=2.0, pass_start=8, row_cycles=6, report_row_cycles=9,
               fifo_delay=4, counter_ops=22, run_end=6, gap_end=14)
PROFILES = (FAST, SLOW)


# --------------------------------------------------------------------
# Holds of clk_core
# --------------------------------------------------------------------

def core_holds(events):
    """Holds of clk_core as (start, end) in sample periods, grouped by backlog, and problems.

    A HOLD event leaves no rising edge of clk_core after its time until the
    RUN event after it, which gives one at its own time.
    """
    problems = []
    marks = []
    for sample, op, _, data in events:
        if op not in (OP_CORE_HOLD, OP_CORE_RUN):
            continue
        if data >= SAMPLE_PS:
            problems.append("clk_core event at sample %d falls after its sample" % sample)
        marks.append((sample + data / SAMPLE_PS, op, sample))
    holds = []
    start = None
    for time, op, sample in sorted(marks):
        if op == OP_CORE_HOLD:
            if start is not None:
                problems.append("clk_core held again at sample %d without a run" % sample)
            start = time
        elif start is None:
            problems.append("clk_core run at sample %d without a hold" % sample)
        else:
            holds.append((start, time))
            start = None
    if start is not None:
        problems.append("clk_core held at sample %d and never run again" % int(start))

    groups = []
    for first, last in holds:
        if last - first < 2 * CORE_SAMPLES:
            problems.append("clk_core hold at sample %d is shorter than two core cycles" % int(first))
        if last - first >= SAMPLE_FIFO_DEPTH + 1:
            problems.append("clk_core hold at sample %d overflows the sample FIFO for certain"
                            % int(first))
        if groups and first - groups[-1][-1][1] < HOLD_SEPARATION:
            groups[-1].append((first, last))
        else:
            groups.append([(first, last)])
    if sum(1 for group in groups if may_drop(group)) > 1:
        problems.append("more than one group of clk_core holds may drop a sample")
    return groups, problems


def may_drop(group):
    """The FIFO can fill behind a group of holds when it spans more samples than it holds."""
    return math.ceil(group[-1][1] - group[0][0]) + PAUSE_TRANSIT > SAMPLE_FIFO_DEPTH


# --------------------------------------------------------------------
# Plot entry and report
# --------------------------------------------------------------------

class Entry:
    __slots__ = ("fine", "disp", "az", "count", "code", "conf", "alt", "garbled")

    def __init__(self, fine, disp, az, count, code, conf, alt, garbled):
        self.fine = fine
        self.disp = disp
        self.az = az
        self.count = count
        self.code = code
        self.conf = conf
        self.alt = alt
        self.garbled = garbled


def pack_report(range_value, az, code, conf, alt, garbled):
    return ((range_value << 48) | (az << 36) | (code << 24) | (conf << 12)
            | (alt << 1) | garbled)


class Hit:
    __slots__ = ("range", "az", "code", "conf", "mode_c", "garbled", "f1", "f2")

    def __init__(self, range_value, az, code, conf, mode_c, garbled, f1, f2):
        self.range = range_value
        self.az = az
        self.code = code
        self.conf = conf
        self.mode_c = mode_c
        self.garbled = garbled
        self.f1 = f1
        self.f2 = f2


class Report:
    __slots__ = ("word", "write", "load", "done", "lost", "phase", "free")

    def __init__(self, word, write, free=False):
        self.word = word
        self.write = write
        self.load = None
        self.done = None
        self.lost = False
        self.phase = None
        self.free = free


# --------------------------------------------------------------------
# Sample word
# --------------------------------------------------------------------

def split_sample(word):
    return (word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0x3FF,
            (word >> 30) & 0xFFF, (word >> 42) & 1, (word >> 43) & 1)


def make_sample(sum_video, diff_video, ctrl_video, az, trig, mode_c):
    return ((mode_c << 43) | (trig << 42) | ((az & 0xFFF) << 30)
            | ((ctrl_video & 0x3FF) << 20) | ((diff_video & 0x3FF) << 10)
            | (sum_video & 0x3FF))


# --------------------------------------------------------------------
# Model run
# --------------------------------------------------------------------

class Run:
    """One pass of the model over a case at one timing profile."""

    def __init__(self, samples, events, profile, dropped=False):
        self.samples = samples
        self.events = sorted(events, key=lambda e: e[0])
        self.profile = profile
        self.dropped = dropped
        self.counter_log = []
        self.counter_clears = [-1.0]
        self.counter_holds = {}
        self.drain_log = []
        self.stop_drops = []
        self.gaps = []
        self.ring_results = []
        self.trace = []
        self.hits = []
        self.reports = []
        self.problems = []

    # Sample FIFO overflow

    def _overflow(self, time, first, last):
        """One overflow event at the given time, with its gap over samples first to last - 1.

        FIFO_OVERFLOW counts the toggles that the core acknowledges, one for
        each run of drops, whatever clk_core does. The count differs from
        the runs in these cases:
        - a run that starts before the core has acknowledged the last toggle,
          as two runs inside one stop of clk_core, counts with it;
        - a run whose toggle a reset of either domain clears before the core
          counts it is not counted and opens no gap. A sample-domain reset
          while clk_core is stopped is such a case, and the range is then
          invalid by the reset;
        - a stopped ring_clk in the snapshot wait gives one run of any length.
        """
        self.count(float(time), FIFO_OVERFLOW)
        self.gaps.append((float(first), float(last)))

    # Ring domain and resets

    def _ring_timeline(self):
        profile = self.profile
        ring_actions = []
        queue_end = 0.0
        control = 0
        for sample, op, arg, data in self.events:
            if op in (OP_RING_WRITE, OP_RING_CHECK):
                start = max(float(sample), queue_end)
                queue_end = start + profile.ring_op
                if op == OP_RING_WRITE and arg == REG_CONTROL:
                    if control and not data & 3:
                        queue_end += profile.release_read
                    control = data & 3
                ring_actions.append((start + profile.ring_effect, 1, op, arg, data, sample))
            elif op == OP_COUNTERS:
                start = max(float(sample), queue_end)
                ring_actions.append((start + profile.ring_effect + profile.sync, 1,
                                     OP_COUNTERS, arg, data, sample))
                queue_end = start + profile.counter_ops * profile.ring_op
            elif op in (OP_RST_PULSE, OP_SCAN_RST):
                if queue_end > sample:
                    self.problems.append("ring frame in flight at rst_n pulse, sample %d" % sample)
                # Under SCAN the pulse lies between two core clock edges
                periods = data if op == OP_RST_PULSE else 0
                ring_actions.append((float(sample), 0, OP_RST_PULSE, arg, periods, sample))
                control = 0
                queue_end = float(sample + periods) + 2 + profile.ring_op
            elif op == OP_CLOCK_STOP:
                # smp_clk waits before sample s while the core empties the FIFO.
                # With clk_core stopped, data rising edges write samples s-1 to
                # s+data-2, of which the FIFO keeps 16, and sample s+data-1 is
                # never written. The counters are read before the rst_n pulses
                # that end the stop, all while smp_clk waits at sample s+data.
                # The drops form one run, seen once clk_core runs again.
                if queue_end > sample:
                    self.problems.append("ring frame in flight at the clock stop, sample %d" % sample)
                if data < SAMPLE_FIFO_DEPTH:
                    self.problems.append("clock stop at sample %d fills no FIFO" % sample)
                end = sample + data
                first_drop = sample - 1 + SAMPLE_FIFO_DEPTH
                self.stop_drops.append((float(first_drop), float(end)))
                if data > SAMPLE_FIFO_DEPTH:
                    self._overflow(first_drop, sample - 1, first_drop)
                ring_actions.append((float(end) - 0.5, 1, OP_COUNTERS, arg, 0, sample))
                ring_actions.append((float(end), 0, OP_RST_PULSE, 0, 0, sample))
                control = 0
                queue_end = float(end) + 2 + profile.ring_op
            elif op == OP_RING_STOP:
                # CONTROL cleared with ring_clk stopped from the next edge on
                # for data samples, before the core can fetch its snapshot
                start = max(float(sample), queue_end)
                queue_end = start + profile.ring_op + data
                if control != 1:
                    self.problems.append("ring_clk stop at sample %d ends no core reset" % sample)
                control = 0
                ring_actions.append((start + profile.ring_effect, 1, OP_RING_STOP, REG_CONTROL,
                                     data, sample))
            elif op == OP_CORE_BURST:
                # As a clock stop, with smp_clk running on. The burst falls
                # between two smp_clk edges after `before` writes, too short to
                # read a word, so the drops form one run. After `after` writes
                # more, clk_core runs again and the core reads from sample
                # s+before+after-1 on.
                if queue_end > sample:
                    self.problems.append("ring frame in flight at the core burst, sample %d" % sample)
                before, after = data >> 8, data & 0xFF
                if before <= SAMPLE_FIFO_DEPTH or arg > 4:
                    self.problems.append("core burst at sample %d is outside a run of drops or "
                                         "reads a word" % sample)
                first_drop = sample - 1 + SAMPLE_FIFO_DEPTH
                run_end = sample + before + after - 1 + profile.run_end
                self.stop_drops.append((float(first_drop), float(run_end)))
                self._overflow(sample + before, sample - 1, run_end + profile.gap_end)
            elif op == OP_CORE_PAUSE:
                # clk_core held for data ns while smp_clk runs on. The core
                # reads the buffered samples in order once its clock runs, so
                # the sample-domain result is unchanged, as long as the FIFO
                # takes every sample written meanwhile.
                if math.ceil(data / SAMPLE_NS) + PAUSE_TRANSIT > SAMPLE_FIFO_DEPTH:
                    self.problems.append("clk_core pause at sample %d can fill the sample FIFO"
                                         % sample)
            elif op == OP_MID_RESET:
                if queue_end > sample:
                    self.problems.append("ring frame in flight at the reset in mid-overflow, "
                                         "sample %d" % sample)
                self._mid_reset(sample, arg, data, ring_actions)
                control = 0
                queue_end = float(sample + 18) + 2 + profile.ring_op
        ring_actions.sort(key=lambda a: (a[0], a[1]))

        registers = dict(RESET_VALUES)
        settings_changes = [(0.0, Settings(registers))]
        windows = []
        holds = []
        core_assert = None
        sample_assert = None
        for time, _, op, arg, data, origin in ring_actions:
            if op == OP_RST_PULSE:
                registers = dict(RESET_VALUES)
                release = time + data
                windows.append(("rst_n", time, release, release + RST_N_LOST))
                settings_changes.append((release, Settings(registers)))
                core_assert = None
                sample_assert = None
            elif op == OP_RING_WRITE:
                if arg == REG_CONTROL:
                    value = data & 3
                    old = registers[REG_CONTROL]
                    registers[REG_CONTROL] = value
                    effect = time + profile.sync
                    if value & 1 and not old & 1:
                        core_assert = effect
                    if not value & 1 and old & 1:
                        windows.append(("core", core_assert, effect, effect + profile.core_restart))
                        settings_changes.append((effect + profile.core_restart, Settings(registers)))
                    if value & 2 and not old & 2:
                        sample_assert = effect
                    if not value & 2 and old & 2:
                        windows.append(("sample", sample_assert, effect,
                                        effect + profile.sample_restart))
                elif arg == REG_SNAPSHOT:
                    settings_changes.append((time + profile.sync, Settings(registers)))
                elif arg in SETTING_MASKS:
                    registers[arg] = data & SETTING_MASKS[arg]
            elif op == OP_RING_CHECK:
                if arg in (REG_SNAPSHOT, REG_STATUS_REQ) or REG_COUNTER0 <= arg < REG_COUNTER0 + 18:
                    self.problems.append("register 0x%02X read at sample %d depends on timing"
                                         % (arg, origin))
                    value = None
                else:
                    value = registers.get(arg, 0)
                self.ring_results.append((origin, arg, data, value))
            elif op == OP_COUNTERS:
                holds.append((time, arg))
            elif op == OP_RING_STOP:
                # The FIFO keeps the first 16 samples after the core reset and
                # drops the rest until the snapshot has come and the core reads
                registers[REG_CONTROL] = 0
                effect = time + profile.sync
                if core_assert is None:
                    continue
                restart = effect + profile.core_restart
                windows.append(("core", core_assert, effect, restart))
                settings_changes.append((restart, Settings(registers)))
                first_drop = restart + SAMPLE_FIFO_DEPTH
                run_end = effect + data + profile.core_restart + profile.run_end
                self.stop_drops.append((first_drop, run_end))
                self._overflow(first_drop, restart, run_end + profile.gap_end)
                core_assert = None
            elif op == OP_MID_WINDOW:
                windows.append(data)
                if data[0] == "core":
                    registers[REG_CONTROL] = 0
                    settings_changes.append((data[3], Settings(registers)))
                core_assert = None
                sample_assert = None
        if core_assert is not None and registers[REG_CONTROL] & 1:
            windows.append(("core", core_assert, float("inf"), float("inf")))
        if sample_assert is not None and registers[REG_CONTROL] & 2:
            windows.append(("sample", sample_assert, float("inf"), float("inf")))
        settings_changes.sort(key=lambda c: c[0])
        self.settings_changes = settings_changes
        self.windows = sorted(windows, key=lambda w: w[1])
        self.holds = holds

    def _core_holds(self):
        """Holds of clk_core, with one sample dropped behind a group that can fill the FIFO.

        Whether the FIFO fills depends on the phase of the holds against
        smp_clk, so the model gives the outcome without a drop and the one
        with it. The drop is one overflow event once clk_core runs after the
        last hold, whatever it did in between. The samples that may be dropped
        must carry no trigger and no detection, so that either outcome holds
        wherever the drop falls.
        """
        profile = self.profile
        groups, problems = core_holds(self.events)
        self.problems += problems
        for group in groups:
            if not may_drop(group):
                continue
            first = math.floor(group[0][0])
            restart = math.ceil(group[-1][1])
            earliest = first - 1 + SAMPLE_FIFO_DEPTH - PAUSE_TRANSIT
            for g in range(earliest, min(restart + profile.run_end, len(self.samples))):
                sum_video, _, _, _, trig, _ = split_sample(self.samples[g])
                if trig or sum_video >= self._settings_at(g).det_thresh:
                    self.problems.append("sample %d, which a clk_core hold may drop, carries a "
                                         "trigger or a detection" % g)
                    break
            if self.dropped:
                first_drop = first - 1 + SAMPLE_FIFO_DEPTH
                self.stop_drops.append((float(first_drop), float(first_drop + 1)))
                self._overflow(restart + profile.sync, first - 1,
                               restart + profile.run_end + profile.gap_end)

    def _mid_reset(self, sample, block, data, ring_actions):
        """A reset of one domain with the drop flag set, as the testbench runs it.

        smp_clk waits at sample s while the core empties the FIFO, and clk_core
        stops. For a sample reset, 15 writes then CONTROL.SMP_RST, and three more
        edges: the 16th word, the first drop and the edge at which the reset
        asserts. For the others, 17 writes, one drop. With clk_core running, the
        core reads the 16 words in the gap and counts the run before the reset.
        With it stopped, the reset discards them and the run is not counted.
        Everything after the writes happens with smp_clk held at sample end.

        clk_core starts a quarter period after the 16th word for a sample reset,
        so the core reads samples s-1 to s+3 before the reset reaches its side,
        and the event of the first drop falls after the third of them.
        """
        profile = self.profile
        kind = data & 3
        running = bool(data >> 4 & 1)
        edges = 18 if kind == RESET_SMP else 17
        end = float(sample + edges)
        first_drop = sample - 1 + SAMPLE_FIFO_DEPTH
        if running and kind == RESET_SMP:
            self.stop_drops.append((float(sample + 4), end))
            self._overflow(first_drop, sample + 2, sample + 4)
        elif running:
            self.stop_drops.append((float(first_drop), end))
            self._overflow(first_drop, sample - 1, first_drop)
        else:
            self.stop_drops.append((float(sample - 1), end))
        if running and kind != RESET_SMP:
            ring_actions.append((end - 0.5, 1, OP_COUNTERS, block, 0, sample))
        else:
            ring_actions.append((end, 1, OP_COUNTERS, block, 0, sample))
        if kind == RESET_CHIP:
            ring_actions.append((end, 0, OP_RST_PULSE, 0, 0, sample))
        elif kind == RESET_CORE:
            restart = end + profile.core_restart
            ring_actions.append((end - 0.4, 0, OP_MID_WINDOW, 0,
                                 ("core", end - 0.4, end, restart), sample))
        else:
            restart = end + profile.sync + profile.sample_restart
            ring_actions.append((end - 0.4, 0, OP_MID_WINDOW, 0,
                                 ("sample", float(first_drop + 1), end, restart), sample))

    # Pulse front end

    def _front_end(self):
        lost = sorted([(0.0, float(FIRST_SAMPLE))] + [(w[1], w[3]) for w in self.windows]
                      + self.stop_drops)
        restarts = sorted(w[3] for w in self.windows)
        seen = []
        first_of_segment = []
        restart_index = 0
        new_segment = True
        for g in range(len(self.samples)):
            if any(start <= g < end for start, end in lost):
                continue
            while restart_index < len(restarts) and restarts[restart_index] <= g:
                restart_index += 1
                new_segment = True
            seen.append(g)
            first_of_segment.append(new_segment)
            new_segment = False
        self.seen = seen
        self.first_of_segment = first_of_segment

        count = len(seen)
        sums = [0] * count
        diffs = [0] * count
        ctrls = [0] * count
        azs = [0] * count
        trigs = [0] * count
        modes = [0] * count
        above = [False] * count
        setting_of = [None] * count
        changes = self.settings_changes
        change_index = 0
        current = changes[0][1]
        for x, g in enumerate(seen):
            while change_index < len(changes) and changes[change_index][0] <= g:
                current = changes[change_index][1]
                change_index += 1
            word = self.samples[g]
            s, d, c, a, t, m = split_sample(word)
            sums[x] = s
            diffs[x] = d
            ctrls[x] = c
            azs[x] = a
            trigs[x] = t
            modes[x] = m
            setting_of[x] = current
            above[x] = s >= c + current.rsls_margin and s >= current.det_thresh
        le = [False] * count
        for x in range(count):
            le[x] = above[x] and (first_of_segment[x] or not above[x - 1])
        self.sums, self.diffs, self.ctrls = sums, diffs, ctrls
        self.azs, self.trigs, self.modes = azs, trigs, modes
        self.above, self.le, self.setting_of = above, le, setting_of
        self.word_cache = {}

        # A sample read in an overflow gap counts as trig high
        held = [any(first <= g < last for first, last in self.gaps) for g in seen]
        triggers = []
        for x in range(count):
            previous = 1 if first_of_segment[x] else trigs[x - 1] or held[x - 1]
            if trigs[x] and not previous and not held[x]:
                triggers.append(x)
        self.triggers = triggers

    def word(self, x):
        """Pulse store word of seen sample x: near, offset, above, amplitude, angle."""
        cached = self.word_cache.get(x)
        if cached is not None:
            return cached
        le = self.le
        count = len(le)
        if x < 0 or x >= count:
            result = (False, 0, False, 0, 0)
        else:
            edge_here = le[x]
            edge_before = x > 0 and not self.first_of_segment[x] and le[x - 1]
            edge_after = x + 1 < count and not self.first_of_segment[x + 1] and le[x + 1]
            if edge_here:
                offset, edge = 0, x
            elif edge_before:
                offset, edge = 1, x - 1
            elif edge_after:
                offset, edge = 2, x + 1
            else:
                offset, edge = None, None
            if edge is None:
                result = (False, 0, self.above[x], 0, 0)
            else:
                after = edge + 1
                if after >= count:
                    amplitude, angle = 0, 0
                else:
                    amplitude = self.sums[after]
                    angle = self.setting_of[after].angle(self.sums[after], self.diffs[after])
                result = (True, offset, self.above[x], amplitude, angle)
        self.word_cache[x] = result
        return result

    # Counters

    def count(self, time, index, amount=1):
        self.counter_log.append((time, index, amount))

    def _counter_values(self, time):
        clear = max(c for c in self.counter_clears if c <= time)
        values = [0] * 9
        for when, index, amount in self.counter_log:
            if clear < when <= time:
                values[index] += amount
        return [v & 0xFFFFFFFF for v in values]

    # Report port

    def _ready_at(self, time):
        ready = 1
        for when, value in self.ready_changes:
            if when <= time:
                ready = value
            else:
                break
        return ready

    def _next_ready(self, time):
        t = time
        while True:
            if self._ready_at(t):
                return t
            later = [w for w, v in self.ready_changes if w > t and v]
            if not later:
                return float("inf")
            t = min(later)

    def _write_report(self, word, time):
        report = Report(word, time, self.overlap)
        if any(w[0] == "sample" and w[1] <= time < w[3] for w in self.windows):
            self.problems.append("report written while the report FIFO is in reset, sample %d"
                                 % int(time))
            report.lost = True
        load = max(time + self.profile.fifo_delay, self.port_free, self.port_min)
        report.load = load
        done = float("inf")
        if load != float("inf"):
            t = float(math.ceil(load))
            for _ in range(4):
                t = self._next_ready(t)
                if t == float("inf"):
                    break
                done = t
                t = t + 1
            if t == float("inf"):
                done = float("inf")
        report.done = done
        self.port_free = done + 1
        self.reports.append(report)
        self.count(time, CLOSED)

    def _room_time(self, time):
        waiting = sorted(r.load for r in self.reports
                         if not r.lost and r.write <= time < r.load)
        excess = len(waiting) - (FIFO_DEPTH - ROOM_NEEDED)
        if excess <= 0:
            return time
        return waiting[excess - 1]

    # Sweeper

    def _start_pass(self, time, az_ref):
        self.sweep = {"az_ref": az_ref, "row": 0, "time": time}

    def _advance(self, until):
        while self.sweep is not None:
            sweep = self.sweep
            start = sweep["time"]
            if start > until:
                return
            start = self._room_time(start)
            if start > until or start == float("inf"):
                return
            row = sweep["row"]
            settings = self._settings_at(start)
            written = 0
            for bank in range(8):
                bin_number = row * 8 + bank
                entry = self.banks[bin_number]
                if entry is None:
                    continue
                if signed(sweep["az_ref"] - entry.az, 14) > settings.az_close:
                    self.banks[bin_number] = None
                    self.trace.append(("close", start, bin_number, entry.count))
                    if entry.count >= settings.min_hits:
                        written += 1
                        own = bin_number - entry.disp
                        word = pack_report(own * 16 + entry.fine, ((entry.az + 2) >> 2) & 0xFFF,
                                           entry.code, entry.conf, entry.alt, entry.garbled)
                        self._write_report(word, start)
            sweep["row"] = row + 1
            cycles = self.profile.row_cycles
            if written:
                cycles = written + self.profile.report_row_cycles
            sweep["time"] = start + cycles * CORE_SAMPLES
            if sweep["row"] == ROWS:
                finish = sweep["time"]
                self.sweep = None
                if self.pending_pass is not None:
                    az_ref = self.pending_pass
                    self.pending_pass = None
                    self._start_pass(finish, az_ref)
                else:
                    self.overlap = False

    def _settings_at(self, time):
        current = self.settings_changes[0][1]
        for when, settings in self.settings_changes:
            if when <= time:
                current = settings
            else:
                break
        return current

    # Correlator

    def _correlate(self, hit, settings, time):
        r_value = hit.range
        own = r_value >> 4
        best = None
        best_distance = None
        for slot in range(8):
            bin_number = own - 3 + slot
            if bin_number < 0 or bin_number >= BINS:
                continue
            entry = self.banks[bin_number]
            if entry is None:
                continue
            distance = abs(r_value - ((bin_number - entry.disp) * 16 + entry.fine))
            if distance > settings.rng_tol:
                continue
            if abs(signed(hit.az - entry.az, 14)) > settings.az_win:
                continue
            if not hit.mode_c:
                if popcount((hit.code ^ entry.code) & hit.conf & entry.conf) > settings.code_tol:
                    continue
            if best is None or distance < best_distance:
                best = bin_number
                best_distance = distance
        if best is not None:
            entry = self.banks[best]
            count = min(entry.count + 1, COUNT_MAX)
            d = signed(hit.az - entry.az, 14)
            entry.az = (entry.az + ((d * RECIP[count]) >> 8)) % AZ_MODULUS
            entry.count = count
            if hit.mode_c:
                if (hit.conf >> 1) == 0x7FF and (hit.code >> 1) != 0:
                    entry.alt = hit.code >> 1
            else:
                rc = hit.conf
                entry.conf = (entry.conf & ~rc & 0xFFF) | (rc & ~(entry.conf & (entry.code ^ hit.code)) & 0xFFF)
                entry.code = (entry.code & ~rc & 0xFFF) | (hit.code & rc)
            entry.garbled |= hit.garbled
            self.trace.append(("merge", time, hit.range, best, count))
            return
        for offset in (0, -1, 1, -2, 2, 3):
            bin_number = own + offset
            if 0 <= bin_number < BINS and self.banks[bin_number] is None:
                if hit.mode_c:
                    code, conf = 0, 0
                    alt = hit.code >> 1 if (hit.conf >> 1) == 0x7FF and (hit.code >> 1) != 0 else 0
                else:
                    code, conf, alt = hit.code, hit.conf, 0
                self.banks[bin_number] = Entry(r_value & 15, offset, hit.az, 1, code, conf,
                                               alt, hit.garbled)
                self.trace.append(("new", time, hit.range, bin_number, offset))
                return
        self.count(time, WINDOW_FULL)
        self.trace.append(("full", time, hit.range))

    # Decoder

    def _decode(self, x, time):
        settings = self.setting_of[x]
        w = x - FRAME_SAMPLES
        near, offset, _, amp1, ang1 = self.word(w)
        if not near:
            return
        f1 = (w, w - 1, w + 1)[offset]
        _, _, _, amp2, ang2 = self.word(x)
        if abs(amp2 - amp1) > settings.amp_tol or abs(ang2 - ang1) > settings.ang_tol:
            return
        if self.trigger_index is None:
            return
        n_now = min(N_MAX, x - self.trigger_index)
        if n_now < x - f1:
            self.trace.append(("before_trigger", time, f1, x))
            return
        if w < self.segment_start:
            self.problems.append("pulse store read before a reset at sample %d" % self.seen[x])

        self.slots = [s for s in self.slots if x <= s[1] + FRAME_SAMPLES]
        stamp = time + self.profile.decode_delay
        if len(self.slots) >= SLOTS:
            self.count(stamp, FIFTH_DROPS)
            self.trace.append(("fifth", time, f1, x))
            return
        others = list(self.slots)
        self.slots.append((f1, x))
        self.count(stamp, DECODED)

        code = 0
        conf = 0
        for k in range(1, 14):
            bit = POSITION_BIT[k]
            if bit is None:
                continue
            p = f1 + CODE_SAMPLES * k
            p_near, _, p_above, p_amp, p_ang = self.word(p)
            if p_near:
                if abs(p_amp - amp1) <= settings.amp_tol and abs(p_ang - ang1) <= settings.ang_tol:
                    shared = any(abs(o_f1 + CODE_SAMPLES * j - p) <= 1
                                 for o_f1, _ in others for j in range(15))
                    code |= 1 << bit
                    if not shared:
                        conf |= 1 << bit
            elif not p_above:
                conf |= 1 << bit
        garbled = 1 if conf != 0xFFF else 0
        n_f1 = n_now - (x - f1)
        hit = Hit(range_of(n_f1), (4 * self.azs[x] + ang1) % AZ_MODULUS, code, conf,
                  self.sweep_mode, garbled, self.seen[f1], self.seen[x])
        self.hits.append(hit)
        if len(self.table) >= TABLE_SIZE:
            self.count(stamp, TABLE_FULL)
            self.trace.append(("table_full", time, f1, x))
            return
        self.table.append(hit)

    # Main loop

    def run(self):
        profile = self.profile
        self._ring_timeline()
        self._core_holds()
        self._front_end()

        self.ready_changes = sorted((float(e[0]), e[3] & 1) for e in self.events
                                    if e[1] == OP_RPT_READY)
        phase_changes = sorted((float(e[0]), e[2]) for e in self.events if e[1] == OP_PHASE)

        self.banks = [None] * BINS
        self.table = []
        self.slots = []
        self.trigger_index = None
        self.sweep_mode = 0
        self.segment_start = 0
        self.sweep = None
        self.pending_pass = None
        self.overlap = False
        self.port_free = 0.0
        self.port_min = 0.0
        self.epoch = 0
        self.invalidation_end = 0.0

        actions = []
        order = 0

        def push(time, priority, kind, payload=None):
            nonlocal order
            order += 1
            heapq.heappush(actions, (time, priority, order, kind, payload))

        for window in self.windows:
            push(window[1], 0, "reset", window)
        for first, _ in self.gaps:
            push(first, 1, "overflow")
        seen = self.seen
        trigger_times = [float(seen[x]) for x in self.triggers]
        for x in self.triggers:
            push(float(seen[x]), 2, "trigger", x)
        for x in range(len(seen)):
            if self.le[x]:
                push(float(seen[x]), 3, "reply", x)
        for time, block in self.holds:
            push(time, 6, "hold", block)
        resets_at = sorted(w[1] for w in self.windows if w[0] in ("core", "rst_n"))

        while actions:
            time, _, _, kind, payload = heapq.heappop(actions)
            self._advance(time)
            if kind == "reset":
                self._reset(payload)
            elif kind == "overflow":
                self.trigger_index = None
                self.trace.append(("overflow", time))
            elif kind == "trigger":
                x = payload
                handed = self.table
                az_ref = (4 * self.azs[x]) % AZ_MODULUS
                self.table = []
                self.trigger_index = x
                self.sweep_mode = self.modes[x]
                start = max(time + profile.drain_start, self.invalidation_end)
                later = [t for t in trigger_times if t > time] + [t for t in resets_at if t > time]
                cutoff = min(later) if later else float("inf")
                push(start, 4, "drain", (handed, az_ref, cutoff, self.epoch))
                self.trace.append(("trigger", time, len(handed), az_ref))
            elif kind == "reply":
                self._decode(payload, time)
            elif kind == "drain":
                handed, az_ref, cutoff, epoch = payload
                if epoch != self.epoch:
                    continue

                # A pass still running when replies issue: reports may then
                # come in another order than the model's
                if handed and self.sweep is not None:
                    self.overlap = True
                issued = 0
                for index, hit in enumerate(handed):
                    issue = time + index * profile.issue_interval
                    if issue >= cutoff:
                        break
                    self.count(issue, CORRELATED)
                    self._correlate(hit, self._settings_at(time), issue)
                    issued += 1
                if issued:
                    self.count(time + issued * profile.issue_interval, ISSUE_CYCLES, 2 * issued - 1)
                self.drain_log.append((time, len(handed), issued))
                if issued < len(handed):
                    self.count(cutoff, UNDRAINED, len(handed) - issued)
                    self.trace.append(("undrained", time, len(handed) - issued))
                    continue
                finish = time + issued * profile.issue_interval + profile.write_back
                push(finish, 5, "pass", (az_ref, self.epoch))
            elif kind == "pass":
                az_ref, epoch = payload
                if epoch != self.epoch:
                    continue
                if self.sweep is None:
                    self._start_pass(time + profile.pass_start, az_ref)
                else:
                    self.pending_pass = az_ref
            elif kind == "hold":
                self.counter_holds[payload] = self._counter_values(time)
        self._advance(float("inf"))

        for report in self.reports:
            phase = 0
            for when, value in phase_changes:
                if when <= report.done:
                    phase = value
            report.phase = phase
        return self

    def _reset(self, window):
        kind, start, release, restart = window
        self.slots = []
        self.trigger_index = None
        for report in self.reports:
            if report.lost:
                continue
            if report.load > start:
                report.lost = True
            elif kind == "rst_n" and report.done > start:
                report.lost = True
        self.port_min = restart + self.profile.fifo_delay
        self.port_free = max([r.done + 1 for r in self.reports if not r.lost] + [0.0])
        seen = self.seen
        for x, g in enumerate(seen):
            if g >= restart:
                self.segment_start = x
                break
        if kind == "sample":
            self.trace.append(("sample_reset", start))
            return
        self.trace.append(("core_reset" if kind == "core" else "rst_n", start))
        self.epoch += 1
        self.banks = [None] * BINS
        self.table = []
        self.sweep = None
        self.pending_pass = None
        self.overlap = False
        self.counter_clears.append(start)
        self.invalidation_end = restart + INVALIDATION_SAMPLES

    # Results

    def received(self):
        return [(r.phase, r.word) for r in self.reports
                if not r.lost and r.done != float("inf")]

    def free_phases(self):
        return {r.phase for r in self.reports if r.free and not r.lost}


# --------------------------------------------------------------------
# Expectation over the timing profiles
# --------------------------------------------------------------------

class Expectation:
    """Reports and counters that hold at both latency bounds.

    A report that only one bound delivers is optional, and a counter that differs
    between the bounds is checked as non-zero or as an upper limit.
    """

    def __init__(self, samples, events, profiles=PROFILES, dropped=False):
        self.runs = [Run(samples, events, p, dropped).run() for p in profiles]
        self.problems = []
        for run in self.runs:
            for problem in run.problems:
                text = "%s profile: %s" % (run.profile.name, problem)
                if text not in self.problems:
                    self.problems.append(text)
        for origin, address, expected, value in self.runs[0].ring_results:
            if value is not None and value != expected:
                self.problems.append("RING_CHECK of 0x%02X at sample %d expects 0x%04X, model 0x%04X"
                                     % (address, origin, expected, value))

        self.free_phases = set()
        for run in self.runs:
            self.free_phases |= run.free_phases()
        received = [run.received() for run in self.runs]
        phases = sorted({phase for sequence in received for phase, _ in sequence})
        self.reports = []
        for phase in phases:
            sequences = [[word for p, word in sequence if p == phase] for sequence in received]
            self.reports += [(phase, word, optional)
                             for word, optional in self._phase_reports(phase, sequences)]

        blocks = set()
        for run in self.runs:
            blocks |= set(run.counter_holds)
        self.counters = {}
        for block in sorted(blocks):
            values = [run.counter_holds.get(block) for run in self.runs]
            if any(v is None for v in values):
                self.problems.append("counter block %d missing in a profile" % block)
                continue
            drains = {self._drains_before(run, block) for run in self.runs}
            lines = []
            for index in range(9):
                column = [v[index] for v in values]
                if index == ISSUE_CYCLES:
                    lines.append(self._issue_line(drains, column))
                elif min(column) == max(column):
                    lines.append((FLAG_EQUAL, column[0]))
                elif index < DECODED and min(column) > 0:
                    lines.append((FLAG_NONZERO, max(column)))
                else:
                    lines.append((FLAG_AT_MOST, max(column)))
            self.counters[block] = lines

    @staticmethod
    def _drains_before(run, block):
        """Drains up to a hold: cut ones since the last counter clear, and replies
        handed over, complete and cut drains since the hold before, or None for
        those when the counters were cleared in between.
        """
        times = sorted(time for time, _ in run.holds)
        now = next(time for time, number in run.holds if number == block)
        before = max([t for t in times if t < now], default=-1.0)
        clear = max(c for c in run.counter_clears if c <= now)
        cuts_since_clear = sum(1 for time, count, issued in run.drain_log
                               if clear < time <= now and issued < count)
        if clear > before:
            return cuts_since_clear, None
        handed = complete = cut = 0
        for time, count, issued in run.drain_log:
            if before < time <= now and count:
                handed += count
                if issued < count:
                    cut += 1
                else:
                    complete += 1
        return cuts_since_clear, (handed, complete, cut)

    @staticmethod
    def _issue_line(drains, column):
        """ISSUE_CYCLES is 2N - 1 per drain of N replies, so it is exact while no
        drain has been cut. With exactly one cut drain since the block before, the
        testbench checks it against CORRELATED and UNDRAINED, and sees whether the
        last issue fell in the cycle before the swap.
        """
        if all(cuts == 0 for cuts, _ in drains) and min(column) == max(column):
            return (FLAG_EQUAL, column[0])
        intervals = {interval for _, interval in drains}
        if len(intervals) == 1 and None not in intervals:
            handed, complete, cut = next(iter(intervals))
            if cut == 1:
                return (FLAG_CUT_DRAIN, (complete << 16) | handed)
        return (FLAG_UNCHECKED, column[0])

    def _phase_reports(self, phase, sequences):
        """Reports of one phase as (word, optional), in port order where that is fixed.

        A report that every profile delivers is mandatory, one that only some deliver
        optional. In a phase whose order is fixed, the profiles must agree on the order
        of the mandatory ones, and each optional one keeps its place among them.
        """
        counts = [Counter(sequence) for sequence in sequences]
        low = Counter()
        for word in set().union(*counts):
            low[word] = min(c[word] for c in counts)
        if phase in self.free_phases:
            merged = []
            left = Counter(low)
            for word in sequences[0]:
                if left[word] > 0:
                    merged.append((word, False))
                    left[word] -= 1
            extra = Counter()
            for c in counts:
                extra |= c
            extra -= low
            for word in sequences[0] + [w for s in sequences[1:] for w in s]:
                if extra[word] > 0:
                    merged.append((word, True))
                    extra[word] -= 1
            return merged

        merged = [(word, False) for word in sequences[0]]
        for sequence in sequences[1:]:
            merged = self._merge(merged, sequence)
        if Counter(word for word, optional in merged if not optional) != +low:
            self.problems.append("the order of the reports of phase %d depends on timing" % phase)
        return merged

    @staticmethod
    def _merge(merged, sequence):
        """Longest common subsequence of two report sequences; the rest is optional."""
        rows = len(merged)
        columns = len(sequence)
        table = [[0] * (columns + 1) for _ in range(rows + 1)]
        for i in range(rows - 1, -1, -1):
            for j in range(columns - 1, -1, -1):
                if merged[i][0] == sequence[j] and not merged[i][1]:
                    table[i][j] = table[i + 1][j + 1] + 1
                else:
                    table[i][j] = max(table[i + 1][j], table[i][j + 1])
        result = []
        i = j = 0
        while i < rows or j < columns:
            if (i < rows and j < columns and merged[i][0] == sequence[j] and not merged[i][1]
                    and table[i][j] == table[i + 1][j + 1] + 1):
                result.append((sequence[j], False))
                i += 1
                j += 1
            elif i < rows and (j == columns or table[i + 1][j] >= table[i][j + 1]):
                result.append((merged[i][0], True))
                i += 1
            else:
                result.append((sequence[j], True))
                j += 1
        return result


def outcomes(samples, events):
    """Expectations by outcome: one for any outcome, or one without and one with the
    drop where clk_core holds may fill the sample FIFO.
    """
    groups, _ = core_holds(events)
    if not any(may_drop(group) for group in groups):
        return {OUTCOME_ANY: Expectation(samples, events)}
    return {OUTCOME_KEPT: Expectation(samples, events),
            OUTCOME_DROPPED: Expectation(samples, events, dropped=True)}


# --------------------------------------------------------------------
# Case files
# --------------------------------------------------------------------

HEADER = "// generated by model/scenarios.py, do not edit"


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_case(folder):
    samples = read_hex(folder + "/samples.hex")
    events = []
    for word in read_hex(folder + "/events.hex"):
        events.append(((word >> 32) & 0xFFFFFFFF, (word >> 24) & 0xFF,
                       (word >> 16) & 0xFF, word & 0xFFFF))
    reports = []
    for word in read_hex(folder + "/reports.hex"):
        flags = word >> 64
        reports.append((flags >> 4, word & ((1 << 64) - 1), bool(flags & 1), bool(flags & 2),
                        (flags >> 2) & 3))

    # Blocks are numbered within their outcome
    counter_words = read_hex(folder + "/counters.hex")
    counters = {}
    for start in range(0, len(counter_words) - 8, 9):
        lines = counter_words[start:start + 9]
        outcome = (lines[0] >> 36) & 3
        blocks = counters.setdefault(outcome, {})
        blocks[len(blocks)] = [((w >> 32) & 0x0F, w & 0xFFFFFFFF) for w in lines]
    return samples, events, reports, counters


def report_lines(expectation, outcome=OUTCOME_ANY):
    lines = []
    for phase, word, optional in expectation.reports:
        flags = ((phase << 4) | (outcome << 2) | (2 if phase in expectation.free_phases else 0)
                 | (1 if optional else 0))
        lines.append("%02X%016X" % (flags, word))
    return lines
