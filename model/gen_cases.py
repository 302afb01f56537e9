import argparse
import sys
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import iqc_model as iqc
from model.iqc_model import (ACTIVE_COEF, BLOCK_COUNT, BLOCK_LEN, COMMIT, COMMIT_BLOCK, COMMIT_COUNT,
                             CTRL, FLAGS, ID, MANUAL_COEF, MOMENT, OP_MBIST, OP_READ, OP_RESET,
                             OP_TAP_RESET, OP_WRITE, SAMPLES, SOLVE_COUNT, STATUS)

ROOT = Path(__file__).resolve().parents[1]
SEED = 0x1C1A
PARAM_WORDS = 43

# quiet spans around block ends, in input lines
SOLVE_SETTLE = 250
OPERATION_SPAN = 64
STROBE_MARGIN = 64
COMMIT_MARGIN = 160


def ctrl_word(adapt, manual, length):
    return (adapt & 1) | (manual & 1) << 1 | (length - 1) << 8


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

    def _junk(self):
        self.valid.append(False)
        self.i_lines.append(self.rng.integers(-64, 64, size=SAMPLES))
        self.q_lines.append(self.rng.integers(-64, 64, size=SAMPLES))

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
            self.i_lines.append(i_samples[v])
            self.q_lines.append(q_samples[v])
            self.segment_vectors += 1

    def restart(self):
        self.segment_vectors = 0

    def arrays(self):
        return (np.array(self.valid, dtype=bool), np.array(self.i_lines, dtype=np.int64),
                np.array(self.q_lines, dtype=np.int64))


class Case:
    def __init__(self, name, ctrl, manual=None):
        self.name = name
        self.rng = np.random.default_rng([SEED, int.from_bytes(name.encode(), "little")])
        self.stream = Stream(self.rng)
        self.ctrl = ctrl
        self.manual = manual
        self.operations = []

    def op(self, code, address=0, value=0):
        self.operations.append((self.stream.line, code, address, value & 0xFFFFFFFF))

    def read(self, address):
        self.op(OP_READ, address)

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
        if line == 0 or code in (OP_RESET, OP_TAP_RESET) or line in resets:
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
    case.stream.vectors(*received(case.rng, 3 * BLOCK_LEN + 64, gain=1.15, phase_deg=10.0, skew=0.5,
                                  offset=0.002), gaps=0.08)
    return case


def case_zerophase():
    case = Case("zerophase", ctrl_word(1, 0, 2))
    case.stream.vectors(*received(case.rng, 3 * BLOCK_LEN + 32, gain=1.1), gaps=0.05)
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
    i_samples, q_samples = received(case.rng, 3 * BLOCK_LEN + 48, gain=1.2, phase_deg=4.0, skew=0.15)
    split = BLOCK_LEN + 16
    case.stream.vectors(i_samples[:split], q_samples[:split], gaps=0.1)
    case.stream.idle(SOLVE_SETTLE + 10)
    case.read(BLOCK_COUNT)
    case.read(MOMENT + 0)
    case.stream.idle(16)
    case.op(OP_RESET)
    case.write(CTRL, ctrl_word(1, 0, 1))
    case.read(BLOCK_COUNT)
    case.read(MOMENT + 0)
    case.stream.idle(32)
    case.stream.restart()
    middle = split + 150
    case.stream.vectors(i_samples[split:middle], q_samples[split:middle], gaps=0.1)
    case.op(OP_TAP_RESET)
    case.stream.vectors(i_samples[middle:], q_samples[middle:], gaps=0.1)
    return case


def case_mbist():
    case = Case("mbist", ctrl_word(1, 0, 2))
    i_samples, q_samples = received(case.rng, 3 * BLOCK_LEN + 32, gain=1.1, phase_deg=5.0, skew=0.2)
    split = BLOCK_LEN + 128
    case.stream.vectors(i_samples[:split], q_samples[:split], gaps=0.05)
    case.op(OP_MBIST, 0, 0x00000001)
    case.stream.vectors(i_samples[split:], q_samples[split:], gaps=0.05)
    return case


CASES = [case_workload, case_shift, case_commit, case_solver, case_zerophase, case_dc, case_window, case_packet,
         case_reset, case_mbist]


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
    valid, lines_i, lines_q = case.stream.arrays()

    setup = [(0, OP_WRITE, CTRL, case.ctrl)]
    if case.manual is not None:
        setup += [(0, OP_WRITE, MANUAL_COEF + k, c & 0xFFFFFFFF) for k, c in enumerate(case.manual)]
        setup += [(0, OP_WRITE, COMMIT, 1)]
    out_i, out_q, model, reads, events = iqc.run_case(valid, lines_i, lines_q, setup + case.operations)
    check_timing(case, events)

    operations = []
    read_values = iter(reads)
    for line, code, address, value in case.operations:
        if code == OP_READ:
            value = next(read_values)
        operations.append((line, code, address, value))

    valid_bits = np.zeros((len(valid), 4), dtype=np.uint8)
    valid_bits[:, 3] = valid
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
