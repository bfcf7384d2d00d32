"""Burst stimulus for the demodulator: preamble, random QPSK payload and channel effects."""

import numpy as np

from bdm_model.acquisition import preamble_symbols

SAMPLES_PER_SYMBOL = 2
PULSE_SPAN = 4
PULSE_ROLLOFF = 0.5
SAMPLE_LIMIT = 127


def random_symbols(rng, count):
    values = rng.integers(0, 2, size=(count, 2)) * 2 - 1
    return values[:, 0] + 1j * values[:, 1]


def raised_cosine(t, rolloff=PULSE_ROLLOFF):
    t = np.asarray(t, dtype=float)
    pulse = np.sinc(t)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    limit = np.abs(denominator) < 1e-9
    safe = np.where(limit, 1.0, denominator)
    pulse = pulse * np.cos(np.pi * rolloff * t) / safe
    # the limit at t = 1/(2 rolloff)
    return np.where(limit, np.pi / 4.0 * np.sinc(1.0 / (2.0 * rolloff)), pulse)


def shape(symbols, sample_count, timing):
    """Pulse-shaped baseband at two samples per symbol.

    timing is the delay of the first symbol's on-time instant in samples (0 <= timing < 1
    gives a fractional offset), so sample k is taken at (k - timing) / 2 symbols.
    """
    times = (np.arange(sample_count) - timing) / SAMPLES_PER_SYMBOL
    signal = np.zeros(sample_count, dtype=complex)
    for index, symbol in enumerate(symbols):
        offset = times - index
        near = np.abs(offset) <= PULSE_SPAN
        signal[near] += symbol * raised_cosine(offset[near])
    return signal


def channel(rng, signal, freq, phase, noise_rms, start_time=0.0):
    """Carrier offset in turns per symbol, phase in turns, complex noise of the given rms."""
    times = (np.arange(len(signal)) + start_time) / SAMPLES_PER_SYMBOL
    rotated = signal * np.exp(2j * np.pi * (freq * times + phase))
    noise = rng.normal(size=len(signal)) + 1j * rng.normal(size=len(signal))
    return rotated + noise * noise_rms / np.sqrt(2.0)


def quantize(signal, amplitude):
    scaled = np.asarray(signal) * amplitude
    i = np.clip(np.round(scaled.real), -SAMPLE_LIMIT - 1, SAMPLE_LIMIT).astype(int)
    q = np.clip(np.round(scaled.imag), -SAMPLE_LIMIT - 1, SAMPLE_LIMIT).astype(int)
    return list(zip(i.tolist(), q.tolist()))


def noise_floor(rng, count, noise_rms, amplitude):
    noise = rng.normal(size=count) + 1j * rng.normal(size=count)
    return quantize(noise * noise_rms / np.sqrt(2.0), amplitude)


def burst(rng, corr_symbols, payload_symbols, freq=0.0, phase=0.0, timing=0.0,
          snr_db=20.0, amplitude=40.0, tail=0):
    """Samples of one burst: preamble then payload, with tail extra samples of noise after it.

    Returns (samples, payload) where samples is a list of (i, q) integers and payload the
    transmitted payload symbols.
    """
    preamble = [complex(i, q) for i, q in preamble_symbols(corr_symbols)]
    payload = random_symbols(rng, payload_symbols)
    symbols = np.concatenate([np.array(preamble), payload])
    count = SAMPLES_PER_SYMBOL * len(symbols) + tail
    noise_rms = 10.0 ** (-snr_db / 20.0)
    signal = channel(rng, shape(symbols, count, timing), freq, phase, noise_rms)
    return quantize(signal, amplitude), payload


def plan_word(start, symbols, slot, lane):
    if not 0 <= start < 1 << 16:
        raise ValueError("start cycle out of range")
    if not 0 <= symbols < 1 << 12:
        raise ValueError("payload symbols out of range")
    return (lane & 3) << 30 | (slot & 3) << 28 | symbols << 16 | start


class Stream:
    """Cycle-by-cycle stimulus at the top's sample ports for four lanes."""

    def __init__(self, rng, cycles, corr_symbols, snr_db=20.0, amplitude=40.0):
        self.rng = rng
        self.corr_symbols = corr_symbols
        self.snr_db = snr_db
        self.amplitude = amplitude
        noise_rms = 10.0 ** (-snr_db / 20.0)
        self.lanes = []
        for _ in range(4):
            floor = noise_floor(rng, cycles, noise_rms, amplitude)
            self.lanes.append([[1, i, q] for i, q in floor])
        self.frame_sync = []
        self.plan = []
        self.bursts = []

    @property
    def cycles(self):
        return len(self.lanes[0])

    def add_frame(self, cycle):
        self.frame_sync.append(cycle)

    def add_burst(self, lane, slot, frame, start, symbols, lead, freq, phase, timing, entry=True):
        """Open the window start cycles after the frame pulse and send the preamble lead cycles later.

        entry=False sends a burst for an entry that the plan already holds from an earlier frame.
        """
        samples, _ = burst(self.rng, self.corr_symbols, symbols, freq=freq, phase=phase,
                           timing=timing, snr_db=self.snr_db, amplitude=self.amplitude)
        first = self.frame_sync[frame] + start + lead
        if first < 0 or first + len(samples) > self.cycles:
            raise ValueError("burst lies outside the stream")
        for offset, (i, q) in enumerate(samples):
            self.lanes[lane][first + offset] = [1, i, q]
        if entry:
            self.plan.append(plan_word(start, symbols, slot, lane))
        self.bursts.append(dict(lane=lane, slot=slot, frame=frame, start=start, symbols=symbols,
                                first=first, last=first + len(samples) - 1))
        return first + len(samples)

    def add_empty(self, lane, slot, start, symbols):
        """A plan entry whose window receives no burst."""
        self.plan.append(plan_word(start, symbols, slot, lane))

    def end_plan(self, start=0):
        """The entry of zero payload symbols; its start field has no meaning."""
        self.plan.append(plan_word(start, 0, 0, 0))

    def quiet(self, lane, first, count):
        """Replace samples with the noise floor, as when a transmitter stops early."""
        floor = noise_floor(self.rng, count, 10.0 ** (-self.snr_db / 20.0), self.amplitude)
        for offset, (i, q) in enumerate(floor):
            self.lanes[lane][first + offset] = [1, i, q]

    def level(self, lane, first, count, i, q):
        """A quiet channel that carries a constant value, as from a receiver's DC offset."""
        for cycle in range(first, first + count):
            self.lanes[lane][cycle] = [1, i, q]

    def hold(self, lane, first, count):
        """Deassert valid for count cycles from first and delay the rest of the lane's stream.

        The stream keeps its length, so the last count cycles of noise fall off the end.
        """
        samples = self.lanes[lane]
        gap = [[0, 0, 0] for _ in range(count)]
        self.lanes[lane] = samples[:first] + gap + samples[first:len(samples) - count]

    def drop(self, lane, first, count):
        """Deassert valid for count cycles from first, losing those samples."""
        for cycle in range(first, first + count):
            self.lanes[lane][cycle] = [0, 0, 0]

    def cut(self, lane, first, count):
        """Remove count samples at first and fill the end, the inverse of hold."""
        samples = self.lanes[lane]
        self.lanes[lane] = samples[:first] + samples[first + count:] + samples[-count:]

    def lane_cycles(self):
        return [[tuple(entry) for entry in lane] for lane in self.lanes]

    def frame_sync_cycles(self):
        return list(self.frame_sync)
