#!/usr/bin/env python3
# ====================================================================
# scenarios.py  Wantage-PEX test case generator and checker
# ====================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pex_model import (  # noqa: E402
    CODE_SAMPLES, COUNTER_NAMES, FLAG_CUT_DRAIN, FLAG_EQUAL, FLAG_UNCHECKED, HEADER, POSITION_BIT,
    FAST, SLOW, RESET_VALUES, RST_N_LOST, SAMPLE_FIFO_DEPTH, SAMPLE_PS, SETTING_MASKS, CAPABILITY,
    FIFO_OVERFLOW, OUTCOME_ANY, OUTCOME_DROPPED, OUTCOME_NAMES,
    calibration_angle, core_holds, make_sample, may_drop, outcomes, read_case, range_of,
    report_lines, signed,
    OP_RING_WRITE, OP_RING_CHECK, OP_RPT_READY, OP_RST_PULSE, OP_COUNTERS,
    OP_PHASE, OP_SCAN_RST, OP_CLOCK_STOP, OP_RING_STOP, OP_CORE_BURST, OP_MID_RESET,
    OP_CORE_PAUSE, OP_CORE_HOLD, OP_CORE_RUN, OP_END,
    RESET_CORE, RESET_SMP, RESET_CHIP,
    REG_CAPABILITY, REG_CONTROL, REG_SNAPSHOT, REG_DET_THRESH, REG_RSLS_MARGIN,
    REG_AMP_TOL, REG_ANG_TOL, REG_RNG_TOL, REG_AZ_WIN, REG_AZ_CLOSE, REG_CODE_TOL,
    REG_MIN_HITS, REG_CAL0,
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
PULSE_SAMPLES = 9
MAX_SAMPLES = 262144
MAX_EVENTS = 4096
MAX_REPORTS = 4096
MAX_BLOCKS = 16


# --------------------------------------------------------------------
# Calibration tables
# --------------------------------------------------------------------

def table_from_slopes(slopes, start=None):
    """Continuous 16-segment table, angle 0 at index 512 unless start is given."""
    if start is None:
        start = -sum(slopes[:8])
    registers = []
    base = start
    for slope in slopes:
        registers.append(((slope & 0xFF) << 8) | (base & 0xFF))
        base += slope
    return registers


STANDARD_CAL = table_from_slopes([4, 6, 8, 10, 14, 20, 28, 32, 32, 28, 20, 14, 10, 8, 6, 4])
DESCENDING_CAL = table_from_slopes([-3, -5, -8, -11, -15, -20, -26, -30,
                                    -30, -26, -20, -15, -11, -8, -5, -3])


def inverse_angle(cal, angle):
    """Calibration index whose angle is exactly the given one, nearest to the centre."""
    candidates = [i for i in range(1024) if calibration_angle(cal, i) == angle]
    if not candidates:
        raise ValueError("angle %d outside the calibration" % angle)
    return min(candidates, key=lambda i: (abs(i - 512), i))


# --------------------------------------------------------------------
# Mode A and Mode C codes
# --------------------------------------------------------------------

def mode_a(octal_text):
    return int(octal_text, 8)


def gillham(altitude_ft):
    """Mode C reply code (D1 clear) for an altitude in 100 ft steps."""
    steps = (altitude_ft + 1200) // 100
    fives, hundreds = divmod(steps, 5)
    gray = fives ^ (fives >> 1)
    if fives & 1:
        hundreds = 4 - hundreds
    c1, c2, c4 = [(0, 0, 1), (0, 1, 1), (0, 1, 0), (1, 1, 0), (1, 0, 0)][hundreds]
    bits = {
        "D2": (gray >> 7) & 1, "D4": (gray >> 6) & 1, "A1": (gray >> 5) & 1,
        "A2": (gray >> 4) & 1, "A4": (gray >> 3) & 1, "B1": (gray >> 2) & 1,
        "B2": (gray >> 1) & 1, "B4": gray & 1, "C1": c1, "C2": c2, "C4": c4,
    }
    order = ["A4", "A2", "A1", "B4", "B2", "B1", "C4", "C2", "C1", "D4", "D2"]
    code = 0
    for position, name in enumerate(order):
        code |= bits[name] << (11 - position)
    return code


# --------------------------------------------------------------------
# Replies, aircraft and cases
# --------------------------------------------------------------------

class Reply:
    """One reply as rendered; found says it must decode, must not, or either (None).

    index fixes the calibration index of F1 and the code pulses in place of the angle.
    f2 and marks give (amplitude, index) of the F2 pulse and of pulses at code positions
    (1 to 13) that differ from F1, a mark also where the code has no pulse.
    """

    def __init__(self, start, amp, angle, code, sidelobe=False, spacing=406,
                 x_pulse=False, clean=True, found=True, label="", index=None, f2=None,
                 marks=None):
        self.start = start
        self.found = False if sidelobe else found
        self.amp = amp
        self.angle = angle
        self.code = code
        self.sidelobe = sidelobe
        self.spacing = spacing
        self.x_pulse = x_pulse
        self.clean = clean
        self.label = label
        self.index = index
        self.f2 = f2
        self.marks = dict(marks or {})


class Aircraft:
    """A target at a fixed azimuth that replies while the beam is on it."""

    def __init__(self, label, n, az_qc, code, altitude, amp, beam=10, drift=0.0,
                 noise=2, sweeps=None):
        self.label = label
        self.n = n
        self.az_qc = az_qc
        self.code = code
        self.altitude = altitude
        self.amp = amp
        self.beam = beam
        self.drift = drift
        self.noise = noise
        self.sweeps = sweeps

    def reply(self, rng, sweep_number, antenna_az, mode_c, sidelobe=False):
        if self.sweeps is not None and sweep_number not in self.sweeps:
            return None
        off = signed(self.az_qc - 4 * antenna_az, 14)
        if self.sweeps is None and abs(off) > 4 * self.beam:
            return None
        angle = off + rng.randint(-self.noise, self.noise)
        amp = self.amp - (off * off) // 160
        if sidelobe:
            angle = max(-60, min(60, angle))
            amp = self.amp
        code = gillham(self.altitude) if mode_c else self.code
        start = self.n + int(self.drift * sweep_number)
        return Reply(start, amp, angle, code, sidelobe=sidelobe, label=self.label)


class Case:
    def __init__(self, name, seed, title):
        self.name = name
        self.title = title
        self.rng = random.Random(seed)
        self.azs = []
        self.trigs = []
        self.modes = []
        self.pulses = []
        self.events = []
        self.registers = dict(RESET_VALUES)
        self.core = dict(RESET_VALUES)
        self.queue_end = 0.0
        self.landing = 0.0
        self.intended = []
        self.notes = []
        self.allow_optional = False
        self.loose_counters = set()
        self.strict = True
        self.az = 0
        self.mode_c = 0
        self.sweeps = 0
        self.triggers = []
        self.noise = True
        self.video = {}

    # Sample stream

    def now(self):
        return len(self.azs)

    def idle(self, count):
        for _ in range(count):
            self.azs.append(self.az)
            self.trigs.append(0)
            self.modes.append(self.mode_c)

    def sweep(self, length, az, replies=(), mode_c=0, rate=0.0, trig_len=1):
        start = self.now()
        self.triggers.append(start)
        self.mode_c = mode_c
        for n in range(length):
            self.az = (az + int(rate * n)) & 0xFFF
            self.azs.append(self.az)
            self.trigs.append(1 if n < trig_len else 0)
            self.modes.append(mode_c)
        for reply in replies:
            if reply is not None:
                self.add_reply(start, reply)
        self.sweeps += 1
        return start

    def hold_trigger(self, start, end):
        """trig high over samples already placed, with no trigger sample among them."""
        for g in range(start, end):
            self.trigs[g] = 1

    def add_reply(self, sweep_start, reply):
        f1 = sweep_start + reply.start
        f2 = f1 + reply.spacing
        cal = [self.core[REG_CAL0 + k] for k in range(16)]
        if reply.index is None:
            index = inverse_angle(cal, reply.angle)
        else:
            index = reply.index
            reply.angle = calibration_angle(cal, index)
        pulses = [(0, reply.amp, index), (reply.spacing,) + (reply.f2 or (reply.amp, index))]
        for k in range(1, 14):
            bit = POSITION_BIT[k]
            if k in reply.marks:
                pulses.append((CODE_SAMPLES * k,) + reply.marks[k])
            elif bit is None:
                if reply.x_pulse:
                    pulses.append((CODE_SAMPLES * k, reply.amp, index))
            elif reply.code >> bit & 1:
                pulses.append((CODE_SAMPLES * k, reply.amp, index))
        for offset, amp, pulse_index in pulses:
            if not 0 <= amp + pulse_index - 512 <= 1023:
                raise ValueError("difference video out of range for %s" % reply.label)
            if reply.sidelobe:
                ctrl = min(1023, amp + 10)
            else:
                ctrl = max(0, amp - 90)
            self.pulses.append((f1 + offset, amp, pulse_index, ctrl))
        self.intended.append((f1, f2, reply, self.mode_c))

    def index_of(self, angle):
        """Calibration index of an angle in the table the core holds."""
        return inverse_angle([self.core[REG_CAL0 + k] for k in range(16)], angle)

    def pulse(self, start, amp, angle, width=PULSE_SAMPLES):
        """A pulse that belongs to no reply (fruit or interference)."""
        cal = [self.core[REG_CAL0 + k] for k in range(16)]
        index = inverse_angle(cal, angle)
        for offset in range(0, width, PULSE_SAMPLES):
            self.pulses.append((start + offset, amp, index, max(0, amp - 90)))

    def render(self):
        rng = self.rng
        length = self.now()
        sums = [0] * length
        diffs = [0] * length
        ctrls = [0] * length
        for g in range(length if self.noise else 0):
            s = 8 + rng.randrange(48)
            sums[g] = s
            diffs[g] = min(1023, max(0, s + rng.randrange(-20, 21)))
            ctrls[g] = 8 + rng.randrange(48)
        strength = [-1] * length
        for start, amp, index, ctrl in sorted(self.pulses):
            for g in range(start, start + PULSE_SAMPLES):
                if 0 <= g < length and amp > strength[g]:
                    strength[g] = amp
                    sums[g] = amp
                    diffs[g] = amp + index - 512
                    ctrls[g] = max(0, min(1023, ctrl - rng.randrange(0, 8)))
        for g, (s, d, c) in self.video.items():
            sums[g], diffs[g], ctrls[g] = s, d, c
        return [make_sample(sums[g], diffs[g], ctrls[g], self.azs[g], self.trigs[g], self.modes[g])
                for g in range(length)]

    # Events

    def event(self, op, arg=0, data=0, at=None):
        self.events.append((self.now() if at is None else at, op, arg, data))

    def _queue(self, operations=1, at=None, extra=0.0):
        """Ring queue at the slow bound; returns the time the operation lands."""
        start = max(float(self.now() if at is None else at), self.queue_end)
        self.queue_end = start + operations * SLOW.ring_op + extra
        return start + SLOW.ring_effect + SLOW.sync

    def write(self, register, value, at=None):
        self.event(OP_RING_WRITE, register, value, at)
        extra = 0.0
        if register == REG_CONTROL and self.registers[REG_CONTROL] and not value & 3:
            extra = SLOW.release_read
        landing = self._queue(at=at, extra=extra)
        if register in SETTING_MASKS:
            self.registers[register] = value & SETTING_MASKS[register]
        elif register == REG_CONTROL:
            self.registers[register] = value & 3
        return landing

    def check(self, register, value=None, at=None):
        if value is None:
            value = self.registers.get(register, 0) if register < 0x20 else 0
        self.event(OP_RING_CHECK, register, value, at)
        self._queue(at=at)

    def reject_after(self, sample):
        """Replies whose F2 comes after a reset, before the next trigger."""
        for f1, f2, reply, mode_c in self.intended:
            if f2 >= sample:
                reply.found = False

    def snapshot(self, at=None):
        self.landing = self.write(REG_SNAPSHOT, 1, at)
        self.core = dict(self.registers)

    def settings(self, values, cal=None, readback=True):
        for register, value in values.items():
            self.write(register, value)
        if cal is not None:
            for k in range(16):
                self.write(REG_CAL0 + k, cal[k])
        if readback:
            for register in values:
                self.check(register)
            if cal is not None:
                for k in range(16):
                    self.check(REG_CAL0 + k)

    def counters(self, block, at=None):
        self.event(OP_COUNTERS, block, 0, at)
        self._queue(SLOW.counter_ops, at)

    def phase(self, number, at=None):
        self.event(OP_PHASE, number, 0, at)

    def ready(self, value, at=None):
        self.event(OP_RPT_READY, 0, value, at)

    def reset_pulse(self, periods, at=None):
        at = self.now() if at is None else at
        if self.queue_end > at:
            raise ValueError("ring frame in flight at the rst_n pulse")
        self.event(OP_RST_PULSE, 0, periods, at)
        self.queue_end = float(at + periods) + 2 + SLOW.ring_op
        self.registers = dict(RESET_VALUES)
        self.core = dict(RESET_VALUES)

    def scan_reset(self, at=None):
        """rst_n low for less than a core clock period, with the SCAN instruction loaded."""
        at = self.now() if at is None else at
        if self.queue_end > at:
            raise ValueError("ring frame in flight at the rst_n pulse")
        self.event(OP_SCAN_RST, 0, 0, at)
        self.queue_end = float(at) + 2 + SLOW.ring_op
        self.registers = dict(RESET_VALUES)
        self.core = dict(RESET_VALUES)

    def clock_stop(self, block, writes=17, at=None):
        """Sample FIFO filled behind a stopped clk_core, then rst_n twice with it stopped."""
        at = self.now() if at is None else at
        if self.queue_end > at:
            raise ValueError("ring frame in flight at the clock stop")
        self.event(OP_CLOCK_STOP, block, writes, at)
        self.queue_end = float(at + writes) + 2 + SLOW.ring_op
        self.registers = dict(RESET_VALUES)
        self.core = dict(RESET_VALUES)

    def ring_stop(self, samples, at=None):
        """CONTROL cleared after a core reset, with ring_clk stopped before the snapshot."""
        self.event(OP_RING_STOP, 0, samples, at)
        self._queue(at=at, extra=samples)
        self.registers[REG_CONTROL] = 0

    def core_burst(self, before, after, cycles=4, at=None):
        """Sample FIFO filled behind a stopped clk_core, with a burst of it in the drops."""
        at = self.now() if at is None else at
        if self.queue_end > at:
            raise ValueError("ring frame in flight at the core burst")
        self.event(OP_CORE_BURST, cycles, (before << 8) | after, at)

    def mid_reset(self, block, kind, running, at=None):
        """One domain reset with the sample FIFO's drop flag set."""
        at = self.now() if at is None else at
        if self.queue_end > at:
            raise ValueError("ring frame in flight at the reset in mid-overflow")
        self.event(OP_MID_RESET, block, kind | (int(running) << 4), at)
        self.queue_end = float(at + 18) + 2 + SLOW.ring_op
        self.registers[REG_CONTROL] = 0
        if kind == RESET_CHIP:
            self.registers = dict(RESET_VALUES)
            self.core = dict(RESET_VALUES)

    def core_pause(self, nanoseconds, at=None):
        """clk_core held in mid-traffic for a time that the sample FIFO covers."""
        self.event(OP_CORE_PAUSE, 0, nanoseconds, at)

    def hold_core(self, start_ps, nanoseconds):
        """No rising edge of clk_core from start_ps, counted from the launch of sample 0,
        for the given time, then one edge at its end, whose time is returned.
        """
        end_ps = start_ps + 1000 * nanoseconds
        for op, time in ((OP_CORE_HOLD, start_ps), (OP_CORE_RUN, end_ps)):
            sample, offset = divmod(time, SAMPLE_PS)
            self.event(op, 0, offset, sample)
        return end_ps

    def settle(self, margin=400):
        """Idle until the last snapshot has landed, plus a margin."""
        target = int(self.landing) + 1 + margin
        if target > self.now():
            self.idle(target - self.now())

    def finish(self, block=0, idle=650):
        """Counter block once the last pass has ended, then the end of the case."""
        self.idle(idle)
        self.counters(block)
        self.idle(1)
        self.events.append((self.now() - 1, OP_END, 0, 0))


