import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import iqc_model as iqc  # noqa: E402
from model import gen_cases  # noqa: E402

RNG_SEED = 7


def floor_shift(value, bits):
    return value // (1 << bits)


def reference_outputs(i_flat, q_flat, coef):
    """Sample by sample filter of one flat stream, halo zero."""
    out_i = []
    out_q = []
    for n in range(len(i_flat)):
        acc_i = 0
        acc_q = 0
        for k in range(4):
            if n - k >= 0:
                acc_i += coef[k] * int(i_flat[n - k])
                acc_q += coef[4 + k] * int(q_flat[n - k])
        cross = floor_shift(coef[8] * acc_i, 10)
        out_i.append(max(-128, min(127, floor_shift(acc_i + 256, 9))))
        out_q.append(max(-128, min(127, floor_shift(acc_q + cross + 256, 9))))
    return out_i, out_q


def reference_moments(i_flat, q_flat, vectors):
    """Moment sums of every slice over the given vectors, halo zero."""
    sums = [[0] * 9 for _ in range(8)]
    for v in range(vectors):
        for k in range(8):
            n = 32 * v + 4 * k
            sums[k][0] += int(i_flat[n]) ** 2
            sums[k][1] += int(q_flat[n]) ** 2
            for j in range(7):
                m = n + j - 3
                q = int(q_flat[m]) if m >= 0 else 0
                sums[k][2 + j] += int(i_flat[n]) * q
    return sums


def random_vectors(rng, count):
    return (rng.integers(-64, 64, size=(count, 32)), rng.integers(-64, 64, size=(count, 32)))


class FixedSolver:
    """Solver stand-in that returns a numbered set for every window."""

    def __init__(self):
        self.calls = []

    def __call__(self, totals, window_m1, state, narrow=False):
        self.calls.append((list(totals), window_m1))
        number = len(self.calls)
        coef = [number, 1024, 0, 0, 0, 1024, 0, 0, 8 * number]
        return dict(set_valid=1, coef=coef, gain=number, phase=0, skew=0, flags=0, state=state)


# ARITHMETIC
def test_unity_taps_double_the_input():
    rng = np.random.default_rng(RNG_SEED)
    i_samples, q_samples = random_vectors(rng, 20)
    out_i, out_q = iqc.correct(i_samples, q_samples, [1024, 0, 0, 0, 1024, 0, 0, 0, 0])
    assert np.array_equal(out_i, 2 * i_samples)
    assert np.array_equal(out_q, 2 * q_samples)


def test_saturation_at_both_ends():
    full = np.full((1, 32), 63)
    low = np.full((1, 32), -64)
    coef = [2047] * 4 + [-2048] * 4 + [0]
    out_i, out_q = iqc.correct(full, full, coef)
    assert out_i[0, 3:].min() == 127 and out_q[0, 3:].max() == -128
    out_i, out_q = iqc.correct(low, low, coef)
    assert out_i[0, 3:].max() == -128 and out_q[0, 3:].min() == 127


@pytest.mark.parametrize("product, expected", [(255, 0), (256, 1), (767, 1), (768, 2), (-256, 0), (-257, -1),
                                               (-768, -1), (-769, -2)])
def test_rounding_adds_half_and_floors(product, expected):
    i_samples = np.zeros((1, 32), dtype=np.int64)
    i_samples[0, 0] = 1 if product > 0 else -1
    coef = [abs(product), 0, 0, 0, 0, 0, 0, 0, 0]
    out_i, _ = iqc.correct(i_samples, i_samples, coef)
    assert out_i[0, 0] == expected


