"""Preamble correlator and feed-forward estimator, bit-exact with bdm_acquisition."""

import math

import numpy as np

from bdm_model.fixed import wrap

PATTERN_SYMBOLS = 48
PATTERN_SEED = 0x064
THRESHOLD_RESET = 0xA020
FLOOR_SHIFT = 4

CORDIC_STEPS = 13
ANGLE_WIDTH = 18
QUARTER_TURN = 1 << (ANGLE_WIDTH - 2)
ATAN_TABLE = [round(math.atan(2.0 ** -i) / (2.0 * math.pi) * (1 << ANGLE_WIDTH))
              for i in range(CORDIC_STEPS)]
SCALE_SHIFT = 18
PHASE_OFFSET = 1 << 13
MU_BITS = 7


def pattern_bits(count):
    """First count bits of the PRBS9 sequence (x^9 + x^5 + 1) from the register value PATTERN_SEED."""
    state = PATTERN_SEED
    bits = []
    for _ in range(count):
        bit = ((state >> 8) ^ (state >> 4)) & 1
        bits.append(bit)
        state = ((state << 1) | bit) & 0x1FF
    return bits


def preamble_symbols(corr_symbols):
    bits = pattern_bits(2 * corr_symbols)
    return [(1 - 2 * bits[2 * k], 1 - 2 * bits[2 * k + 1]) for k in range(corr_symbols)]


def preamble_rotations(corr_symbols):
    """Symbol k is (1 + j) * j**r_k; returns the list of r_k."""
    table = {(1, 1): 0, (-1, 1): 1, (-1, -1): 2, (1, -1): 3}
    return [table[symbol] for symbol in preamble_symbols(corr_symbols)]


def pattern_word():
    """The pattern as the RTL literal: symbol k in bits 2k+1:2k, in-phase bit in 2k."""
    bits = pattern_bits(2 * PATTERN_SYMBOLS)
    return sum(bit << index for index, bit in enumerate(bits))


def magnitude(i, q):
    a = np.abs(i)
    b = np.abs(q)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def sample_magnitude(i, q):
    """As magnitude, with a negative part taken as its one's complement."""
    a = np.where(i < 0, ~i, i)
    b = np.where(q < 0, ~q, q)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def correlate(samples, corr_symbols):
    """Half sums and half tap energies for every valid sample, as int64 arrays."""
    count = len(samples)
    data = np.asarray(samples, dtype=np.int64).reshape(count, 2)
    real = data[:, 0]
    imag = data[:, 1]
    first_half = corr_symbols // 2
    half_sums = []
    for lo, hi in ((0, first_half), (first_half, corr_symbols)):
        sum_real = np.zeros(count, dtype=np.int64)
        sum_imag = np.zeros(count, dtype=np.int64)
        for k, rotation in enumerate(preamble_rotations(corr_symbols)):
            if not lo <= k < hi:
                continue
            delay = 2 * (corr_symbols - 1 - k)
            tap_real = np.zeros(count, dtype=np.int64)
            tap_imag = np.zeros(count, dtype=np.int64)
            tap_real[delay:] = real[:count - delay]
            tap_imag[delay:] = imag[:count - delay]
            # x * conj(j**r)
            if rotation == 0:
                sum_real += tap_real
                sum_imag += tap_imag
            elif rotation == 1:
                sum_real += tap_imag
                sum_imag -= tap_real
            elif rotation == 2:
                sum_real -= tap_real
                sum_imag -= tap_imag
            else:
                sum_real -= tap_imag
                sum_imag += tap_real
        half_sums.append((sum_real, sum_imag))

    # tap magnitudes of the two halves, newest taps in the second half
    magnitudes = sample_magnitude(real, imag)
    energies = [np.zeros(count, dtype=np.int64), np.zeros(count, dtype=np.int64)]
    for k in range(corr_symbols):
        delay = 2 * (corr_symbols - 1 - k)
        half = 0 if k < first_half else 1
        energies[half][delay:] += magnitudes[:count - delay]
    return half_sums, energies


def sum_width(corr_symbols):
    second_half = corr_symbols - corr_symbols // 2
    return 9 + (second_half - 1).bit_length()


