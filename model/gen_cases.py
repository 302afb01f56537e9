import argparse
import math
import sys
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import iqc_model as iqc
from model.iqc_model import (ACTIVE_COEF, BLOCK_COUNT, BLOCK_LEN, COEFS, COMMIT, COMMIT_BLOCK, COMMIT_COUNT,
                             CTRL, FLAGS, GAIN, ID, MANUAL_COEF, MOMENT, MOMENTS, OP_MBIST, OP_READ, OP_RESET,
                             OP_TAP_RESET, OP_WRITE, PHASE, SAMPLES, SKEW, SOLVE_COUNT, STATUS)
from model.solver import solve

# testbench codes beyond the model's own
OP_MBIST_LIVE = 6
OP_SOLVE_TIME = 7
OP_BUSY_WRITE = 8
OP_READ_RANGE = 9

# A solve that updates skew keeps the solver busy for 137 cycles. The
# testbench polls STATUS every few cycles, which adds to the span it sees.
SOLVE_BUSY_LIMIT = 150

ROOT = Path(__file__).resolve().parents[1]
SEED = 0x1C1A
PARAM_WORDS = 43

# quiet spans around block ends, in input lines
SOLVE_SETTLE = 250
OPERATION_SPAN = 64
STROBE_MARGIN = 64
COMMIT_MARGIN = 160

# Input lines from an MBIST_LIVE operation to MBIST select at the slices, and
# from its end line to select low again. Each covers two TAP scans with room
# to spare, and the testbench checks that its own scans finish within them.
SELECT_RISE = 450
SELECT_FALL = 450

# Lines from an MBIST_LIVE operation to its end line, enough for the select
# and start scans, the 2,951-cycle BIST and the status reads.
LIVE_SPAN = 5300

# Lines offered after a core reset that the input capture must drop: the
# first vector it takes is the one sampled at the fifth rising edge.
RESET_DROPPED = 4

# 0.6 band signal for the narrow fit
NARROW_BAND = 0.6
NARROW_OFFSET = 0.15 / (2 * math.pi)     # 0.15 rad/sample
SKEW_TOLERANCE = 0.10                    # samples


def ctrl_word(adapt, manual, length, narrow=0):
    return (adapt & 1) | (manual & 1) << 1 | (narrow & 1) << 2 | (length - 1) << 8


def skew_range(skew):
    """READ_RANGE word for SKEW within SKEW_TOLERANCE samples of a skew, {high, low}."""
    low = math.ceil(32 * (skew - SKEW_TOLERANCE))
    high = math.floor(32 * (skew + SKEW_TOLERANCE))
    return (high & 0xFFFF) << 16 | (low & 0xFFFF)


def range_bounds(word):
    return [half - 0x10000 if half & 0x8000 else half for half in (word & 0xFFFF, word >> 16)]


# STIMULUS
def quantize(x):
    return np.clip(np.rint(x), -64, 63).astype(np.int64)


def full_scale(rng, vectors):
    return (rng.integers(-64, 64, size=(vectors, SAMPLES)),
            rng.integers(-64, 64, size=(vectors, SAMPLES)))


def received(rng, vectors, gain=1.0, phase_deg=0.0, skew=0.0, offset=0.0, rms=16.0, bandwidth=0.7):
    """Band-limited proper signal through a receiver with I/Q imbalance.

    The Q tributary is delayed by skew samples, scaled by gain and given a
    phase error: Q' = gain * (Q(t - skew) cos(phase) + I(t - skew) sin(phase)).
    """
    count = vectors * SAMPLES
    spectrum = rng.normal(size=count) + 1j * rng.normal(size=count)
    frequency = np.fft.fftfreq(count)
    spectrum[np.abs(frequency) > bandwidth / 2] = 0
    signal = np.fft.ifft(spectrum) * np.exp(2j * np.pi * offset * np.arange(count))
    signal *= rms / np.sqrt(np.mean(signal.real ** 2))

    delay = np.exp(-2j * np.pi * np.fft.rfftfreq(count) * skew)
    late_i = np.fft.irfft(np.fft.rfft(signal.real) * delay, count)
    late_q = np.fft.irfft(np.fft.rfft(signal.imag) * delay, count)
    phase = np.radians(phase_deg)
    rx_q = gain * (late_q * np.cos(phase) + late_i * np.sin(phase))
    return quantize(signal.real).reshape(vectors, SAMPLES), quantize(rx_q).reshape(vectors, SAMPLES)