# --------------------------------------------------------------------
# Settings used by the cases
# --------------------------------------------------------------------

def all_settings(**changes):
    values = {
        REG_DET_THRESH: 0x00B4,
        REG_RSLS_MARGIN: 0x0018,
        REG_AMP_TOL: 0x0028,
        REG_ANG_TOL: 0x0014,
        REG_RNG_TOL: 0x000C,
        REG_AZ_WIN: 0x0040,
        REG_AZ_CLOSE: 0x0060,
        REG_CODE_TOL: 0x0001,
        REG_MIN_HITS: 0x0003,
    }
    names = {
        "det_thresh": REG_DET_THRESH, "rsls_margin": REG_RSLS_MARGIN,
        "amp_tol": REG_AMP_TOL, "ang_tol": REG_ANG_TOL, "rng_tol": REG_RNG_TOL,
        "az_win": REG_AZ_WIN, "az_close": REG_AZ_CLOSE, "code_tol": REG_CODE_TOL,
        "min_hits": REG_MIN_HITS,
    }
    for name, value in changes.items():
        values[names[name]] = value
    return values


def setup(case, cal=STANDARD_CAL, snapshots=1, **changes):
    """Settings that differ from the reset values, snapshots, then the settling gap."""
    values = {register: value for register, value in all_settings(**changes).items()
              if value != RESET_VALUES[register]}
    case.settings(values, cal, readback=False)
    for _ in range(snapshots):
        case.snapshot()
    case.settle(400)


def closing_trigger(case, az):
    """A trigger that moves the beam on so that every open plot closes."""
    case.sweep(1, az & 0xFFF)


# --------------------------------------------------------------------
# Case: basic
# --------------------------------------------------------------------

def centred(first_az, step, sweeps, offset=0):
    """Azimuth in quarter counts at the middle of the sweeps an aircraft replies in."""
    middle = (min(sweeps) + max(sweeps)) / 2.0
    return int(round(4 * (first_az + step * middle))) + offset


def case_basic():
    case = Case("basic", 1001, "register access, snapshot, clean Mode A and C plots, RSLS")

    # reset values
    for register in (REG_CAPABILITY, REG_CONTROL, REG_DET_THRESH, REG_RSLS_MARGIN,
                     REG_AMP_TOL, REG_ANG_TOL, REG_RNG_TOL, REG_AZ_WIN, REG_AZ_CLOSE,
                     REG_CODE_TOL, REG_MIN_HITS):
        case.check(register)
    for k in range(16):
        case.check(REG_CAL0 + k)
    for register in (0x0D, 0x0F, 0x32, 0x7F):
        case.check(register, 0)

    # case settings and one snapshot, read back while the traffic runs
    values = all_settings()
    case.settings(values, STANDARD_CAL, readback=False)
    case.snapshot()
    for register in values:
        case.check(register)
    for k in range(16):
        case.check(REG_CAL0 + k)
    case.check(REG_CONTROL, 0)

    # unused bits, read-only and unmapped writes, then the settings restored
    case.write(REG_DET_THRESH, 0xFFFF)
    case.check(REG_DET_THRESH, 0x03FF)
    case.write(REG_AZ_CLOSE, 0xFFFF)
    case.check(REG_AZ_CLOSE, 0x0FFF)
    case.write(REG_CODE_TOL, 0xFFFF)
    case.check(REG_CODE_TOL, 0x000F)
    case.write(REG_MIN_HITS, 0xFFFF)
    case.check(REG_MIN_HITS, 0x001F)
    case.write(REG_CAPABILITY, 0x0000)
    case.check(REG_CAPABILITY, CAPABILITY)
    case.write(0x0D, 0xFFFF)
    case.check(0x0D, 0)
    case.write(0x20, 0xFFFF)
    for register in (REG_DET_THRESH, REG_AZ_CLOSE, REG_CODE_TOL, REG_MIN_HITS):
        case.write(register, values[register])
    case.settle(400)

    # Mode A sweeps, then interlaced Mode C and Mode A sweeps
    first_az = 1008
    step = 6
    length = 1850

    def aircraft(label, n, sweeps, code, altitude, amp, offset, drift=0.0):
        return Aircraft(label, n, centred(first_az, step, sweeps, offset), code, altitude, amp,
                        drift=drift, sweeps=set(sweeps))

    targets = [
        aircraft("A1", 110, range(0, 4), mode_a("1234"), 5000, 620, 1, drift=0.5),
        aircraft("A2", 540, range(0, 4), mode_a("7312"), 12000, 480, 3, drift=-0.25),
        aircraft("A3", 970, range(1, 5), mode_a("0456"), 31000, 760, 2),
        aircraft("A4", 1400, range(2, 6), mode_a("2100"), 2300, 420, 0, drift=1.0),
        aircraft("A5", 110, range(4, 7), mode_a("6543"), 18700, 560, 2),
        aircraft("A6", 1400, range(0, 2), mode_a("5021"), 8000, 500, 0),
        aircraft("A7", 545, range(5, 7), mode_a("3306"), 14000, 640, 1),
    ]
    sidelobe = aircraft("S1", 975, range(5, 7), mode_a("7777"), 9000, 800, 0)

    az = first_az
    for number in range(7):
        mode_c = 0 if number < 2 else (number + 1) % 2
        replies = [t.reply(case.rng, number, az, mode_c) for t in targets]
        replies.append(sidelobe.reply(case.rng, number, az, mode_c, sidelobe=True))
        start = case.sweep(length, az, replies, mode_c)
        az += step

    # MIN_HITS from 3 to 2 once A6 has closed and before A7 closes
    case.write(REG_MIN_HITS, 2, at=start + 650)
    case.check(REG_MIN_HITS, at=start + 650)
    case.snapshot(at=start + 650)
    closing_trigger(case, az - step + 30)
    case.notes += [
        "S1 replies through the sidelobes (control above sum) and must give no plot",
        "MIN_HITS goes from 3 to 2 by snapshot: A6 (2 hits, closed before) is not reported, "
        "A7 (2 hits, closed after) is",
    ]
    case.finish()
    return case


# --------------------------------------------------------------------
# Case: garble
# --------------------------------------------------------------------

def group(base, *replies):
    for reply in replies:
        reply.start += base
    return list(replies)


def packed(*groups):
    """Groups one after another, each clear of the slots of the one before."""
    replies = []
    bases = []
    base = 100
    for members in groups:
        bases.append(base)
        replies += group(base, *members)
        base = max(r.start + r.spacing for r in replies) + 20
    return replies, bases, base + 10


