"""Burst tracking, bit-exact with bdm_tracker, bdm_histogram and bdm_burst_record."""

import math

from bdm_model.fixed import wrap, wrap_unsigned

TABLE_AMPLITUDE = 511
IDEAL_LEVEL = 80
DETECTOR_LIMIT = 511
DETECTOR_SHIFT = 6
COUNTER_LIMIT = 0xFFFF

QUARTER_WAVE = [round(TABLE_AMPLITUDE * math.sin((m + 0.5) * math.pi / 256)) for m in range(128)]


def sine_cosine(theta):
    """Table lookup on theta[15:7]; returns (cosine, sine) as 10-bit signed values."""
    angle = (theta >> 7) & 0x1FF
    index = angle & 0x7F
    mirrored = index ^ 0x7F
    upper = (angle >> 7) & 1
    half = (angle >> 8) & 1
    sine = QUARTER_WAVE[mirrored if upper else index]
    cosine = QUARTER_WAVE[index if upper else mirrored]
    if half:
        sine = -sine
    if half ^ upper:
        cosine = -cosine
    return cosine, sine


def interpolate(early, late, mu):
    """Linear interpolation in quarter sample steps: (early * 64 + (late - early) * mu) >> 4."""
    return (early * 64 + (late - early) * mu) >> 4


def derotate(point_i, point_q, theta):
    cosine, sine = sine_cosine(theta)
    turned_i = wrap((point_i * cosine + point_q * sine) >> 10, 10)
    turned_q = wrap((point_q * cosine - point_i * sine) >> 10, 10)
    return turned_i, turned_q


def phase_error(turned_i, turned_q):
    """Decision-directed detector Im(z conj(d)) in phase units (2^16 a turn at the ideal level)."""
    along_q = -turned_q if turned_i < 0 else turned_q
    along_i = -turned_i if turned_q < 0 else turned_i
    detector = wrap(along_q - along_i, 11)
    detector = max(-DETECTOR_LIMIT, min(DETECTOR_LIMIT, detector))
    return detector << DETECTOR_SHIFT


def histogram_bin(turned_i, turned_q):
    clipped_i = max(-128, min(127, turned_i))
    clipped_q = max(-128, min(127, turned_q))
    return ((clipped_i >> 4) & 0xF) << 4 | ((clipped_q >> 4) & 0xF)


def error_power(turned_i, turned_q):
    error_i = turned_i + IDEAL_LEVEL if turned_i < 0 else turned_i - IDEAL_LEVEL
    error_q = turned_q + IDEAL_LEVEL if turned_q < 0 else turned_q - IDEAL_LEVEL
    return error_i * error_i + error_q * error_q


def track_burst(samples, sample_index, mu, freq, phase, symbols, kp, ki):
    """Tracks one burst from absolute valid-sample index sample_index.

    Returns dict(points, evm, freq, phase, bins) with freq signed, phase unsigned and bins
    the histogram bin of every point in order.
    """
    freq = wrap_unsigned(freq, 16)
    phases = [wrap_unsigned(phase, 16), wrap_unsigned(phase + freq, 16)]
    integrator = 0
    evm = 0
    bins = []
    theta = phases[0]
    for k in range(symbols):
        early = samples[sample_index + 2 * k]
        late = samples[sample_index + 2 * k + 1]
        point_i = interpolate(early[0], late[0], mu)
        point_q = interpolate(early[1], late[1], mu)

        # stage 1 and 2: lookup and multiply
        theta = phases[k % 2]
        turned_i, turned_q = derotate(point_i, point_q, theta)

        # stage 3: decision and detector
        error = phase_error(turned_i, turned_q)
        bins.append(histogram_bin(turned_i, turned_q))
        evm = wrap_unsigned(evm + error_power(turned_i, turned_q), 32)

        # stage 4: loop filter and nco phase of point k + 2
        integrator = wrap_unsigned(integrator + (error >> ki), 16)
        phases[k % 2] = wrap_unsigned(phases[(k + 1) % 2] + freq + integrator + (error >> kp), 16)
    return dict(points=symbols, evm=evm, freq=wrap(freq + integrator, 16), phase=theta, bins=bins)


def count_points(histogram, slot, bins):
    counts = histogram[slot]
    for index in bins:
        counts[index] = min(COUNTER_LIMIT, counts[index] + 1)
