#!/usr/bin/env python3
# utr reference model

import math
import random
import sys

COUNT_MASK = 0xFFFF
TIMING_BITS = 22
FRACTION_BITS = 24
PHASES = 64
UNITY = 256
LAGS = range(-4, 5)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


# Timing table entry

def entry_pack(offset, phase, rate, status=0, reserved_low=0, reserved_high=0):
    return ((offset & 0xFFFF)
            | (phase & 0x3F) << 16
            | (reserved_low & 0x3FF) << 22
            | (rate & 0xFFFF) << 32
            | (status & 0x7) << 48
            | (reserved_high & 0x1FFF) << 51)


def entry_fields(entry):
    return {
        "offset": signed(entry, 16),
        "phase": (entry >> 16) & 0x3F,
        "rate": signed(entry >> 32, 16),
        "status": (entry >> 48) & 0x7,
    }


def entry_timing(entry):
    # Offset and phase sit in the entry in the opposite order to the timing value
    return ((entry & 0xFFFF) << 6) | ((entry >> 16) & 0x3F)


def entry_with_timing(entry, timing):
    timing &= (1 << TIMING_BITS) - 1
    entry &= ~0x3FFFFF
    return entry | (timing >> 6) | (timing & 0x3F) << 16


def entry_with_status(entry, status):
    return (entry & ~(0x7 << 48)) | (status & 0x7) << 48


# Grant timing

def expected_start(gnt_start, shift, offset, origin):
    """Return (T, s) for a grant: start time and first preamble count index."""
    modulus = 1 << (16 + shift)
    start_time = (gnt_start << shift) % modulus
    t = (start_time + signed(offset, 16)) % modulus
    s = (t - origin) & COUNT_MASK
    return t, s


# Estimator

def pattern_symbols(pattern, length):
    symbols = []
    for n in range(length):
        p_i = -1 if (pattern >> (2 * n)) & 1 else 1
        p_q = -1 if (pattern >> (2 * n + 1)) & 1 else 1
        symbols.append((p_i, p_q))
    return symbols