def constant(vectors, i_value, q_value):
    return (np.full((vectors, SAMPLES), i_value, dtype=np.int64),
            np.full((vectors, SAMPLES), q_value, dtype=np.int64))


# LINE LAYOUT
class Stream:
    """Input lines of one case, built from runs of vectors and idle lines."""

    def __init__(self, rng):
        self.rng = rng
        self.valid = []
        self.offered = []
        self.i_lines = []
        self.q_lines = []
        self.segment_vectors = 0
        self.block_starts = []

    @property
    def line(self):
        return len(self.valid)

    def idle(self, count):
        for _ in range(count):
            self._junk()

    def _junk(self, offered=False):
        self.valid.append(False)
        self.offered.append(offered)
        self.i_lines.append(self.rng.integers(-64, 64, size=SAMPLES))
        self.q_lines.append(self.rng.integers(-64, 64, size=SAMPLES))

    def dropped(self, count):
        """Lines with in_valid high that the core must ignore."""
        for _ in range(count):
            self._junk(offered=True)

    def vectors(self, i_samples, q_samples, gaps=0.0):
        # Gaps stay away from block edges, so a solved set is ready during
        # the block after its window and is committed at the start of the next.
        for v in range(i_samples.shape[0]):
            position = self.segment_vectors % BLOCK_LEN
            if gaps and 8 <= position <= 240 and self.rng.random() < gaps:
                self.idle(int(self.rng.integers(1, 5)))
            if position == 0:
                self.block_starts.append(self.line)
            self.valid.append(True)
            self.offered.append(False)
            self.i_lines.append(i_samples[v])
            self.q_lines.append(q_samples[v])
            self.segment_vectors += 1

    def restart(self):
        self.segment_vectors = 0

    def arrays(self):
        return (np.array(self.valid, dtype=bool), np.array(self.offered, dtype=bool),
                np.array(self.i_lines, dtype=np.int64), np.array(self.q_lines, dtype=np.int64))


class Case:
    def __init__(self, name, ctrl, manual=None):
        self.name = name
        self.rng = np.random.default_rng([SEED, int.from_bytes(name.encode(), "little")])
        self.stream = Stream(self.rng)
        self.ctrl = ctrl
        self.manual = manual
        self.operations = []
        self.contrasts = set()

    def op(self, code, address=0, value=0):
        self.operations.append((self.stream.line, code, address, value & 0xFFFFFFFF))

    def read(self, address, contrast=False):
        """READ. With contrast, the SKEW word must differ under the other fit set."""
        self.op(OP_READ, address)
        if contrast:
            self.contrasts.add(len(self.operations) - 1)

    def read_skew_near(self, skew):
        self.op(OP_READ_RANGE, SKEW, skew_range(skew))

    def write(self, address, value):
        self.op(OP_WRITE, address, value)


def check_timing(case, events):
    """Keep every packet operation clear of the hardware events it could race."""
    resets = [line for line, code, _, _ in case.operations if code == OP_RESET]

    def since_reset(line, kinds):
        last_reset = max([r for r in resets if r <= line], default=-1)
        return [event_line for kind, event_line in events
                if kind in kinds and event_line >= last_reset]

    starts = case.stream.block_starts
    for line, code, address, _ in case.operations:
        if line == 0 or code in (OP_RESET, OP_TAP_RESET, OP_SOLVE_TIME, OP_BUSY_WRITE) or line in resets:
            continue
        ends = since_reset(line, ("block_end",))
        solves = since_reset(line, ("solve",))
        near_end = [end for end in ends if -OPERATION_SPAN <= end - line <= OPERATION_SPAN]
        recent_solve = [solve for solve in solves if 0 <= line - solve < SOLVE_SETTLE]
        assert not near_end and not recent_solve, (case.name, "operation near a block end", line)
        if code == OP_WRITE and address == CTRL:
            later = [end for end in ends if end > line]
            assert not later or later[0] - line >= STROBE_MARGIN, (case.name, "CTRL write late", line)
        if code == OP_WRITE and address == COMMIT:
            later = [start for start in starts if start > line]
            assert not later or later[0] - line >= COMMIT_MARGIN, (case.name, "COMMIT late", line)
        if code == OP_MBIST_LIVE:
            rising = [end for end in ends if -OPERATION_SPAN <= end - line <= SELECT_RISE]
            falling = [end for end in ends if -OPERATION_SPAN <= end - address <= SELECT_FALL]
            inside = [end for end in ends if line + SELECT_RISE < end < address]
            assert not rising and not falling, (case.name, "block end near an MBIST select edge", line)
            assert inside, (case.name, "no block end while MBIST is selected", line)


