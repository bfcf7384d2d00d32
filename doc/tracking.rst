Lane tracking
=============

Each lane writes its sample stream into the burst buffer without pause. When the acquisition block
reports a preamble, the tracker reads the burst's payload back from the buffer, one symbol at a time,
interpolates the on-time point, removes the carrier with a decision-directed phase loop, and hands every
derotated point to the histogram and to the burst record. The record is posted to the top when the last
point has been counted. The histogram is read out on request, one carrier slot at a time, and cleared as
it is read.

All lane logic runs on ``clk``. Every lane port has a register inside the lane, so a lane input is used
one cycle after it reaches the port, and a lane output changes one cycle after the logic behind it. In
this document a *cycle* is one ``clk`` period, and a sample, window pulse or acknowledge is said to
arrive in the cycle in which it leaves the lane's input register.

Lane ports
----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - function
   * - ``smp_valid``, ``smp_i[7:0]``, ``smp_q[7:0]``
     - in
     - sample of this lane, two's complement, two samples per symbol, no backpressure
   * - ``win_start``, ``win_slot[1:0]``, ``win_symbols[11:0]``
     - in
     - one-cycle pulse that opens an acquisition window, with the slot and the payload length
       (1 to 4095 symbols) of the expected burst
   * - ``cfg_window[15:0]``
     - in
     - window length in cycles
   * - ``cfg_threshold[15:0]``
     - in
     - detection threshold, used by the acquisition block
   * - ``cfg_kp_shift[3:0]``, ``cfg_ki_shift[3:0]``
     - in
     - loop gains as right shifts
   * - ``rec_valid``, ``rec_slot``, ``rec_status``, ``rec_points``, ``rec_evm``, ``rec_freq``,
       ``rec_phase``
     - out
     - burst record, held stable while ``rec_valid`` is high
   * - ``rec_ack``
     - in
     - one-cycle pulse, the top has taken the record
   * - ``dump_start``, ``dump_slot[1:0]``
     - in
     - one-cycle pulse that starts the read-and-clear of one slot's histogram
   * - ``dump_grant``
     - in
     - one-cycle pulse, the top has room for one packet
   * - ``dump_valid``, ``dump_data[63:0]``, ``dump_first_bin[7:0]``
     - out
     - histogram packet, four consecutive words
   * - ``dump_busy``
     - out
     - a dump is in progress
   * - ``lane_idle``, ``lane_ready``
     - out
     - status, see below
   * - ``bist_start``
     - in
     - one-cycle pulse that starts the memory test
   * - ``bist_busy``, ``bist_done``, ``bist_fail[2:0]``
     - out
     - memory test status
   * - ``scan_en``, ``scan_mode``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, out
     - scan chain ends, ``scan_out`` tied low until the chains are stitched

The configuration inputs must only change while no window is open and no burst is tracked.

Status outputs
~~~~~~~~~~~~~~

``lane_ready`` is low while the histogram banks are being cleared and from a ``bist_start`` until the
clear sweep that follows the memory test has ended. ``lane_idle`` is high when the lane is ready and has
no open or closing window, no candidate peak in the acquisition pipeline (``acq_pending``), no tracked
burst, no record pending or held, and no dump in progress or requested. The top starts a memory test
only while ``lane_idle`` is high.

Acquisition window
------------------

A ``win_start`` pulse that arrives while ``lane_ready`` is high opens a window. The window searches the
samples of the ``cfg_window`` cycles that follow the cycle of the pulse. In port terms, a pulse at the
port in cycle *p* makes the window cover the samples at the port in cycles *p* + 1 to
*p* + ``cfg_window``. Gaps in ``smp_valid`` do not lengthen the window. The acquisition block sees the
window as its ``search`` input, which is a register.

The window ends in one of three ways:

- The acquisition block reports a peak (``acq_valid``). ``search`` falls in the next cycle and the
  burst is tracked with the window's slot and payload length.
- The length runs out. ``search`` falls, and the window waits in a closing state for as long as
  ``acq_pending`` is high, so that a peak whose sample P was searched is still accepted.
  When ``acq_pending`` is low and no peak is reported, the window ends with a record of status 1.
- Another ``win_start`` arrives. The open or closing window ends with a record of status 1, unless a
  peak is reported in the same cycle, and the new window opens. ``search`` stays high in that cycle, so
  its sample is searched by the window that ends.