def cordic(x, y, width):
    """Vectoring CORDIC: returns the direction of every step, quarter-turn step first."""
    x = wrap(x, width)
    y = wrap(y, width)
    directions = [y >= 0]
    if y >= 0:
        x, y = y, -x
    else:
        x, y = -y, x
    for step in range(CORDIC_STEPS):
        up = y >= 0
        directions.append(up)
        if up:
            x, y = x + (y >> step), y - (x >> step)
        else:
            x, y = x - (y >> step), y + (x >> step)
        x = wrap(x, width)
        y = wrap(y, width)
    return directions


def step_angles():
    return [QUARTER_TURN] + ATAN_TABLE


def angle_of(directions):
    total = 0
    for up, angle in zip(directions, step_angles()):
        total += angle if up else -angle
    return wrap(total, ANGLE_WIDTH)


def angle_difference(directions_late, directions_early):
    total = 0
    for late, early, angle in zip(directions_late, directions_early, step_angles()):
        if late != early:
            total += 2 * angle if late else -2 * angle
    return wrap(total, ANGLE_WIDTH)


def scale_factor(corr_symbols):
    return ((1 << SCALE_SHIFT) + corr_symbols) // (2 * corr_symbols)


def estimate(half_sums, corr_symbols):
    """Frequency and phase from the two half sums at the peak."""
    (first_real, first_imag), (second_real, second_imag) = half_sums
    width = sum_width(corr_symbols) + 2
    early = cordic(first_real, first_imag, width)
    late = cordic(second_real, second_imag, width)
    full = cordic(first_real + second_real, first_imag + second_imag, width)
    delta = angle_difference(late, early)
    phase_angle = angle_of(full)

    factor = scale_factor(corr_symbols)
    freq = wrap((delta * factor + (1 << (SCALE_SHIFT - 1))) >> SCALE_SHIFT, 16)
    fine = ((phase_angle + delta) << SCALE_SHIFT) + 2 * delta * factor
    phase = wrap(((fine + (1 << (SCALE_SHIFT + 1))) >> (SCALE_SHIFT + 2)) - PHASE_OFFSET, 16)
    return freq, phase


def timing(before, peak, after):
    """Returns (sample offset from the peak, mu) of the first payload symbol."""
    difference = after - before
    if difference >= 0:
        numerator = difference
        denominator = peak - before
    else:
        numerator = ~difference
        denominator = peak - after
    quotient = 0
    remainder = numerator
    for _ in range(MU_BITS):
        quotient <<= 1
        if remainder >= denominator:
            quotient |= 1
            remainder -= denominator
        remainder <<= 1
    size = (quotient + 1) >> 1
    if difference >= 0 or size == 0:
        return 2, size
    return 1, 64 - size


def find_bursts(samples, search_mask, threshold, corr_symbols):
    count = len(samples)
    if count == 0:
        return []
    half_sums, (first_energy, second_energy) = correlate(samples, corr_symbols)
    full_real = half_sums[0][0] + half_sums[1][0]
    full_imag = half_sums[0][1] + half_sums[1][1]
    metric = magnitude(full_real, full_imag)
    level = (int(threshold) >> 12) & 0xF
    floor = (int(threshold) & 0xFF) << FLOOR_SHIFT
    energy = first_energy + second_energy
    balanced = (2 * first_energy >= second_energy) & (2 * second_energy >= first_energy)
    above = ((metric << 4) >= level * energy) & (metric >= floor) & balanced

    bursts = []
    armed = True
    for n in range(1, count):
        peak = n - 1
        confirm = (armed and bool(search_mask[peak]) and bool(above[peak])
                   and metric[peak] > (metric[peak - 1] if peak > 0 else 0)
                   and metric[peak] >= metric[n])
        if confirm:
            before = int(metric[peak - 1]) if peak > 0 else 0
            offset, mu = timing(before, int(metric[peak]), int(metric[n]))
            sums = [(int(half_sums[h][0][peak]), int(half_sums[h][1][peak])) for h in range(2)]
            freq, phase = estimate(sums, corr_symbols)
            bursts.append(dict(sample_index=peak + offset, mu=mu, freq=freq, phase=phase,
                               metric=int(metric[peak]), peak_index=peak))
            armed = False
        # the start of the next window arms the unit even where the unsearched sample
        # before that window has just confirmed a peak
        if not search_mask[n]:
            armed = True
    return bursts
