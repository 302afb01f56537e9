import numpy as np

from model import solver as solver_module
from model.solver import solve

# SIZES
SLICES = 8
LANES = 4
SAMPLES = SLICES * LANES
TAPS = 4
HALO = 3
COEFS = 2 * TAPS + 1
COEF_W = 12
COEF_FRAC = 10
MOMENTS = 9
MAX_LAG = 3
BLOCK_LEN = 256
RING = 128
BLOCK_W = 22
SLICE_SUM_W = 29
TOTAL_W = 32
WINDOW_W = 7

RESET_COEF = (-64, 576, 576, -64, -64, 576, 576, -64, 0)
IDCODE = 0x1C1A0001
RESET_CTRL = 0x00007F01

# REGISTER MAP
ID = 0x00
CTRL = 0x01
COMMIT = 0x02
STATUS = 0x03
FLAGS = 0x04
BLOCK_COUNT = 0x05
SOLVE_COUNT = 0x06
COMMIT_COUNT = 0x07
COMMIT_BLOCK = 0x08
MANUAL_COEF = 0x10
ACTIVE_COEF = 0x20
GAIN = 0x30
PHASE = 0x31
SKEW = 0x32
MOMENT = 0x40

CTRL_MASK = 0x00007F07


def wrap(value, bits):
    """Two's complement wrap of an integer or integer array to a signed width."""
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def word32(value):
    return int(value) & 0xFFFFFFFF


def correct(i_samples, q_samples, coef, halo_i=None, halo_q=None):
    """Corrected outputs of a run of valid vectors under one coefficient set.

    i_samples and q_samples have shape (vectors, 32). halo_i and halo_q are
    samples 29..31 of the valid vector before the run (zero after reset).
    """
    coef = [int(c) for c in coef]
    vectors = i_samples.shape[0]
    if halo_i is None:
        halo_i = np.zeros(HALO, dtype=np.int64)
    if halo_q is None:
        halo_q = np.zeros(HALO, dtype=np.int64)
    flat_i = np.concatenate([halo_i, i_samples.reshape(-1)]).astype(np.int64)
    flat_q = np.concatenate([halo_q, q_samples.reshape(-1)]).astype(np.int64)
    count = vectors * SAMPLES

    acc_i = np.zeros(count, dtype=np.int64)
    acc_q = np.zeros(count, dtype=np.int64)
    for k in range(TAPS):
        acc_i += coef[k] * flat_i[HALO - k:HALO - k + count]
        acc_q += coef[TAPS + k] * flat_q[HALO - k:HALO - k + count]

    cross = (coef[2 * TAPS] * acc_i) >> COEF_FRAC
    out_i = np.clip((acc_i + 256) >> 9, -128, 127)
    out_q = np.clip((acc_q + cross + 256) >> 9, -128, 127)
    return out_i.reshape(vectors, SAMPLES), out_q.reshape(vectors, SAMPLES)


def vector_moments(i_samples, q_samples, halo_q=None):
    """Moment terms of every valid vector and slice, shape (vectors, 8, 9).

    Slice k takes sample n = 32v + 4k and forms I[n]^2, Q[n]^2 and
    I[n]*Q[n+m] for m = -3..+3.
    """
    vectors = i_samples.shape[0]
    if halo_q is None:
        halo_q = np.zeros(HALO, dtype=np.int64)
    flat_i = i_samples.reshape(-1).astype(np.int64)
    flat_q = np.concatenate([halo_q, q_samples.reshape(-1)]).astype(np.int64)

    index = SAMPLES * np.arange(vectors)[:, None] + LANES * np.arange(SLICES)[None, :]
    sample_i = flat_i[index]
    sample_q = flat_q[index + HALO]
    lagged_q = flat_q[index[:, :, None] + np.arange(2 * MAX_LAG + 1)[None, None, :]]

    terms = np.empty((vectors, SLICES, MOMENTS), dtype=np.int64)
    terms[:, :, 0] = sample_i * sample_i
    terms[:, :, 1] = sample_q * sample_q
    terms[:, :, 2:] = sample_i[:, :, None] * lagged_q
    return terms