A peak reported while the previous burst is still tracked is ignored, and the acquisition block stays
disarmed until the next window start, so that window finds no burst. This never happens when every burst's preamble follows the previous burst's payload on the
same lane. A peak that is still in the acquisition pipeline when a new window opens is counted for the
new window, so windows of one lane should start at least 40 cycles after the previous window has ended,
not counting the cycles without a sample that follow the last preamble sample (see Acquisition latency
in the Specification).

Burst buffer
------------

The burst buffer is one ``RM_IHPSG13_2P_256x32_c2_bm_bist`` behind ``bdm_sram_2p_256x32``, written
through port A and read through port B. A 9-bit counter (``sample_count``) numbers the valid samples,
wrapping at 512. Word *w* holds the samples numbered 2\ *w* and 2\ *w* + 1:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - [7:0], [15:8]
     - I and Q of the even-numbered sample
   * - [23:16], [31:24]
     - I and Q of the odd-numbered sample

The even sample is held in a register, and the word is written when the odd sample arrives, so the
buffer is written at most every second cycle. The buffer holds the last 512 samples.

The reader starts when a peak is accepted, at word ``acq_sample[8:1]``. A word is read only after its
write, so the reader never reads a word that has not been written, and it follows the writer when it
catches up with it. Reads are issued only on every second cycle of a free-running toggle, which keeps
the points of every burst on one cycle parity for the histogram. For an even ``acq_sample`` each read
word gives one point, with the early sample in the low half. For an odd ``acq_sample`` the reader
first reads the word that holds the first early sample, and each following word gives one point from
the high half of the previous word and the low half of the current one.

When the last point of an odd-aligned burst needs only the low half of a word whose odd sample has not
arrived, the writer writes that half on its own (with the bit mask), so the reader drains the burst
even if the input stops after the last payload sample. After the last payload sample has been written,
the remaining symbols are read out whether or not more samples arrive. If the input stops before the
last payload sample, the burst stays open until it arrives.

Tracker
-------