def case_garble():
    case = Case("garble", 2002, "overlapping replies, garbled bits, fifth reply, pulse assignment")
    case.strict = False
    setup(case, az_win=8, az_close=16, min_hits=1, code_tol=0, ang_tol=20, amp_tol=40)
    az = 300

    # two apart, two colliding within one sample, three and four at once
    replies, _, length = packed(
        [Reply(0, 600, -20, mode_a("1234"), label="G1a"),
         Reply(13, 450, 24, mode_a("5670"), label="G1b")],
        [Reply(0, 600, -16, mode_a("4321"), clean=False, label="G2a"),
         Reply(59, 480, 28, mode_a("2065"), clean=False, label="G2b")],
        [Reply(0, 620, -30, mode_a("7070"), clean=False, label="G3a"),
         Reply(10, 520, 0, mode_a("0707"), clean=False, label="G3b"),
         Reply(20, 420, 30, mode_a("1111"), clean=False, label="G3c")],
        [Reply(0, 700, -40, mode_a("0100"), clean=False, label="G4a"),
         Reply(41, 560, -10, mode_a("0020"), clean=False, label="G4b"),
         Reply(82, 450, 20, mode_a("2000"), clean=False, label="G4c"),
         Reply(123, 380, 45, mode_a("0001"), clean=False, label="G4d")])
    case.sweep(length, az, replies, trig_len=3)
    az += 32

    # fifth reply, amplitude against angle, framing at 405 and 407, X pulse
    replies, _, length = packed(
        [Reply(0, 650, -30, mode_a("0400"), clean=False, label="G5a"),
         Reply(35, 550, -10, mode_a("0040"), clean=False, label="G5b"),
         Reply(70, 470, 10, mode_a("0002"), clean=False, label="G5c"),
         Reply(105, 400, 30, mode_a("4000"), clean=False, label="G5d"),
         Reply(140, 600, 50, mode_a("0000"), found=False, label="G5e")],
        [Reply(0, 500, -40, mode_a("1357"), clean=False, label="G6a"),
         Reply(87, 520, 40, mode_a("2460"), clean=False, label="G6b"),
         Reply(203, 700, -38, mode_a("3010"), clean=False, label="G6c")],
        [Reply(0, 600, 5, mode_a("4444"), spacing=405, label="G7")],
        [Reply(0, 580, -5, mode_a("3333"), spacing=407, x_pulse=True, label="G8")])
    case.sweep(length, az, replies, trig_len=2)
    az += 32

    # Mode C: clean, overlapping, fruit near and above a position, stray angle
    replies, bases, length = packed(
        [Reply(0, 640, 12, gillham(24300), label="G9a")],
        [Reply(0, 600, -20, gillham(8800), clean=False, label="G9b"),
         Reply(30, 560, 25, gillham(9100), clean=False, label="G9c")],
        [Reply(0, 600, 0, gillham(15000), clean=False, label="G10")])
    start = case.sweep(length, az, replies, mode_c=1)
    g10 = start + bases[2]
    case.pulse(g10 + 29 * 2, 300, 0)
    case.pulse(g10 + 29 * 4 - 3, 610, 2, width=18)
    case.pulse(g10 + 29 * 8, 605, 40)
    az += 32

    # the same groups again in Mode A with the amplitudes swapped
    replies, _, length = packed(
        [Reply(0, 480, -16, mode_a("4321"), clean=False, label="G2c"),
         Reply(59, 600, 28, mode_a("2065"), clean=False, label="G2d")],
        [Reply(0, 420, -30, mode_a("7070"), clean=False, label="G3d"),
         Reply(10, 520, 0, mode_a("0707"), clean=False, label="G3e"),
         Reply(20, 620, 30, mode_a("1111"), clean=False, label="G3f")])
    case.sweep(max(length, 700), az, replies)
    az += 32

    # Odd tolerances, with pulses on both sides of each bound
    case.idle(100)
    case.write(REG_ANG_TOL, 21)
    case.write(REG_AMP_TOL, 37)
    case.snapshot()
    case.settle(400)
    replies = tolerance_replies(case, 21, 37)
    case.sweep(replies[-1].start + 436, az, replies)
    az += 32

    # Shared positions one sample before and after a code position. The calibration
    # tables of the next sweeps are written meanwhile.
    replies = shared_stream([7, 9, 12, 11, 5, 6, 10, 1, 8, 3, 13, 4, 2], 1, 100, "S")
    first = replies[-1].start + 600
    replies += shared_stream([5, 12, 9, 7, 11, 1, 4, 13, 8, 3, 6, 10, 2], -1, first, "T")
    first = replies[-1].start + 600
    replies += holder_chain(range(1, 14), 1, first, "U")
    start = case.sweep(replies[-1].start + 436, az, replies)
    for k in range(16):
        case.write(REG_CAL0 + k, BIT_CAL[k], at=start)
    case.write(REG_ANG_TOL, 0, at=start)
    az += 32

    # Every calibration bit, each value in one of the two tables: F1 at the top of each
    # segment and F2 at the same angle in another segment, with ANG_TOL 0
    for table in (BIT_CAL, [value ^ 0xFFFF for value in BIT_CAL]):
        if table is not BIT_CAL:
            for k in range(16):
                case.write(REG_CAL0 + k, table[k], at=start)
        case.idle(100)
        case.snapshot()
        case.settle(400)
        replies = calibration_replies(case)
        start = case.sweep(replies[-1].start + 436, az, replies)
        az += 32

    closing_trigger(case, az + 32)
    case.notes += [
        "ANG_TOL 21 and AMP_TOL 37: code and F2 pulses on both sides of each bound",
        "streams S and T: F2 of the reply before lies one sample before (S) or after (T) a "
        "code position, so the position is shared and its bit not confident",
        "chain U: as stream S, with the reply before held in slot 3",
        "two calibration tables, bitwise complements, with ANG_TOL 0: each reply has its F1 "
        "and F2 in different segments at the same angle",
        "every reply is its own plot, so each report shows one reply's decoded code",
        "group G5 holds five overlapping replies, the last is dropped (FIFTH_DROPS)",
        "G7 and G8 frame at 405 and 407 samples, G8 carries an X pulse",
    ]
    case.finish()
    return case


# Calibration table whose angle ranges overlap, so that each segment's top angle is
# also found in another segment, in this table and in its complement
BIT_CAL = [0x0EE5, 0xC532, 0xE23C, 0xED20, 0xFBE5, 0x091F, 0x03D1, 0xD30A,
           0x39E8, 0xE627, 0x0AFF, 0xE91D, 0x38C7, 0x3DD5, 0x0E00, 0xCE3B]

# Replies 155 samples apart (10 mod 29) keep every pulse off the positions of the others
CLEAR_SPACING = 155


def tolerance_replies(case, ang_tol, amp_tol):
    """Code and F2 pulses at each amplitude and angle bound and one step outside it."""
    replies = []
    for angle, amp in ((-40, 685), (51, 367), (39, 604), (-67, 329)):
        index = case.index_of(angle)
        low = case.index_of(angle - ang_tol)
        high = case.index_of(angle + ang_tol)
        marks = {1: (amp, case.index_of(angle - ang_tol - 1)), 2: (amp, low), 3: (amp, high),
                 4: (amp, case.index_of(angle + ang_tol + 1)), 5: (amp - amp_tol - 1, index),
                 6: (amp - amp_tol, index), 8: (amp + amp_tol, index),
                 9: (amp + amp_tol + 1, index)}
        replies.append(Reply(0, amp, angle, 0, clean=False, marks=marks, label="B%d" % angle))
        for f2, found in (((amp - amp_tol, low), True), ((amp + amp_tol, high), True),
                          ((amp - amp_tol, case.index_of(angle - ang_tol - 1)), False),
                          ((amp + amp_tol, case.index_of(angle + ang_tol + 1)), False),
                          ((amp - amp_tol - 1, low), False), ((amp + amp_tol + 1, high), False)):
            replies.append(Reply(0, amp, angle, 0, f2=f2, found=found, label="F%d" % angle))
    for number, reply in enumerate(replies):
        reply.start = 100 + CLEAR_SPACING * number
    return replies


def shared_stream(leads, side, first, label):
    """Replies whose F1 follow each other by 29m + side samples, m taken from leads.

    The F2 of each reply then lies one sample off position 14 - m of the next, which is
    shared. For m = 7 that position is X, so the reply before carries a D4 pulse instead.
    """
    replies = [Reply(first, 560, 10, 0, clean=False, label="%s0" % label)]
    for number, m in enumerate(leads):
        if m == 7:
            replies[-1].code = 1 << POSITION_BIT[13]
        replies.append(Reply(replies[-1].start + CODE_SAMPLES * m + side, 560, 10, 0,
                             clean=False, label="%s%d" % (label, number + 1)))
    return replies