def test_filter_and_cross_term_against_direct_sum():
    rng = np.random.default_rng(RNG_SEED)
    i_samples, q_samples = random_vectors(rng, 6)
    coef = [int(c) for c in rng.integers(-2048, 2048, size=9)]
    coef[0:4] = [c // 4 for c in coef[0:4]]
    out_i, out_q = iqc.correct(i_samples, q_samples, coef)
    ref_i, ref_q = reference_outputs(i_samples.reshape(-1), q_samples.reshape(-1), coef)
    assert out_i.reshape(-1).tolist() == ref_i
    assert out_q.reshape(-1).tolist() == ref_q


def test_cross_term_floors_negative_products():
    i_samples = np.zeros((1, 32), dtype=np.int64)
    i_samples[0, 0] = 63
    # accI = 6300, xterm = -12600, yQ = floor(-12344 / 512) = -25
    _, out_q = iqc.correct(i_samples, i_samples * 0, [100, 0, 0, 0, 0, 0, 0, 0, -2048])
    assert out_q[0, 0] == -25
    i_samples[0, 0] = 1
    # accI = 3, xterm = floor(-3 / 1024) = -1, yQ = floor(255 / 512) = 0
    _, out_q = iqc.correct(i_samples, i_samples * 0, [3, 0, 0, 0, 0, 0, 0, 0, -1])
    assert out_q[0, 0] == 0


# HALO
def test_halo_is_zero_after_reset():
    model = iqc.Carpo()
    model.write(iqc.MANUAL_COEF + 1, 1024)
    for k in (0, 2, 3):
        model.write(iqc.MANUAL_COEF + k, 0)
    model.write(iqc.COMMIT, 1)
    ones = np.full((2, 32), 50)
    out_i, _ = model.feed(ones, ones)
    assert out_i[0, 0] == 0 and out_i[0, 1] == 100 and out_i[1, 0] == 100


def test_halo_crosses_invalid_cycles():
    rng = np.random.default_rng(RNG_SEED)
    i_samples, q_samples = random_vectors(rng, 300)
    dense = iqc.run_case(np.ones(300, dtype=bool), i_samples, q_samples)

    valid = np.zeros(600, dtype=bool)
    valid[rng.choice(600, size=300, replace=False)] = True
    lines_i = rng.integers(-64, 64, size=(600, 32))
    lines_q = rng.integers(-64, 64, size=(600, 32))
    lines_i[valid] = i_samples
    lines_q[valid] = q_samples
    sparse = iqc.run_case(valid, lines_i, lines_q)

    assert np.array_equal(dense[0], sparse[0]) and np.array_equal(dense[1], sparse[1])
    assert np.array_equal(dense[2].block_sums, sparse[2].block_sums)


# MOMENTS AND WINDOW
def test_moments_against_direct_sum():
    rng = np.random.default_rng(RNG_SEED)
    i_samples, q_samples = random_vectors(rng, iqc.BLOCK_LEN)
    model = iqc.Carpo()
    model.write(iqc.CTRL, 0x0001)
    model.feed(i_samples[:100], q_samples[:100])
    model.feed(i_samples[100:], q_samples[100:])
    sums = reference_moments(i_samples.reshape(-1), q_samples.reshape(-1), iqc.BLOCK_LEN)
    assert model.window.ring[:, 0, :].tolist() == sums
    assert model.moment == [sum(sums[k][i] for k in range(8)) for i in range(9)]


def test_ring_window_against_direct_sum():
    rng = np.random.default_rng(RNG_SEED)
    window = iqc.Window()
    history = []
    length = iqc.RING
    schedule = {0: 4, 60: 128, 250: 1, 260: 37, 330: 128}
    for block in range(420):
        length = schedule.get(block, length)
        sums = rng.integers(-(1 << 20), 1 << 20, size=(8, 9))
        if block in schedule:
            history = []
        history.append(sums)
        result = window.block_end(sums, length)
        if len(history) < length:
            assert result is None
        else:
            assert np.array_equal(result, np.sum(history[-length:], axis=0))


def test_l_change_restarts_window_at_block_end():
    rng = np.random.default_rng(RNG_SEED)
    i_samples, q_samples = random_vectors(rng, 3 * iqc.BLOCK_LEN)
    model = iqc.Carpo()
    model.write(iqc.CTRL, 0x0101)
    model.feed(i_samples[:2 * iqc.BLOCK_LEN + 10], q_samples[:2 * iqc.BLOCK_LEN + 10])
    assert model.solver_runs == 1
    model.write(iqc.CTRL, 0x0001)
    model.feed(i_samples[2 * iqc.BLOCK_LEN + 10:], q_samples[2 * iqc.BLOCK_LEN + 10:])
    last = model.window.ring[:, 2, :].sum(axis=0).tolist()
    assert model.solver_runs == 2 and model.moment == last


def test_mbist_restarts_window():
    rng = np.random.default_rng(RNG_SEED)
    i_samples, q_samples = random_vectors(rng, 3 * iqc.BLOCK_LEN)
    model = iqc.Carpo()
    model.write(iqc.CTRL, 0x0101)
    model.feed(i_samples[:iqc.BLOCK_LEN + 50], q_samples[:iqc.BLOCK_LEN + 50])
    model.bist()
    model.feed(i_samples[iqc.BLOCK_LEN + 50:2 * iqc.BLOCK_LEN], q_samples[iqc.BLOCK_LEN + 50:2 * iqc.BLOCK_LEN])
    assert model.solver_runs == 0
    model.feed(i_samples[2 * iqc.BLOCK_LEN:], q_samples[2 * iqc.BLOCK_LEN:])
    expected = model.window.ring[:, 1:3, :].sum(axis=(0, 1)).tolist()
    assert model.solver_runs == 1 and model.moment == expected


def test_core_reset_restarts_everything():
    rng = np.random.default_rng(RNG_SEED)
    first_i, first_q = random_vectors(rng, 300)
    second_i, second_q = random_vectors(rng, 300)
    valid = np.ones(600, dtype=bool)
    lines_i = np.concatenate([first_i, second_i])
    lines_q = np.concatenate([first_q, second_q])
    operations = [(0, iqc.OP_WRITE, iqc.CTRL, 0x0001), (300, iqc.OP_RESET, 0, 0), (300, iqc.OP_WRITE, iqc.CTRL, 0x0001)]
    out_i, out_q, model, _, _ = iqc.run_case(valid, lines_i, lines_q, operations)
    fresh = iqc.Carpo()
    fresh.write(iqc.CTRL, 0x0001)
    fresh_i, fresh_q = fresh.feed(second_i, second_q)
    assert np.array_equal(out_i[300:], fresh_i) and np.array_equal(out_q[300:], fresh_q)
    assert model.block_count == 1 and model.moment == fresh.moment


# COMMIT TIMING
def test_solved_set_is_used_two_blocks_later():
    rng = np.random.default_rng(RNG_SEED)
    i_samples, q_samples = random_vectors(rng, 3 * iqc.BLOCK_LEN + 4)
    solver = FixedSolver()
    model = iqc.Carpo(solver)
    model.write(iqc.CTRL, 0x0001)
    out_i, out_q = model.feed(i_samples, q_samples)
    assert len(solver.calls) == 3 and solver.calls[0][1] == 0

    start = 2 * iqc.BLOCK_LEN
    before = iqc.correct(i_samples[:start], q_samples[:start], iqc.RESET_COEF)
    after = iqc.correct(i_samples[start:], q_samples[start:], [1, 1024, 0, 0, 0, 1024, 0, 0, 8],
                        i_samples[start - 1, 29:], q_samples[start - 1, 29:])
    stop = start + iqc.BLOCK_LEN
    assert np.array_equal(out_q[:start], before[1]) and np.array_equal(out_q[start:stop], after[1][:iqc.BLOCK_LEN])
    assert not np.array_equal(out_q[stop:], after[1][iqc.BLOCK_LEN:])
    assert model.commit_block == 3 and model.commit_count == 2
    assert model.read(iqc.STATUS) == 0b110


def test_manual_mode_keeps_the_set():
    rng = np.random.default_rng(RNG_SEED)
    i_samples, q_samples = random_vectors(rng, 3 * iqc.BLOCK_LEN)
    model = iqc.Carpo(FixedSolver())
    model.write(iqc.CTRL, 0x0003)
    model.feed(i_samples, q_samples)
    assert model.solve_count == 3 and model.commit_count == 0 and model.active == list(iqc.RESET_COEF)


def test_manual_commit_snapshot_and_block_start():
    rng = np.random.default_rng(RNG_SEED)
    i_samples, q_samples = random_vectors(rng, iqc.BLOCK_LEN + 8)
    model = iqc.Carpo()
    model.write(iqc.CTRL, 0x7F03)
    model.feed(i_samples[:10], q_samples[:10])
    model.write(iqc.MANUAL_COEF + 8, 0xFFF)
    model.write(iqc.COMMIT, 1)
    model.write(iqc.MANUAL_COEF + 8, 100)
    model.feed(i_samples[10:iqc.BLOCK_LEN], q_samples[10:iqc.BLOCK_LEN])
    assert model.active[8] == 0 and model.read(iqc.STATUS) & 2
    model.feed(i_samples[iqc.BLOCK_LEN:], q_samples[iqc.BLOCK_LEN:])
    assert model.active[8] == -1 and model.commit_block == 1
    assert model.read(iqc.ACTIVE_COEF + 8) == 0xFFFFFFFF and model.read(iqc.MANUAL_COEF + 8) == 100


def test_flags_write_one_to_clear():
    model = iqc.Carpo()
    model.flags = 0x22
    model.write(iqc.FLAGS, 0x02)
    assert model.read(iqc.FLAGS) == 0x20


# CASE FILES
def test_hex_packing_matches_integer_packing():
    rng = np.random.default_rng(RNG_SEED)
    samples = rng.integers(-64, 64, size=(3, 32))
    lines = gen_cases.hex_lines(gen_cases.sample_bits(samples, 7))
    for row, line in zip(samples, lines):
        value = sum((int(x) & 0x7F) << (7 * s) for s, x in enumerate(row))
        assert line == f"{value:056x}"


def test_generator_is_deterministic():
    first, _ = gen_cases.build(gen_cases.case_commit())
    second, _ = gen_cases.build(gen_cases.case_commit())
    assert first == second
    assert len(first["in.hex"][0]) == 113 and len(first["out.hex"][0]) == 128