class Window:
    """Ring of block records and sliding window sums of all eight slices."""

    def __init__(self):
        # The SRAMs power up with unknown contents. All ones stands in for them,
        # so a record read before the fill counter allows it shows in the sums.
        self.ring = np.full((SLICES, RING, MOMENTS), -1, dtype=np.int64)
        self.sums = np.zeros((SLICES, MOMENTS), dtype=np.int64)
        self.length = RING
        self.fill = 0
        self.pointer = 0
        self.restart = False

    def bist(self):
        self.ring[:] = -1
        self.sums[:] = 0
        self.fill = 0
        self.restart = True

    def block_end(self, block_sums, length):
        """Close one block, return the window sums of every slice when full."""
        if length != self.length or self.restart:
            self.sums[:] = 0
            self.fill = 0
            self.length = length
            self.restart = False

        slot = self.pointer
        if self.fill >= self.length:
            leaving = self.ring[:, (slot - self.length) % RING, :]
        else:
            leaving = np.zeros((SLICES, MOMENTS), dtype=np.int64)
        self.sums = wrap(self.sums + block_sums - leaving, SLICE_SUM_W)
        self.ring[:, slot, :] = block_sums
        self.fill = min(self.fill + 1, self.length)
        self.pointer = (self.pointer + 1) % RING

        if self.fill == self.length:
            return self.sums.copy()
        return None


