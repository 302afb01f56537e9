try:
    from .skew_table import FIT_SETS, FIT_SHIFT, HALF_RANGE, TABLE
except ImportError:
    from skew_table import FIT_SETS, FIT_SHIFT, HALF_RANGE, TABLE

COEF_MIN = -2048
COEF_MAX = 2047
RESET_COEF = [-64, 576, 576, -64, -64, 576, 576, -64, 0]

GAIN_ONE = 4096          # Q2.12
RATIO_BITS = 28          # T1 / T0 quotient, Q4.24
QUOTIENT_BITS = 16       # scale and tangent quotients, Q2.14
SKEW_QUOTIENT_BITS = 7
SQRT_BITS = 16
MOMENT_BITS = 15         # normalised lag moments fit 16 bits signed

THRESHOLD_SHIFT = 6      # significant when den * L * 2^6 > T0 * T1 >> 2s

FLAG_ZERO_POWER = 1 << 0
FLAG_ZERO_DIVISOR = 1 << 1
FLAG_NEGATIVE_ROOT = 1 << 2
FLAG_SKEW_RANGE = 1 << 3
FLAG_COEF_RANGE = 1 << 4
FLAG_SKEW_HELD = 1 << 5
FLAG_ABANDONED = 1 << 6


def initial_state():
    return {"coef": list(RESET_COEF), "gain": GAIN_ONE, "phase": 0, "skew": 0}


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def divide(numerator, divisor, bits):
    """Floor quotient of the restoring divider, None when it needs more bits."""
    if (numerator >> bits) >= divisor:
        return None
    return numerator // divisor


def isqrt(value):
    root = 0
    remainder = 0
    for i in range(SQRT_BITS - 1, -1, -1):
        remainder = (remainder << 2) | ((value >> (2 * i)) & 3)
        trial = (root << 2) | 1
        if remainder >= trial:
            remainder -= trial
            root = (root << 1) | 1
        else:
            root <<= 1
    return root


def gain_word(t0, t1):
    ratio = divide(t1 << 24, t0, RATIO_BITS)
    if ratio is None:
        ratio = (1 << RATIO_BITS) - 1
    return isqrt(ratio)


def root_shift(d):
    return max(0, (d.bit_length() - 31) // 2)


def moment_shift(t0, t1):
    return max(0, max(t0, t1).bit_length() - MOMENT_BITS)


def clamp(value, low, high):
    return max(low, min(high, value))


def skew_fit(totals, t0, t1, product, window_m1, narrow=False):
    fit_phase, fit_carrier_skew, fit_carrier, fit_phase_skew = FIT_SETS[bool(narrow)]
    shift = moment_shift(t0, t1)
    lag = [clamp(totals[2 + j] >> shift, -(1 << 15), (1 << 15) - 1) for j in range(7)]
    even = [lag[3]] + [lag[3 + k] + lag[3 - k] for k in (1, 2, 3)]
    odd = [0] + [lag[3 + k] - lag[3 - k] for k in (1, 2, 3)]

    # Index 0 is lag 0 and index k the pair of lags +k and -k.
    a = sum(w * e for w, e in zip(fit_phase, even)) >> FIT_SHIFT
    q = sum(w * e for w, e in zip(fit_carrier_skew, even)) >> FIT_SHIFT
    b = sum(w * o for w, o in zip(fit_carrier, odd)) >> FIT_SHIFT
    p = sum(w * o for w, o in zip(fit_phase_skew, odd)) >> FIT_SHIFT

    numerator = p * a + q * b
    denominator = a * a + b * b
    noise = product >> (2 * shift)
    significant = (denominator * (window_m1 + 1)) << THRESHOLD_SHIFT > noise
    return {
        "shift": shift, "a": a, "b": b, "p": p, "q": q,
        "numerator": numerator, "denominator": denominator,
        "significant": significant,
    }


def skew_index(numerator, denominator):
    """Half skew in table steps, round(32 num / den), None beyond the table."""
    quotient = divide(abs(numerator) << 6, denominator, SKEW_QUOTIENT_BITS)
    if quotient is None:
        return None
    index = (quotient + 1) >> 1
    if index > HALF_RANGE:
        return None
    return -index if numerator < 0 else index


def solve(totals, window_m1, state, abandoned=False, narrow=False):
    totals = [to_signed(t, 32) for t in totals]
    state = dict(state) if state else initial_state()
    flags = FLAG_ABANDONED if abandoned else 0

    def hold(extra):
        return {
            "set_valid": False, "coef": list(state["coef"]), "gain": state["gain"],
            "phase": state["phase"], "skew": state["skew"], "flags": flags | extra,
            "state": state,
        }

    t0, t1, x0 = totals[0], totals[1], totals[5]
    if t0 <= 0 or t1 <= 0:
        return hold(FLAG_ZERO_POWER)

    # GAIN
    gain = gain_word(t0, t1)

    # PHASE
    product = t0 * t1
    d = product - x0 * x0
    if d == 0:
        return hold(FLAG_ZERO_DIVISOR)
    if d < 0:
        return hold(FLAG_NEGATIVE_ROOT)
    half = root_shift(d)
    root = isqrt(d >> (2 * half))
    scale = divide((t0 << 14) >> half, root, QUOTIENT_BITS)
    if scale is None:
        return hold(FLAG_COEF_RANGE)
    tangent = divide((abs(x0) << 14) >> half, root, QUOTIENT_BITS)
    if tangent is None:
        return hold(FLAG_COEF_RANGE)
    cross_magnitude = (tangent + 8) >> 4
    cross = -cross_magnitude if x0 >= 0 else cross_magnitude
    if not COEF_MIN <= cross <= COEF_MAX:
        return hold(FLAG_COEF_RANGE)
    phase = tangent if x0 >= 0 else -tangent

    # SKEW
    fit = skew_fit(totals, t0, t1, product, window_m1, narrow)
    if fit["significant"]:
        skew = skew_index(fit["numerator"], fit["denominator"])
        if skew is None:
            return hold(FLAG_SKEW_RANGE)
    else:
        flags |= FLAG_SKEW_HELD
        skew = state["skew"]

    # COEFFICIENTS
    coef = list(TABLE[-skew])
    for tap in TABLE[skew]:
        value = (scale * tap + (1 << 13)) >> 14
        if not COEF_MIN <= value <= COEF_MAX:
            return hold(FLAG_COEF_RANGE)
        coef.append(value)
    coef.append(cross)

    state = {"coef": coef, "gain": gain, "phase": phase, "skew": skew}
    return {
        "set_valid": True, "coef": list(coef), "gain": gain, "phase": phase,
        "skew": skew, "flags": flags, "state": state,
    }
