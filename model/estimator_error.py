#!/usr/bin/env python3
import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import solver  # noqa: E402

NOMINAL_BANDWIDTH = 0.8
BLOCK_SAMPLES = 2048


# SIGNAL AND RECEIVER
def received(rng, samples, gain=1.0, phase=0.0, skew=0.0, carrier=0.0, bandwidth=NOMINAL_BANDWIDTH, rms=16.0):
    """Proper band-limited signal through the imbalance model of doc/solver.rst.

    I is sampled skew/2 early and Q skew/2 late, Q takes the phase error and
    gain: I[n] = i(n - skew/2), Q[n] = gain (cos(phase) q + sin(phase) i)(n + skew/2).
    """
    spectrum = rng.normal(size=samples) + 1j * rng.normal(size=samples)
    frequency = np.fft.fftfreq(samples)
    spectrum[np.abs(frequency) > bandwidth / 2] = 0
    ideal = np.fft.ifft(spectrum)
    ideal *= np.exp(1j * carrier * np.arange(samples))
    ideal *= rms / np.sqrt(np.mean(ideal.real ** 2))

    def shifted(values, advance):
        rotation = np.exp(2j * np.pi * np.fft.fftfreq(samples) * advance)
        return np.fft.ifft(np.fft.fft(values) * rotation)

    early = shifted(ideal, -skew / 2)
    late = shifted(ideal, skew / 2)
    rx_i = early.real
    rx_q = gain * (math.cos(phase) * late.imag + math.sin(phase) * late.real)
    quantize = lambda x: np.clip(np.rint(x), -64, 63).astype(np.int64)  # noqa: E731
    return quantize(rx_i), quantize(rx_q), ideal


def window_totals(rx_i, rx_q):
    """Moment totals over every fourth sample, lags -3 to +3."""
    n = np.arange(4, len(rx_i) - 4, 4)
    totals = [int(np.sum(rx_i[n] ** 2)), int(np.sum(rx_q[n] ** 2))]
    for lag in range(-3, 4):
        totals.append(int(np.sum(rx_i[n] * rx_q[n + lag])))
    return totals, len(n)


def correct(rx_i, rx_q, coef):
    acc_i = sum(coef[k] * np.roll(rx_i, k) for k in range(4))
    acc_q = sum(coef[4 + k] * np.roll(rx_q, k) for k in range(4))
    cross = (coef[8] * acc_i) >> 10
    out_i = np.clip((acc_i + 256) >> 9, -128, 127)
    out_q = np.clip((acc_q + cross + 256) >> 9, -128, 127)
    return out_i, out_q


def analytic_totals(gain, phase, skew, carrier, window_m1, bandwidth=NOMINAL_BANDWIDTH, power=300.0):
    samples = BLOCK_SAMPLES * (window_m1 + 1)
    totals = [samples * power, samples * gain * gain * power]
    for lag in range(-3, 4):
        shift = lag + skew
        totals.append(samples * gain * power * np.sinc(bandwidth * shift) * math.sin(phase + carrier * shift))
    return [int(round(t)) for t in totals]


def estimate(totals, window_m1, narrow=False):
    result = solver.solve(totals, window_m1, solver.initial_state(), narrow=narrow)
    return result