class Carpo:
    """Carpo-IQC at vector granularity, driven by valid vectors and packets."""

    def __init__(self, solver=solve):
        self.solver = solver
        self.reset()

    def reset(self):
        self.halo_i = np.zeros(HALO, dtype=np.int64)
        self.halo_q = np.zeros(HALO, dtype=np.int64)
        self.vectors = 0
        self.block_sums = np.zeros((SLICES, MOMENTS), dtype=np.int64)
        self.window = Window()

        self.active = list(RESET_COEF)
        self.manual = list(RESET_COEF)
        self.pending = {}
        self.solver_state = {}

        self.ctrl = RESET_CTRL
        self.flags = 0
        self.block_count = 0
        self.solve_count = 0
        self.solver_runs = 0
        self.commit_count = 0
        self.commit_block = 0
        self.window_full_seen = 0
        initial = solver_module.initial_state() if hasattr(solver_module, "initial_state") else {}
        self.gain = initial.get("gain", 0)
        self.phase = initial.get("phase", 0)
        self.skew = initial.get("skew", 0)
        self.moment = [0] * MOMENTS
        self.events = []

    # PACKET ACCESS
    def write(self, address, value):
        value = word32(value)
        if address == CTRL:
            self.ctrl = value & CTRL_MASK
        elif address == COMMIT:
            if value & 1:
                target = -(-self.vectors // BLOCK_LEN)
                self.pending[target] = ("manual", list(self.manual))
        elif address == FLAGS:
            self.flags &= ~value & 0xFF
        elif MANUAL_COEF <= address < MANUAL_COEF + COEFS:
            self.manual[address - MANUAL_COEF] = int(wrap(value & 0xFFF, COEF_W))
        else:
            return False
        return True

    def read(self, address):
        if address == ID:
            return IDCODE
        if address == CTRL:
            return self.ctrl
        if address == COMMIT:
            return 0
        if address == STATUS:
            return (1 if self.pending else 0) << 1 | self.window_full_seen << 2
        if address == FLAGS:
            return self.flags
        if address == BLOCK_COUNT:
            return word32(self.block_count)
        if address == SOLVE_COUNT:
            return word32(self.solve_count)
        if address == COMMIT_COUNT:
            return word32(self.commit_count)
        if address == COMMIT_BLOCK:
            return word32(self.commit_block)
        if MANUAL_COEF <= address < MANUAL_COEF + COEFS:
            return word32(self.manual[address - MANUAL_COEF])
        if ACTIVE_COEF <= address < ACTIVE_COEF + COEFS:
            return word32(self.active[address - ACTIVE_COEF])
        if address == GAIN:
            return word32(self.gain)
        if address == PHASE:
            return word32(self.phase)
        if address == SKEW:
            return word32(self.skew)
        if MOMENT <= address < MOMENT + MOMENTS:
            return word32(self.moment[address - MOMENT])
        return None

    @property
    def window_length(self):
        return ((self.ctrl >> 8) & 0x7F) + 1

    # DATA PATH
    def feed(self, i_samples, q_samples):
        """Process valid vectors, return the corrected (out_i, out_q)."""
        i_samples = np.asarray(i_samples, dtype=np.int64).reshape(-1, SAMPLES)
        q_samples = np.asarray(q_samples, dtype=np.int64).reshape(-1, SAMPLES)
        outputs_i = []
        outputs_q = []
        start = 0
        total = i_samples.shape[0]
        while start < total:
            position = self.vectors % BLOCK_LEN
            if position == 0:
                self._block_start(self.vectors // BLOCK_LEN)
            stop = min(total, start + BLOCK_LEN - position)
            chunk_i = i_samples[start:stop]
            chunk_q = q_samples[start:stop]

            out_i, out_q = correct(chunk_i, chunk_q, self.active, self.halo_i, self.halo_q)
            outputs_i.append(out_i)
            outputs_q.append(out_q)
            terms = vector_moments(chunk_i, chunk_q, self.halo_q)
            self.block_sums += terms.sum(axis=0)

            self.halo_i = chunk_i[-1, SAMPLES - HALO:].copy()
            self.halo_q = chunk_q[-1, SAMPLES - HALO:].copy()
            self.vectors += stop - start
            if self.vectors % BLOCK_LEN == 0:
                self._block_end()
            start = stop

        if not outputs_i:
            empty = np.zeros((0, SAMPLES), dtype=np.int64)
            return empty, empty.copy()
        return np.concatenate(outputs_i), np.concatenate(outputs_q)

    def bist(self):
        self.window.bist()

    def _block_start(self, block):
        entry = self.pending.pop(block, None)
        if entry is None:
            return
        self.active = list(entry[1])
        self.commit_count += 1
        self.commit_block = block
        self.events.append(("commit", self.vectors))

    def _block_end(self):
        block = self.vectors // BLOCK_LEN - 1
        sums = wrap(self.block_sums, BLOCK_W)
        self.block_sums = np.zeros((SLICES, MOMENTS), dtype=np.int64)
        self.block_count += 1
        self.events.append(("block_end", self.vectors - 1))

        window = self.window.block_end(sums, self.window_length)
        if window is None:
            return
        totals = [int(x) for x in wrap(window.sum(axis=0), TOTAL_W)]
        self.moment = totals
        self.window_full_seen = 1
        self._solve(totals, self.window.length - 1, block, narrow=bool((self.ctrl >> 2) & 1))

    def _solve(self, totals, window_m1, block, narrow=False):
        result = self.solver(list(totals), window_m1, self.solver_state, narrow=narrow)
        self.solver_state = result["state"]
        self.solver_runs += 1
        self.events.append(("solve", self.vectors - 1))
        self.flags |= int(result["flags"]) & 0x7F
        self.gain = int(result["gain"])
        self.phase = int(result["phase"])
        self.skew = int(result["skew"])
        if not result["set_valid"]:
            return
        self.solve_count += 1
        adapt = self.ctrl & 1
        manual = (self.ctrl >> 1) & 1
        target = block + 2
        if adapt and not manual and target not in self.pending:
            self.pending[target] = ("solved", [int(c) for c in result["coef"]])


def run_case(lines_valid, lines_i, lines_q, operations=(), solver=solve):
    """Run a case as the testbench drives it.

    lines_* hold one entry per input cycle. operations is a list of
    (line, code, address, value) sorted by line, with the codes of
    tests/cases/README.rst. Returns (out_i, out_q, model, reads, events):
    reads holds the expected value of each READ in order, and events lists
    (kind, line) for every block end, solve and commit.
    """
    model = Carpo(solver)
    valid = np.asarray(lines_valid, dtype=bool)
    outputs_i = []
    outputs_q = []
    reads = []
    events = []
    vector_lines = []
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

    for line, code, address, value in operations:
        advance(line)
        if code == OP_WRITE:
            model.write(address, value)
        elif code == OP_READ:
            reads.append(model.read(address))
        elif code == OP_RESET:
            collect()
            vector_lines = []
            model.reset()
        elif code == OP_MBIST:
            model.bist()
    advance(len(valid))
    collect()

    out_i = np.concatenate(outputs_i) if outputs_i else np.zeros((0, SAMPLES), dtype=np.int64)
    out_q = np.concatenate(outputs_q) if outputs_q else np.zeros((0, SAMPLES), dtype=np.int64)
    return out_i, out_q, model, reads, events


# TESTBENCH OPERATIONS
OP_WRITE = 1
OP_READ = 2
OP_RESET = 3
OP_TAP_RESET = 4
OP_MBIST = 5
