#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import solver  # noqa: E402

WORDS_PER_CASE = 25
MASK = 0xFFFFFFFF


def signal_totals(rng, gain, phase, skew, carrier, window_m1, bandwidth=0.8, noise=True):
    samples = 2048 * (window_m1 + 1)
    power = rng.uniform(50.0, 700.0)
    totals = [samples * power, samples * gain * gain * power]
    for lag in range(-3, 4):
        shift = lag + skew
        totals.append(samples * gain * power * sinc(bandwidth * shift) * math.sin(phase + carrier * shift))
    if noise:
        spread = gain * power * math.sqrt(samples)
        totals = totals[:2] + [t + rng.gauss(0.0, spread) for t in totals[2:]]
    return [clamp32(int(round(t))) for t in totals]


def linear_skew_totals(skew, bandwidth=0.8):
    # Lag totals that follow the estimator's first-order model exactly.
    power = 400 * 2048 * 16
    cross = power * 0.2
    totals = [power, power]
    for lag in range(-3, 4):
        step = 1e-6
        slope = (sinc(bandwidth * (lag + step)) - sinc(bandwidth * (lag - step))) / (2 * step)
        totals.append(int(round(cross * (sinc(bandwidth * lag) + skew * slope))))
    return totals


def sinc(x):
    return 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)


def clamp32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def random_case(rng):
    kind = rng.random()
    narrow = rng.random() < 0.5
    window_m1 = rng.choice([0, 0, 1, 3, 15, 63, 127, rng.randrange(128)])
    if kind < 0.55:
        totals = signal_totals(
            rng,
            gain=rng.uniform(0.55, 1.8),
            phase=math.radians(rng.uniform(-30.0, 30.0)),
            skew=rng.uniform(-0.6, 0.6),
            carrier=rng.choice([0.0, rng.uniform(-0.4, 0.4)]),
            window_m1=window_m1,
            bandwidth=rng.choice([0.6, 0.8]),
            noise=rng.random() < 0.8,
        )
    elif kind < 0.8:
        t0 = rng.randrange(1, 1 << rng.randrange(1, 32))
        t1 = rng.randrange(1, 1 << rng.randrange(1, 32))
        bound = int(math.isqrt(t0 * t1))
        lags = [rng.randrange(-bound, bound + 1) for _ in range(7)]
        totals = [t0, t1] + [clamp32(v) for v in lags]
    else:
        totals = [rng.randrange(-(1 << 31), 1 << 31) for _ in range(9)]
        if rng.random() < 0.7:
            totals[0] = abs(totals[0]) | 1
            totals[1] = abs(totals[1]) | 1
            totals[0] = min(totals[0], (1 << 31) - 1)
            totals[1] = min(totals[1], (1 << 31) - 1)
    return window_m1, totals, narrow


def corner_cases(rng):
    big = (1 << 31) - 1
    cases = [
        ("zero power I", 0, [0, 1000, 5, 5, 5, 5, 5, 5, 5]),
        ("zero power Q", 0, [1000, 0, 5, 5, 5, 5, 5, 5, 5]),
        ("negative power", 0, [-1000, 1000, 0, 0, 0, 0, 0, 0, 0]),
        ("dc input", 0, [2048 * 9, 2048 * 4, 2048 * 6, 2048 * 6, 2048 * 6, 2048 * 6, 2048 * 6, 2048 * 6, 2048 * 6]),
        ("dc input negative", 3, [8192 * 49, 8192 * 25, 0, 0, 0, -8192 * 35, 0, 0, 0]),
        ("negative root", 0, [100, 100, 0, 0, 0, 101, 0, 0, 0]),
        ("scale beyond word", 15, signal_totals(rng, 0.2, 0.05, 0.0, 0.0, 15, noise=False)),
        ("tangent beyond word", 15, signal_totals(rng, 1.0, math.radians(80.0), 0.0, 0.0, 15, noise=False)),
        ("cross beyond word", 15, signal_totals(rng, 1.0, math.radians(66.0), 0.0, 0.0, 15, noise=False)),
        ("skew beyond table", 15, linear_skew_totals(1.5)),
        ("skew at table edge", 15, linear_skew_totals(0.5)),
        ("skew at negative edge", 15, linear_skew_totals(-0.5)),
        ("tap beyond word", 15, signal_totals(rng, 0.27, math.radians(3.0), 0.0, 0.0, 15, noise=False)),
        ("skew held at zero phase", 127, signal_totals(rng, 1.1, 0.0, 0.3, 0.0, 127)),
        ("skew held, one block", 0, signal_totals(rng, 1.0, math.radians(2.0), 0.3, 0.0, 0)),
        ("skew held, full window", 127, [2048 * 128 * 400, 2048 * 128 * 400, 0, 0, 0, 1 << 20, 0, 0, 0]),
        ("gain ratio saturates", 0, [1000, 1 << 30, 0, 0, 0, 0, 0, 0, 0]),
        ("largest totals", 127, [big, big, big, -big, big, 0, -big, big, -(1 << 31)]),
        ("lag zero most negative", 127, [big, big, 0, 0, 0, -(1 << 31) + 1, 0, 0, 0]),
        ("unity", 0, [1 << 20, 1 << 20, 0, 0, 0, 0, 0, 0, 0]),
        ("smallest power", 0, [1, 1, 0, 0, 0, 0, 0, 0, 0]),
        ("carrier only", 31, signal_totals(rng, 1.0, 0.0, 0.25, 0.3, 31, noise=False)),
        ("phase and carrier", 31, signal_totals(rng, 0.9, math.radians(-10.0), -0.3, -0.2, 31, noise=False)),
    ]
    cases = [(name, window_m1, totals, False) for name, window_m1, totals in cases]

    # 0.6 set
    narrow = [
        ("skew beyond table", 15, linear_skew_totals(1.5, bandwidth=0.6)),
        ("skew at table edge", 15, linear_skew_totals(0.5, bandwidth=0.6)),
        ("skew at negative edge", 15, linear_skew_totals(-0.5, bandwidth=0.6)),
        ("skew held at zero phase", 127, signal_totals(rng, 1.1, 0.0, 0.3, 0.0, 127, bandwidth=0.6)),
        ("skew held, one block", 0, signal_totals(rng, 1.0, math.radians(2.0), 0.3, 0.0, 0, bandwidth=0.6)),
        ("skew held, full window", 127, [2048 * 128 * 400, 2048 * 128 * 400, 0, 0, 0, 1 << 20, 0, 0, 0]),
        ("largest totals", 127, [big, big, big, -big, big, 0, -big, big, -(1 << 31)]),
        ("largest odd lags", 127, [big, big, big, big, -(1 << 31), 0, big, -(1 << 31), -(1 << 31)]),
        ("carrier only", 31, signal_totals(rng, 1.0, 0.0, 0.25, 0.3, 31, bandwidth=0.6, noise=False)),
        ("phase and carrier", 31, signal_totals(rng, 0.9, math.radians(-10.0), -0.3, -0.2, 31, bandwidth=0.6, noise=False)),
    ]
    cases += [(name + ", 0.6 set", window_m1, totals, True) for name, window_m1, totals in narrow]
    return cases