The tracker computes, for point *k* = 0 .. *N* − 1 of a burst of *N* payload symbols that starts at
sample *s* = ``acq_sample``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - step
     - arithmetic
   * - interpolation
     - early *x*\ :sub:`0` = sample *s* + 2\ *k*, late *x*\ :sub:`1` = sample *s* + 2\ *k* + 1;
       *y* = (64 *x*\ :sub:`0` + (*x*\ :sub:`1` − *x*\ :sub:`0`) ``acq_mu``) >> 4, separately for I
       and Q. *y* is 10 bits, in quarter sample steps.
   * - table
     - the angle is θ\ :sub:`k`\ [15:7]. A quarter-wave table of 128 entries,
       round(511 sin((*m* + 0.5) π / 256)), gives cosine *c* and sine *s'* as 10-bit signed values
       by quadrant symmetry.
   * - derotation
     - *z*\ :sub:`I` = (*y*\ :sub:`I` *c* + *y*\ :sub:`Q` *s'*) >> 10,
       *z*\ :sub:`Q` = (*y*\ :sub:`Q` *c* − *y*\ :sub:`I` *s'*) >> 10, both 10-bit signed. *z* is
       close to twice the sample value.
   * - decision
     - *d*\ :sub:`I` = +1 when *z*\ :sub:`I` ≥ 0, else −1, and the same for Q
   * - phase detector
     - *e* = clip(*z*\ :sub:`Q` *d*\ :sub:`I` − *z*\ :sub:`I` *d*\ :sub:`Q`, −511, 511) × 64, 16-bit
       signed. At the ideal level a phase error of φ gives about φ in units of 2\ :sup:`16` per turn.
   * - loop filter and NCO
     - *I*\ :sub:`k` = *I*\ :sub:`k−1` + (*e* >>> ``cfg_ki_shift``);
       θ\ :sub:`k+2` = θ\ :sub:`k+1` + *f* + *I*\ :sub:`k` + (*e* >>> ``cfg_kp_shift``)

All shifts round toward minus infinity. The loop quantities are 16 bits wide and wrap. They start from
*f* = ``acq_freq``, θ\ :sub:`0` = ``acq_phase``, θ\ :sub:`1` = ``acq_phase`` + *f* and
*I*\ :sub:`−1` = 0. Note that the detector gain grows with the signal level, so the loop bandwidth set by
the two shifts holds at the ideal level of 40 sample steps per axis.

Four-cycle loop
~~~~~~~~~~~~~~~

The NCO keeps two phase registers, one for even and one for odd point numbers. Point *k* reads the
register of its own parity, and stage 4 of point *k* writes θ\ :sub:`k+2` into the same register. The
loop has four register stages from the phase register back to itself:

.. list-table::
   :header-rows: 1

   * - stage
     - logic
     - register
   * - 1
     - register select, quarter-wave table, negation
     - cosine, sine, interpolated point
   * - 2
     - four 10 × 10 multiplies, two sums
     - derotated point *z*
   * - 3
     - decision, detector, clip, the two gain shifts
     - proportional and integral corrections, histogram bin, error vector
   * - 4
     - integrator and a five-operand sum
     - phase register of parity *k*, integrator

A correction computed from point *k* is therefore first used by point *k* + 2, whatever the spacing of
the points. Points enter stage 1 at least two cycles apart, so point *k* + 2 can enter four cycles after
point *k*, and the loop closes in exactly four cycles when a point arrives every two cycles.

Two concurrent assertions in ``bdm_phase_loop`` check this. ``nco_loop_four_cycles`` requires every
phase update to come exactly three cycles after the lookup of the same point, so the update is
visible to the lookup four cycles after the register was read. ``nco_correction_two_points`` keeps a
copy of the phase that point *k* − 2 computed for point *k* and requires every lookup to use exactly
that value.

Pipeline
~~~~~~~~

Cycle 0 is the cycle in which the reader's request register holds a read.

.. list-table::
   :header-rows: 1

   * - cycle
     - register loaded at the end of the cycle
   * - 0
     - (read request held, the macro samples it at the end of this cycle)
   * - 1
     - read word, straight from the macro pins
   * - 2
     - early and late samples
   * - 3
     - slope and base
   * - 4
     - interpolated point
   * - 5
     - loop stage 1
   * - 6
     - loop stage 2
   * - 7
     - loop stage 3
   * - 8
     - loop stage 4, histogram read request, error squares
   * - 9
     - sum of squares
   * - 10
     - error sum, point count, burst done
   * - 11
     - record pending
   * - 12
     - ``rec_valid`` and the record fields (the port registers)

When the tracker has caught up with the input, ``rec_valid`` rises about 16 cycles after the sample
that completes the last payload word leaves the lane's input register.

Histogram
---------

Each derotated point is counted in a 16 × 16 grid. The bin coordinate of each axis is
clip(*z*, −128, 127) >> 4 taken as a 4-bit two's complement value, so a bin spans 16 units of *z*
(8 sample steps) and the grid spans ±64 sample steps. The bin index is {I coordinate, Q coordinate}:
bin *b* has I in *b*\ [7:4] and Q in *b*\ [3:0].

The counts sit in two ``RM_IHPSG13_1P_256x32_c2_bm_bist`` banks behind ``bdm_sram_1p_256x32``. The
bank is ``slot[1]``, and the counter of slot *n* is the low half of the word for ``slot[0]`` = 0 and the
high half for ``slot[0]`` = 1, written with the bit mask. The counters are 16 bits and stop at 65535.

A point is a read, an increment and a write-back three cycles later. Because points arrive on one cycle
parity, the reads and the write-backs of a bank fall on alternate cycles. When two successive points
hit the same counter, the second read comes before the first write, so the new count is taken from the
write that is in flight.

Dump
~~~~

After a ``dump_start`` the lane reads the slot's 256 bins in ascending order and clears each one.
A bin takes a read followed by a masked write of zero, two cycles, and bins are read only while their
bank is idle. A bank is busy from the acceptance of a peak for a slot in that bank until the burst's
last point has been written back, so such a burst pauses the dump between two bins. The read of bin
255 is the dump's last bank access, so a point counted into a bin after that bin was read is kept for
the next dump.

Sixteen bins form a packet. When the sixteenth bin of a packet has been read, and a grant is present,
``dump_valid`` is high for exactly four consecutive cycles. Word *w* (0 to 3) holds bins
``dump_first_bin`` + 4\ *w* + *j* in bits 16\ *j* + 15 : 16\ *j*. ``dump_first_bin`` takes the values
0, 16, ..., 240. The next packet is read after the last word of the previous one has been sent.

A ``dump_grant`` is registered and counted as one outstanding grant, a second grant while one is
outstanding is lost. With a grant already present, ``dump_valid`` rises about 35 cycles after the previous
packet, the time to read and clear 16 bins. A grant that arrives later makes
``dump_valid`` rise four cycles after the grant at the port. ``dump_busy`` rises with the registered
``dump_start`` and falls together with ``dump_valid`` after the 16th packet. A ``dump_start`` while
``dump_busy`` is high is ignored. A dump requested during the clear sweep starts when the sweep ends.

Clear sweep
~~~~~~~~~~~

Both banks are written with zeros, one address a cycle for 256 cycles, after every lane reset and after
every memory test. ``lane_ready`` rises 257 cycles after ``rst_n`` is released.

Burst record
------------

.. list-table::
   :header-rows: 1

   * - field
     - tracked burst (status 0)
     - empty window (status 1)
   * - ``rec_slot``
     - slot of the window
     - slot of the window
   * - ``rec_points``
     - points counted into the histogram, equal to the payload symbols
     - 0
   * - ``rec_evm``
     - sum over the burst of (*z*\ :sub:`I` − 80 *d*\ :sub:`I`)\ :sup:`2` +
       (*z*\ :sub:`Q` − 80 *d*\ :sub:`Q`)\ :sup:`2`, unsigned
     - 0
   * - ``rec_freq``
     - *f* + *I*\ :sub:`N−1`, signed, 2\ :sup:`16` = one turn per symbol
     - 0
   * - ``rec_phase``
     - θ\ :sub:`N−1`, the phase used for the last point, 2\ :sup:`16` = one turn
     - 0

The error vector is taken from the ideal point (±80, ±80) in units of *z*, which is ±40 sample steps per
axis. The sum cannot overflow, since one point adds at most 373,248 and a burst has at most 4095 points.

Record handshake
~~~~~~~~~~~~~~~~

A completed record waits one cycle and is then loaded into the output registers with ``rec_valid``.
The lane lowers ``rec_valid`` one cycle after the registered ``rec_ack``, which is two cycles after the
pulse at the port, and keeps it low for at least one cycle before the next record. A record that
completes while another one is held and not yet acknowledged is dropped, and the next record that is
posted carries status 2 in place of its own status, with its other fields unchanged. A record that
completes in the same cycle as the acknowledge of the held one is not dropped. When a tracked burst and
an empty window complete in the same cycle, the tracked burst's record is kept with status 2, and the
window's record is dropped.

Memory test
-----------

``bdm_lane_mbist`` holds three ``bdm_march`` engines that run March C- on the burst buffer and on both
histogram banks at once, started by the registered ``bist_start``. The burst buffer's engine is a
single-port engine, so its writes go to port A and its reads to port B at the same address, and the
data read on port B is compared. Functional writes to the burst buffer stop from the registered
``bist_start`` until the engines have finished, which keeps the functional side of every macro idle
while ``A_BIST_EN`` changes.

.. list-table::
   :header-rows: 1

   * - ``bist_fail`` bit
     - macro
   * - 0
     - burst buffer
   * - 1
     - histogram bank 0
   * - 2
     - histogram bank 1

``bist_busy`` is high while an engine runs, and ``bist_done`` rises when all three have finished and
stays high until the next start. In simulation of one lane, ``bist_done`` was seen about 2,570 cycles after
the ``bist_start`` pulse at the port. The clear sweep starts when the engines finish, and ``lane_ready``
rises 257 cycles later.

Reset
-----

``rst_n`` clears every control register of the lane asynchronously: no window is open, no burst is
tracked, no record or dump is pending, the sample counter is zero and the clear sweep starts. The
outputs ``rec_valid``, ``dump_valid``, ``dump_busy``, ``lane_idle``, ``lane_ready``, ``bist_busy`` and
``bist_done`` are low during reset. The contents of the burst buffer are not cleared, because the reader
only reads words written since the reset.

Acquisition latency
-------------------

The assertion ``acquisition_latency`` in ``bdm_lane`` requires every ``acq_valid`` to come at most 40
cycles after the sample numbered ``acq_sample`` − 2 (the on-time sample of the last preamble symbol)
left the lane's input register.

Reference model
---------------

``bdm_model.lane.run_lane`` follows this document. It finds the peaks with
``bdm_model.acquisition.find_bursts``, one call for each window with the window's samples as the search
mask, and tracks them with ``bdm_model.tracking.track_burst``. Records and histograms are bit-exact under
these conditions, which the top's stimulus must keep:

- every record is acknowledged before the lane completes its next record, so none is dropped;
- no peak is reported while the previous burst of the lane is still tracked;
- windows of one lane start at least 40 cycles after the previous window has ended;
- records of one lane complete more than about 20 cycles apart, because the model orders them by
  the sample that completes a burst and by the end of an empty window, not cycle by cycle;
- no window opens before ``lane_ready``.

A burst whose last payload sample is not in the stimulus gives no record in either.
