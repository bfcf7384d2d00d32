Acquisition unit
================

The acquisition unit (``bdm_acquisition``) finds the preamble of a burst in the lane's sample stream
and hands the tracker a one-cycle estimate of the first payload symbol: its sample, fractional timing
offset, carrier frequency and carrier phase. It holds a preamble correlator (``bdm_correlator``), a
threshold and peak test, and a feed-forward estimator (``bdm_estimator``) with three iterative
vectoring CORDIC units (``bdm_cordic``). The reference model is ``bdm_model.acquisition``, and the RTL
matches it bit for bit. All processing counts valid samples. Only the estimator runs by clock cycle,
once a peak has been confirmed.

Preamble
--------

The preamble is ``CORR_SYMBOLS`` QPSK symbols at two samples per symbol, followed at once by the
payload. The symbols are taken from a PRBS9 generator (x^9 + x^5 + 1) whose register starts at 0x064.
Each step shifts the new bit, the XOR of register bits 8 and 4, into bit 0, and the output bit of a
step is the new bit. Symbol k uses output bits 2k and 2k+1 as the signs of its in-phase and quadrature parts (bit value 1 gives -1). Every
``CORR_SYMBOLS`` from 24 to 48 uses the first symbols of the same 48-symbol sequence, which the RTL
holds as the constant ``PATTERN``. The seed was chosen among all 511 for the smallest bias of the
frequency estimate caused by intersymbol interference inside the preamble, over 24 to 48 symbols and
fractional timing offsets up to half a sample.

Correlator
----------

Each preamble symbol is written as (1 + j) times a power of j, so the product of a sample with the
conjugate pattern symbol reduces to a swap and sign change of its I and Q parts. The correlator computes
for every valid sample n

   C1(n) = sum over k < N/2 of x(n - 2(N-1-k)) r_k*,   C2(n) = sum over k >= N/2 of the same,

with N = ``CORR_SYMBOLS``, N/2 rounded down, and r_k the power of j of symbol k. C1 holds the older
symbols. C = C1 + C2. The (1 - j) factor common to all terms is left out and is restored in the phase
(below). A negated term enters the tree as its one's complement, and the count of such terms is added
once in the last tree stage.

The delay line holds 2N samples of 16 bits behind one ``bdm_clock_gate`` enabled by ``sample_valid``,
with ``scan_en`` as test enable. The taps are positions 0, 2, ..., 2N-2.

Energy normalization uses the sum of sample magnitudes over the taps of each half, E1 and E2. Both are
sliding sums kept as two interleaved accumulators (one per sample phase), fed by the magnitudes of
the sample entering the line, of the sample leaving the newest half (position 2 ceil(N/2) - 1), and of
the sample leaving the line (position 2N - 1).

Fixed-point formats
-------------------

H = ceil(N/2) is the number of symbols in the second half.

=========================  ======================================  =================================
quantity                   format                                  N = 32
=========================  ======================================  =================================
sample I, Q                signed, 8 bits                          8
half sums C1, C2           signed, 8 + clog2(H) bits               12
full sum C                 signed, 9 + clog2(H) bits               13
sample magnitude           unsigned, 8 bits                        8
half energies E1, E2       unsigned, 8 + clog2(H) bits             12
metric M                   unsigned, 9 + clog2(H) bits             13
CORDIC x, y                signed, 11 + clog2(H) bits              15
internal angles            18 bits, 2^18 to a turn                 18
=========================  ======================================  =================================

Magnitudes are max(\|a\|, \|b\|) + floor(min(\|a\|, \|b\|) / 2). For samples, a negative part is taken as its
one's complement (\|a\| becomes -a - 1) to keep a carry chain off the input path. For the metric M of
the full sum C the absolute values are exact. The approximation is invariant under quarter-turn
rotations and is additive for vectors of equal angle, so a clean preamble gives M equal to E1 + E2.

Detection rule and threshold format
-----------------------------------

Sample n is above threshold when all three conditions hold:

- 16 M(n) >= L (E1(n) + E2(n)), the normalized correlation of at least L/16;
- M(n) >= 16 F, an absolute floor;
- 2 E1(n) >= E2(n) and 2 E2(n) >= E1(n), so that both halves of the window hold signal.

``cfg_threshold`` holds L in bits 15:12 and F in bits 7:0. Bits 11:8 are not used. The reset value
0xA020 asks for a normalized correlation of 0.625 and a metric of at least 512. The balance condition
rejects the leading edge of a preamble that follows a quiet channel, where a few symbols in the newest
taps can correlate well against the end of the pattern. The floor rejects noise that quantizes mostly
to zero. The floor suits bursts of amplitude 40 and more at N = 24. For weaker bursts it must be
lowered, because the clean peak metric is about 1.5 N times the symbol amplitude.

Peak confirmation
-----------------

A history register keeps the metric, the threshold result, the search level, the sample count and
the half sums of the previous valid sample P, and the metric of the sample before it. When the next
valid sample P+1 reaches the decision stage, P is confirmed if P was above threshold, ``search`` was
high when P arrived, M(P) > M(P-1), M(P) >= M(P+1), the unit is armed and the estimator is idle.
The unit is armed after reset. Each window start arms it when the start reaches the decision stage,
together with the last sample before the window, and a confirmation made by any later sample disarms
it. Each window thus confirms at most one peak, and a window that has not yet found a burst can
confirm one whatever the samples between windows. A peak whose sample arrived while ``search`` was
high is confirmed even after ``search`` has fallen, and the closing window waits for it.

