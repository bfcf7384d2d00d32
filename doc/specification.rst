=============
Specification
=============

Cocklebur-BDM is a four-lane burst-mode TDMA demodulator and constellation
analyzer for IHP SG13G2, clocked at 140 MHz, or at 150 MHz in the faster of
its two `speed grades`_. It serves as the return-link test
set for satellite terminals. Each lane demodulates one channelized QPSK carrier
and counts every derotated point into a per-slot histogram. The top schedules
the TDMA frame, keeps per-slot statistics, and sends burst records and histogram
dumps out on a 64-bit AXI4-Stream port. Software controls the block over APB3,
and memory BIST runs from an IEEE 1149.1 TAP.

The design is built in two levels. The lane (``bdm_lane``) is hardened once and
placed four times as ``u_lane0`` (west) to ``u_lane3`` (east). The top
(``bdm_top``) holds the four lane instances, its own logic and three SRAMs. The
whole block is about 76,000 cells and 15 SRAMs. Where this specification and
the statement of work disagree, the statement of work stands.

The ports, registers and protocols are specified in the Interface chapter. The
units are described in detail in the Acquisition, Tracking and Top Units
chapters.

Lane
====

A lane takes one sample per cycle (8-bit I and Q, two samples per symbol, with
a valid and without backpressure) and produces one derotated point every two
cycles while a burst is tracked. It contains five units, listed here in
data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Unit
     - Function
     - Main resources
   * - Correlator
     - Correlates the last ``CORR_SYMBOLS`` symbol-spaced samples with the
       fixed QPSK preamble (a PRBS9 sequence) at every valid sample, as two
       half sums. An energy-normalized threshold with an absolute floor and a
       peak pick detect the burst and give the symbol timing (sample phase and
       fractional offset).
     - Delay line of 2 x ``CORR_SYMBOLS`` x 16 bits, adder trees
   * - Estimator
     - Takes the frequency from the angle difference of the two half sums and
       the phase from the angle of the full sum, referred to the first payload
       symbol.
     - Three iterative vectoring CORDICs
   * - Burst buffer
     - Circular buffer of one word per symbol (two I/Q samples), written every
       second cycle. When the estimates arrive, the reader starts at the first
       payload symbol and follows the writer.
     - One ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - Tracker
     - Interpolator for the fractional timing, derotator (NCO phase, sine and
       cosine table, complex multiply), QPSK decision-directed phase detector
       and proportional-integral loop filter.
     - Four real multipliers, table
   * - Histogram
     - Forms a 16 x 16 bin index from the top four bits of I and Q of each
       derotated point and increments a 16-bit saturating counter by
       read-modify-write. Bank is slot bit 1, half word is slot bit 0, written
       with the bit mask. Back-to-back hits on one bin are forwarded. Dumps read
       and clear one slot while its bank is idle.
     - Two ``RM_IHPSG13_1P_256x32_c2_bm_bist``

The lane sums each burst's squared error magnitudes and counts its points,
keeps the final loop frequency and NCO phase, and posts them to the top as one
burst record. It contains its own March C- engines for its three SRAMs.

