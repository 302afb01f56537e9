import argparse

import numpy as np

SAMPLE_RATE = 36.0   # GS/s, 32 samples at 1.125 GHz
TAPS = 4
CENTRE = 1.5         # group delay of every tap set, in samples


def lagrange(delay):
    """Cubic Lagrange taps for a delay of `delay` samples, in Q2.10."""
    taps = []
    for k in range(TAPS):
        weight = 1.0
        for m in range(TAPS):
            if m != k:
                weight *= (delay - m) / (k - m)
        taps.append(round(weight * 1024) / 1024)
    return np.array(taps)


def response(taps, omega):
    return np.sum(taps[None, :] * np.exp(-1j * omega[:, None] * np.arange(len(taps))[None, :]), axis=1)


def image_rejection(a, b, c, d, omega):
    """Image rejection in dB of the real two-by-two system (yI, yQ) = [[a, b], [c, d]] (I, Q).

    Each entry is a function of the angular frequency. A tone e^{jwn}
    leaves as K1 e^{jwn} + K2 e^{-jwn}, and the result is |K1 / K2|^2.
    """
    wanted = (a(omega) + d(omega)) / 2 + 1j * (c(omega) - b(omega)) / 2
    image = (np.conj(a(omega)) - np.conj(d(omega))) / 2 + 1j * (np.conj(b(omega)) + np.conj(c(omega))) / 2
    return 20 * np.log10(np.abs(wanted) / np.maximum(np.abs(image), 1e-12))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gain", type=float, default=1.1)
    parser.add_argument("--phase", type=float, default=5.0, help="degrees")
    parser.add_argument("--skew", type=float, default=0.25, help="samples, Q late")
    args = parser.parse_args()

    phase = np.radians(args.phase)
    frequency = np.arange(1.0, 17.0, 1.0)
    omega = 2 * np.pi * frequency / SAMPLE_RATE

    # RECEIVER ALONE
    def one(w):
        return np.ones_like(w, dtype=complex)

    def zero(w):
        return np.zeros_like(w, dtype=complex)

    def rx_direct(w):
        return args.gain * np.cos(phase) * np.exp(-1j * w * args.skew)

    def rx_leak(w):
        return args.gain * np.sin(phase) * np.exp(-1j * w * args.skew)

    # CORRECTOR
    tap_i = lagrange(CENTRE + args.skew / 2)
    tap_q = lagrange(CENTRE - args.skew / 2) / (args.gain * np.cos(phase))
    cross = round(-np.tan(phase) * 1024) / 1024

    def filter_i(w):
        return response(tap_i, w)

    def filter_q(w):
        return response(tap_q, w)

    def q_on_filter(w):
        return filter_q(w) * rx_leak(w) + cross * filter_i(w)

    def q_on_sample(delay):
        return lambda w: filter_q(w) * rx_leak(w) + cross * np.exp(-1j * w * delay)

    def q_direct(w):
        return filter_q(w) * rx_direct(w)

    uncorrected = image_rejection(one, zero, rx_leak, rx_direct, omega)
    on_filter = image_rejection(filter_i, zero, q_on_filter, q_direct, omega)
    on_sample = np.maximum(image_rejection(filter_i, zero, q_on_sample(1), q_direct, omega),
                           image_rejection(filter_i, zero, q_on_sample(2), q_direct, omega))

    print(f"gain {args.gain}, phase {args.phase} deg, skew {args.skew} sample, {SAMPLE_RATE:.0f} GS/s")
    print(f"{'GHz':>5} {'none dB':>9} {'raw I dB':>9} {'filter dB':>10}")
    for row in zip(frequency, uncorrected, on_sample, on_filter):
        print(f"{row[0]:5.1f} {row[1]:9.1f} {row[2]:9.1f} {row[3]:10.1f}")


if __name__ == "__main__":
    main()