# MODEL WITH MBIST BESIDE THE TRAFFIC
class HeldWindow(iqc.Window):
    """Window that leaves the ring and the sums alone while MBIST is selected."""

    def __init__(self):
        super().__init__()
        self.held = False

    def block_end(self, block_sums, length):
        if self.held:
            self.length = length
            return None
        return super().block_end(block_sums, length)


class LiveCarpo(iqc.Carpo):
    def reset(self):
        super().reset()
        self.window = HeldWindow()
        self.other_skew = self.skew

    def _solve(self, totals, window_m1, block, narrow=False):
        # the same solve with the other fit set, for the contrast checks
        other = solve(list(totals), window_m1, self.solver_state, narrow=not narrow)
        self.other_skew = int(other["skew"])
        super()._solve(totals, window_m1, block, narrow)

    def select(self, high):
        if high:
            self.window.bist()
        self.window.held = high


def run_model(valid, lines_i, lines_q, operations):
    """iqc_model.run_case with MBIST_LIVE, whose select spans from the operation's
    line to SELECT_FALL lines after its end line."""
    model = LiveCarpo()
    steps = []
    for order, (line, code, address, value) in enumerate(operations):
        steps.append((line, order, code, address, value))
        if code == OP_MBIST_LIVE:
            steps.append((address + SELECT_FALL, order, -OP_MBIST_LIVE, 0, 0))
    steps.sort(key=lambda step: (step[0], step[1], step[2] < 0))

    outputs_i, outputs_q, reads, others, events, vector_lines = [], [], [], [], [], []
    cursor = 0

    def advance(limit):
        nonlocal cursor
        if limit > cursor:
            mask = valid[cursor:limit]
            vector_lines.extend(np.flatnonzero(mask) + cursor)
            out_i, out_q = model.feed(lines_i[cursor:limit][mask], lines_q[cursor:limit][mask])
            outputs_i.append(out_i)
            outputs_q.append(out_q)
            cursor = limit

    def collect():
        for kind, vector in model.events:
            line = vector_lines[vector] if vector < len(vector_lines) else cursor
            events.append((kind, int(line)))
        model.events = []

    # A BUSY_WRITE lands while the solve of the next block end runs.
    def finish_block():
        remaining = -model.vectors % BLOCK_LEN
        assert remaining, "BUSY_WRITE on a block boundary"
        last = np.flatnonzero(valid[cursor:])[remaining - 1] + cursor
        advance(int(last) + 1)

    for line, _, code, address, value in steps:
        assert line >= cursor, ("operation behind the stream", line, cursor)
        advance(line)
        if code == OP_WRITE:
            model.write(address, value)
        elif code == OP_BUSY_WRITE:
            finish_block()
            model.write(address, value)
        elif code in (OP_READ, OP_READ_RANGE):
            reads.append(model.read(address))
            others.append(model.other_skew)
        elif code == OP_RESET:
            collect()
            vector_lines = []
            model.reset()
        elif code == OP_MBIST:
            model.bist()
        elif code == OP_MBIST_LIVE:
            model.select(True)
        elif code == -OP_MBIST_LIVE:
            model.select(False)
    advance(len(valid))
    collect()

    out_i = np.concatenate(outputs_i) if outputs_i else np.zeros((0, SAMPLES), dtype=np.int64)
    out_q = np.concatenate(outputs_q) if outputs_q else np.zeros((0, SAMPLES), dtype=np.int64)
    return out_i, out_q, model, reads, others, events


# CASES
MANUAL_WORKLOAD = [-61, 700, 330, -45, 53, -160, 820, 270, -377]
MANUAL_A = [-64, 576, 576, -64, -40, 610, 560, -70, 1400]
MANUAL_B = [-30, 420, 700, -66, -71, 655, 511, -58, -1700]