Top
===

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - Sample input
     - Registers ``sample_*`` and ``frame_sync`` at the west edge and carries
       them to the four lanes in two more register stages, equal in depth for
       every lane, so that each lane sees frame timing aligned to its samples.
   * - Frame scheduler
     - Counts clock cycles from ``frame_sync``, walks the burst plan (one
       ``RM_IHPSG13_1P_256x32_c2_bm_bist`` written over APB) and opens each
       lane's acquisition window with its slot and burst length. It runs only
       while its run flag is set.
   * - Statistics
     - Accepts burst records from all four lanes, accumulates them per lane
       and slot in two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` banks, and queues
       them for the stream.
   * - Stream output
     - Sends records and histogram dump packets on ``m_axis_*``. Its output
       registers and ``tready`` capture form a module of their own
       (``bdm_stream_port``) at the east pins, fed from the core by a plain
       register stage.
   * - APB3 registers
     - Control and status in the ``pclk`` domain, with wait-stated access to
       the clk-domain registers and to the plan and statistics SRAMs through a
       four-phase request and acknowledge handshake.
   * - MBIST controller
     - Starts the 15 March C- engines together at speed, collects the 15-bit
       fail map and clears the histogram and statistics banks afterwards.
   * - TAP
     - IEEE 1149.1 controller on ``tck`` with IDCODE, BYPASS and MBIST control
       and status. The block has no pads, so boundary scan belongs to the chip.

Pipeline and fixed latencies
============================

Every lane port is registered on both sides, so every path between the top and
a lane is a single flop-to-flop wire. The samples reach the farthest lane over
about 2.8 mm, which is why the top carries them in two register stages after
the west-edge register. The depth is the same for every lane, and the window
pulses from the scheduler pass the same number of stages, so a plan start
refers to the samples at the top ports. The Interface chapter states the
alignment, and the Top Units chapter the stages behind it.

Phase loop
----------

The phase loop closes in exactly four cycles, from the NCO phase register back
to itself. While samples arrive without gaps a point is produced every two
cycles, so a correction computed from point n first acts on point n+2. The
reference model uses the same delay, and the loop gain depends on it.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Operation
   * - 1
     - Sine and cosine lookup of the NCO phase
   * - 2
     - Complex multiply (10 by 10 bits, then an add), the longest planned
       logic path
   * - 3
     - QPSK decision and phase detector
   * - 4
     - Loop filter and NCO update together. The next phase is the phase plus
       the frequency, the integrator and the proportional term, with both
       gains applied as shifts.

Acquisition latency
-------------------

Valid estimates must follow the last preamble sample at the lane port within
40 cycles. The cycles without a valid sample that directly follow the last
preamble sample are not counted, because the peak may be confirmed only by the
first payload sample. Counted so, the bound holds for every legal input, and
the estimates arrive within 40 cycles of the last preamble sample or within 39
cycles of the first payload sample, whichever is later. The guard time between
bursts is counted the same way, and the Tracking chapter gives the shortest
spacing of windows that a lane accepts.

The acquisition unit confirms a peak on the valid sample after it and delivers
its estimates a fixed number of cycles after that confirming sample, so in
steady input they follow the last preamble sample by 22 or 23 cycles. This
leaves at least 17 cycles in reserve. The Acquisition chapter gives the stages.
The confirming sample is the first payload sample when the fractional timing
offset is half a sample or more. When the input stops after the last preamble
sample, the estimates then follow the first payload sample by 22 cycles.

Both fixed latencies lie inside the lane, where the testbench cannot observe
them. They are checked by concurrent assertions in the lane RTL, which every
bench run exercises.

Burst buffer and records
------------------------

The burst buffer holds 256 symbols (512 samples). The lane counts valid samples
with a 9-bit counter that wraps at 512, the depth of the buffer in samples. The
reader starts when the estimates arrive and drains
the rest of the burst whether or not input continues. It never reads a word
that has not been written.

A record is posted when a burst ends. Lanes 0 and 2 share statistics bank 0
and lanes 1 and 3 share bank 1. Each bank takes one record at a time and needs
10 cycles for its read-modify-write, so four records posted in one cycle are
taken as two pairs about 10 cycles apart and are all accumulated within about
20 cycles. That is inside the shortest spacing of records from one lane, which
is at least one preamble (2 x ``CORR_SYMBOLS`` cycles, at least 48), unless a
window of the lane runs out while its previous burst is tracked. The record
queue holds 8 records and the stream output stage one more, and the stream
sends a record in two cycles, so the queue fills only while the stream is
stalled.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 36 20 14

   * - Instance
     - Macro
     - Size (um)
     - Count
   * - Lane burst buffer
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 4
   * - Lane histogram banks
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 8
   * - Top burst plan
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 1
   * - Top statistics banks
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 2

Every macro is instantiated through a wrapper (``bdm_sram_2p_256x32``,
``bdm_sram_1p_256x32`` or ``bdm_sram_1p_256x64``). The wrapper ties ``A_DLY``
and ``B_DLY`` to 1, drives the functional and BIST clocks from the same clock,
and brings the BIST port out to the March engine of the macro. ``A_BIST_EN``
has no timing arc in the Liberty model. It must change only while the macro is
disabled, with an idle cycle before and after the change.

Read data leaves the macro pins 5.25 ns after the clock at the slow corner, or
5.51 ns with the 5% derate. Of the 7.142 ns period, 1.42 ns remains after the
0.21 ns setup uncertainty, and about 1.0 ns after setup and the clock derate.
Every ``DOUT`` bit therefore goes straight into a register placed at its pin,
with no logic in between. The margin at 6.666 ns is derived under
`Speed grades`_.

The macros need 0.9 to 1.4 ns of hold on the address and 0.5 to 1.2 ns on data
and mask at the slow corner, depending on slew. About 450 functional and BIST
inputs per lane need a delay cell. At 16.3 um2 for ``sg13g2_dlygate4sd3_1``
this comes to about 7,300 um2 per lane.

The SRAMs hold no defined value after power-up. After every core reset and
after every MBIST run the histogram and statistics banks are cleared in one
parallel 256-cycle sweep. The burst plan is never cleared and is valid only
after software has written it.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 26 30

   * - Clock
     - Func and capture
     - Shift
     - Uncertainty setup / hold
     - Loads
   * - ``clk``
     - 7.142 ns (140 MHz), or 6.666 ns (150 MHz) in the 150 MHz grade
     - 40 ns
     - 0.21 / 0.05 ns
     - Lanes, sample input, scheduler, statistics, stream, MBIST, clk side of
       the APB bridge
   * - ``pclk``
     - 20 ns (50 MHz)
     - 40 ns
     - 0.6 / 0.05 ns
     - APB state machine and pclk-side registers
   * - ``tck``
     - 40 ns (25 MHz)
     - 40 ns
     - 1.0 / 0.05 ns
     - TAP

The three clocks are asynchronous in ``func`` and ``capture``. In ``shift`` the
tester drives all three clock ports from one 25 MHz source, and they are timed
together so that the lockup latches are checked. Every crossing goes through a
synchronizer wrapper or a handshake whose data is held stable. Each crossing
has a ``set_max_delay -ignore_clock_latency`` bound and a
``set_false_path -hold``, with its reason written beside it.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - Normal operation, including MBIST at speed
   * - ``shift``
     - 1
     - Timed input
     - Scan shift at 25 MHz through all flops
   * - ``capture``
     - 1
     - 0
     - Scan capture on the functional clocks

``scan_mode`` is held by case analysis in every mode and bypasses the reset
synchronizers in ``shift`` and ``capture``.

Speed grades
------------

The block is signed off in two speed grades on one layout, with one GDS,
netlist and set of views at each level. The 140 MHz grade is the clock of
release 1.2. The 150 MHz grade sets ``clk`` to 6.666 ns in ``func`` and
``capture``, and the block then carries 300 Msym/s. The period is 6.666 ns
(150.02 MHz) rather than 6.667 ns, which would read 299.99 Msym/s in the
workload run. The layout flow is constrained at 6.666 ns from synthesis on, so
repair works against the faster clock, and the 140 MHz grade keeps the
difference of 0.476 ns as extra margin on every path that the period bounds.

.. list-table:: Figures that differ between the grades
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 140 MHz grade
     - 150 MHz grade
   * - ``clk`` period in ``func`` and ``capture``
     - 7.142 ns
     - 6.666 ns
   * - Throughput in the workload run (`Throughput`_)
     - at least 280 Msym/s, 280.03 when no symbol is lost
     - at least 300 Msym/s, 300.03 when no symbol is lost
   * - Lane sign-off power on the workload
     - at most 18.4 mW
     - at most 19.72 mW
   * - Block sign-off power on the workload
     - at most 94.2 mW
     - at most 100.93 mW
   * - Top's own power (block less the macros)
     - at most 28.1 mW
     - at most 30.11 mW
   * - Setup slack of each level at the slow corner
     - at least +0.15 ns
     - at least +0.05 ns
   * - MBIST run of 2,861 cycles at speed
     - 20.4 us
     - 19.1 us

Dynamic power grows with the clock, so each 150 MHz power target is the
140 MHz target times 150.02 / 140.02 (1.0714), rounded up to 0.01 mW:
18.4 mW gives 19.714 mW and a target of 19.72 mW, 94.2 mW gives 100.926 mW and
100.93 mW, and 28.1 mW gives 30.106 mW and 30.11 mW. Leakage does not grow
with the clock, so a layout that meets a 140 MHz target also meets the
150 MHz one when the workload's activity per cycle is the same.

Everything else in this specification holds at both grades:

- ``pclk`` at 20 ns, ``tck`` at 40 ns and ``shift`` at 40 ns on all three
  clocks
- the setup and hold uncertainties of every clock
- the port budgets in nanoseconds (samples 3.2 ns in, ``frame_sync``
  2.9 ns, stream ready 3.2 ns in, stream data 3.6 ns out, APB 8 ns in and
  9 ns out, TAP and scan 16 ns in and 20 ns out)
- insertion of at most 5.1 ns, cross-lane skew of at most 0.7 ns and the
  clock-path transition limit of 0.225 ns
- the hold-buffer limits, the standard-cell area limits, the static drop
  budget and its shares, and both outlines
- the twenty scan chains, and MBIST at speed on the grade's clock
- the minimum reset lengths, since 40 periods of 6.666 ns still fit in 300 ns
- the two fixed latencies, which are counted in cycles

The port budgets keep their nanoseconds, so the time inside the block shrinks
with the period. After the budget and the 0.21 ns uncertainty it is 2.86 ns
for the stream data, 3.26 ns for the samples and stream ready and 3.56 ns for
``frame_sync`` at 6.666 ns. The one-period bounds of the clock-domain
crossings and of the reset paths are 6.5 ns in both grades, under either
period. Paths held by these bounds, and every path in ``shift`` or on
``pclk`` and ``tck``, have the same slack at both grades, so the 140 MHz goal
of +0.15 ns binds on them.

SRAM read margin at 6.666 ns
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every ``DOUT`` bit goes straight into a register at the macro pin
(`Memories`_), so the read path is the macro's clock-to-output time, derated
by 5%, and the setup of the register (``sg13g2_sdfrbpq_1``). The figures come
from the kit's slow Liberty files (1.08 V, 125 C). The worst case of the table
takes a clock transition of 0.595 ns and a load of 64 fF, the far corner of the
macro's table, and the register's setup at the resulting 0.23 ns data
transition and a 0.019 ns clock transition. The register at the pin takes a
0.107 ns clock transition, the table point above the trees' 84 ps aim, and
5.1 fF, a register's D pin and a short wire, with the register's setup at
0.07 ns data and 0.107 ns clock transition.

.. list-table:: Read margin at the slow corner (ns)
   :header-rows: 1
   :widths: 22 20 12 12 14 10 10

   * - Macro
     - Case
     - Clock to ``DOUT``
     - x 1.05
     - 6.666 - 0.21 - derated
     - Register setup
     - Margin
   * - ``RM_IHPSG13_2P_256x32``
     - worst in table
     - 5.567
     - 5.845
     - 0.611
     - 0.414
     - 0.20
   * - ``RM_IHPSG13_2P_256x32``
     - register at the pin
     - 5.308
     - 5.573
     - 0.883
     - 0.329
     - 0.55
   * - ``RM_IHPSG13_1P_256x32``
     - worst in table
     - 5.435
     - 5.707
     - 0.749
     - 0.414
     - 0.34
   * - ``RM_IHPSG13_1P_256x32``
     - register at the pin
     - 5.178
     - 5.437
     - 1.019
     - 0.329
     - 0.69
   * - ``RM_IHPSG13_1P_256x64``
     - worst in table
     - 5.460
     - 5.733
     - 0.723
     - 0.414
     - 0.31
   * - ``RM_IHPSG13_1P_256x64``
     - register at the pin
     - 5.203
     - 5.463
     - 0.993
     - 0.329
     - 0.66

Clock to ``DOUT`` ranges from 5.016 to 5.435 ns in the single-port 256x32
macro, 5.145 to 5.567 ns in the two-port macro and 5.041 to 5.460 ns in the
256x64 macro. Even the worst case in the table, whose clock transition the
clock-path limit rules out, leaves 0.20 ns, above the 0.05 ns goal. The derate
on the clock branches that the macro and its register do not share is left
out, because the two part near the leaves of the tree, and it is 10% of the
delay of those branches. At 7.142 ns every margin is 0.476 ns larger.

The setups at the macro inputs are negative for the address (at most
-0.073 ns over the table), for data and mask (at most -0.222 ns) in every
macro. The enables' setups are positive, up to 0.97 ns (``A_MEN``,
``A_WEN``) at the slowest transitions of the table and about 0.45 ns at
0.107 ns, which still leaves more than 5 ns for the register and the wire
that drive an enable at 6.666 ns.

Budgets of the changes
^^^^^^^^^^^^^^^^^^^^^^

A path that the period bounds and that closes at 7.142 ns with less than
0.476 ns of slack fails at 6.666 ns on the release 1.2 layout. The timing record (Sign-off chapter,
Timing record) lists these paths at 6.666 ns by unit and cause before and
after the changes. A path set by its logic depth is changed in the RTL, and a
path set by wire in the floorplan and placement. Each RTL change keeps the
lane's port registers and the cycle latencies. The changes share the
following budgets.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Budget
     - Amount
     - Counted against
   * - Lane power at 140 MHz
     - 0.51 mW (18.4 mW less release 1.2's 17.89 mW), about 75 ungated
       registers at 6.8 uW
     - every register stage that a change adds
   * - Standard-cell area, spares left out
     - lane 371,200 um2 and top 427,500 um2, about 2% over release 1.2's
       363,914 and 419,166 um2
     - added stages and the repair at 6.666 ns
   * - Setup slack of each level, slow corner
     - +0.05 ns at 150 MHz and +0.15 ns at 140 MHz
     - the worst path of each level
   * - Phase loop (`Phase loop`_)
     - exactly four cycles, none in reserve
     - its stages can only be rebalanced
   * - Acquisition (`Acquisition latency`_)
     - 40 cycles, of which the unit takes 22 or 23, so at least 17 are in
       reserve
     - a stage added on the acquisition path

Fill and tapeout rules
======================

Both levels carry fill, so that the block's GDS meets the kit's density
rules. The rows hold decap cells where release 1.3 had plain filler cells,
each level's routed database holds metal fill on the layers that the level
owns, and the streamed GDS holds Activ and GatPoly fill. The RTL does not
change.

Density rules
-------------

The kit's density rules that apply to the block are listed below. Global
density is taken over the layout's outline, and window density over every
800 x 800 um window at a step of 400 um. Drawn shapes and fill count alike.

.. list-table:: Density rules of the kit
   :header-rows: 1
   :widths: 22 20 22 36

   * - Layer
     - Global
     - Any 800 um window
     - Rules
   * - Activ
     - 35 to 55%
     - 25 to 65%
     - AFil.g, AFil.g1, AFil.g2, AFil.g3
   * - GatPoly
     - at least 15%
     -
     - GFil.g
   * - Metal1 to Metal5
     - 35 to 60%
     - 25 to 75%
     - M1.j to M5.j, M1.k to M5.k, MFil.h, MFil.k
   * - TopMetal1
     - 25 to 70%
     -
     - TM1.c, TM1.d
   * - TopMetal2
     - 25 to 70%
     -
     - TM2.c, TM2.d

A lane has no TopMetal2, because its routing and grid stop at TopMetal1 and
its SRAMs draw none. TopMetal2 over a lane belongs to the top, so a lane alone
reads 0% against TM2.c. The density rules are therefore judged on the top's
GDS with the lanes merged, where every layer of the lanes is judged as well
(`Rule decks`_).

Row fill
--------

Measured on the kit's cell layouts, over the cell's outline with its well,
the plain filler cells hold 10 to 28% Activ and 10 to 18% Metal1, while
``sg13g2_decap_8`` holds 37.7% Activ and 43.1% Metal1 and ``sg13g2_decap_4``
33.6% and 40.6%. Plain filler cells took about 60% of the lane's row area in
release 1.3, whose lane GDS read 32.9% Activ and 24.6% Metal1 against the 35%
of AFil.g and M1.j. Metal fill cannot raise Activ, so the rows take decap
cells instead.

At both levels ``sg13g2_decap_8`` and ``sg13g2_decap_4`` fill every gap of
four sites or more, and ``sg13g2_fill_2`` and ``sg13g2_fill_1`` take what is
left. The kit's decap cells can break M1.b against wires routed before them,
so they are placed ahead of detailed routing, and again in the hold stage
before its router runs, and the router keeps its wires clear of them.

The lane's rows hold about 40,900 ``sg13g2_decap_8`` and 3,200
``sg13g2_decap_4``. The lane's GDS with them, before any Activ fill, reads
39.0% Activ, 39.9% Metal1 and 26.4% GatPoly (24.5% in release 1.3), as
``scripts/density.py`` measured it on release 1.3's lane GDS and on the
lane's first layout with decap cells. This first attempt meets AFil.g, so no
Activ fill in the rows was needed. The typical Liberty gives a leakage of
0.79 nW for ``sg13g2_decap_8`` and 0.40 nW for ``sg13g2_decap_4``, about
34 uW in a lane (an estimate on typical models).

Metal fill
----------

The metal fill of a level is computed on its unfilled stream, the final
stage's first GDS, and written into the routed database as fill shapes.
Sign-off's trace of the wires therefore checks the fill for shorts, and the
final stage, which then runs again, streams it to the GDS on each layer's
filler datatype (22). The lane fills Metal1 to Metal5 and TopMetal1. The top fills
Metal1 to TopMetal1 outside the lanes, and TopMetal2 everywhere, over the
lanes too.

The fill consists of square tiles on the 5 nm grid, the largest size first
and each smaller size in the space that the larger ones left.
``flow/metal_fill.json`` holds the settings below, with each of the kit's
values under its rule name.

.. list-table:: Metal fill settings, with the kit's rules in parentheses
   :header-rows: 1
   :widths: 44 28 28

   * - Setting
     - Metal1 to Metal5
     - TopMetal1 and TopMetal2
   * - Tile sizes
     - 4, 2 and 1 um
     - 6 and 5 um
   * - Tile width allowed by the kit
     - 1 to 5 um (MFil.a1, MFil.a2)
     - 5 to 10 um (TM1Fil.a, TM1Fil.a1, TM2Fil.a, TM2Fil.a1)
   * - Space between tiles
     - 0.42 um (MFil.b, 0.42 um)
     - 3 um (TM1Fil.b, TM2Fil.b, 3 um)
   * - Space to drawn metal
     - 0.6 um (MFil.c, 0.42 um)
     - 3 um (TM1Fil.c, TM2Fil.c, 3 um)
   * - Space to clock wiring on the same layer
     - 1.5 um
     - 5 um
   * - Space to clock wiring on the layers below and above
     - 1.0 um
     - 3 um
   * - Keep-back from the level's outline and, at the top, from each lane
       outline
     - 2 um
     - 4.5 um
   * - Space to each SRAM of the level, on every layer
     - 10 um
     - 10 um

The clock-path transition holds only 7 ps under its limit of 0.225 ns, so
fill keeps further from clock wiring than from other nets, on the same layer
and across to the layers below and above. With fill under and over them, the
lane's clock nets gained 9.9% of capacitance (median), and 3.0% once the fill
kept 1 um off the clock wiring of the neighbouring layers, at a cost of 1 to
4 points of density on Metal2 to Metal5. All nets together gained 3.5%
(median). These figures come from the lane's slow-corner extraction with the
fill taken as grounded metal.

The kit sets no fill keep-back from an outline, and neither level's sign-off
holds one level's fill against the other's wiring: the top's run takes each
lane as a black box, and the lane's run sees no top wiring. Each level's
abstract therefore blocks every layer except a band of 1.2 um inside its
outline (``outline_band``), where its own shapes are drawn in detail so that
its pins, at most 1 um deep, can be reached. Each level keeps its fill back
from its own outline, and the top keeps its fill back from every lane outline,
by that band and the kit's fill-to-drawn spacing: 2 um on Metal1 to Metal5
(1.2 um and MFil.c's 0.42 um) and 4.5 um on TopMetal1 and TopMetal2 (1.2 um and
the 3 um of TM1Fil.c and TM2Fil.c). ``scripts/metal_fill.py`` stops on a
smaller keep-back. Fill of the two levels facing each other across a lane edge
stays 4 um apart on Metal1 to Metal5 and 9 um apart on TopMetal1, against
MFil.b and TM1Fil.b. The top's TopMetal2 fill covers the lanes and keeps clear
of every SRAM and its halo, the lanes' SRAMs included, which the top takes
from the lane's own keep-out list.

TM2.bR (`Power grid`_) does not apply to fill. No tile is longer than 6 um,
so nothing runs beside a tile for more than 6 um, against the rule's 50 um.

Activ and GatPoly fill
----------------------

Activ and GatPoly are not in the technology LEF, so their fill exists only in
the GDS. One scripted step adds it to the streamed GDS of each level, in the
design's top cell, outside the outline of every cell instance. Its tiles and
spacings follow the kit.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Setting
     - Activ filler (1/22)
     - GatPoly filler (5/22)
   * - Tile width
     - 1 to 5 um (AFil.a1, AFil.a)
     - 0.7 to 5 um (GFil.b, GFil.a)
   * - Space to Cont and GatPoly
     - 1.1 um (AFil.c)
     - 1.1 um (GFil.d)
   * - Space to Activ
     - 0.42 um (AFil.c1)
     - 1.1 um (GFil.d)
   * - Space to NWell
     - 1.0 um (AFil.d)
     - 1.1 um (GFil.e)

The following table shows where each kind of fill is held.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fill
     - Database and DEF
     - GDS
   * - Decap and filler cells
     - Placed cells
     - Cell instances
   * - Metal fill
     - Fill shapes
     - Filler datatype 22 of each metal layer
   * - Activ and GatPoly fill
     - Not held
     - 1/22 and 5/22 in the top cell

Fill in a metal-only change
---------------------------

A metal-only change (`Metal-only changes`_) works on the filled base and
routes its new wires on a declared set of layers. Before routing, it clears
the metal fill of those layers over the route guides of the touched nets,
grown by 1 um, and after routing also where fill lies within 0.6 um of a new
wire. The same boxes are filled again on the change's first stream with the
same settings, no other layer's fill changes, and the final stage runs again.
The Activ and GatPoly step runs unchanged on the change's GDS. ``[frozen]``
compares the database's instances and cannot see shapes that exist only in
the GDS, so an own check compares every front-end layer (NWell to GatPoly and
Cont, fill included) of the base's and the change's GDS and fails on any
difference. A comparison by layer lists the masks that change and fails on a
layer outside the declared set.

Rule decks
----------

The kit's main and extra rules run on every GDS in ``make signoff``, and its
density rules on the top's GDS with the lanes merged. A 150 MHz top reads the
GDS of its 140 MHz configuration, whose run holds the extra rules, so it runs
the main and density rules only. The sign-off command's release run leaves the
extra rules out for a block of over 10,000 cells. The top's run takes each lane
as a black box and the lane's run sees no top wiring, so ``make signoff`` also
runs the kit's stand-alone DRC script, main and extra rules, on the top's final
GDS with the lanes flattened into its top cell (``make drc-windows``). The
script runs on 40 windows side by side, each grown by 30 um where it meets
another and answering for the markers centred in its own part
(``scripts/clip_drc.py``). The Sign-off chapter lists the decks of each
configuration.

Timing with fill
----------------

The sign-off extraction reads no fill. Every net of the filled lane had exactly
the same capacitance with and without its fill in sign-off's parasitics
(20,275 nets). An own check therefore extracts both levels with the fill taken
as the wiring of a ground net, which couples at least as much as the floating
fill of the silicon, and times the flat design on those parasitics at both
grades. Every net of both levels is extracted so, and none is scaled. The
check holds each grade to the release targets.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Target with fill
     - 140 MHz grade
     - 150 MHz grade
   * - Setup slack, every mode, slow and fast corners
     - at least +0.15 ns
     - at least +0.05 ns
   * - Hold slack, every mode, slow and fast corners
     - at least 0
     - at least 0
   * - Insertion, slow corner with the 5% late derate
     - at most 5.1 ns
     - at most 5.1 ns
   * - Skew over the registers of all four lanes
     - at most 0.7 ns
     - at most 0.7 ns
   * - Clock-path transition
     - at most 0.225 ns
     - at most 0.225 ns

The top's estimates of wire capacitance during its repair keep their factor
of 1.25 (``flow/bdm_top.rc.tcl``), because the sign-off extraction that it was
set against has not changed.

Current density
---------------

The supply wiring of both levels must carry the current of the static drop
case (`Power grid`_) at 150 MHz, 1.25 times the larger of the workload and
MBIST powers, within the DC average limits of the technology LEF
(``DCCURRENTDENSITY AVERAGE``). A wire's limit is its layer's figure times its
width, and a via's is its cut layer's figure times its cuts. The kit's process
specification gives the cut layers' figures per via (SG13G2 Process
Specification, Maximum Current Densities).

.. list-table:: DC current limits of the technology LEF
   :header-rows: 1
   :widths: 40 20 40

   * - Layer
     - Limit
     - Unit
   * - Metal1
     - 1
     - mA per um of width
   * - Metal2 to Metal5
     - 2
     - mA per um of width
   * - TopMetal1
     - 15
     - mA per um of width
   * - TopMetal2
     - 16
     - mA per um of width
   * - Via1 to Via4
     - 0.4
     - mA per cut
   * - TopVia1
     - 1.4
     - mA per cut
   * - TopVia2
     - 10
     - mA per cut

The kit's process specification rates these limits for a lifetime of 11 years
at 105 C. The check does not derate them to the 125 C of the slow corner.

The kit gives no AC limit. The clock-tree nets, which carry the largest signal
currents, are therefore held to the DC limit of their narrowest routed segment
by their average charging current, C x V x f with the slow corner's
capacitance, 1.2 V and 150 MHz. This is a conservative stand-in and not a rule
of the kit.

The grid analysis shares a macro's power evenly over the grid nodes on its
pins, and at the top a lane's power over its TopVia2 joints. It does not draw
it at one point. The check instead draws each lane's current at its joints in
the shares that the lane's own run gives them. On release 1.3's layouts the
worst ratio of current to limit was 0.456 at the top, on TopMetal2 beside a
north tap, and 0.156 in the lane, on a clock net (Release 1.3 current density
check, in the run records). The Sign-off chapter describes the check.

Resets
======

The three resets are active low, asserted asynchronously and released through
a two-flop synchronizer (``bdm_reset_sync``) in their own domain. Each reset
clears only its own domain. The synchronized ``rst_n`` drives the lanes'
``rst_n`` pins as a timed recovery path.

The minimum lengths cover the synchronizers of the domains that must see the
reset. A core reset must reach the pclk side and the TAP side through their
two-flop synchronizers, which takes 4 pclk and 6 tck periods, and the core
itself needs 40 clk periods, so the minimum is 300 ns. An APB reset needs 4
pclk periods, and 2 clk periods so that the clk side of the bridge sees the
request withdrawn, which comes to 80 ns. A TAP reset needs 2 tck periods plus 2
clk periods for a pending MBIST start request to be withdrawn, which rounds up
to 100 ns. The Interface chapter states the same lengths with the behaviour of
every port.

A core reset alone stops the scheduler (the run flag is cleared), closes every
window, drops held records, the record queue and any dump, aborts an MBIST run
and returns the clk-domain registers to their reset values. A packet on the
stream is cut off. After the reset the clear sweep runs, and the pclk side
reports the core as not ready until it ends. The burst plan keeps its contents
but may have been damaged by an access that the reset cut off, so software
rewrites it after every core reset before it enables the scheduler.

An APB reset alone returns the APB state machine and the pclk-side registers to
their reset values, ENABLE_REFUSED included. The core keeps running with its
registers unchanged. A request that is still waiting on the clk side is
dropped, and one that has been carried out stays done.

A TAP reset alone puts the TAP into Test-Logic-Reset and clears its refused
bit. An MBIST run in progress continues, and its result stays readable.

Test
====

Scan
----

The block has twenty scan chains. Each lane has five chain segments of equal
length on ``scan_in[4:0]`` and ``scan_out[4:0]``. Chain n enters at top port
``scan_in[n]``, runs through segment n mod 5 of lane n div 5, passes a lockup
latch at the lane boundary, and ends through top segment n at ``scan_out[n]``.
The top segments are balanced so that all twenty chains lie within 5% of one
another in length. Segments are stitched by location after the first global
placement. A lockup latch (``sg13g2_dllrq_1`` with its reset tied inactive) is
placed wherever a chain crosses a clock domain or the lane boundary.

With scan flops at about a fifth of the cells, a lane holds about 3,200 flops
(640 a segment) and the top about 2,400 (120 a segment), so a chain is about
760 flops long. This is the plan's estimate and changes with the trial
synthesis.

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``bdm_clock_gate`` wrapper,
with ``scan_en`` on the test enable, so every gate is open during shift. The
scan ports stand in the RTL with their outputs tied low and are connected when
the chains are inserted.

Memory BIST
-----------

MBIST runs March C- on all 15 macros at once, at the core clock in ``func``
mode. At
ten operations per address it takes 2,560 cycles, then the histogram and
statistics banks are cleared in 256 cycles. With the handshakes to the lanes,
an RTL simulation of the top held the SRAMs for 2,829 cycles, and the status
steps added since (Top Units, MBIST) bring a run to 2,861 cycles, about 20.4 us. The
run is started from the TAP. The controller accepts a start only while the
block is quiet, under the conditions that the Interface chapter lists, and
refuses any other start with a status bit. During the run the APB SRAM windows
return an error and the scheduler cannot be enabled. The TAP reads back busy,
done, pass and the 15-bit fail map. A TAP-driven MBIST run is one of the
testbench runs, and it must pass on the routed netlist. The burst plan must be
written again after a run.

Floorplan
=========

The floorplan figures below are the plan's estimate and will be replaced by the
trial synthesis count. The top outline is a 3:2 rectangle, about 3,090 x
2,060 um. The four lanes stand in a row along the north edge in the order of
their sample bits, each about 740 x 1,590 um, with 30 um channels between them
and 20 um margins at the die edges. The scheduler, the top SRAMs and the test
logic occupy the south region, about 430 um high.

Lane
----

The burst buffer lies along the north edge of the lane with its pins facing
south, and the tracker lies just south of it. The two histogram banks do not
fit side by side in the lane width, so they stand one above the other against
the east edge, facing each other across the histogram unit. The correlator and
estimator fill the south half next to the sample ports.

All 258 lane pins, the clock included, are on the south edge. Samples and slot
timing are in the west half, records and dumps in the east half, configuration
and test in the middle, and the clock pin at the middle.

Top
---

A corridor runs east along the south edges of the lanes for the sample buses
and the record posts. The burst plan SRAM stands near the west end beside the
scheduler, and the two statistics banks toward the east end beside the stream
output. All three stand on the south edge with their pins facing north.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Macro
     - Orientation
     - Position
   * - Burst buffer
     - R0
     - Lane north edge, pins south
   * - Upper histogram bank
     - R0
     - Lane east edge, pins south
   * - Lower histogram bank
     - MX
     - Lane east edge, pins north
   * - Burst plan
     - MX
     - Top south edge near the west end, pins north
   * - Statistics banks
     - MX
     - Top south edge toward the east end, pins north

Every macro is placed in R0, MX, MY or R180, which keep its Metal4 supply bars
vertical so that the horizontal Metal5 straps cross them. All signal pins of a
macro are on its bottom edge in R0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Top ports
   * - West
     - ``sample_valid[3:0]``, ``sample_i[31:0]``, ``sample_q[31:0]``,
       ``frame_sync``, at the height of the sample corridor
   * - East
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser[1:0]``, ``m_axis_tready``
   * - South
     - APB (``apb_*``, ``pclk``, ``presetn``), TAP (``tck``, ``tms``, ``tdi``,
       ``tdo``, ``trst_n``) and scan (``scan_en``, ``scan_mode``,
       ``scan_in[19:0]``, ``scan_out[19:0]``), in the western third and clear
       of the SRAMs
   * - Southwest corner
     - ``clk``, ``rst_n``

The west and east edges carry 69 ports each and the south edge 134.

Clock distribution
==================

The chip's clock pad lies to the southwest, so ``clk`` enters at the southwest
corner, a block width away from the far lane. A buffered trunk runs to a tap
point at the middle of the south edge of the lane row and branches in two
levels, with equal wire length, to the four lane clock pins.

Insertion delay is judged at the slow corner with the 5% late derate. Cross-lane
skew is the spread of clock arrival over all lane registers at each corner.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Budget
     - Value
     - Limit
   * - Top trunk to the lane clock pins
     - 2.7 ns
     -
   * - Tree inside a lane
     - 1.7 ns
     -
   * - Insertion, 4.4 ns with 5% derate
     - 4.62 ns
     - 5.1 ns
   * - Insertion reserve
     - 0.48 ns
     -
   * - Spread of arrival at the four lane pins
     - 0.3 ns
     -
   * - Skew inside one lane
     - 0.3 ns
     -
   * - Cross-lane skew
     - 0.6 ns
     - 0.7 ns

The registers of the top, the stream port's included, are balanced to the
register arrival of the lanes, which the lane timing views give. The port
budgets count from the mean clock arrival at the registers, so a stream output
must be at its pin within 7.142 - 3.6 = 3.54 ns of its register's clock edge
(6.666 - 3.6 = 3.07 ns in the 150 MHz grade).
The registers of ``bdm_stream_port`` stand at the east pins and are fed from
the core through a plain register stage, so that only clock-to-output and the
short wire to the pins fall in that budget. An earlier clock on them would gain
nothing against the mean arrival, and would take them out of the 0.5 ns window
around it that sign-off allows port registers.

Clock-path transition
---------------------

Sign-off holds register clock pins to 150 ps at the typical corner, while a
constraint applies at every corner, where the slow corner binds. The trees are
built from ``sg13g2_buf_1`` to ``sg13g2_buf_16``, and the top's also from
``sg13g2_inv_1`` to ``sg13g2_inv_16`` with the balance step's
``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd3_1`` and ``sg13g2_buf_2``. Their
output-transition tables in the kit's typical (1.20 V, 25 C) and slow (1.08 V,
125 C) Liberty files, read at the point nearest 150 ps typical with an input
transition of 0.0966 ns, give the smallest slow-to-typical ratio for the
inverters' rising output: 1.50 (``sg13g2_inv_16`` at 0.624 pF, 0.1695 ns
typical and 0.2541 ns slow). The buffers give 1.54 rising and 1.63 falling
(``sg13g2_buf_8`` at 0.312 pF). The constraints of every mode therefore set
``set_max_transition -clock_path`` to 150 ps x 1.50 = 0.225 ns on each clock.
The fast corner, at about 0.65 of typical, never binds. The ratio holds where
a cell sets the edge, as at register clock pins. Where a long wire sets it the
ratio is smaller, so the limit errs on the safe side there.

The tree builder would take this limit as its aim and slow the edges to about
0.17 ns, so the flow keeps the libraries' own aim of 83.6 ps. The own flat
timing reports the worst transition over every pin of the clock network at
the slow and fast corners against the limit. OpenROAD's slew report showed no
clock pin over a trial limit of 0.1 ns, and sign-off's electrical report lists
only data pins, so the own check may be the only one that holds this limit.

Clock gating
============

Register groups that hold in most cycles are clocked through ``bdm_clock_gate``
(the kit's latch-based ``sg13g2_slgcp_1``), one gate for each group of at least
eight registers. The gate's test enable is ``scan_en``, so every gate passes
the clock in ``shift`` and the scan chains are those of the ungated design,
while ``capture`` clocks through the functional enables. A gate's enable is
the group's load condition or its reset asserted, so a register with an
asynchronous reset sees clock edges during reset and is cleared in simulation
from any start state. Storage that has no reset (queue entries, record holds,
buffer words and the histogram packet buffer) takes no reset term, because it
holds its value through reset, and loading it in reset would change the lane
pins. The release 1.0 register power by group (in the run records) gives the
estimate behind each gate. Savings below are registers x (6.8 uW in a lane,
8.1 uW at the top) x (1 - duty of the enable on the workload), estimates on
typical models.

Ungated are every register that drives or captures a lane or top port (the
burst record's and histogram dump's output registers in the lane, the lane
ports' ``core_*`` and ``cfg_*`` registers and the stream port at the top),
synchronizer and reset-synchronizer stages, the phase loop, the sample path,
the APB and TAP registers, and groups that load with nearly every sample (the
correlator's sums and stages, whose ``sample_valid`` is high in 99.9% of the
workload's cycles). Ungated port registers keep the port budgets' reference
and the hold margin of the lane boundary.

.. list-table:: Gates in the lane
   :header-rows: 1
   :widths: 22 30 8 28 12

   * - Gate
     - Registers
     - Count
     - Enable
     - Saving (mW)
   * - ``u_acquisition.u_correlator.u_line_gate``
     - delay line
     - 768
     - ``sample_valid || !rst_n`` (release 1.0)
     - 0
   * - ``u_lane_mbist.u_engine_gate``
     - the three March engines, read data and compare pipeline included
     - 201
     - ``start || busy || !rst_n``
     - 1.37
   * - ``u_histogram.u_packet_gate``
     - dump packet buffer ``packet``
     - 256
     - ``dump_capture || sending``
     - 1.74
   * - ``u_acquisition.u_estimator.u_estimator_gate``
     - estimator, CORDICs included, except ``acq_valid``
     - 264
     - ``start || busy || !rst_n``
     - 1.76
   * - ``u_histogram.g_request[b].u_request_gate``
     - ``request_addr``, ``request_din``, ``request_bm`` of bank b
     - 2 x 72
     - ``request_load[b] || !rst_n`` (valid-based)
     - 0.54
   * - ``u_histogram.g_request[b].u_dout_gate``
     - ``dout_word`` of bank b
     - 2 x 32
     - ``(access_valid && access_bank == b) || dump_access || !rst_n``
       (valid-based)
     - 0.34
   * - ``u_burst_buffer.u_write_gate``
     - ``write_addr``, ``write_data``, ``write_mask``
     - 72
     - ``write_load || !rst_n`` (valid-based)
     - 0.25

.. list-table:: Gates at the top
   :header-rows: 1
   :widths: 22 30 8 28 12

   * - Gate
     - Registers
     - Count
     - Enable
     - Saving (mW)
   * - ``u_statistics.u_queue.g_entry[e].u_entry_gate``
     - record queue entry e
     - 8 x 102
     - ``push && write_index == e``
     - 6.61
   * - ``u_statistics.u_bankN.u_read_gate``
     - ``read_data``
     - 2 x 64
     - record steps 2 to 4, access step 2, or reset (valid-based)
     - 1.03
   * - ``u_statistics.u_bankN.u_addend_gate``
     - ``word``, ``addend0``
     - 2 x 18
     - record steps 2 to 4, or reset (valid-based)
     - 0.29
   * - ``u_statistics.u_bankN.u_sumK_gate``, K = 1 to 3
     - sum stage K
     - 6 x 67
     - record steps 2 + K to 4 + K, or reset (valid-based)
     - 3.23
   * - ``u_statistics.u_bankN.u_record_gate``
     - ``push_record_high``, ``record_evm``, ``record_freq``, ``record_phase``
     - 2 x 102
     - ``accept && start``
     - 1.65
   * - ``u_statistics.u_bankN.u_low_half_gate``
     - ``low_half``
     - 2 x 32
     - low-half write of an APB access, or reset
     - 0.52
   * - ``u_statistics.u_bankN.u_din_gate``
     - ``sram_din``
     - 2 x 64
     - clear sweep, APB access, record steps 3 and 6 to 8, or reset
     - 1.03
   * - ``u_statistics.u_bankN.u_rdata_gate``
     - ``access_rdata``
     - 2 x 32
     - access step 3, or reset
     - 0.52
   * - ``u_stream_out.u_lane_gate``
     - ``lane_data``, ``lane_first_bin``
     - 72
     - ``(dump_valid[dump_lane] && dump_active) || !rst_n`` (valid-based)
     - 0.58
   * - ``u_stream_out.g_buffer[w].u_buffer_gate``
     - stream buffer word w
     - 72 + 3 x 64
     - ``lane_valid && fill_index == w``
     - 2.14
   * - ``u_scheduler.u_read_gate``
     - ``read_data``
     - 32
     - ``fetch_out || access_out || !rst_n`` (valid-based)
     - 0.26
   * - ``u_scheduler.u_din_gate``
     - ``sram_din``
     - 32
     - ``(access_issue && plan_write) || !rst_n`` (valid-based)
     - 0.26
   * - ``u_scheduler.g_entry[e].u_entry_gate``
     - ``fifo_entry``, ``fifo_end`` of entry e
     - 8 x 33
     - ``push && fifo_write == e``
     - 2.14
   * - ``u_scheduler.u_frame_gate``
     - ``frame_number``
     - 16
     - ``frame_pulse || !rst_n``
     - 0.13
   * - ``u_core_regs`` window, threshold and loop gates
     - ``window``, ``threshold``, ``kp_shift`` with ``ki_shift``
     - 16, 16, 8
     - write of that register, or reset
     - 0.33
   * - ``u_core_regs.u_rdata_gate``
     - ``access_rdata``
     - 32
     - every answer to an access, or reset
     - 0.26
   * - ``u_mbist_ctrl.u_sequence_gate``
     - state, settle, lock, busy, done and start pulses
     - 13
     - sequencer not at rest, or reset
     - 0.11
   * - ``u_mbist_ctrl.u_result_gate``
     - ``pass``, ``fail_map``
     - 16
     - end of the march in OPEN or TEST, or reset
     - 0.13

The valid-based enables replace a load in every cycle, so the registers behind
them hold other values than in release 1.0 in cycles in which nothing reads
them. Every port stays as it was in every cycle.

- ``request_load[b]`` is the next value of the bank's ``request_men``:
  clearing, a point or a count for bank b, or a dump read or clear of bank b.
  Address, data and mask load only when the macro will be enabled.
- ``dout_word[b]`` loads one cycle before its reader, the counter (with
  ``count_valid``) or the dump (with ``dump_capture``).
- ``write_load`` is ``write_enable && (full_write || flush_write)``, the next
  value of the burst buffer's ``write_men``.
- The March engines' read data and compare pipeline are read only while the
  engine is busy, and their last change comes on the edge that ends the march.
- A statistics bank's read register loads when the macro's output holds a word
  that is used (record steps 2 to 4, access step 2), and sum stage K loads
  while one of the record's three words passes through it.
- The stream output's lane register loads with the term that sets
  ``lane_valid``, and the scheduler's read register when a fetch or an access
  has its word on the macro output.

Each gate's enable, reset term included, is timed against the clock edge at
the gate as a setup and hold check of the gate cell, in every mode at every
corner, with the clock's uncertainty. Each gate is placed beside its
registers, and the tree builder balances the registers behind it with the
ungated ones. At the top the balance step moves each gate up its branch to the
net whose arrival, with the tree behind the gate, matches the ungated
registers. The top's balance step takes the lane's port-register clock
arrival, which the lane's flow writes beside its views, as its reference.

Power grid
==========

The lane grid consists of Metal1 rails, Metal5 straps across the Metal4 supply
pins of the SRAMs, and TopMetal1 straps that are the supply pins of the lane.
Lanes route on Metal1 to Metal5 and TopMetal1. The top adds TopMetal2 straps
over the whole die, joined to every lane TopMetal1 strap they cross, and a full
grid of its own in the south region, the channels and the margins. Supply
enters at six TopMetal2 taps per rail, three on the north edge and three on the
south, which are the power sources for sign-off. The TopMetal2 spacing rule
TM2.bR (5 um beside a line wider than 5 um over a run of more than 50 um)
applies to the straps and rings, and the project measures it.

The static drop may reach 2% per rail at 1.25 times the larger of the
sustained-workload power and the all-macro MBIST power. Drop scales with
current, so this is 1.6% at the larger power itself. The top and the lane
drops add, and the 1.6% is shared as 1.0% for the top and 0.6% for a lane.

Sign-off measures the drop at workload power only. The Liberty energies put the
all-macro MBIST case at about 70 mW of SRAM power against about 33 mW in the
workload, and the whole block in MBIST at 1.1 to 1.25 times the workload power
(a rough estimate), so the MBIST case probably binds. A grid that just met 1.6%
at workload power would reach about 2.3% at 1.25 times the MBIST power. The
project's own IR run therefore repeats the analysis with the MBIST run's
activity scaled by 1.25, against 1.25% for the top and 0.75% for a lane, which
is the same as 1.0% and 0.6% at unscaled power. The grid is sized for the
larger case.

Spare cells and revision
========================

The block can take a fix in metal alone within one set of base layers. Both
levels carry groups of spare cells that are placed and connected with the base
layers, and the revision number is built so that its bits can be changed by
moving wires.

Spare groups
------------

Each group holds the following cells, placed together and fixed before global
placement.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Connections in the base
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - CLK on the core clock tree, RESET_B on the group's tie-high, D on a
       tie-low, SCE on ``scan_en``, SCD and Q in a scan chain
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - Inputs on the group's tie-lows, output open
   * - ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_xor2_1``
     - 1 each
     - Inputs on the group's tie-lows, output open
   * - ``sg13g2_tielo``
     - 3
     - 8, 8 and 6 loads
   * - ``sg13g2_tiehi``
     - 1
     - The flop's RESET_B

The mix follows the synthesized netlists of release 1.1. Flip-flops are the
largest group there (3,251 of the lane's 16,630 cells and 4,759 of the top's
11,316, all ``sg13g2_dfrbpq``, whose scan twin is ``sg13g2_sdfrbpq``), followed
by AOI22, inverters, OAI21, NAND2, NOR2, AOI21 and XOR2 or XNOR2 gates. The
spare flop is therefore the design's own register cell, and the gates cover
the commonest functions or, with an inverter, their complements. The
multiplexer covers a select, which synthesis builds from AOI22 gates and
inverters.

A group holds 15 cells in two abutting rows 24.96 um wide and occupies
183.25 um2, of which 154.2 um2 are the flop and gates and 29.0 um2 the four
tie cells. Every input is tied, and the third tie-low keeps
room for two more loads, so that an ECO can take a 0 from it within the
fanout limit of 8. The gates and tie cells are marked dont_touch. The flop is
not, because the tree builder must connect its clock.

The spare flop is a register like any other for the clock and for test. Its
clock pin is a sink of the core tree, so no register pin is unclocked, and it
is stitched into a scan chain, so scan covers it. An ECO uses it by moving its
D pin and taking its Q, both in metal.

The groups stand on a grid of 120 um by 150 um. In open area no point is
farther than 60 + 75 = 135 um from a grid point, which leaves 15 um for groups
that a keep-out or the core edge pushes off their point. A plain 150 um grid
would leave registers beside the histogram banks' keep-outs about 155 um from
the nearest group. Each grid point takes the nearest free two-row window
within reach (50 um in the lane, 15 um at the top). A point deeper inside a
keep-out gets no group, since the groups round the keep-out cover its area,
and any other point without a window stops the flow.

In the lane the grid starts (65, 30) um from the core's lower left corner, so
that one row of groups lies just south of the lower histogram bank's keep-out
and the next in the 80 um channel between the banks. This gives 57 groups and
eight spare clock gates, 10,692 um2 or about 2.8% of the lane's standard-cell
area. At the top the grid starts (15, 20) um from the corner. Its lowest row
falls in the gaps between the SRAMs, with one group in the gap between the
statistics banks, and the next row clears their keep-outs by 41 um. This gives
62 groups, 11,362 um2 or about 2.6% of the top's standard-cell area. Every
register of a level must lie within 150 um of a group's centre, Manhattan and
centre to centre, and the own spare check measures it on the routed database.

The lane's spare flops are clocked through eight spare clock gates
(``sg13g2_slgcp_1``), one for the groups of each 360 x 450 um tile. Each
gate's enable is the lane's MBIST mode register (``memory_test``), which is low
in normal operation, and its test enable is ``scan_en``. The spare flops are
therefore clocked in every mode for timing, shift with their chains, and draw
no clock power in the workload. With the spare flops on the root tree the lane
drew 18.58 mW in the workload, 0.57 mW more than release 1.1, where about
4 uW a flop had been allowed. A single gate for the whole lane spread its branch
over the lane and made the whole tree 0.4 ns later. The top's spare flops stay
on its clock root, because the top's own power has room for them and gated
branches at the top added clock and hold cells. An ECO that uses a lane's spare
flop also moves its tile gate's enable onto a tie-high.

Revision
--------

The revision is eight bits, ``ID[7:0]`` over APB and, in its low four bits,
``IDCODE[31:28]`` at the TAP, so both fields always give the same revision.
The wrapper ``bdm_revision`` drives each bit from its own tie cell, a tie-high
for a 1 and a tie-low for a 0. The layout flow marks these cells and their
nets dont_touch before the tie fanout repair, which would otherwise give each
load its own tie cell. Each bit therefore stays one cell and one net. Bits 0 to
3 have two loads (the APB read logic and the TAP capture logic) and bits 4 to 7
have one.

A bit changes in metal alone. For a bit going from 0 to 1, every load moves to
the output of a spare inverter near them, whose input is on its group's
tie-low. For a bit going from 1 to 0, every load moves to a spare tie-low that
stays within eight loads after the move. The wrapper's own cell is left in
place with its output open.

The base reads revision 4 (Interface chapter, Revisions), and a metal-only
change of it takes the next number.

Metal-only changes
------------------

A fix after the base layers are made follows these steps.

1. The change is written in RTL and its tests as a patch in ``eco/``. The
   base's RTL, tests and scripts stay as they are, so ``make`` still rebuilds
   the base database, and ``make`` applies the patch to a copy. The copy's
   synthesis is the reference for the equivalence check, and the copy's
   testbench and gate-level tests check the result.
2. An ECO script works on the base's routed database. It finds the nets to
   change and picks unused spare cells (output open) nearest to their loads
   by query, and it moves pins only. A tie-low takes new loads only while it
   stays within eight, and a lane's spare flop needs its tile gate's enable
   moved onto a tie-high as well. A new wire longer than 500 um between its
   driver and its load gets pairs of spare inverters as repeaters. No cell
   is added, removed, resized or moved, and the fill cells stay.
3. The touched nets are routed incrementally and the layout is extracted.
   Only the metal and via layers may change. The base layers (active, poly,
   implants, contacts and the cells' placement) stay. Metal fill is cleared
   along the touched nets and filled again (`Fill in a metal-only change`_).
   Every other net whose wiring comes within 5 um of a touched net's route
   guides is held as special wiring while the router runs and then given
   back unchanged. The script fails on any other net rerouted, on any clock
   net and on wiring outside the declared layers.
4. The result has its own sign-off configuration with the same limits as the
   base level, a frozen table that starts from the base's final DEF and keeps
   ports, placement, base layers, clock tree, pins, pin order and outline,
   and goals of no cell added, removed or moved. Every sign-off check runs on
   it, and the gate-level runs read the routed netlist of the change.

Revisions 2 and 3
-----------------

Revisions 2 and 3 are metal-only changes of the top of revision 1, the base of
releases 1.2 to 1.5. Revision 2 changes only the revision fields, by moving
the loads of bit 0 onto a spare tie-low and those of bit 1 onto a spare
inverter. Revision 3 is a change of revision 2 that adds the configuration
interlock (Interface chapter, Configuration writes). Five spare gates of the
top (two NAND2 and three NOR2) join the four lanes' idle flags into the
refusal term of the configuration registers, and bit 0 of the revision returns
to the base's tie-high. Revision 2's script clears and refills the fill of
every routing layer in a window 5 um round each touched net, so its masks
differ from the base's in the fill of Metal5 and TopMetal1 as well. Revision 3
follows `Fill in a metal-only change`_ on Metal1 to Metal5 and Via1 to Via4.
The spare cells chosen, the masks that change and the timing of the new paths
are given in the Release 1.5 run record.

The patches (``eco/revision_2.patch``, ``eco/revision_3.patch``), the scripts
(``flow/eco_revision.tcl``, ``flow/eco_interlock.tcl`` and the other
``flow/eco_*.tcl``), their make files (``flow/eco.mk``,
``flow/eco_interlock.mk``), the mask and front-end checks
(``flow/eco_checks.mk``) and the record check of revision 3's reason run
(``tests/interlock/hazard_records.py``) stay in the tree as the example of
this procedure. They work on release 1.5's routed base and run at commit
5393ed5, where ``make signoff`` builds both revisions and signs them off
(``bdm_top_rev2``, ``bdm_top_rev3`` and their 150 MHz twins). The build of
revision 4 does not run them.

Sizes and margins
=================

The following figures are the plan's estimates. The trial synthesis replaces
the cell counts and, with them, the outline. The margins and budgets of the
150 MHz grade are derived under `Speed grades`_.

Lane area
---------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area
   * - Logic, 16,000 cells at an average 21.8 um2 (scan flops 63.5 um2,
       about a fifth of the cells)
     - 348,800 um2
   * - Clock tree and repair buffers, 20% of logic
     - 69,800 um2
   * - Hold delay cells at the SRAM inputs
     - 7,300 um2
   * - Standard cells
     - 425,900 um2
   * - Burst buffer and two histogram banks
     - 195,200 um2
   * - Cells and macros
     - 621,100 um2
   * - Lane core at 53% utilization
     - 1.17 mm2

The burst buffer is 703 um wide and sets the lane width at about 740 um, so
the lane is about 740 x 1,590 um. A narrower lane would need a rotated buffer,
which the supply bars rule out. A wider lane grows the die with the square of
its width through the 3:2 outline.

Top outline
-----------

Four lanes of 740 um, three channels of 30 um and two margins of 20 um give a
top width of 4 x 740 + 3 x 30 + 2 x 20 = 3,090 um. The 3:2 outline makes the
top 2,060 um high and 6.37 mm2 in area. After the lanes and a 20 um margin at
the north and south edges, the south region is 2,060 - 1,590 - 40 = 430 um
high. It holds about 314,000 um2 of top cells (12,000 cells with 20% for tree
and repair buffers) and 235,800 um2 of SRAMs, about 42% of its 1.31 mm2, which
leaves room for the corridor.

Hold buffers
------------

Hold cells must stay under 10% of the cell area in every mode. The SRAM inputs
account for about 7,300 of 425,900 um2 in a lane, or 1.7%. The top is
estimated at about 4%.

Throughput
----------

The throughput figure is measured in the workload run, over a window in which
every lane receives a valid sample on every cycle as back-to-back bursts at the
shortest guard time. It is defined as

   4 x 0.5 x f\ :sub:`clk` x (1 - lost / sent)

where sent is the number of payload symbols in the window and lost is the
number missing from the point counts of the burst records. At 7.142 ns a
block that keeps up reads 4 x 0.5 x 140.02 MHz = 280.03 Msym/s. The limit is
280 Msym/s, so one lost symbol in a thousand (279.75 Msym/s) already fails.
In the 150 MHz grade a block that keeps up reads 4 x 0.5 / 6.666 ns =
300.03 Msym/s against a limit of 300 Msym/s.
The bench prints the figure as ``FIGURE msym_per_s N``.

Correlator length
-----------------

``CORR_SYMBOLS`` may be set from 24 to 48, and the RTL default stays at the
planned 32 until the trial synthesis fixes it. Synthesis of the acquisition
unit alone at 24, 32 and 48 symbols gave about 125 cells per symbol in a lane,
so 500 cells per symbol for the block. After the first synthesis of the block
at 32 symbols, with a total of C cells, the default is set to

   ``CORR_SYMBOLS`` = 32 + (76,000 - C) / 500

rounded to the nearest integer and kept within 24 to 48. The range covers trial
totals from 68,000 to 80,000 cells. The locked ``cells`` values of the
sign-off limits are twice the estimates (32,000 for the lane and 24,000 for
the top), and the sign-off size check allows 1.5 times those values in the
synthesized netlist.

The trial synthesis gave 80,042 cells at 32 symbols, and the lane shrank by
only about 48 cells a symbol instead of 125, so ``CORR_SYMBOLS`` is 24, the
smallest length allowed. The block's cell estimate is therefore corrected to
the synthesized count at 24 symbols: 81,721 cells in release 1.0 (4 x 16,646
in the lanes and 15,137 in the top) and 77,836 in release 1.1 (4 x 16,630 and 11,316), whose
clock gates remove the hold multiplexer of every gated register (the top's
own logic falls from 15,137 to 11,316 cells).