def holder_chain(leads, side, first, label):
    """Pairs A, B with B 29m + side samples after A, each A found with three slots held.

    The B of one pair and two holders after it occupy three slots when the next A is
    found. Their spacing keeps every two edges 12 samples apart and no two of different
    replies 404 to 408 apart, and never holds more than four replies at once.
    """
    replies = [Reply(first, 560, 10, 0, clean=False, label="%s0" % label)]
    for number, m in enumerate(leads):
        lead = CODE_SAMPLES * m + side
        before = replies[-1].start
        for gap in range(max(112, 420 - lead), 407):
            starts = [before + gap // 3, before + 2 * gap // 3, before + gap, before + gap + lead]
            held = [r.start for r in replies[-8:]] + starts
            points = held + [t + 406 for t in held]
            if (all(abs(x - y) >= 12 and not 404 <= abs(x - y) <= 408
                    for i, x in enumerate(points) for y in points[i + 1:] if abs(x - y) != 406)
                    and all(sum(1 for u in held if 0 < t - u <= 406) <= 3 for t in starts)):
                break
        else:
            raise ValueError("no spacing for lead %d" % lead)
        names = ["%s%s%d" % (label, role, number) for role in "hiab"]
        for start, name in zip(starts, names):
            replies.append(Reply(start, 560, 10, 0, clean=False, label=name))
        if m == 7:
            replies[-2].code = 1 << POSITION_BIT[13]
    return replies


def calibration_replies(case):
    """F1 at the top index of each segment, F2 at the same angle in another segment."""
    cal = [case.core[REG_CAL0 + k] for k in range(16)]
    replies = []
    for segment in range(16):
        index = segment * 64 + 63
        angle = calibration_angle(cal, index)
        others = [i for i in range(1024)
                  if i >> 6 != segment and calibration_angle(cal, i) == angle]
        if not others:
            raise ValueError("angle %d of segment %d is in no other segment" % (angle, segment))
        other = min(others, key=lambda i: (abs((i & 63) - 32), i))
        replies.append(Reply(100 + CLEAR_SPACING * segment, 512, angle, 0, index=index,
                             f2=(512, other), label="K%d" % segment))
    return replies


# --------------------------------------------------------------------
# Case: workload
# --------------------------------------------------------------------

def pulse_offsets(code):
    offsets = []
    for k in range(1, 14):
        bit = POSITION_BIT[k]
        if bit is not None and code >> bit & 1:
            offsets.append(CODE_SAMPLES * k)
    return offsets


def case_workload(count=26, length=3000, fruit=10):
    case = Case("workload", 3003, "dense garble over eight sweeps, azimuth through north")
    case.strict = False
    setup(case, cal=DESCENDING_CAL, az_win=24, az_close=48, min_hits=2, code_tol=2,
          ang_tol=16, rng_tol=12)
    rng = random.Random(33)

    # Framing pulses are kept 11 samples clear of every other pulse, so that most
    # replies decode while their code pulses still garble each other.
    aircraft = []
    placed = []
    while len(aircraft) < count:
        code = 0
        for bit in rng.sample(range(12), rng.randrange(2, 6)):
            code |= 1 << bit
        altitude = rng.randrange(10, 400) * 100
        n = rng.randrange(40, length - 460)
        pulses = [0, 406] + pulse_offsets(code) + pulse_offsets(gillham(altitude))
        clear = True
        for other_n, other_pulses in placed:
            for framing in (0, 406):
                if any(abs(n + framing - other_n - p) <= 10 for p in other_pulses):
                    clear = False
                if any(abs(other_n + framing - n - p) <= 10 for p in pulses):
                    clear = False
        if not clear:
            continue
        placed.append((n, pulses))
        aircraft.append(Aircraft("W%02d" % len(aircraft), n,
                                 (4 * rng.randrange(4080, 4104) + rng.randrange(4)) % 16384,
                                 code, altitude, rng.randrange(300, 820), beam=8))

    # replies of every aircraft in the beam and random fruit pulses
    az = 4084
    for number in range(8):
        mode_c = number % 2
        replies = []
        for target in aircraft:
            reply = target.reply(case.rng, case.sweeps, az, mode_c)
            if reply is not None:
                reply.clean = False
                reply.found = None
                replies.append(reply)
        start = case.now()
        for _ in range(fruit):
            case.pulse(start + rng.randrange(20, length - 20), rng.randrange(220, 900),
                       rng.randrange(-60, 61))
        case.sweep(length, az, replies, mode_c)
        az = (az + 2) & 0xFFF
    closing_trigger(case, az + 30)
    case.notes += [
        "%d aircraft, about 16 replies a sweep, %d fruit pulses a sweep, antenna through north"
        % (count, fruit),
    ]
    case.finish()
    return case


# --------------------------------------------------------------------
# Case: pipeline
# --------------------------------------------------------------------

def n_for_range(range_value):
    n = (range_value * 4096) // 4244
    while range_of(n) < range_value:
        n += 1
    if range_of(n) != range_value:
        raise ValueError("range %d is not reached by any sample" % range_value)
    return n


def expect_bins(replies, bins):
    for reply, bin_number in zip(replies, bins):
        if range_of(reply.start) >> 4 != bin_number:
            raise ValueError("%s lies in bin %d, not %d"
                             % (reply.label, range_of(reply.start) >> 4, bin_number))


def case_pipeline():
    case = Case("pipeline", 4004, "back-to-back replies, neighbour bins, displaced plots, 31 hits, "
                "drains cut by a swap")
    case.strict = False
    case.loose_counters = {"UNDRAINED", "CORRELATED"}
    setup(case, az_win=16, az_close=120, rng_tol=40, min_hits=1, code_tol=0)
    first_az = 2000
    sweeps = [[] for _ in range(9)]

    def reply(sweep, n, az_qc, amp, label, code=0):
        antenna = first_az + sweep
        item = Reply(n, amp, az_qc - 4 * antenna, code, clean=False, label=label)
        sweeps[sweep].append(item)
        return item

    # Region A: n to n+3 in bins b, b, b+1, b+1 with bin b+1 taken, so that new plots
    # are placed through the forward, the write-back list and the bank, then all
    # four replies come again and update their plots back to back.
    b = 31
    while range_of(n_for_range(16 * b) + 30) >> 4 != b + 1:
        b += 1
    n0 = n_for_range(16 * b)
    centre = 4 * first_az
    expect_bins([reply(0, n0 + 21, centre + 100, 450, "A-block")], [b + 1])
    for sweep in (2, 3):
        group_a = [reply(sweep, n0 + offset, centre + az, amp, "A%d" % index)
                   for index, (offset, az, amp) in
                   enumerate([(0, -48, 700), (10, -16, 600), (20, 16, 500), (30, 48, 400)])]
        expect_bins(group_a, [b, b, b + 1, b + 1])

    # Region B: four replies of one aircraft back to back into one plot
    nb = 980
    aircraft_b = 4 * first_az + 23
    reply(1, nb, aircraft_b, 560, "B0", mode_a("4000"))
    for index, (offset, az) in enumerate([(0, 12), (12, -8), (24, 10), (36, -6)]):
        reply(2, nb + offset, aircraft_b + az, 560, "B%d" % (index + 1), mode_a("4000"))

    # Region C: one aircraft, four replies a sweep for nine sweeps, 36 hits. It comes
    # first in range, so that the sweeps with no other region can be short.
    nc = 20
    aircraft_c = 4 * (first_az + 4) + 1
    drift = [0, -5, 4, -3, 6, -2, 5, 10, 10]
    for sweep in range(9):
        for offset in (0, 12, 24, 36):
            reply(sweep, nc + offset, aircraft_c + drift[sweep] + (offset // 12) - 1, 610,
                  "C%d" % sweep)

    # Region D1: a plot opened in the neighbour bin, and a tie between two plots
    c = 95
    n1 = n_for_range(16 * c + 6)
    reply(0, n1, 4 * first_az - 60, 520, "D1-block")
    reply(1, n1 + 2, 4 * first_az - 20, 600, "D1")
    ne = n1 + 200
    while range_of(ne + 5) - range_of(ne) != range_of(ne + 10) - range_of(ne + 5):
        ne += 1
    reply(2, ne, 4 * first_az + 70, 540, "E1")
    reply(2, ne + 10, 4 * first_az + 90, 640, "E2")
    reply(3, ne + 5, 4 * first_az + 80, 590, "E3")

    # Region D2: plot displaced by -2, then its aircraft moves one bin up
    d = 126
    n2 = n_for_range(16 * d + 2)
    for offset, az, amp, label in [(-15, -70, 450, "D2-1"), (1, -30, 560, "D2-0"),
                                   (17, 10, 680, "D2+1")]:
        reply(0, n2 + offset, 4 * first_az + az, amp, label)
    nv = n_for_range(16 * d + 14)
    reply(2, nv, 4 * first_az + 60, 620, "V1")
    reply(3, n_for_range(16 * (d + 1) + 1), 4 * first_az + 62, 620, "V2")

    # Region D3: plot displaced by +3, then its aircraft moves one bin down
    e = 157
    n3 = n_for_range(16 * e + 4)
    for offset, az, amp, label in [(-31, -90, 430, "D3-2"), (0, -40, 530, "D3-0"),
                                   (31, 20, 690, "D3+2")]:
        reply(0, n3 + offset, 4 * first_az + az, amp, label)
    for offset, az, amp, label in [(-15, -64, 480, "D3-1"), (15, -14, 610, "D3+1")]:
        reply(1, n3 + offset, 4 * first_az + az, amp, label)
    reply(2, n_for_range(16 * e + 1), 4 * first_az + 70, 640, "W1")
    reply(3, n_for_range(16 * e - 1), 4 * first_az + 72, 640, "W2")

    # Region R: a plot in each bank, then a reply a little above its range in the same
    # bin and one a little below it. The reply below comes from a lower bin for banks 3
    # to 5, so that every bank but 7 takes a write-back in the upper row of a window.
    # The bins are ordered so that no F2 meets another reply's F1, and neighbours in
    # range differ in amplitude, so that no reply takes another's pulses as its code.
    r_az = 4 * first_az + 120
    for bank, (w, open_fine, above_fine, below_bin, below_fine, amp) in enumerate([
            (40, 8, 13, 40, 3, 420), (49, 8, 13, 49, 3, 520), (58, 8, 13, 58, 3, 620),
            (83, 2, 9, 82, 14, 520), (92, 1, 9, 90, 14, 620), (101, 1, 9, 98, 14, 420),
            (70, 8, 13, 70, 3, 420), (111, 8, 13, 111, 3, 520)]):
        opened = reply(4, n_for_range(16 * w + open_fine), r_az, amp, "R%d" % bank)
        above = reply(5, n_for_range(16 * w + above_fine), r_az, amp, "R%d+" % bank)
        below = reply(6, n_for_range(16 * below_bin + below_fine), r_az, amp, "R%d-" % bank)
        expect_bins([opened, above, below], [w, w, below_bin])
        if w % 8 != bank:
            raise ValueError("region R bin %d is not in bank %d" % (w, bank))

    # Region D4: as D3 with the displaced plot in bank 6, so that the reply from the bin
    # below its own writes bank 6 in the upper row of its window
    f = 131
    n4 = n_for_range(16 * f + 4)
    d4_az = 4 * (first_az + 4)
    for offset, az, amp, label in [(-31, -90, 430, "D4-2"), (0, -40, 530, "D4-0"),
                                   (31, 20, 690, "D4+2")]:
        reply(4, n4 + offset, d4_az + az, amp, label)
    for offset, az, amp, label in [(-15, -64, 480, "D4-1"), (15, -14, 610, "D4+1")]:
        reply(5, n4 + offset, d4_az + az, amp, label)
    reply(6, n_for_range(16 * f + 1), d4_az + 70, 640, "Y1")
    reply(7, n_for_range(16 * f - 1), d4_az + 72, 640, "Y2")

    case.notes += [
        "bins %d to %d: four new plots placed at b, b-1, b+2, b+3 past a plot in b+1, "
        "then updated back to back" % (b - 1, b + 3),
        "range %d: four replies of one aircraft update one plot back to back" % range_of(nb),
        "range %d: one plot of 36 hits, count held at 31" % range_of(nc),
        "bin %d: plot opened in bin %d and reported at its own range" % (c, c - 1),
        "range %d: reply halfway between two plots goes to the lower bin" % range_of(ne + 5),
        "bin %d: plot opened at -2, aircraft moves to bin %d and still updates it" % (d, d + 1),
        "bin %d: plot opened at +3, aircraft moves to bin %d and still updates it" % (e, e - 1),
        "bins 40 to 111: replies above and below a plot in each bank, from the bin below "
        "for banks 3 to 5",
        "bin %d: as bin %d, with the displaced plot in bank 6" % (f, e),
    ]
    az = first_az
    for sweep in range(9):
        case.sweep(sweep_length(sweeps[sweep]), az, sweeps[sweep], mode_c=0)
        az += 1
    closing_trigger(case, az + 59)

    # MIN_HITS 17 once that pass has ended. Plots of one and two hits in every bank and
    # one of 16 hits must not be reported, the one of 17 hits must.
    case.idle(700)
    case.write(REG_MIN_HITS, 17)
    case.check(REG_MIN_HITS)
    case.snapshot()
    case.settle(400)
    az += 60
    first_az = az
    sweeps = [[] for _ in range(5)]
    n17 = n_for_range(16 * 3 + 4)
    n16 = n_for_range(16 * 38 + 4)
    for sweep in range(5):
        for offset in ((0, 12, 24, 36) if sweep < 4 else (0,)):
            reply(sweep, n17 + offset, 4 * (first_az + 2) + offset // 12, 600, "H17")
        for offset in ((0, 12, 24, 36) if sweep < 4 else ()):
            reply(sweep, n16 + offset, 4 * (first_az + 2) - offset // 12, 520, "H16")
    n = n16 + 410
    for index in range(16):
        w = (range_of(n) >> 4) + 1
        w += (index - w) % 8
        item = reply(0, n_for_range(16 * w + 7), 4 * (first_az + 2) + 3, (460, 640)[index % 2],
                     "M%d" % index)
        n = item.start + 104
        if index < 8:
            reply(1, item.start + 1, 4 * (first_az + 2) + 5, item.amp, "M%d+" % index)
    case.notes.append("MIN_HITS 17: plots M of one or two hits in every bank and H16 of 16 "
                      "hits give no report, H17 of 17 hits does")
    for sweep in range(5):
        case.sweep(sweep_length(sweeps[sweep]), az, sweeps[sweep], mode_c=0)
        az += 1
    closing_trigger(case, az + 59)
    case.idle(700)
    swap_phase(case, az + 120)
    case.finish()
    return case


def swap_phase(case, az, cuts=(2, 3, 2, 3, 2, 3)):
    """Phase 1: drains cut by a swap, with the new table holding other replies.

    Each trial drains a table of replies P to the end, then a table of replies Q
    that a trigger a few samples later cuts. The table handed over at the cut
    still holds P, whose plots have closed, so a Q reply that read it would
    report a P plot twice. Q lies ahead of the beam and never closes. The cut
    lengths move the swap against the issue cycles, and the counter blocks show
    in which trials the last issue fell in the cycle before the swap.
    """
    case.write(REG_MIN_HITS, 1)
    case.check(REG_MIN_HITS)
    case.snapshot()
    case.settle(400)
    case.phase(1)
    case.counters(1)
    case.idle(1400)

    ahead = az + 1024
    layout = [(100 + 460 * group + 12 * member, angle, amp)
              for group in range(3)
              for member, (angle, amp) in enumerate([(-60, 450), (-20, 560), (20, 670), (60, 780)])]
    block = 2
    for trial, cut in enumerate(cuts):
        replies_p = [Reply(n, amp, angle, 0, clean=False, label="P%d.%d" % (trial, index))
                     for index, (n, angle, amp) in enumerate(layout)]
        replies_q = [Reply(n + 200, amp, angle, 0, clean=False, label="Q%d.%d" % (trial, index))
                     for index, (n, angle, amp) in enumerate(layout)]
        start = case.sweep(sweep_length(replies_p), az, replies_p)
        if trial:
            case.counters(block, at=start + 600)
            block += 1
        case.sweep(sweep_length(replies_q), ahead, replies_q)
        case.sweep(cut, ahead)
        az += 60
    start = case.sweep(700, az)
    case.counters(block, at=start + 600)
    case.idle(1400)
    case.notes.append("phase 1: %d drains of 12 replies cut %s samples after their swap, "
                      "the table handed over at the cut holding replies already reported"
                      % (len(cuts), "/".join(str(c) for c in cuts)))


def sweep_length(replies):
    """A sweep that ends 30 samples after its last F2, and at least 650 samples."""
    return max([650] + [r.start + r.spacing + 30 for r in replies])


# --------------------------------------------------------------------
# Case: edges
# --------------------------------------------------------------------

def case_edges():
    case = Case("edges", 5005, "range bins 0, 1, 4094 and 4095, full and undrained tables")
    case.loose_counters = {"UNDRAINED", "CORRELATED"}
    setup(case, az_win=16, az_close=40, min_hits=1, rng_tol=12, code_tol=0)
    az = 600

    # bins 0 and 1, F1 on the trigger sample, then a window cut at bin 0
    case.sweep(650, az, [Reply(0, 600, 0, mode_a("1200"), label="X0")])
    replies = [
        Reply(-4, 560, 40, 0, found=False, label="before"),
        Reply(6, 500, -40, mode_a("0012"), label="X1"),
        Reply(20, 700, 60, mode_a("0300"), label="X2"),
    ]
    case.sweep(650, az, replies)

    # One sweep over the full range with the antenna turning: 508 fillers fill the
    # hit table up to T1 to T4 in bins 4093 to 4095, and two more replies at range
    # 65535 find it full. The fillers lie ahead of the beam, so they never close.
    az += 30
    rate = 1.0 / 7925.0
    fillers = []
    for index in range(508):
        fillers.append(Reply(120 + 104 * index, 500 + (index % 5) * 40, 100, 0, clean=False,
                             found=None, label="F%d" % index))
    targets = [(n_for_range(4093 * 16 + 1), -60, 520, mode_a("4001"), "T1"),
               (n_for_range(4094 * 16 + 2), -20, 610, mode_a("0440"), "T2"),
               (n_for_range(4095 * 16 + 1), 20, 700, mode_a("2202"), "T3"),
               (n_for_range(65535) + 1, 60, 450, mode_a("7007"), "T4")]
    replies = []
    for n, angle, amp, code, label in targets:
        replies.append(Reply(n, amp, angle, code, clean=label == "T1", label=label))
    first = targets[0][0]
    late = [Reply(first + 470, 560, 100, 0, clean=False, label="L1"),
            Reply(first + 490, 600, 100, 0, clean=False, label="L2")]
    length = first + 490 + 406 + 30
    case.sweep(length, az, fillers + replies + late, rate=rate)
    for n, angle, amp, code, label in targets:
        f2_az = (az + int(rate * (n + 406))) & 0xFFF
        if f2_az != (az + int(rate * n)) & 0xFFF:
            case.notes.append("reply %s sees the antenna move between F1 and F2" % label)

    # The drain of the full table ends and its pass closes T1 to T3 but no filler.
    # Eight more replies ahead of the beam are then cut by a trigger two samples
    # after the next one.
    az += 30
    base = 20
    cut = []
    for group_start in (base, base + 480):
        for offset in (0, 12, 24, 36):
            cut.append(Reply(group_start + offset, 520 + offset * 4, 100, 0, clean=False,
                             found=None, label="U%d" % len(cut)))
    case.sweep(max(950, base + 480 + 36 + 406 + 30), az, cut)
    case.sweep(2, az)
    case.sweep(1, az)
    case.notes += [
        "F1 on the trigger sample gives range 0, a reply with F1 before the trigger is ignored",
        "X1 (bin 0) opens in bin 1 because bin -1 does not exist, X2 (bin 1) then in bin 2",
        "T4 at range 65535 finds bins 4093 to 4095 taken and is counted in WINDOW_FULL",
        "L1 and L2 come after 512 replies in one sweep and are counted in TABLE_FULL",
        "the eight U replies are cut by a trigger two samples after their swap, so "
        "UNDRAINED is only required to be non-zero",
    ]
    case.finish()
    return case


# --------------------------------------------------------------------
# Case: backpressure
# --------------------------------------------------------------------

def single_plots(case, rng, sweep_number, lanes, shift):
    """Two replies of new aircraft in each lane, every one a plot of its own."""
    replies = []
    for lane in range(lanes):
        base = 100 + shift * sweep_number + 440 * lane
        for offset, angle in ((0, -30), (14, 30)):
            code = 0
            for bit in rng.sample(range(12), 3):
                code |= 1 << bit
            replies.append(Reply(base + offset, rng.randrange(420, 760),
                                 angle + rng.randrange(-6, 7), code, clean=False,
                                 label="P%d.%d" % (sweep_number, lane)))
    return replies


def case_backpressure():
    case = Case("backpressure", 6006, "report port held off over several sweeps, then released")
    setup(case, az_win=16, az_close=40, min_hits=1, code_tol=0)
    rng = random.Random(66)
    lanes = 3
    shift = 50
    length = 100 + 440 * (lanes - 1) + 3 * shift + 14 + 406 + 30
    az = 3000
    step = 24

    # normal traffic, phase 0
    case.sweep(length, az, single_plots(case, rng, 0, lanes, shift))
    az += step
    start = case.sweep(length, az)
    az += step

    # rpt_ready low over four sweeps of new plots, phase 1
    case.phase(1, at=start + 800)
    case.ready(0, at=start + 900)
    low = start + 900
    for number in range(4):
        case.sweep(length, az, single_plots(case, rng, number, lanes, shift))
        az += step
    start = case.sweep(length, az)
    az += step
    case.ready(1, at=start + 700)
    case.notes.append("rpt_ready is low from sample %d to %d, reports are complete after that"
                      % (low, start + 700))

    # released, then normal traffic again, phase 2
    start = case.sweep(length, az)
    case.phase(2, at=start + 1000)
    az += step
    case.sweep(length, az, single_plots(case, rng, 3, lanes, shift))
    az += step
    closing_trigger(case, az)
    case.finish()
    return case


# --------------------------------------------------------------------
# Case: resets
# --------------------------------------------------------------------

RESET_SETTINGS = dict(det_thresh=150, rsls_margin=24, az_win=24, az_close=40, min_hits=2,
                      code_tol=1, rng_tol=12, amp_tol=36, ang_tol=18)


def case_resets():
    case = Case("resets", 7007, "core, sample and rst_n resets in mid-traffic")
    case.allow_optional = True
    setup(case, cal=STANDARD_CAL, snapshots=2, **RESET_SETTINGS)
    first_az = 1500
    step = 8
    length = 1450
    lanes = (150, 580, 1010)

    def aircraft(label, lane, sweeps, code, altitude, amp, offset=0, delay=0):
        return Aircraft(label, lanes[lane] + delay, centred(first_az, step, sweeps, offset), code,
                        altitude, amp, sweeps=set(sweeps))

    # R1 and V1 lie between the case's detection threshold and the reset value. R1 has
    # the lowest bin of the plots closed in the pass of the sample reset, so its report
    # is the one in the output register.
    targets = [
        aircraft("P1", 0, range(0, 3), mode_a("1414"), 7000, 600, 1),
        aircraft("P2", 1, range(0, 3), mode_a("2525"), 16000, 520, 2),
        aircraft("P3", 2, range(0, 3), mode_a("3636"), 27000, 680, 3),
        aircraft("Q1", 0, range(3, 5), mode_a("4747"), 35000, 640, 1),
        aircraft("Q2", 1, range(3, 5), mode_a("5151"), 9000, 560, 2),
        aircraft("Q3", 2, range(3, 5), mode_a("6262"), 12000, 600, 3),
        aircraft("R1", 0, range(5, 8), mode_a("1515"), 21000, 175, 1),
        aircraft("R2", 0, range(5, 8), mode_a("2626"), 4000, 620, 2, delay=14),
        aircraft("R3", 1, range(5, 8), mode_a("3030"), 15000, 560, 2),
        aircraft("R4", 1, range(5, 8), mode_a("4040"), 26000, 700, 1, delay=14),
        aircraft("R5", 2, range(5, 8), mode_a("5050"), 33000, 610, 3),
        aircraft("T1", 2, range(6, 10), mode_a("3737"), 30000, 650, 19, delay=14),
        aircraft("U1", 0, range(9, 11), mode_a("4141"), 6000, 580, 1),
        aircraft("U2", 1, range(9, 11), mode_a("5252"), 11000, 540, 2),
    ]
    after_reset = [("V1", 0, mode_a("6363"), 23000, 175), ("V2", 1, mode_a("7474"), 2000, 610),
                   ("V3", 2, mode_a("0505"), 19000, 570)]

    az = first_az
    for number in range(14):
        mode_c = number % 2
        if number < 12:
            replies = [t.reply(case.rng, number, az, mode_c) for t in targets]
            if number == 11:
                replies.append(Reply(lanes[1], 600, 0, mode_a("6010"), label="K1"))
        else:
            # phase 3: reset settings after rst_n, so V1 is below the threshold
            replies = [Reply(lanes[lane], amp, 0, gillham(altitude) if mode_c else code,
                             found=amp >= RESET_VALUES[REG_DET_THRESH], label=label)
                       for label, lane, code, altitude, amp in after_reset]
        start = case.sweep(length, az, replies, mode_c)
        az += step

        # phase 0: plots P, then a core reset that loses the open plots Q
        if number == 3:
            case.counters(0, at=start + 650)
        if number == 4:
            case.phase(1, at=start + 580)
            case.write(REG_CONTROL, 1, at=start + 600)
            case.write(REG_CONTROL, 0, at=start + 600)
            case.check(REG_CONTROL, at=start + 600)
            case.reject_after(start + 600)
            case.hold_trigger(start + 650, start + 770)
            case.notes.append("core reset at sample %d: open plots and the sweep's table are lost"
                              % (start + 600))

        # phase 1: plots R on the settings kept over the core reset, then a sample reset
        # while their reports leave the port. The reset is sent 24 samples before
        # rpt_ready rises, so that it lands during the first report.
        if number == 7:
            case.ready(0, at=start + length - 100)
        if number == 8:
            release = start + 750
            case.write(REG_CONTROL, 2, at=release - 24)
            case.write(REG_CONTROL, 0, at=release - 24)
            case.check(REG_CONTROL, at=release - 24)
            case.ready(1, at=release)
            case.reject_after(release - 24)
            case.phase(2, at=release + 150)
            case.counters(1, at=release + 150)
            case.notes.append("sample reset at sample %d while rpt_ready rises at %d: the report "
                              "in the output register finishes, later ones may be lost"
                              % (release - 24, release))

        # phase 2: plot T carried over the sample reset, then rst_n during the pass of U
        if number == 11:
            case.ready(0, at=start + 5)
            case.reset_pulse(20, at=start + 20)
            case.ready(1, at=start + 60)
            case.reject_after(start + 20)
            case.hold_trigger(start + 30, start + 70)
            case.check(REG_CAPABILITY, at=start + 41)
            case.check(REG_DET_THRESH, at=start + 41)
            case.check(REG_CAL0 + 5, at=start + 41)
            case.phase(3, at=start + 400)
            case.notes.append("rst_n pulse at sample %d during a sweeper pass, with rpt_ready low "
                              "from sample %d: the reports of that pass are optional"
                              % (start + 20, start + 5))

    case.notes += [
        "trig is high over the first sample after the core reset and after rst_n, which is "
        "no trigger, so the replies that follow are still rejected (Q3 and K1)",
    ]
    closing_trigger(case, az - step + 60)
    case.idle(650)
    case.counters(2)
    case.idle(200)
    scan_reset_phase(case, az + 200)
    case.idle(650)
    case.counters(3)
    case.idle(1400)
    clock_stop_phase(case, az + 300)
    case.finish(5)
    return case


def clock_stop_phase(case, az):
    """Phase 5: the sample FIFO filled behind a stopped clk_core, then rst_n with it stopped.

    17 samples are written while clk_core is stopped, so one is dropped and
    counted in FIFO_OVERFLOW (block 4). After two rst_n pulses with clk_core
    stopped, a plot on the reset settings shows that the chip runs on.
    """
    case.phase(5)
    case.clock_stop(4)
    case.idle(450)
    case.sweep(1400, az, [Reply(300, 600, 0, mode_a("4321"), label="Z1")])
    closing_trigger(case, az + 60)
    case.notes.append("phase 5: 17 samples written with clk_core stopped, one dropped, then "
                      "rst_n twice with clk_core stopped and a plot on the reset settings")


def scan_reset_phase(case, az):
    """Phase 4: a short rst_n under SCAN while the sweeper picks a row's reports.

    Six sweeps open a plot in every bin of rows 1 to 3. They close in one pass
    with rpt_ready low, so rows 1 and 2 fill the report FIFO and row 3 waits.
    Once rpt_ready has risen and the seventh report has left, eight wait and
    row 3 starts, and the pulse falls while it is picked.
    """
    def middle(bin_number):
        n = n_for_range(16 * bin_number)
        while range_of(n) < 16 * bin_number + 8:
            n += 1
        return n

    case.phase(4)
    for sweep in range(6):
        replies = [Reply(middle(8 + sweep + 6 * k), 600, 0, 0, clean=False,
                         label="S%d" % (8 + sweep + 6 * k))
                   for k in range(4)]
        case.sweep(1100, az, replies)
    case.ready(0, at=case.now() - 100)
    start = case.sweep(1, az + 60)
    case.idle(400)
    case.ready(1, at=start + 200)
    case.scan_reset(at=start + 230)
    case.notes.append("rst_n under SCAN at sample %d, 30 samples after rpt_ready rises: seven "
                      "reports of phase 4 leave before it, the rest are lost" % (start + 230))


# --------------------------------------------------------------------
# Case: bist
# --------------------------------------------------------------------

def case_bist():
    case = Case("bist", 8008, "traffic on reset settings after the BIST runs")

    # the registers keep their reset values over the BIST runs
    for register in (REG_CAPABILITY, REG_CONTROL, REG_DET_THRESH, REG_AZ_CLOSE, REG_MIN_HITS,
                     REG_CAL0, REG_CAL0 + 15):
        case.check(register)
    case.idle(400)

    # zero calibration: every angle is 0 and a reply's azimuth is the antenna's
    first_az = 200
    step = 12
    length = 1400
    plots = [(100, mode_a("1234"), 5000, 640), (520, mode_a("4567"), 13000, 480),
             (940, mode_a("7001"), 30000, 720)]
    az = first_az
    for number in range(2):
        mode_c = number % 2
        replies = [Reply(n, amp, 0, gillham(altitude) if mode_c else code, label="B%d" % n)
                   for n, code, altitude, amp in plots]
        case.sweep(length, az, replies, mode_c)
        az += step
    closing_trigger(case, az - step + 60)
    case.notes.append("three plots of one Mode A and one Mode C reply each, closed by a "
                      "step of 60 counts (AZ_CLOSE 200 quarter counts)")
    case.finish()
    return case


# --------------------------------------------------------------------
# Case: testpoints
# --------------------------------------------------------------------

# Bins of the three replies in each sweep that the bench runs under SCAN.
# Together the sweeps write every bank (bin mod 8). The antenna crosses
# azimuth 2048 in each sweep, which gives the hits stored under SCAN both
# values of azimuth bit 13. It returns to the same start at every trigger,
# and no plot closes before rst_n.
SCAN_SWEEP_BINS = [(8, 41, 74), (11, 44, 77), (14, 47, 72), (9, 43, 75)]
SCAN_AZ = 2040
SCAN_AZ_RATE = 0.01


def case_testpoints():
    case = Case("testpoints", 9009, "traffic under SCAN, then rst_n and plots on the reset settings")

    def middle(bin_number):
        n = 0
        while range_of(n) < 16 * bin_number + 8:
            n += 1
        return n

    # phases 1 to 3: F1 under SCAN, F2 after it. The bench loads SCAN at
    # phase 1, leaves it by wrstn at phase 2 and reads DECODED there and at
    # phase 3. The pulse store must not have taken F1, so no reply is found.
    case.check(REG_CAPABILITY)
    case.idle(600)
    start = case.sweep(600, SCAN_AZ, [Reply(110, 600, 0, 0, label="G1")])
    case.phase(1, at=start + 80)
    case.phase(2, at=start + 140)
    case.phase(3, at=start + 110 + 406 + 40)
    case.idle(300)

    # phase 4: the bench loads SCAN at its start and leaves it while rst_n is low
    case.phase(4)
    case.idle(100)
    for number, bins in enumerate(SCAN_SWEEP_BINS):
        replies = [Reply(middle(b), 480 + 120 * k, 0, mode_a("1357") + number, label="H%d" % b)
                   for k, b in enumerate(bins)]
        case.sweep(max(r.start for r in replies) + 430, SCAN_AZ, replies, rate=SCAN_AZ_RATE)
    start = case.sweep(1, SCAN_AZ)
    case.idle(950)
    case.reset_pulse(20, at=start + 900)
    case.reject_after(start + 900)
    case.check(REG_CAPABILITY, at=start + 960)
    case.check(REG_DET_THRESH, at=start + 960)
    case.notes.append("rst_n at sample %d ends the SCAN window, and the plots opened under it are lost"
                      % (start + 900))

    # phase 5: plots on the reset settings
    case.phase(5, at=start + 940)
    case.idle(400)
    first_az = 1900
    step = 12
    plots = [(100, mode_a("2461"), 6000, 600), (530, mode_a("5702"), 17000, 520),
             (960, mode_a("0314"), 29000, 680)]
    az = first_az
    for number in range(2):
        mode_c = number % 2
        replies = [Reply(n, amp, 0, gillham(altitude) if mode_c else code, label="T%d" % n)
                   for n, code, altitude, amp in plots]
        case.sweep(1400, az, replies, mode_c)
        az += step
    closing_trigger(case, az - step + 60)
    case.notes.append("phase 5: three plots of one Mode A and one Mode C reply each after rst_n")
    case.finish()
    return case


# --------------------------------------------------------------------
# Cases: sample FIFO overflow
# --------------------------------------------------------------------

# Each case runs on the reset settings, where MIN_HITS is 1, so every reply
# that is stored gives a report of its own range. Sweeps move the beam far
# enough to close the plots of the sweep before.
OVERFLOW_AZ = 400
OVERFLOW_STEP = 150
OVERFLOW_AT = 600


def overflow_case(name, seed, title, codes):
    """Sweep A with two plots, then sweep B, in which the overflow falls at OVERFLOW_AT."""
    case = Case(name, seed, title)
    case.idle(60)
    case.sweep(1200, OVERFLOW_AZ, [Reply(200, 600, 0, mode_a(codes[0]), label="A1"),
                                   Reply(700, 560, 0, mode_a(codes[1]), label="A2")])
    start = case.sweep(OVERFLOW_AT, OVERFLOW_AZ + OVERFLOW_STEP,
                       [Reply(150, 620, 0, mode_a(codes[2]), label="B1")])
    return case, start + OVERFLOW_AT


def overflow_finish(case, codes, block=1):
    """Sweep C with two plots, a closing trigger and the last counter block."""
    case.sweep(1200, OVERFLOW_AZ + 2 * OVERFLOW_STEP,
               [Reply(250, 600, 0, mode_a(codes[3]), label="C1"),
                Reply(700, 580, 0, mode_a(codes[4]), label="C2")])
    closing_trigger(case, OVERFLOW_AZ + 3 * OVERFLOW_STEP)
    case.finish(block)
    return case


def late_replies(case, at, codes):
    """Replies of sweep B after the overflow gap, which must not be stored."""
    case.idle(at + 1400 - case.now())
    for offset, code, label in ((450, codes[0], "L1"), (900, codes[1], "L2")):
        reply = Reply(offset, 600, 0, mode_a(code), found=False, label=label)
        case.add_reply(at, reply)


def case_overflow_counter():
    codes = ("1111", "1112", "1113", "1114", "1115")
    case, at = overflow_case("overflow_counter", 9101, "two drops behind a stopped clk_core", codes)
    case.idle(at - case.now())
    case.clock_stop(0, writes=18, at=at)
    case.idle(1400)
    case.notes.append("18 samples written with clk_core stopped, two dropped in one run, "
                      "counted once before smp_clk runs again (block 0)")
    return overflow_finish(case, codes)


def case_overflow_ring():
    codes = ("2221", "2222", "2223", "2224", "2225")
    case, at = overflow_case("overflow_ring", 9102,
                             "ring_clk stopped in the snapshot wait after a core reset", codes)
    case.idle(at - case.now())
    case.write(REG_CONTROL, 1, at=at)
    case.ring_stop(200, at=at)

    # Trigger samples every third sample from before the earliest to after
    # the latest end of the 16 buffered words, so that one falls among the
    # last words read whatever the exact start of the drops
    first = at + FAST.ring_op + FAST.ring_effect + FAST.sync + FAST.core_restart - 20
    last = (at + SLOW.ring_op + SLOW.ring_effect + SLOW.sync + SLOW.core_restart
            + SAMPLE_FIFO_DEPTH + 20)
    late_replies(case, at, ("2226", "2227"))
    for g in range(first, last, 3):
        case.trigs[g] = 1
    case.notes.append("core reset at sample %d, ended with ring_clk stopped for 200 samples. "
                      "The trig pulses over samples %d to %d fall in the overflow gap or are "
                      "dropped, and L1 and L2 after it must not be stored" % (at, first, last - 1))
    return overflow_finish(case, codes, block=0)


def case_overflow_burst():
    codes = ("3331", "3332", "3333", "3334", "3335")
    case, at = overflow_case("overflow_burst", 9103,
                             "clk_core burst inside a run of drops", codes)
    case.idle(at - case.now())
    case.core_burst(18, 2, at=at)

    # Samples at - 1 to at + 14 are the buffered words. The trigger samples
    # lie among the last of them, which are read after every overflow event
    # of a toggle that counts each drop.
    late_replies(case, at, ("3336", "3337"))
    for g in (at + 10, at + 12, at + 14):
        case.trigs[g] = 1
    case.notes.append("clk_core stopped at sample %d, run for 4 cycles after 18 writes and "
                      "restarted after 2 more, so one run is counted once. The trig pulses at "
                      "samples %d, %d and %d fall in the overflow gap, and L1 and L2 after it "
                      "must not be stored" % (at, at + 10, at + 12, at + 14))
    return overflow_finish(case, codes, block=0)


def mid_reset_case(name, seed, kind, running, codes):
    reset = {RESET_CORE: "CONTROL.CORE_RST", RESET_SMP: "CONTROL.SMP_RST", RESET_CHIP: "rst_n"}[kind]
    clock = "running" if running else "stopped"
    case, at = overflow_case(name, seed, "%s in mid-overflow with clk_core %s" % (reset, clock), codes)
    case.idle(at - case.now())
    case.mid_reset(0, kind, running, at=at)
    case.idle(700)
    counted = "counted" if running else "not counted"
    case.notes.append("%s at sample %d with the drop flag set and clk_core %s: the run is %s "
                      "(block 0)" % (reset, at, clock, counted))
    return overflow_finish(case, codes)


def case_overflow_smp_running():
    return mid_reset_case("overflow_smp_running", 9104, RESET_SMP, True,
                          ("4441", "4442", "4443", "4444", "4445"))


def case_overflow_smp_stopped():
    return mid_reset_case("overflow_smp_stopped", 9105, RESET_SMP, False,
                          ("4451", "4452", "4453", "4454", "4455"))


def case_overflow_core_running():
    return mid_reset_case("overflow_core_running", 9106, RESET_CORE, True,
                          ("5541", "5542", "5543", "5544", "5545"))


def case_overflow_core_stopped():
    return mid_reset_case("overflow_core_stopped", 9107, RESET_CORE, False,
                          ("5551", "5552", "5553", "5554", "5555"))


def case_overflow_rst_n_running():
    return mid_reset_case("overflow_rst_n_running", 9108, RESET_CHIP, True,
                          ("6641", "6642", "6643", "6644", "6645"))


def case_overflow_rst_n_stopped():
    return mid_reset_case("overflow_rst_n_stopped", 9109, RESET_CHIP, False,
                          ("6651", "6652", "6653", "6654", "6655"))


# --------------------------------------------------------------------
# Cases: clk_core restart under the densest load
# --------------------------------------------------------------------

# Sample numbers below count from the case's origin, which follows the
# settings and their snapshot. From sample 856 on every leading edge finds
# an F1 406 samples earlier, so four replies decode back to back and the
# rest are fifth replies, while the backlog of the pause is read.
RESTART_PAUSE_AT = 856
RESTART_PAUSE_NS = 550
RESTART_RUNS_AT = RESTART_PAUSE_AT + 11
RESTART_DENSE = (450, 1850)
RESTART_REPLY_AT = 2377
RESTART_CLOSE_AT = 4000


def restart_case(name, seed, after):
    case = Case(name, seed, "clk_core stopped for %d ns under a leading edge every second "
                "sample, Mode C trigger %d samples after the restart" % (RESTART_PAUSE_NS, after))
    case.strict = False
    case.noise = False
    case.write(REG_AMP_TOL, 30)
    case.write(REG_AZ_CLOSE, 40)
    case.snapshot()
    case.settle(400)
    origin = case.now()

    # Mode A sweep, then the Mode C sweep with one reply, and the closing trigger
    trigger = RESTART_RUNS_AT + after
    case.idle(10)
    case.sweep(trigger - 10, 900, trig_len=2)
    case.sweep(RESTART_CLOSE_AT - trigger, 930,
               [Reply(RESTART_REPLY_AT - trigger, 800, 0, 0o2470, label="C1")],
               mode_c=1, trig_len=2)
    closing_trigger(case, 2400)

    # Leading edges every second sample, sum and difference 600 +/- 20
    for g in range(*RESTART_DENSE):
        if g % 2 == 0:
            level = 600 + case.rng.randint(-20, 20)
            case.video[origin + g] = (level, level, 0)
    case.core_pause(RESTART_PAUSE_NS, at=origin + RESTART_PAUSE_AT)
    case.notes += [
        "sample numbers from the origin at sample %d: Mode A trigger at 10, leading edges "
        "every second sample from %d to %d, clk_core held for %d ns at %d, Mode C trigger at "
        "%d, reply C1 at %d, closing trigger at %d"
        % (origin, RESTART_DENSE[0], RESTART_DENSE[1] - 1, RESTART_PAUSE_NS, RESTART_PAUSE_AT,
           trigger, RESTART_REPLY_AT, RESTART_CLOSE_AT),
        "the Mode A plot is reported in the pass after the Mode C trigger, and the replies "
        "after it as Mode C plots at the closing trigger",
    ]
    case.finish()
    return case


def case_restart_10():
    return restart_case("restart_10", 9201, 10)


def case_restart_14():
    return restart_case("restart_14", 9202, 14)


# --------------------------------------------------------------------
# Cases: two clk_core holds close together over one smp_clk period
# --------------------------------------------------------------------

# Sample numbers below count from the Mode A trigger. The first hold
# starts at one of TWICE_PHASES points of sample TWICE_HOLD_AT, so the
# FIFO may fill in the second hold and drop a sample or not.
TWICE_PHASES = 16
TWICE_HOLD_AT = 90
TWICE_HOLDS_NS = (636, 94, 155)
TWICE_REPLY_AT = 450
TWICE_CLOSE_AT = 930


def twice_case(phase):
    offset_ps = phase * SAMPLE_PS // TWICE_PHASES
    first, running, second = TWICE_HOLDS_NS
    case = Case("restart_twice_%02d" % phase, 9300 + phase,
                "clk_core held for %d ns from %d ps into sample %d, run for %d ns and held for "
                "%d ns" % (first, offset_ps, TWICE_HOLD_AT, running, second))
    case.noise = False
    case.write(REG_AZ_CLOSE, 40)
    case.snapshot()
    case.settle(400)
    origin = case.now()

    # One Mode A reply in an empty sweep, control video zero
    case.sweep(TWICE_CLOSE_AT, 200, [Reply(TWICE_REPLY_AT, 600, 0, mode_a("4775"), index=512,
                                           label="A1")], trig_len=2)
    for start, amp, index, _ in case.pulses:
        for g in range(start, start + PULSE_SAMPLES):
            case.video[g] = (amp, amp + index - 512, 0)
    closing_trigger(case, 1700)

    start_ps = (origin + TWICE_HOLD_AT) * SAMPLE_PS + offset_ps
    end_ps = case.hold_core(start_ps, first)
    case.hold_core(end_ps + 1000 * running, second)
    case.notes += [
        "sample numbers from the Mode A trigger at sample %d: clk_core held at %d plus %d ps "
        "for %d ns, run for %d ns and held for %d ns, reply A1 at %d, closing trigger at %d"
        % (origin, TWICE_HOLD_AT, offset_ps, first, running, second, TWICE_REPLY_AT,
           TWICE_CLOSE_AT),
        "outcome 1 keeps every sample and reports A1 at range %d. In outcome 2 a sample is "
        "dropped, FIFO_OVERFLOW counts one event and A1 is lost in the invalid range"
        % range_of(TWICE_REPLY_AT),
    ]
    case.finish(idle=100)
    return case


CASE_BUILDERS = [
    ("basic", case_basic),
    ("garble", case_garble),
    ("workload", case_workload),
    ("pipeline", case_pipeline),
    ("edges", case_edges),
    ("backpressure", case_backpressure),
    ("resets", case_resets),
    ("bist", case_bist),
    ("testpoints", case_testpoints),
    ("overflow_counter", case_overflow_counter),
    ("overflow_ring", case_overflow_ring),
    ("overflow_burst", case_overflow_burst),
    ("overflow_smp_running", case_overflow_smp_running),
    ("overflow_smp_stopped", case_overflow_smp_stopped),
    ("overflow_core_running", case_overflow_core_running),
    ("overflow_core_stopped", case_overflow_core_stopped),
    ("overflow_rst_n_running", case_overflow_rst_n_running),
    ("overflow_rst_n_stopped", case_overflow_rst_n_stopped),
    ("restart_10", case_restart_10),
    ("restart_14", case_restart_14),
] + [("restart_twice_%02d" % phase, lambda phase=phase: twice_case(phase))
     for phase in range(TWICE_PHASES)]


# --------------------------------------------------------------------
# Output and checks
# --------------------------------------------------------------------

def check_intent(case, expectation, lost_from=None):
    """Clean replies must decode exactly as intended and nothing else may decode.

    With a sample dropped, no reply may decode whose F2 comes from lost_from on,
    up to the next trigger.
    """
    run = expectation.runs[0]
    hits = {(h.f1, h.f2): h for h in run.hits}
    problems = []
    matched = set()
    for f1, f2, reply, mode_c in case.intended:
        hit = hits.get((f1, f2))
        if reply.found is None:
            matched.add((f1, f2))
            continue
        trigger = max((t for t in case.triggers if t <= f1), default=-1)
        if lost_from is not None and trigger < lost_from <= f2:
            if hit is not None:
                problems.append("reply %s at %d decoded after a drop" % (reply.label, f1))
            continue
        if not reply.found:
            if hit is not None:
                problems.append("reply %s at %d decoded, intended to be rejected" % (reply.label, f1))
            continue
        if hit is None:
            problems.append("reply %s at %d not decoded" % (reply.label, f1))
            continue
        matched.add((f1, f2))
        az = (4 * case.azs[f2] + reply.angle) % 16384
        if hit.range != range_of(f1 - trigger):
            problems.append("reply %s at %d: range %d" % (reply.label, f1, hit.range))
        if hit.az != az:
            problems.append("reply %s at %d: azimuth %d, intended %d" % (reply.label, f1, hit.az, az))
        if reply.clean and (hit.code != reply.code or hit.conf != 0xFFF):
            problems.append("reply %s at %d: code %03X conf %03X, intended %03X"
                            % (reply.label, f1, hit.code, hit.conf, reply.code))
    if case.strict:
        for key in hits:
            if key not in matched:
                problems.append("unintended reply decoded at %d" % key[0])
    return problems


def case_files(case, expectations):
    samples_text = [HEADER, "// case %s: %s" % (case.name, case.title),
                    "// {mode_c, trig, az[11:0], ctrl[9:0], diff[9:0], sum[9:0]}"]
    samples_text += ["%011X" % word for word in case.samples]
    events_text = [HEADER, "// {sample[31:0], op[7:0], arg[7:0], data[15:0]}"]
    events_text += ["%08X%02X%02X%04X" % e for e in sorted(case.events, key=lambda e: e[0])]
    reports_text = [HEADER, "// {flags[7:0], report[63:0]} in port order, flags[7:4] phase,",
                    "// flags[1] order of the phase free, flags[0] optional"]
    counters_text = [HEADER, "// {flags[7:0], value[31:0]}, 9 per block in register order",
                     "// ISSUE_CYCLES is 2N-1 per drain of N replies. Flags 04 mark one cut drain",
                     "// since the block before, value {complete drains[15:0], replies handed[15:0]}"]
    if len(expectations) > 1:
        reports_text.append("// flags[3:2] outcome, 1 with no sample dropped, 2 with an overflow event")
        counters_text += ["// flags[5:4] outcome as in reports.hex. The run takes the outcome whose",
                          "// FIFO_OVERFLOW it reads in its first block, and blocks count within it"]
    reports_text += ["// " + note for note in case.notes]
    counters_text += ["// " + note for note in case.notes]
    for outcome, expectation in sorted(expectations.items()):
        reports_text += report_lines(expectation, outcome)
        for block in sorted(expectation.counters):
            if outcome == OUTCOME_ANY:
                counters_text.append("// block %d" % block)
            else:
                counters_text.append("// block %d, outcome %d (%s)"
                                     % (block, outcome, OUTCOME_NAMES[outcome]))
            for name, (flag, value) in zip(COUNTER_NAMES, expectation.counters[block]):
                counters_text.append("%02X%08X  // %s" % ((outcome << 4) | flag, value, name))
    return {
        "samples.hex": samples_text,
        "events.hex": events_text,
        "reports.hex": reports_text,
        "counters.hex": counters_text,
    }


def spacing_problems(case):
    """Snapshots and resets must land at least 400 samples before the next trigger."""
    problems = []
    queue_end = 0.0
    control = 0
    for sample, op, arg, data in case.events:
        if op in (OP_RING_WRITE, OP_RING_CHECK, OP_COUNTERS):
            start = max(float(sample), queue_end)
            operations = SLOW.counter_ops if op == OP_COUNTERS else 1
            queue_end = start + operations * SLOW.ring_op
            done = start + SLOW.ring_effect + SLOW.sync
            if op == OP_RING_WRITE and arg == REG_CONTROL:
                if control and not data & 3:
                    queue_end += SLOW.release_read
                    done += SLOW.core_restart
                control = data & 3
        elif op in (OP_RST_PULSE, OP_SCAN_RST, OP_CLOCK_STOP):
            periods = data if op in (OP_RST_PULSE, OP_CLOCK_STOP) else 0
            done = sample + periods + RST_N_LOST
            queue_end = float(sample + periods) + 2 + SLOW.ring_op
            control = 0
        elif op == OP_RING_STOP:
            start = max(float(sample), queue_end)
            queue_end = start + SLOW.ring_op + data
            done = (start + SLOW.ring_effect + SLOW.sync + data + SLOW.core_restart
                    + SLOW.run_end + SLOW.gap_end)
            control = 0
        elif op == OP_CORE_BURST:
            done = sample + (data >> 8) + (data & 0xFF) + SLOW.run_end + SLOW.gap_end
        elif op == OP_MID_RESET:
            done = sample + 18 + SLOW.sync + SLOW.core_restart
            queue_end = float(sample + 18) + 2 + SLOW.ring_op
            control = 0
        elif op == OP_CORE_RUN:
            done = sample + 1 + SLOW.run_end + SLOW.gap_end
        else:
            done = sample
        critical = (op == OP_RING_WRITE and arg in (REG_SNAPSHOT, REG_CONTROL)
                    or op in (OP_RST_PULSE, OP_SCAN_RST, OP_CLOCK_STOP, OP_RING_STOP,
                              OP_CORE_BURST, OP_MID_RESET, OP_CORE_HOLD, OP_CORE_RUN))
        if not critical:
            continue
        later = [t for t in case.triggers if t >= sample]
        if later and later[0] - done < 400:
            problems.append("event at sample %d lands %d samples before a trigger"
                            % (sample, later[0] - done))
    return problems


def build(name, builder):
    case = builder()
    case.samples = case.render()
    case.events.sort(key=lambda e: e[0])
    if len(case.samples) > MAX_SAMPLES or len(case.events) > MAX_EVENTS:
        raise SystemExit("%s: too many samples or events" % name)
    expectations = outcomes(case.samples, case.events)
    groups, _ = core_holds(case.events)
    lost_from = min([int(group[0][0]) for group in groups if may_drop(group)], default=None)
    problems = spacing_problems(case)
    reports = blocks = 0
    for outcome, expectation in sorted(expectations.items()):
        problems += [p for p in expectation.problems if p not in problems]
        problems += check_intent(case, expectation,
                                 lost_from if outcome == OUTCOME_DROPPED else None)
        for block, lines in sorted(expectation.counters.items()):
            for name, (flag, value) in zip(COUNTER_NAMES, lines):
                if (flag not in (FLAG_EQUAL, FLAG_UNCHECKED, FLAG_CUT_DRAIN)
                        and name not in case.loose_counters):
                    problems.append("counter %s of block %d depends on timing" % (name, block))
        optional = sum(1 for r in expectation.reports if r[2])
        if optional and not case.allow_optional:
            problems.append("%d optional reports in a case that allows none" % optional)
        reports += len(expectation.reports)
        blocks += len(expectation.counters)
    if reports > MAX_REPORTS or blocks > MAX_BLOCKS:
        problems.append("too many reports or counter blocks")

    # The testbench tells the outcomes apart by FIFO_OVERFLOW in the first block
    if len(expectations) > 1:
        firsts = [e.counters.get(0, [None] * 9)[FIFO_OVERFLOW] for e in expectations.values()]
        if (None in firsts or any(flag != FLAG_EQUAL for flag, _ in firsts)
                or len({value for _, value in firsts}) != len(firsts)):
            problems.append("FIFO_OVERFLOW of block 0 does not tell the outcomes apart")
    return case, expectations, problems


def counter_lines(expectation):
    lines = []
    for block in sorted(expectation.counters):
        fields = []
        for name, (flag, value) in zip(COUNTER_NAMES, expectation.counters[block]):
            mark = {FLAG_EQUAL: "", FLAG_UNCHECKED: "?", 0x02: ">0:", 0x03: "<=",
                    FLAG_CUT_DRAIN: "cut:"}[flag]
            fields.append("%s=%s%d" % (name, mark, value))
        lines.append("    block %d: %s" % (block, " ".join(fields)))
    return lines


def summary(case, expectations):
    if len(expectations) == 1:
        expectation = expectations[OUTCOME_ANY]
        reports = expectation.reports
        optional = sum(1 for r in reports if r[2])
        lines = ["%-13s %7d samples %4d events %4d reports (%d optional)"
                 % (case.name, len(case.samples), len(case.events), len(reports), optional)]
        return "\n".join(lines + counter_lines(expectation))
    lines = ["%-13s %7d samples %4d events, %d outcomes"
             % (case.name, len(case.samples), len(case.events), len(expectations))]
    for outcome, expectation in sorted(expectations.items()):
        optional = sum(1 for r in expectation.reports if r[2])
        lines.append("  outcome %d (%s): %d reports (%d optional)"
                     % (outcome, OUTCOME_NAMES[outcome], len(expectation.reports), optional))
        lines += counter_lines(expectation)
    return "\n".join(lines)


def generate(names):
    status = 0
    for name, builder in CASE_BUILDERS:
        if names and name not in names:
            continue
        case, expectations, problems = build(name, builder)
        for problem in problems:
            print("%s: %s" % (name, problem))
        if problems:
            status = 1
            continue
        folder = os.path.join(CASES_DIR, name)
        os.makedirs(folder, exist_ok=True)
        for file_name, lines in case_files(case, expectations).items():
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        print(summary(case, expectations))
    return status


def check(folder_root, names):
    status = 0
    found = sorted(n for n in os.listdir(folder_root)
                   if os.path.isfile(os.path.join(folder_root, n, "samples.hex")))
    if names:
        found = [n for n in found if n in names]
    if not found:
        print("no cases found in %s" % folder_root)
        return 1
    for name in found:
        folder = os.path.join(folder_root, name)
        try:
            samples, events, reports, counters = read_case(folder)
            expectations = outcomes(samples, events)
        except (OSError, ValueError) as error:
            print("%s: FAIL %s" % (name, error))
            status = 1
            continue
        errors = []
        expected = []
        model_counters = {}
        for outcome, expectation in sorted(expectations.items()):
            errors += [p for p in expectation.problems if p not in errors]
            expected += [(p, w, o, p in expectation.free_phases, outcome)
                         for p, w, o in expectation.reports]
            if expectation.counters:
                model_counters[outcome] = {b: list(v) for b, v in expectation.counters.items()}
        if reports != expected:
            errors.append("reports or their order differ from the model (%d in file, %d from "
                          "the model)" % (len(reports), len(expected)))
        if counters != model_counters:
            errors.append("counter blocks differ from the model")
        if errors:
            status = 1
            for error in errors:
                print("%s: FAIL %s" % (name, error))
        elif len(expectations) > 1:
            print("%s: pass, %d samples, %d outcomes, %d reports, %d counter blocks"
                  % (name, len(samples), len(expectations), len(reports),
                     sum(len(blocks) for blocks in counters.values())))
        else:
            print("%s: pass, %d samples, %d reports, %d counter blocks"
                  % (name, len(samples), len(reports), len(counters.get(OUTCOME_ANY, {}))))
    return status


def main():
    parser = argparse.ArgumentParser(description="Generate or check the test cases.")
    parser.add_argument("--check", action="store_true",
                        help="re-run the model on the case files and compare")
    parser.add_argument("--cases", default=CASES_DIR, help="case folder for --check")
    parser.add_argument("names", nargs="*", help="cases to handle, all by default")
    args = parser.parse_args()
    if args.check:
        return check(args.cases, args.names)
    return generate(args.names)


if __name__ == "__main__":
    sys.exit(main())