def case_workload():
    case = Case("workload", ctrl_word(1, 1, 1), MANUAL_WORKLOAD)
    case.stream.vectors(*full_scale(case.rng, 4 * BLOCK_LEN))
    return case


def case_shift():
    case = Case("shift", ctrl_word(1, 0, 128))
    case.stream.vectors(*full_scale(case.rng, BLOCK_LEN + 32), gaps=0.05)
    return case


def case_commit():
    case = Case("commit", ctrl_word(1, 1, 128), MANUAL_A)
    for index, value in enumerate(MANUAL_B):
        case.write(MANUAL_COEF + index, value)
    i_samples, q_samples = received(case.rng, 3 * BLOCK_LEN // 2, gain=1.1, phase_deg=8.0, skew=0.25)
    case.stream.vectors(i_samples[:96], q_samples[:96], gaps=0.1)
    case.write(COMMIT, 1)
    case.write(MANUAL_COEF + 8, 555)
    case.stream.vectors(i_samples[96:352], q_samples[96:352], gaps=0.1)
    for index in (0, 4, 8):
        case.read(ACTIVE_COEF + index)
    case.read(MANUAL_COEF + 8)
    case.read(COMMIT_COUNT)
    case.read(COMMIT_BLOCK)
    case.stream.vectors(i_samples[352:], q_samples[352:], gaps=0.1)
    return case


def case_solver():
    case = Case("solver", ctrl_word(1, 0, 1))
    i_samples, q_samples = received(case.rng, 3 * BLOCK_LEN + 64, gain=1.15, phase_deg=10.0, skew=0.5,
                                    offset=0.002)
    split = 2 * BLOCK_LEN - 40
    case.stream.vectors(i_samples[:split], q_samples[:split], gaps=0.08)
    case.op(OP_SOLVE_TIME, 0, SOLVE_BUSY_LIMIT)
    case.stream.vectors(i_samples[split:], q_samples[split:], gaps=0.08)
    case.stream.idle(SOLVE_SETTLE + 10)
    for address in (iqc.GAIN, iqc.PHASE, iqc.SKEW):
        case.read(address)
    for index in range(COEFS):
        case.read(ACTIVE_COEF + index)

    # A negative skew near the table's edge and a large phase error, so that
    # the sign and high bits of the skew index and every root bit change.
    case.stream.vectors(*received(case.rng, 3 * BLOCK_LEN - 32, gain=0.8, phase_deg=-27.0, skew=-0.42,
                                  offset=0.001, rms=20.0), gaps=0.08)
    case.stream.idle(SOLVE_SETTLE + 10)
    for address in (GAIN, PHASE, SKEW, FLAGS):
        case.read(address)
    for index in range(COEFS):
        case.read(ACTIVE_COEF + index)

    # Narrow fit written while the solve of block 7 runs
    i_samples, q_samples = received(case.rng, 4 * BLOCK_LEN, gain=1.1, phase_deg=12.0, skew=-0.3,
                                    offset=NARROW_OFFSET, bandwidth=NARROW_BAND)
    busy = 2 * BLOCK_LEN - 72
    settled = 2 * BLOCK_LEN + 32
    case.stream.vectors(i_samples[:busy], q_samples[:busy], gaps=0.08)
    case.op(OP_BUSY_WRITE, CTRL, ctrl_word(1, 0, 1, narrow=1))
    case.stream.vectors(i_samples[busy:settled], q_samples[busy:settled], gaps=0.08)
    case.stream.idle(SOLVE_SETTLE + 10)
    case.read(SKEW, contrast=True)
    case.read(CTRL)
    case.stream.vectors(i_samples[settled:settled + BLOCK_LEN], q_samples[settled:settled + BLOCK_LEN],
                        gaps=0.08)
    case.stream.idle(SOLVE_SETTLE + 10)
    case.read(SKEW, contrast=True)
    case.stream.vectors(i_samples[settled + BLOCK_LEN:], q_samples[settled + BLOCK_LEN:], gaps=0.08)
    return case


def case_zerophase():
    case = Case("zerophase", ctrl_word(1, 0, 2))
    case.stream.vectors(*received(case.rng, 3 * BLOCK_LEN + 32, gain=1.1), gaps=0.05)
    case.stream.idle(SOLVE_SETTLE + 10)
    for address in (iqc.SKEW, FLAGS, ACTIVE_COEF + 1, ACTIVE_COEF + 8):
        case.read(address)

    # Skew 0.45 with a carrier offset of 0.15 rad/sample, whose first-order
    # estimate lies beyond the table, so FLAGS bit 3 rises as well.
    case.stream.vectors(*received(case.rng, 4 * BLOCK_LEN + 32, gain=1.1, phase_deg=8.0, skew=0.45,
                                  offset=0.024), gaps=0.05)
    case.stream.idle(SOLVE_SETTLE + 10)
    for address in (FLAGS, GAIN, PHASE, SKEW):
        case.read(address)
    for index in range(COEFS):
        case.read(ACTIVE_COEF + index)
    case.write(FLAGS, 0xFF)

    # A 0.6 band signal with skew 0.3 (received() takes Q early, hence the
    # minus). Blocks 8 and 9 are solved with the nominal fit, which misses the
    # skew, and narrow_fit is written in block 10 without a window restart.
    skew = 0.3
    i_samples, q_samples = received(case.rng, 6 * BLOCK_LEN - 32, gain=0.9, phase_deg=10.0, skew=-skew,
                                    offset=NARROW_OFFSET, bandwidth=NARROW_BAND)
    nominal = 3 * BLOCK_LEN - 32
    narrow = 4 * BLOCK_LEN - 32
    case.stream.vectors(i_samples[:nominal], q_samples[:nominal], gaps=0.05)
    case.stream.idle(SOLVE_SETTLE + 10)
    case.read(SKEW, contrast=True)
    case.write(CTRL, ctrl_word(1, 0, 2, narrow=1))
    case.stream.vectors(i_samples[nominal:narrow], q_samples[nominal:narrow], gaps=0.05)
    case.stream.idle(SOLVE_SETTLE + 10)
    case.read_skew_near(skew)
    case.read(SKEW, contrast=True)
    case.read(SOLVE_COUNT)
    case.stream.vectors(i_samples[narrow:], q_samples[narrow:], gaps=0.05)
    case.stream.idle(SOLVE_SETTLE + 10)
    case.read_skew_near(skew)
    case.stream.idle(16)
    return case


def case_dc():
    case = Case("dc", ctrl_word(1, 0, 1), MANUAL_A)
    case.stream.vectors(*constant(2 * BLOCK_LEN + 32, 20, -13), gaps=0.05)
    return case


def case_window():
    case = Case("window", ctrl_word(1, 0, 2))
    i_samples, q_samples = received(case.rng, 4 * BLOCK_LEN + 32, gain=0.9, phase_deg=-5.0, skew=-0.2)
    first = 3 * BLOCK_LEN + 16
    second = 3 * BLOCK_LEN + 100
    case.stream.vectors(i_samples[:first], q_samples[:first], gaps=0.05)
    case.stream.idle(SOLVE_SETTLE + 10)
    for index in range(9):
        case.read(MOMENT + index)
    case.stream.vectors(i_samples[first:second], q_samples[first:second], gaps=0.05)
    case.write(CTRL, ctrl_word(1, 0, 1))
    case.stream.vectors(i_samples[second:], q_samples[second:], gaps=0.05)
    return case


def case_packet():
    case = Case("packet", ctrl_word(1, 0, 1))
    case.read(ID)
    case.read(CTRL)
    case.write(CTRL, ctrl_word(1, 0, 1, narrow=1))
    case.read(CTRL)
    case.write(CTRL, ctrl_word(1, 0, 1))
    case.read(CTRL)
    case.write(MANUAL_COEF + 3, -5)
    case.read(MANUAL_COEF + 3)
    i_samples, q_samples = received(case.rng, 2 * BLOCK_LEN + 32, gain=1.05, phase_deg=3.0, skew=0.1)
    split = BLOCK_LEN + 16
    case.stream.vectors(i_samples[:split], q_samples[:split], gaps=0.1)
    case.stream.idle(SOLVE_SETTLE + 10)
    for address in (BLOCK_COUNT, SOLVE_COUNT, STATUS, FLAGS, MOMENT + 0, MOMENT + 1, MOMENT + 5):
        case.read(address)
    case.write(FLAGS, 0xFF)
    case.read(FLAGS)
    case.write(COMMIT, 0)
    case.read(COMMIT)
    case.read(STATUS)
    case.stream.vectors(i_samples[split:], q_samples[split:], gaps=0.1)
    return case


def case_reset():
    case = Case("reset", ctrl_word(1, 0, 1))
    i_samples, q_samples = received(case.rng, 4 * BLOCK_LEN + 48, gain=1.2, phase_deg=4.0, skew=0.15)
    split = BLOCK_LEN + 16
    case.stream.vectors(i_samples[:split], q_samples[:split], gaps=0.1)
    case.stream.idle(SOLVE_SETTLE + 10)
    case.read(BLOCK_COUNT)
    case.read(MOMENT + 0)
    case.stream.idle(16)

    # in_valid stays high through the reset and the release, and the vectors
    # offered before the fifth rising edge are dropped.
    case.op(OP_RESET)
    case.write(CTRL, ctrl_word(1, 0, 1, narrow=1))
    case.read(CTRL)
    case.read(BLOCK_COUNT)
    case.read(MOMENT + 0)
    case.stream.dropped(RESET_DROPPED)
    case.stream.restart()
    middle = split + BLOCK_LEN + 16
    case.stream.vectors(i_samples[split:middle], q_samples[split:middle], gaps=0.1)
    case.stream.idle(SOLVE_SETTLE + 10)
    for index in range(MOMENTS):
        case.read(MOMENT + index)
    case.read(BLOCK_COUNT)
    later = middle + 134
    case.stream.vectors(i_samples[middle:later], q_samples[middle:later], gaps=0.1)
    case.op(OP_TAP_RESET)
    case.stream.vectors(i_samples[later:], q_samples[later:], gaps=0.1)

    # The narrow fit from the write after the reset, on a signal where it counts
    case.stream.vectors(*received(case.rng, 2 * BLOCK_LEN - 32, gain=1.0, phase_deg=12.0, skew=-0.25,
                                  offset=NARROW_OFFSET, bandwidth=NARROW_BAND), gaps=0.1)
    case.stream.idle(SOLVE_SETTLE + 10)
    case.read(SKEW, contrast=True)
    case.stream.idle(16)
    return case


def case_mbist():
    case = Case("mbist", ctrl_word(1, 0, 2))
    i_samples, q_samples = received(case.rng, 30 * BLOCK_LEN, gain=1.1, phase_deg=5.0, skew=0.2)
    taken = 0

    def take(count, gaps):
        nonlocal taken
        case.stream.vectors(i_samples[taken:taken + count], q_samples[taken:taken + count], gaps=gaps)
        taken += count

    # BIST with the traffic held
    take(BLOCK_LEN + 128, 0.05)
    case.op(OP_MBIST, 0, 0x00000001)
    take(2 * BLOCK_LEN - 96, 0.05)
    case.stream.idle(SOLVE_SETTLE + 10)
    for index in range(MOMENTS):
        case.read(MOMENT + index)

    # BIST beside the traffic. Sparse vectors keep the block ends clear of the
    # select edges, and dense ones put many block ends inside the BIST.
    take(48, 1.0)
    start = case.stream.line
    case.op(OP_MBIST_LIVE, 0, 0x00000001)
    live = len(case.operations) - 1
    take(BLOCK_LEN - taken % BLOCK_LEN, 1.0)
    while case.stream.line < start + LIVE_SPAN:
        take(BLOCK_LEN, 0.05)
    take(OPERATION_SPAN + 8, 0.0)
    end = case.stream.line
    case.operations[live] = (start, OP_MBIST_LIVE, end, 0x00000001)
    take(BLOCK_LEN - taken % BLOCK_LEN, 1.0)

    # refill the window and solve
    take(2 * BLOCK_LEN + 32, 0.05)
    return case


CASES = [case_workload, case_shift, case_commit, case_solver, case_zerophase, case_dc, case_window,
         case_packet, case_reset, case_mbist]


# OUTPUT FILES
def hex_lines(bits):
    """Rows of MSB-first bits to hex digits, padded on the left to whole digits."""
    pad = (-bits.shape[1]) % 8
    bits = np.concatenate([np.zeros((bits.shape[0], pad), dtype=np.uint8), bits], axis=1)
    digits = (bits.shape[1] - pad + 3) // 4
    packed = np.packbits(bits, axis=1)
    return [row.tobytes().hex()[-digits:] for row in packed]


def sample_bits(samples, width):
    """MSB-first bits of a bus with sample s at [width*s+width-1 : width*s]."""
    values = samples.astype(np.int64) & ((1 << width) - 1)
    bits = (values[:, ::-1, None] >> np.arange(width - 1, -1, -1)) & 1
    return bits.reshape(samples.shape[0], -1).astype(np.uint8)


def build(case):
    valid, offered, lines_i, lines_q = case.stream.arrays()

    setup = [(0, OP_WRITE, CTRL, case.ctrl)]
    if case.manual is not None:
        setup += [(0, OP_WRITE, MANUAL_COEF + k, c & 0xFFFFFFFF) for k, c in enumerate(case.manual)]
        setup += [(0, OP_WRITE, COMMIT, 1)]
    out_i, out_q, model, reads, others, events = run_model(valid, lines_i, lines_q, setup + case.operations)
    check_timing(case, events)

    # The narrow fit checks must fail under the other fit set.
    operations = []
    read_values = iter(zip(reads, others))
    for index, (line, code, address, value) in enumerate(case.operations):
        if code == OP_READ:
            value, other = next(read_values)
            if index in case.contrasts:
                assert address == SKEW and value != other, (case.name, "SKEW same under both fit sets", line)
        if code == OP_READ_RANGE:
            seen, other = next(read_values)
            low, high = range_bounds(value)
            signed = iqc.wrap(seen, 32)
            assert low <= signed <= high, (case.name, "SKEW off target", line, signed, low, high)
            assert not low <= iqc.wrap(other, 32) <= high, (case.name, "SKEW on target under both fit sets", line)
        operations.append((line, code, address, value))

    valid_bits = np.zeros((len(valid), 4), dtype=np.uint8)
    valid_bits[:, 3] = valid
    valid_bits[:, 2] = offered
    in_bits = np.concatenate([valid_bits, sample_bits(lines_q, 7), sample_bits(lines_i, 7)], axis=1)
    out_bits = np.concatenate([sample_bits(out_q, 8), sample_bits(out_i, 8)], axis=1)

    params = [0] * PARAM_WORDS
    params[0] = len(valid)
    params[1] = out_i.shape[0]
    params[2] = (case.ctrl >> 8) & 0x7F
    params[3] = int(case.manual is not None)
    for k in range(9):
        params[4 + k] = (case.manual[k] if case.manual is not None else 0) & 0xFFFFFFFF
        params[14 + k] = model.read(MOMENT + k)
        params[23 + k] = model.read(ACTIVE_COEF + k)
    params[13] = model.read(BLOCK_COUNT)
    params[32] = model.read(FLAGS)
    params[33] = model.read(COMMIT_BLOCK)
    params[34] = model.read(SOLVE_COUNT)
    params[35] = case.ctrl
    params[36] = model.read(COMMIT_COUNT)
    params[37] = model.read(STATUS)
    params[38] = model.solver_runs
    params[39] = model.read(iqc.GAIN)
    params[40] = model.read(iqc.PHASE)
    params[41] = model.read(iqc.SKEW)
    params[42] = len(operations)
    for operation in operations:
        params += [word & 0xFFFFFFFF for word in operation]

    return {
        "in.hex": hex_lines(in_bits),
        "out.hex": hex_lines(out_bits),
        "params.hex": [f"{word:08x}" for word in params],
    }, model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    for make in CASES:
        case = make()
        if args.names and case.name not in args.names:
            continue
        files, model = build(case)
        folder = Path(args.out) / case.name
        folder.mkdir(parents=True, exist_ok=True)
        for name, lines in files.items():
            (folder / name).write_text("\n".join(lines) + "\n")
        print(f"{case.name:10s} cycles {len(files['in.hex']):5d}  outputs {len(files['out.hex']):5d}  "
              f"blocks {model.block_count:2d}  solves {model.solve_count}/{model.solver_runs}  "
              f"commits {model.commit_count}  flags {model.flags:02x}")


if __name__ == "__main__":
    main()