The estimator takes no second peak while it is busy (16 cycles). The model has no such rule, so the
two differ only when a window reopens within about 20 cycles of a confirmation.

Symbol timing
-------------

With M-, M0 and M+ the metrics of samples P-1, P and P+1, the offset of the true peak from P is taken
from a triangular peak shape:

   delta = (M+ - M-) / (2 (M0 - min(M-, M+))).

The estimator divides in seven restoring steps, q = floor(64 a / b), where a = M+ - M- when that is
not negative and a = M- - M+ - 1 otherwise, and b = M0 - min(M-, M+). The size is s = floor((q + 1) / 2),
from 0 to 32. If M+ >= M- or s = 0, ``acq_sample`` is the count of P plus 2 and ``acq_mu`` is s.
Otherwise ``acq_sample`` is the count of P plus 1 and ``acq_mu`` is 64 - s. ``acq_sample`` is thus the
on-time sample of the first payload symbol, and the interpolation point lies ``acq_mu``/64 of a sample
after it.

Frequency and phase
-------------------

The three CORDIC units work on C1, C2 and C of sample P at the same time. Each first rotates its vector
by a quarter turn toward the positive real axis and then makes 13 micro-rotations with shifts 0 to 12.
x and y take the sums sign-extended, unscaled. The quarter turn and each micro-rotation turn the vector
clockwise and add the step angle when y >= 0, y = 0 included, and turn it counter-clockwise and
subtract the angle otherwise. Shifts are arithmetic, toward minus infinity.
The angle table is round(2^18 atan(2^-i) / 2 pi). The estimator accumulates the angle of C (theta)
and, in one accumulator, the angle of C2 minus the angle of C1 (delta), both modulo 2^18.

The centres of the two halves are N/2 symbols apart, so with K = round(2^18 / (2N)) (4096 at N = 32):

   acq_freq = floor((delta K + 2^17) / 2^18),

a signed phase step per symbol with 2^16 to a turn. The angle of C is the carrier phase at the centre
of the preamble, symbol (N-1)/2. The first payload symbol is (N+1)/2 symbols later, and the left-out
(1 - j) factor adds an eighth of a turn, so

   acq_phase = floor(((theta + delta) 2^18 + 2 delta K + 2^19) / 2^20) - 8192,

modulo 2^16. The frequency range without ambiguity is plus or minus 1/N turn per symbol.

Pipeline and latency
--------------------

Cycle 0 is the cycle in which a sample is at the unit's inputs, from the lane's input register.

=====================================================  ===========  ========
stage                                                  cycles       cycle
=====================================================  ===========  ========
delay line write, sample magnitudes                    1            0
correlator tree (sums of eight taps, half sums)        2            1 to 2
energy accumulate, total and balance                   (parallel)   1 to 2
threshold (sizes and scaled energy, metric and test)   2            3 to 4
peak decision and estimator load                       1            5
CORDIC, quarter turn and 13 steps (division within)    14           6 to 19
frequency product                                      1            20
rounding into the output registers                     1            21
=====================================================  ===========  ========

``acq_valid`` is high in cycle 22 counted from the sample that confirms the peak. An assertion in
``bdm_acquisition`` checks that ``acq_valid`` follows each confirmation by exactly 17 cycles.
The confirming sample is the last preamble sample when the fractional timing offset is under half a
sample, and the first payload sample otherwise. The latency from the last preamble sample is
therefore 22 or 23 cycles in steady input. When the input stops after the last preamble sample,
the estimates follow the first payload sample by 22 cycles, which the specification's 40-cycle bound
allows because it does not count the cycles without a sample that follow the preamble.

``acq_pending`` is high while the estimator is busy, while any sample that arrived with ``search``
high is still on its way to the decision stage, and while a searched candidate peak waits for the
valid sample that decides it (P above threshold, M(P) > M(P-1), the unit armed).

Verification
------------

The unit testbench (``tests/unit/acquisition``) drives ``bdm_acquisition`` in Verilator with bursts from
``bdm_model.stimulus`` and compares every estimate and the cycle of every ``acq_valid`` with the
model. It covers fractional timing offsets from 0 to 0.97 sample, frequencies up to 0.012 turn per
symbol, random valid gaps, 6 dB SNR at amplitude 90, a burst outside any window, a lowered threshold,
and N = 24, 32 and 48. It was seen to fail on one flipped bit of an expected frequency, and the latency
assertion was seen to fire on an estimator that took one cycle more.

The model's estimates against the stimulus generator (raised-cosine pulses with roll-off 0.5,
amplitude 40, 100 bursts each, frequency within 0.004 turn per symbol, any timing offset) gave:

=====  ======  ===========  ================  ==================  ==================
N      SNR     missed       timing rms        frequency rms       phase rms
=====  ======  ===========  ================  ==================  ==================
24     20 dB   0            0.049 sample      21 (2^-16 turn)     1.8 degrees
32     6 dB    0            0.061 sample      59                  6.0 degrees
32     10 dB   0            0.051 sample      38                  3.9 degrees
32     20 dB   0            0.045 sample      13                  1.5 degrees
48     20 dB   0            0.041 sample      10                  2.0 degrees
=====  ======  ===========  ================  ==================  ==================

With the reset threshold, 200,000 samples of noise alone gave no detection for N = 24, 32 and 48.
200,000 samples of random QPSK payload at amplitude 40 gave 32 detections at N = 24, 2 at N = 32 and none at N = 48,
which matters only if a window is left open over payload.