# REPORT
def grid_report(bandwidth, window_m1=15, narrow=False):
    gains = (0.8, 1.0, 1.25)
    phases = (0.0, 3.0, 10.0)
    carriers = (0.0, 0.05, 0.15, 0.3)
    skews = (-0.4, -0.2, 0.0, 0.2, 0.4)
    weights = "0.6 weights, CTRL[2] set" if narrow else "nominal weights, CTRL[2] clear"
    print(f"\nAnalytic moments, signal bandwidth {bandwidth} of the sample rate, {weights}, L = {window_m1 + 1}")
    print("Worst skew error in samples over the gains, \"held\" when skew was not significant and")
    print("\"range\" when the estimate fell beyond the table.")
    print("phase deg  carrier rad/sample  gain err %  tan err   skew -0.4   -0.2    0.0   +0.2   +0.4   held")
    for phase_deg in phases:
        for carrier in carriers:
            gain_error = 0.0
            tangent_error = 0.0
            skew_errors = []
            held = 0
            for gain in gains:
                for skew in skews:
                    totals = analytic_totals(gain, math.radians(phase_deg), skew, carrier, window_m1, bandwidth)
                    result = estimate(totals, window_m1, narrow)
                    if result["set_valid"]:
                        gain_error = max(gain_error, abs(result["gain"] / 4096 - gain) / gain * 100)
                        tangent_error = max(tangent_error, abs(result["phase"] / 16384 - math.tan(math.radians(phase_deg))))
                    if result["flags"] & solver.FLAG_SKEW_HELD:
                        held += 1
                        skew_errors.append(None)
                    elif result["set_valid"]:
                        skew_errors.append(result["skew"] / 32 - skew)
                    else:
                        skew_errors.append("range")
            cells = []
            for index in range(len(skews)):
                values = [skew_errors[g * len(skews) + index] for g in range(len(gains))]
                if "range" in values:
                    cells.append(" range")
                elif None in values:
                    cells.append("  held")
                else:
                    cells.append(f"{max(values, key=abs):+6.3f}")
            text = " ".join(cells)
            print(f"{phase_deg:9.1f}  {carrier:18.2f}  {gain_error:10.3f}  {tangent_error:7.4f}   {text}   {held}/{len(gains) * len(skews)}")


def simulated_report(seed=5):
    rng = np.random.default_rng(seed)
    window_m1 = 3
    samples = 4 * BLOCK_SAMPLES * (window_m1 + 1) + 8
    print(f"\nSimulated random signals, L = {window_m1 + 1}, bandwidth {NOMINAL_BANDWIDTH}, 7-bit samples")
    print("gain  phase deg  skew  carrier  flags  skew est  error before dB  error after dB")
    for gain, phase_deg, skew, carrier in (
        (1.0, 0.0, 0.0, 0.0), (1.0, 0.0, 0.3, 0.0), (1.1, 5.0, 0.3, 0.0), (0.9, -8.0, -0.25, 0.0),
        (1.05, 4.0, 0.2, 0.1), (1.0, 0.0, 0.3, 0.2), (1.2, 10.0, -0.4, -0.15),
    ):
        rx_i, rx_q, ideal = received(rng, samples, gain, math.radians(phase_deg), skew, carrier)
        totals, count = window_totals(rx_i, rx_q)
        result = estimate(totals, window_m1)
        reference = sum(tap / 1024 * np.roll(ideal, k) for k, tap in enumerate(solver.RESET_COEF[:4]))
        before = error_power(correct(rx_i, rx_q, solver.RESET_COEF), reference)
        after = error_power(correct(rx_i, rx_q, result["coef"]), reference)
        print(f"{gain:4.2f}  {phase_deg:9.1f}  {skew:+4.2f}  {carrier:+7.2f}  {result['flags']:#05x}  "
              f"{result['skew'] / 32:+8.3f}  {before:14.1f}  {after:13.1f}")


def error_power(outputs, reference):
    """Error to signal power against the ideal signal through the zero-skew row, in dB."""
    out_i, out_q = outputs
    values = (out_i + 1j * out_q) / 2
    inner = slice(16, len(values) - 16)
    error = values[inner] - reference[inner]
    return 10 * math.log10(np.mean(np.abs(error) ** 2) / np.mean(np.abs(reference[inner]) ** 2))


def main():
    for narrow in (False, True):
        grid_report(NOMINAL_BANDWIDTH, narrow=narrow)
        grid_report(0.6, narrow=narrow)
    simulated_report()


if __name__ == "__main__":
    main()