def band_cases(rng, count):
    # 0.6-band signals whose SKEW word depends on the weight set, each solved
    # with both sets so that a swapped or ignored select fails.
    cases = []
    while len(cases) < 2 * count:
        window_m1 = rng.choice([0, 3, 15, 31, 127])
        totals = signal_totals(
            rng,
            gain=rng.uniform(0.7, 1.4),
            phase=math.radians(rng.choice([-1, 1]) * rng.uniform(3.0, 15.0)),
            skew=rng.uniform(-0.45, 0.45),
            carrier=rng.uniform(-0.3, 0.3),
            window_m1=window_m1,
            bandwidth=0.6,
            noise=rng.random() < 0.5,
        )
        nominal = solver.solve(totals, window_m1, None, narrow=False)
        narrow = solver.solve(totals, window_m1, None, narrow=True)
        if nominal["set_valid"] and narrow["set_valid"] and nominal["skew"] != narrow["skew"]:
            cases.append(("0.6 band", window_m1, totals, False))
            cases.append(("0.6 band, 0.6 set", window_m1, totals, True))
    return cases


def encode(control, window_m1, totals, result):
    # control: bit 0 restart, bit 1 0.6 set, bits 15:8 decoy cycles
    words = [control, window_m1] + [t & MASK for t in totals]
    words += [result["flags"], int(result["set_valid"])]
    words += [c & MASK for c in result["coef"]]
    words += [result["gain"] & MASK, result["phase"] & MASK, result["skew"] & MASK]
    assert len(words) == WORDS_PER_CASE
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=2400)
    parser.add_argument("--band", type=int, default=40)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--out", default=str(HERE / "cases.hex"))
    args = parser.parse_args()

    rng = random.Random(args.seed)
    state = solver.initial_state()
    words = []
    seen_flags = 0
    names = []

    plan = [(name, w, t, n, False) for name, w, t, n in corner_cases(rng) + band_cases(rng, args.band)]
    for _ in range(args.count):
        window_m1, totals, narrow = random_case(rng)
        plan.append(("random", window_m1, totals, narrow, False))

    # Restart cases: a decoy solve is cut short by the case's own start.
    for index in range(1, len(plan), 97):
        name, window_m1, totals, narrow, _ = plan[index]
        plan[index] = (name, window_m1, totals, narrow, True)

    narrow_count = 0
    differ = 0
    for name, window_m1, totals, narrow, abandon in plan:
        result = solver.solve(totals, window_m1, state, abandoned=abandon, narrow=narrow)
        other = solver.solve(totals, window_m1, state, abandoned=abandon, narrow=not narrow)
        state = result["state"]
        delay = rng.randrange(2, 100) if abandon else 0
        control = (delay << 8) | (int(narrow) << 1) | int(abandon)
        words += encode(control, window_m1, totals, result)
        seen_flags |= result["flags"]
        narrow_count += narrow
        differ += result["skew"] != other["skew"]
        names.append(name)

    with open(args.out, "w") as handle:
        handle.write(f"{len(plan):08x}\n")
        for word in words:
            handle.write(f"{word:08x}\n")

    valid = sum(1 for i in range(len(plan)) if words[i * WORDS_PER_CASE + 12])
    print(f"{len(plan)} cases, {valid} with a new set, {narrow_count} with the 0.6 set, "
          f"{differ} with a SKEW word that depends on the set, flags seen {seen_flags:#04x}")
    missing = [bit for bit in range(7) if not seen_flags >> bit & 1]
    if missing:
        print(f"flag bits never raised: {missing}")
        sys.exit(1)
    if differ == 0:
        print("no case tells the two weight sets apart")
        sys.exit(1)


if __name__ == "__main__":
    main()