def estimate(samples, s, length, pattern, threshold):
    """Return (peak_ok, d_peak, f, e) for preamble length 1..64 at count index s."""
    if not 1 <= length <= 64:
        raise ValueError("preamble length %d outside 1..64" % length)
    symbols = pattern_symbols(pattern, length)

    # Correlate nine lags
    magnitude = {}
    for d in LAGS:
        c_i = 0
        c_q = 0
        for n, (p_i, p_q) in enumerate(symbols):
            x_i, x_q = samples[(s + d + 2 * n) & COUNT_MASK]
            c_i += p_i * x_i + p_q * x_q
            c_q += p_i * x_q - p_q * x_i
        assert -(1 << 19) <= c_i < (1 << 19) and -(1 << 19) <= c_q < (1 << 19)
        magnitude[d] = (c_i >> 4) ** 2 + (c_q >> 4) ** 2

    # Pick the first strict maximum
    d_peak = -4
    for d in LAGS:
        if magnitude[d] > magnitude[d_peak]:
            d_peak = d
    peak_ok = magnitude[d_peak] >= threshold

    # Interpolate between neighbours
    f = 0
    if -4 < d_peak < 4:
        a = magnitude[d_peak - 1]
        b = magnitude[d_peak]
        c = magnitude[d_peak + 1]
        den = 2 * b - a - c
        num = c - a
        if den != 0:
            f = min(32, (32 * abs(num)) // den)
            if num < 0:
                f = -f

    return peak_ok, d_peak, f, 64 * d_peak + f


# Tracker

def tracker_update(timing, e, k):
    """Return the new 22-bit timing after an estimate with error e."""
    phase = timing & 0x3F
    return (timing + ((e - phase) >> k)) & ((1 << TIMING_BITS) - 1)


def resample_start(s, timing, peak_ok, e):
    """Return M, the first output position in 1/64 sample."""
    if peak_ok:
        return s * 64 + e
    return s * 64 + (timing & 0x3F)


# Resampler

def nco_positions(m, rate, count):
    """Yield (i_k, phase_k) for count outputs from position M."""
    step = (1 << FRACTION_BITS) + signed(rate, 16)
    tau = (((m >> 6) & COUNT_MASK) << FRACTION_BITS) | ((m & 63) << 18)
    for k in range(count):
        position = tau + k * step
        yield (position >> FRACTION_BITS) & COUNT_MASK, (position >> 18) & 63


def resample(samples, m, rate, count, coefficients, taps):
    """Return the list of (i, q) outputs of one burst."""
    half = taps // 2
    outputs = []
    previous = None
    for index, phase in nco_positions(m, rate, count):
        if previous is not None:
            shift = (index - previous) & COUNT_MASK
            assert shift in (0, 1, 2), "delay line shift %d" % shift
        previous = index

        row = coefficients[phase]
        acc_i = 0
        acc_q = 0
        for t in range(taps):
            x_i, x_q = samples[(index + half - t) & COUNT_MASK]
            acc_i += row[t] * x_i
            acc_q += row[t] * x_q
        outputs.append((clamp((acc_i + 128) >> 8, -2048, 2047),
                        clamp((acc_q + 128) >> 8, -2048, 2047)))
    return outputs


def sample_range(m, rate, count, taps):
    """Return the first and last count index that a burst reads (unwrapped)."""
    half = taps // 2
    first = (m >> 6) + half - taps + 1
    step = (1 << FRACTION_BITS) + signed(rate, 16)
    tau = ((m >> 6) << FRACTION_BITS) | ((m & 63) << 18)
    last = ((tau + (count - 1) * step) >> FRACTION_BITS) + half
    return first, last


# Coefficients

def window(t, taps):
    return math.sin(math.pi * (t + 1) / (taps + 1)) ** 2


def sinc(u):
    if u == 0:
        return 1.0
    return math.sin(math.pi * u) / (math.pi * u)


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def make_coefficients(taps):
    """Return the 64 x taps table of signed 10-bit coefficients."""
    half = taps // 2
    table = []
    for phase in range(PHASES):
        delay = phase / PHASES
        real = [sinc(half - t - delay) * window(t, taps) for t in range(taps)]
        scale = UNITY / sum(real)
        row = [round_half_away(value * scale) for value in real]

        # Put the rounding residue on the largest tap
        largest = row.index(max(row))
        row[largest] += UNITY - sum(row)

        assert all(-512 <= value <= 511 for value in row)
        table.append(row)
    return table


def split_taps(taps):
    return (taps + 1) // 2


def pack_coefficients(table, taps):
    """Return (c0_words, c1_words), 64 words each."""
    first = split_taps(taps)
    words = ([], [])
    for row in table:
        for macro, lanes in enumerate((row[:first], row[first:])):
            word = 0
            for lane, value in enumerate(lanes):
                word |= (value & 0x3FF) << (12 * lane)
            words[macro].append(word)
    return words


def unpack_coefficients(c0_words, c1_words, taps):
    first = split_taps(taps)
    table = []
    for c0, c1 in zip(c0_words, c1_words):
        row = [signed(c0 >> (12 * lane), 10) for lane in range(first)]
        row += [signed(c1 >> (12 * lane), 10) for lane in range(taps - first)]
        table.append(row)
    return table


def unity_coefficients(taps):
    row = [0] * taps
    row[taps // 2] = UNITY
    return [list(row) for _ in range(PHASES)]


# Register answers around a core reset

# A memory access is a COEF or TABLE read, or a write of the odd word of an entry. A write of the
# even word goes to the staging register, so it counts as a register write.
ACCESS_KINDS = ("register read", "register write", "memory read", "memory write")
READ_KINDS = ("register read", "memory read")

# What the core did with the access by R2, the second core_clk edge that sees core_rst_n low
CORE_OUTCOMES = ("carried out", "refused", "dropped", "not taken")

# Where the acknowledge stood at R3, for an access that reached its commit edge
ACKNOWLEDGE_PLACES = ("taken", "in flight", "late")


def register_answer(kind, outcome, acknowledge="taken", released=False):
    """Return (csr_err, data) of an access around a core reset, where data tells that csr_rdata
    carries the value read rather than 0."""
    if released and outcome in ("carried out", "refused"):
        # The released revisions clear the answer at R3, and acknowledge an SRAM write late
        if acknowledge == "in flight":
            return False, False
        if acknowledge == "late":
            return True, False
    carried_out = outcome == "carried out"
    return not carried_out, carried_out and kind in READ_KINDS


def answer_cases(released):
    """Yield every (kind, outcome, acknowledge) that can occur in utr_b or a released revision."""
    for kind in ACCESS_KINDS:
        for outcome in CORE_OUTCOMES:
            for acknowledge in ACKNOWLEDGE_PLACES:
                # Only a released revision's SRAM write raises its acknowledge after the commit edge
                late = released and kind == "memory write" and outcome == "carried out"
                if acknowledge == "late" and not late:
                    continue
                if outcome in ("dropped", "not taken") and acknowledge != "taken":
                    continue
                yield kind, outcome, acknowledge


# The two cases of the utr interface, section Answers around a core reset, in which the released
# revisions break utr_b's rule
RELEASED_EXCEPTIONS = ({("memory write", "carried out", "late")}
                       | {(kind, "refused", "in flight") for kind in ACCESS_KINDS}
                       | {(kind, "carried out", "in flight") for kind in READ_KINDS})

# Answers named in that section: (released, kind, outcome, acknowledge) to (csr_err, data)
ANSWER_TABLE = {
    (False, "register read", "carried out", "taken"): (False, True),
    (False, "memory read", "carried out", "in flight"): (False, True),
    (False, "memory write", "carried out", "in flight"): (False, False),
    (False, "register read", "refused", "in flight"): (True, False),
    (False, "memory write", "dropped", "taken"): (True, False),
    (False, "register write", "not taken", "taken"): (True, False),
    (True, "register read", "carried out", "taken"): (False, True),
    (True, "memory write", "carried out", "late"): (True, False),
    (True, "register write", "refused", "in flight"): (False, False),
    (True, "memory read", "carried out", "in flight"): (False, False),
    (True, "memory write", "dropped", "taken"): (True, False),
    (True, "register read", "not taken", "taken"): (True, False),
}


# Self-checks

def elliptic_preamble(pattern, length, s, delay, amplitude=900, span=2048):
    """Return samples of a preamble whose correlation magnitude is a parabola."""
    # A half-ellipse pulse of half-width 1.6 makes |C[d]|^2 exactly quadratic
    # in d over the three lags the interpolator uses, and a pattern with zero
    # lag-1 autocorrelation keeps neighbouring symbols out of them.
    width = 1.6
    samples = {}
    for index in range(s - span // 2, s + span // 2):
        samples[index & COUNT_MASK] = (0, 0)
    for n, (p_i, p_q) in enumerate(pattern_symbols(pattern, length)):
        centre = s + 2 * n + delay
        for index in range(math.floor(centre - width), math.ceil(centre + width) + 1):
            u = index - centre
            if abs(u) >= width:
                continue
            g = amplitude * math.sqrt(1 - (u / width) ** 2)
            x_i, x_q = samples[index & COUNT_MASK]
            samples[index & COUNT_MASK] = (x_i + p_i * g, x_q + p_q * g)
    return {key: (int(round(x_i)), int(round(x_q))) for key, (x_i, x_q) in samples.items()}


def balanced_pattern(length, seed=7):
    """Return a pattern whose lag-1 aperiodic autocorrelation is zero."""
    rotations = [0, 1, 2, 3] * ((length - 1) // 4)
    random.Random(seed).shuffle(rotations)
    points = [(1, 1), (-1, 1), (-1, -1), (1, -1)]
    state = 0
    pattern = 0
    for n in range(length):
        if n:
            state = (state + rotations[n - 1]) % 4
        p_i, p_q = points[state]
        pattern |= (p_i < 0) << (2 * n) | (p_q < 0) << (2 * n + 1)
    return pattern


def check_estimator(delays=(-3.3, -1.5, -0.47, 0.0, 0.21, 0.5, 1.73, 3.4), length=33):
    pattern = balanced_pattern(length)
    s = 1000
    for delay in delays:
        samples = elliptic_preamble(pattern, length, s, delay)
        peak_ok, d_peak, f, e = estimate(samples, s, length, pattern, 1)
        target = 64 * delay
        assert peak_ok, "no peak at delay %.3f" % delay
        assert abs(e - target) <= 1, \
            "delay %.3f: e = %d (d* %d, f %d), expected %.1f" % (delay, e, d_peak, f, target)
    return "estimator: %d fractional delays within one 1/64 step" % len(delays)


def check_threshold(length=33):
    pattern = balanced_pattern(length)
    samples = elliptic_preamble(pattern, length, 1000, 0.25)
    for threshold in (1 << 29, 1):
        peak_ok = estimate(samples, 1000, length, pattern, threshold)[0]
        assert peak_ok == (threshold == 1), "peak_ok %s at threshold %d" % (peak_ok, threshold)
    silent = {key: (0, 0) for key in samples}
    peak_ok, d_peak, f, e = estimate(silent, 1000, length, pattern, 1)
    assert not peak_ok and (d_peak, f, e) == (-4, 0, -256), "silent input gave a peak"
    return "estimator: threshold and silent input"


def check_unity(taps_values=(6, 7, 8, 9, 10), coefficients=None):
    generator = random.Random(11)
    samples = {index: (generator.randint(-2048, 2047), generator.randint(-2048, 2047))
               for index in range(1 << 16)}
    for taps in taps_values:
        table = coefficients or unity_coefficients(taps)
        s = 65500
        result = resample(samples, s * 64, 0, 100, table, taps)
        expected = [samples[(s + k) & COUNT_MASK] for k in range(100)]
        assert result == expected, "unity coefficients at TAPS %d do not return the input" % taps
    return "resampler: unity coefficients at phase 0 return the input across the count wrap"


def check_table(taps_values=(6, 7, 8, 9, 10), tables=None):
    for taps in taps_values:
        table = tables[taps] if tables else make_coefficients(taps)
        assert table[0] == unity_coefficients(taps)[0], "phase 0 of TAPS %d is not unity" % taps
        for phase, row in enumerate(table):
            assert len(row) == taps and sum(row) == UNITY, "TAPS %d phase %d sums to %d" % (taps, phase, sum(row))
            assert all(-512 <= value <= 511 for value in row)
        words = pack_coefficients(table, taps)
        assert all(word < (1 << 64) for word in words[0] + words[1])
        assert unpack_coefficients(*words, taps) == table, "TAPS %d does not survive packing" % taps
    return "coefficients: unity gain, 10-bit range and packing for TAPS 6..10"


def check_delay(taps_values=(6, 7, 8, 9, 10), tables=None):
    # Resample a tone at a slow rate so every phase is used, and hold the
    # result against the tone at the position the phase index stands for.
    frequency = 0.15
    amplitude = 1500
    samples = {index: (round(amplitude * math.cos(2 * math.pi * frequency * index)),
                       round(amplitude * math.sin(2 * math.pi * frequency * index)))
               for index in range(1 << 16)}
    m = 300 * 64 + 5
    rate = -8000
    count = 4000
    for taps in taps_values:
        table = tables[taps] if tables else make_coefficients(taps)
        result = resample(samples, m, rate, count, table, taps)
        positions = nco_positions(m, rate, count)
        worst = 0.0
        for (y_i, y_q), (index, phase) in zip(result, positions):
            tau = index + phase / PHASES
            worst = max(worst,
                        abs(y_i - amplitude * math.cos(2 * math.pi * frequency * tau)),
                        abs(y_q - amplitude * math.sin(2 * math.pi * frequency * tau)))
        assert worst < 0.02 * amplitude, "TAPS %d: interpolation error %.1f" % (taps, worst)
    return "resampler: tone at 0.15 cycle per sample within 2% at every phase"


def check_saturation(taps=8):
    samples = {index: ((2047, -2048) if (index // 2) % 2 else (-2048, 2047))
               for index in range(512)}
    result = resample(samples, 200 * 64 + 32, 0, 4, make_coefficients(taps), taps)
    values = [value for pair in result for value in pair]
    assert 2047 in values and -2048 in values, "no clamp in %s" % result
    assert all(-2048 <= value <= 2047 for value in values), "output outside 12 bits in %s" % result
    return "resampler: overshoot clamps to 2047 and -2048"


def check_nco():
    for rate, shifts in ((32767, {1, 2}), (-32768, {0, 1})):
        positions = list(nco_positions(64 * 40000 + 63 if rate > 0 else 64 * 40000, rate, 2000))
        seen = {(b[0] - a[0]) & COUNT_MASK for a, b in zip(positions, positions[1:])}
        assert seen == shifts, "rate %d gave shifts %s" % (rate, sorted(seen))
    return "NCO: shifts 0 and 2 appear at the rate limits"


def check_tracker():
    cases = [
        # timing, e, k, expected
        ((5 << 6) | 10, 10, 0, (5 << 6) | 10),
        ((5 << 6) | 10, 74, 0, (6 << 6) | 10),
        ((5 << 6) | 10, -256, 2, (5 << 6) + 10 - 67),
        (0, -1, 0, (1 << 22) - 1),
        ((1 << 22) - 1, 256, 3, 23),
    ]
    for timing, e, k, expected in cases:
        result = tracker_update(timing, e, k)
        assert result == expected, "timing %d e %d k %d gave %d, expected %d" % (timing, e, k, result, expected)
    entry = entry_pack(-3, 17, -1234, status=5, reserved_low=0x155, reserved_high=0x1ABC)
    updated = entry_with_timing(entry, entry_timing(entry) + 70)
    assert entry_fields(updated) == {"offset": -2, "phase": 23, "rate": -1234, "status": 5}
    assert updated & ~0x3FFFFF == entry & ~0x3FFFFF
    return "tracker: update, wrap, shift and entry fields"


def check_answers(table=None):
    for (released, kind, outcome, acknowledge), expected in (table or ANSWER_TABLE).items():
        result = register_answer(kind, outcome, acknowledge, released)
        assert result == expected, "%s %s %s with the acknowledge %s gave %s, expected %s" % (
            "released" if released else "utr_b", kind, outcome, acknowledge, result, expected)

    # Hold each rule set against utr_b's rule: csr_err exactly when nothing was carried out
    for released in (False, True):
        breaks = set()
        for kind, outcome, acknowledge in answer_cases(released):
            err, data = register_answer(kind, outcome, acknowledge, released)
            if err != (outcome != "carried out") or data != (not err and kind in READ_KINDS):
                breaks.add((kind, outcome, acknowledge))
        expected = RELEASED_EXCEPTIONS if released else set()
        assert breaks == expected, "%s breaks the rule in %s, expected %s" % (
            "released" if released else "utr_b", sorted(breaks), sorted(expected))
    return "register answers: utr_b answers by outcome, the released revisions break it in two cases"


CHECKS = [check_estimator, check_threshold, check_unity, check_table,
          check_delay, check_saturation, check_nco, check_tracker, check_answers]


def main():
    failures = 0
    for check in CHECKS:
        try:
            print("PASS %s" % check())
        except AssertionError as error:
            failures += 1
            print("FAIL %s: %s" % (check.__name__, error))
        sys.stdout.flush()
    print("%d passed, %d failed" % (len(CHECKS) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
