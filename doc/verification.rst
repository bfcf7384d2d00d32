============
Verification
============

The top testbench ``bdm_tb`` drives one instance of ``bdm_top`` (``dut``) through
its ports only and checks what comes out against the specification and against
the reference model. It is written from the Interface and Top Units chapters,
not from the RTL. One build serves every run. A run is chosen with
``+test=NAME``, seeded with ``+seed=N``, and takes the period of ``clk`` from
``+period_ns``, which sign-off appends. The last line of a run is
``BENCH PASS`` or ``BENCH FAIL``, and a watchdog ends a run after 3 ms of
simulated time with ``BENCH FAIL``.

The bench runs in Verilator 5 (``--binary --timing``) with its own models of the
three SRAM macros (see Memory models). It reads its cases from ``tests/cases``
and writes no file.

Testbench
=========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``bdm_tb``
     - Clocks, resets, the runs and the verdict. ``clk`` has the period of
       ``+period_ns``, ``pclk`` 20 ns and ``tck`` 40 ns. They start at 1.3, 4.1
       and 9.7 ns so that their edges drift against each other.
   * - ``bdm_tb_source``
     - Plays the sample stream of a case on ``sample_*`` and ``frame_sync``,
       one word per ``clk`` cycle, and can drive a single pulse in the cycle
       after a reset.
   * - ``bdm_tb_stream``
     - AXI4-Stream sink with random stalls (a percentage of cycles) and a forced
       stall. It checks that an offered beat is held unchanged until taken,
       that ``m_axis_tvalid`` is 0 in core reset, and the length, ``tuser``,
       tag, zero fields and first bin of every packet. It collects records per
       lane and dump bins per lane and slot, and keeps the order of packets.
   * - ``bdm_tb_apb``
     - APB3 master with a time-out. A transfer is abandoned when ``presetn``
       falls. It checks that ``apb_pready`` is 0 during an APB reset.
   * - ``bdm_tb_tap``
     - TAP driver. It drives ``tms`` and ``tdi`` on the falling edge of ``tck``
       and samples ``tdo`` on the rising edge after each shift edge, as the
       Interface chapter (TAP, tdo timing) documents. It ends a sequence when
       ``trst_n`` falls, and checks that ``tdo`` moves only at a rising edge of
       ``tck`` or in a TAP reset.
   * - ``bdm_tb_checker``
     - Loads the expectations of a case and compares records, statistics words
       and histogram bins with them.
   * - ``bdm_tb_pkg``
     - Register map, status bits, TAP instructions and the layout of the case
       configuration.

Records are compared per lane and in order, because the stream order of
records of different lanes is free. The frame number field is masked in that
comparison, since the model leaves it at 0. Each case holds one frame, so the
bench checks instead that FRAME reads 1 after it and that every record carries
that value.

Memory models
-------------

``tests/models`` holds a model of each SRAM macro with the ports of the kit's
wrapper. Each instantiates the kit's behavioural core from the PDK and behaves
exactly like the kit's wrapper compiled with ``FUNCTIONAL``, unless the plusarg
``+stuck`` names its instance. ``+stuck=PATH,ADDRESS,BIT,VALUE`` gives a cell
stuck at VALUE in a macro whose instance path contains PATH, in which ``*``
matches any text, and more groups of four may follow after further commas (for
example ``+stuck=u_scheduler.u_plan,200,31,0``). The ``*`` keeps a path valid in
a netlist, whose flattened instance names gain a prefix (``u_u_histogram``). The fault is placed at the cell. The
model sets the cell back to its stuck value at every clock edge, so every read
returns it whichever port wrote the word, while a write with read-through shows
the written data as the kit's core does. A group that cannot be read gives an
error. Sign-off takes the same files from the ``model`` keys of the macros in
both configurations.

The bench reads ``+stuck`` too and expects exactly the fail map bits of the
macros that it names (Top Units, MBIST). A path that names no single macro
fails the run.

Cases
=====

``tests/gen_cases.py`` builds the stimulus with ``bdm_model.stimulus`` and
computes the expectations with ``bdm_model.top.run_top``. It must be run again
(``PYTHONPATH=model python3 tests/gen_cases.py``) whenever the model, its reset
threshold or ``CORR_SYMBOLS`` changes. The cases are built for the
correlator length of the lane RTL (24 symbols, 48 preamble samples).

A burst is the preamble of ``bdm_model.acquisition`` followed by random QPSK
payload, shaped by a raised-cosine pulse (roll-off 0.5, four symbols each side)
at two samples per symbol. Each burst has its own fractional timing offset
(0 to 0.45 sample, and 0 to 0.95 sample in case drop), frequency offset (up to 0.004 turn per symbol) and carrier
phase. Noise is added at 20 dB Es/N0, and the samples are scaled to 40 per axis
and rounded to 8 bits. Between bursts the lanes carry noise with valid high.

A window opens 8 cycles before its preamble arrives. Start cycles must
increase, so the entries of lanes 0 to 3 for one round open one cycle apart,
and their preambles are placed to arrive in the same cycle on every lane. The
cases use WINDOW = 96, LOOP = 0x62 and the reset value of THRESHOLD.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Case
     - Content
     - Runs
   * - workload
     - Five bursts of 400 symbols on every lane, each preamble directly after
       the previous payload, valid in every cycle, slots rotating (4,456
       cycles, 8,000 payload symbols)
     - workload, collide
   * - drop
     - A quiet input of constant value (0, -2) for the first 464 cycles, then
       three bursts of 200 symbols on every lane. Lane 2 loses the 48 samples
       of its second preamble. The preambles of the third round start 24 cycles
       into their windows, so their estimates arrive after the windows have
       closed. A fourth round of windows receives no burst.
     - drop
   * - gaps
     - Three bursts of 150 symbols on every lane with valid gaps in four
       patterns: in the preamble, inside the payload, around the last payload
       sample and after it. One burst of every lane also pauses for 30 cycles
       directly after the on-time sample of its last preamble symbol, so that
       its estimates come more than 40 cycles after that sample and within 39
       cycles of the next one. These bursts have a timing offset of 0.25
       sample, which keeps the correlation peak on that sample, except the
       two of the third round, whose offset of -0.1 sample puts the peak a
       sample earlier, so that the estimates report the other on-time
       sample. The guard after
       a burst is shortened by its gaps, so later bursts keep their timing.
       Then two rounds of bursts of 40 symbols whose payload is only the noise
       floor, one in each histogram bank of every lane, so that the bins next
       to the origin count. Every lane's last
       burst starts on an odd sample, and its input stops after the last
       payload sample.
     - gaps, mbist
   * - dump
     - Lane 1 takes two bursts of 120 symbols in slot 0 and then one of 900
       symbols in slot 1, the same bank. Lanes 0, 2 and 3 take five bursts of
       120 symbols.
     - dump
   * - short
     - One burst of 100 symbols on every lane, slot equal to the lane
     - reset_each, reset_min, mbist, mbist_apb, collide, apb_map
   * - frames
     - Two frames 340 cycles apart that walk one plan. Its six entries are due
       in consecutive cycles (start cycles 2 to 7). Lanes 0 and 1 open at 2
       and 3 a window that their next entry closes empty, then lanes 0 to 3
       open at 4 to 7. The end entry has a start field of 0xFFFF. In both
       frames lanes 0 and 1 receive a burst of 100 symbols whose last preamble
       on-time sample is the third sample that its window searches, and lanes
       2 and 3 one whose last preamble on-time sample is the first sample
       searched, so that a window opened one cycle late misses it.
     - drop
   * - last_pause
     - 512 cycles of noise, so that every burst buffer word has been written,
       then four rounds of bursts of 30 symbols on every lane, with timing
       offsets of 0.3 to 0.45 sample. Every burst starts on an odd sample
       (a noise sample ahead of the window is dropped where needed), and its
       input pauses for 40 or 41 cycles before the last payload sample, so
       that the buffer has read every earlier word and waits at the open one.
       The pause puts that sample in an even cycle in rounds 1 and 3 and in
       an odd cycle in rounds 2 and 4, so that it meets both phases of the
       read toggle. In rounds 3 and 4 the input also stops for 6 cycles after
       it. The case is drawn again until the last point of every burst
       changes when its last sample is replaced by the sample 512 earlier,
       the old content of its word.
     - gaps
   * - full_scale
     - Two rounds of bursts of 40 symbols on every lane, without frequency
       or timing offset. In the first the amplitude is 100 and the carrier
       phase turns the preamble sum C onto a different axis on each lane, so
       that the on-time samples clip at -128 or 127 and one part of C reaches
       about 3,060. In the second the amplitude is 120 and C lies between the
       axes, with a metric M of about 4,300. Both need the full 13 bits of C
       and M (Acquisition unit, Fixed-point formats).
     - drop

Every file starts with a comment line that names its generator.
``$readmemh`` reads them.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - File
     - Bits
     - Content
   * - ``NAME.samples.hex``
     - 72
     - One word per ``clk`` cycle: ``frame_sync`` in bit 68,
       ``sample_valid`` in 67:64, ``sample_i`` in 63:32, ``sample_q`` in 31:0
   * - ``NAME.plan.hex``
     - 32
     - Plan words, ending with an entry of zero symbols
   * - ``NAME.config.hex``
     - 32
     - Configuration words, below
   * - ``NAME.records.hex``
     - 128
     - Stream words of each record (word 0 above word 1), lane 0 first, frame
       number 0
   * - ``NAME.stats.hex``
     - 64
     - Statistics bank 0 words 0 to 255, then bank 1
   * - ``NAME.histogram.hex``
     - 16
     - 256 bins for each lane and slot, lane 0 slot 0 first

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Content
   * - 0
     - Cycles in the sample file
   * - 1
     - Plan words, the final zero entry included
   * - 2, 3, 4
     - WINDOW, THRESHOLD and LOOP values
   * - 5
     - Payload symbols sent, the sum over the plan
   * - 6 to 9
     - Expected records of lanes 0 to 3
   * - 10
     - Frame pulses
   * - 11, 12, 13
     - Cycle, lane and slot of the run's event (collide: the end of the second
       round, drop: the lost preamble, dump: the dump request)
   * - 14
     - Cycle of the last burst sample
   * - 15
     - THRESHOLD reset value of the acquisition model

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 12 30 36 22

   * - Run
     - Drives
     - Checks
     - Covers
   * - workload
     - Case workload at full rate on all four lanes, stream stalled at random
       in 10% of cycles
     - Records and frame numbers, LOST_RECORDS = 0, the statistics entries of
       every used slot, and a dump of every used slot against the model and
       against the points of its records. Prints ``FIGURE msym_per_s``, and
       ``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns`` around the
       full-rate window for the power activity.
     - Review 1 and 2
   * - drop
     - Case drop, then a core reset and case frames. Later in the run, case
       full_scale.
     - Records and statistics equal the model, and the figure is below 280.
       In case frames, records (status 1 for the empty windows) and statistics
       equal the model, FRAME reads 2 and the records of frame n of every lane
       carry frame number n. In case full_scale, records, statistics and every
       used slot's histogram equal the model.
     - Review 2. Interface, burst plan: the end entry, a window opened at
       its start cycle in a later frame, an estimate that arrives after
       its window has closed, and entries due in consecutive cycles
       (Top Units, Frame scheduler). Acquisition unit, Fixed-point formats
   * - collide
     - Case workload with the stream stalled until 300 cycles after the second
       round has ended, so that eight records posted in two groups of four
       wait. Then the workload again with the stream stalled throughout,
       followed by case short.
     - No record lost or marked with status 2 in the first part, and records
       and statistics equal the model. In the second part every lane keeps a
       prefix of its records (at least two), a lane that dropped records marks
       its next record with status 2, and LOST_RECORDS counts those records.
     - Interface, concurrent requests: four records in one cycle, a burst ending
       while the queue is full. Review 15
   * - dump
     - Case dump with a dump of lane 1, slot 0 requested after its bursts, while
       lane 1 counts its 900-symbol burst in slot 1. The stream is stalled for
       150 cycles after the request and at random in 20% of cycles.
     - DUMP reads busy, STATUS.DUMP_BUSY is set, a second DUMP write ends with
       ``apb_pslverr`` and sends nothing. The dump equals the model, at least
       one record leaves between its packets, records and statistics equal the
       model. The other used slots are dumped and compared, and slot 0 of lane 1
       dumps as zero.
     - Interface, concurrent requests: dump against counting in the same bank,
       dump packet and record both ready, DUMP write while busy. Review 15
   * - gaps
     - Case gaps, stream stalled at random in 20% of cycles. Later in the run,
       case last_pause with the same stalls.
     - Records, statistics and every used slot's histogram equal the model.
       The lane's ``acquisition_latency`` assertion holds across the gap after
       the preamble.
     - Interface, concurrent requests: ``sample_valid`` drops. Specification,
       Acquisition latency. Review 17. Lane tracking, Burst buffer: the last
       read of an odd-aligned burst against the write of its word
   * - apb_map
     - APB only
     - Reset values of every register, field widths of WINDOW, THRESHOLD and
       LOOP with four patterns, ``apb_paddr[1:0]`` ignored, read-only registers
       unchanged by writes, all 256 plan words written and read back, all 512
       statistics words read as cleared, written and read back, a held low half,
       and 12 unmapped addresses answering reads and writes with
       ``apb_pslverr``
     - Review 3 and 6
   * - reset_each
     - Each reset alone during traffic. Core reset in the middle of the
       workload with the TAP in BYPASS, then a frame pulse and samples in the
       first cycle after it and a statistics read in the clear sweep. APB reset
       in the middle of a statistics write during case short, a write attempt
       during it and a WINDOW read from the first ``pclk`` cycle after it. TAP
       reset in the middle of an IDCODE scan during case short, then an IDCODE
       read from the first ``tck`` cycle after it.
     - In core reset: ``apb_pslverr`` with read data 0 for WINDOW, CTRL and the
       plan, ID readable, CORE_READY 0, ``m_axis_tvalid`` 0, the TAP still in
       BYPASS. After it: a statistics read in the clear sweep answers 0 without error, FRAME 0, CTRL 0, WINDOW
       at reset, no record without a new enable, then case short equal to the
       model. APB reset: ``apb_pready`` 0, the cut write done in full or not at
       all, nothing accepted during the reset, traffic equal to the model. TAP
       reset: IDCODE, traffic equal to the model.
     - Interface, Resets. Review 6 and 14
   * - reset_min (seeds 1 and 2)
     - Each reset at its minimum length (300, 80 and 100 ns) alone and all
       three together, from a random cycle of case short and a random phase.
       Then the core reset, the APB reset and both in each ``pclk`` cycle of a
       WINDOW write.
     - Each domain recovers: IDCODE, CORE_READY and WINDOW at reset, ID and
       ENABLE_REFUSED cleared, and case short equal to the model. A core reset
       more than three ``pclk`` periods before the end of a write ends it with
       ``apb_pslverr``. After an APB reset WINDOW holds the old or the new value
       and the next write and read work.
     - Interface, Resets. Review 14
   * - mbist
     - Stuck cells at 0 in bit 31 of plan word 200 and of word 77 of histogram
       bank 1 of lane 2 (``+stuck``), cells that the traffic of the run leaves
       at 0.
       MBIST from the TAP when idle, during case short, in core reset, in the
       clear sweep after it and during a dump, and again after case gaps.
     - The idle run finds exactly the two faulty macros: busy then done, pass
       0 and fail map 0x1100 (bits 8 and 12) in MBIST_STATUS, MBIST_FAIL
       0x1100, STATUS with MBIST_DONE set and MBIST_PASS clear, statistics
       cleared. The other three starts are refused, and the traffic equals the
       model. Case short after the plan is written again, and a start refused
       while a dump of lane 0 is held by a stalled stream. Then case gaps,
       after which every memory holds data, and a second run that clears DONE
       and PASS while busy, shows a fail map of 0 at the TAP until done, gives
       the same result, and leaves the used statistics entries and histogram
       slots at 0. A third run follows the second at once and behaves the same
       way. Without ``+stuck`` every run must pass.
     - Review 7. Top Units, MBIST
   * - mbist_apb
     - APB accesses during an MBIST run, and MBIST starts that meet 32 plan
       writes and an enable write
     - During the run: SRAM_LOCKED and MBIST_BUSY, plan and statistics
       accesses, enable and DUMP end with ``apb_pslverr``, ENABLE_REFUSED set
       and cleared by CTRL bit 8, a second start refused without stopping the
       run. A start that meets plan writes is either refused with every write
       done, or accepted with the later writes refused. A start and an enable
       are never both accepted.
     - Review 16. Interface, concurrent requests: MBIST start against APB SRAM
       access and enable
   * - tap
     - TAP only
     - IDCODE after reset, after IR IDCODE (shifted through 40 bits) and after
       five ``tms`` ones, the IR capture value, BYPASS for 0b1111 and four
       unused codes, MBIST_STATUS 0 before any run, a start of 0 ignored, IDCODE
       after ``trst_n``, ``tdo`` moving only at rising edges
     - Review 5

The throughput figure is 4 x 0.5 x (1000 / ``period_ns``) x (1 - lost / sent)
Msym/s. Sent is word 5 of the case configuration and lost is sent minus the
points of the received records. The whole workload case is the full-rate window,
because every lane has a valid sample in every cycle of it.

Each check was seen to fail once on a bad input: a record of the workload case
with one changed hex digit, and one histogram bin of the workload case, each
gave ``BENCH FAIL`` and passed again when restored. The checks of the frames
case, the late estimates, the empty windows, the quiet input, the drained
last burst and the second memory test were seen to fail on the sign-off
mutants that they were written against. The stuck-cell checks of mbist failed
with the kit's own macro models, which inject no fault, and with every memory
test engine's BIST write enable held at 1. The fail map check during a new run
failed on a TAP that shows its held fail map while done is 0, and the frame
number check of case frames failed on a configuration that gave one frame. The
plan of case frames failed on the earlier scheduler with a queue of four
entries, whose fifth and sixth windows opened a cycle late and missed their
preambles. The gap after the preamble in case gaps made the earlier form of the
latency assertion, which counted every cycle from the last preamble sample,
fire.

Running the bench
=================

Outside sign-off the bench is built and run by ``tb/run_bench.sh``, which takes
run names (with an optional seed as ``reset_min:2``) and runs every entry of
the bench plusargs in ``design.json`` without them. A run also gets the other
plusargs of its entry there, such as ``+stuck``. ``CELL_MODELS`` must name a
simulation model of ``sg13g2_slgcp_1``, and ``BUILD_DIR`` may move the build
folder. The script uses this command::

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
     --top-module bdm_tb -o bdm_tb -j 4 \
     SRAM_MODELS CELL_MODELS rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv \
     tb/bdm_tb_pkg.sv tb/bdm_tb_apb.sv tb/bdm_tb_tap.sv tb/bdm_tb_stream.sv \
     tb/bdm_tb_source.sv tb/bdm_tb_checker.sv tb/bdm_tb.sv

where ``SRAM_MODELS`` are the kit's behavioural cores
(``RM_IHPSG13_1P_core_behavioral_bm_bist.v`` and
``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v``) and the files in
``tests/models``. Misses that the bench has found stand in
``tb/pending`` until they are mended.

Configuration interlock
=======================

The directed phases of the configuration interlock (Interface chapter,
Configuration writes) are folded into four existing runs, so the bench keeps
twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Phase
   * - ``apb_map``
     - RUN cleared after all four windows have opened and before a preamble is
       found, then a THRESHOLD write; and RUN cleared while all four bursts are
       tracked, then a LOOP write. Each write starts at one pclk offset after
       the CTRL write, from back to back until the last lane is idle and a few
       cycles after, one scenario for several offsets. The answer must be
       refused while the case's last record is more than 12 cycles away and
       accepted after it, never refused again once accepted, read back as
       written, and every record must match the model.
   * - ``collide``
     - THRESHOLD writes while ``m_axis_tready`` is held low and the record
       queue is full, refused, then one accepted from 20 cycles after
       ``m_axis_tready`` rises; a PLAN write accepted while it is low.
   * - ``dump``
     - LOOP writes during a running dump, refused, then accepted once it ends.
   * - ``mbist_apb``
     - WINDOW, THRESHOLD and LOOP writes while MBIST runs, refused, then
       accepted after it.

The bench cannot see the idle flags, so the exact rule is held by two
assertions in the top (``lane_config_held``, each lane's configuration pins
against its idle flag, and ``config_write_after_starts``) in every RTL run,
and by own runs that reach inside the design (``tools/interlock.mk``):

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - What it runs
   * - ``interlock-rtl``
     - the four runs on the RTL at 7.142 and 6.666 ns, with the assertions, a
       monitor of the gap from RUN's fall to the first decided configuration
       write and a watch of each lane's configuration pins against its idle
       flag while it is ready (``make bench``)
   * - ``interlock-gate``
     - the same runs and pin watch on the routed netlists of both levels at
       both clocks from a random start (``make signoff``)

The runs that showed the reason for the interlock (``interlock-reason``, on
the RTL and netlists without it) and the MBIST start against a window start
in flight on revision 3 (``interlock-inflight``) stay with the ECO scripts at
commit 5393ed5 (Specification, Revisions 2 and 3).

Limits
======

The interlock phases use the short case of the test data, and the positions
at which RUN is cleared and the 12 and 20 cycle bounds were measured on it. The
sweep covers pclk offsets, not phases within a pclk period, and the dump and
MBIST phases make a few writes each. The bench does not check the order of records of different lanes, which the
Interface chapter leaves free. The two fixed latencies of the lane are left to
its assertions. In mbist_apb the race between an MBIST start and an enable write
is checked for a consistent outcome, but only the outcome that the timing of the
run produces is exercised. The minimum TAP reset is applied as 100 ns, the
Specification and Interface value.

Some changes cannot be seen at the ports with the specified resets. Each
reset is asserted at once and released two clock edges after its pin rises,
and the lanes share the synchronized core reset. A register without a reset
whose input is itself held at 0 in reset, and whose readers are all cleared by
the same reset (the lane status copy ``core_lane_idle`` in ``bdm_lane_port``,
``point_last`` in the interpolator), therefore differs only until the first
``clk`` edge after the reset is asserted. It is 0 from that edge on, at least
one edge before any reader leaves reset. The first stage behind the TAP's start
request in the MBIST controller is the same case, because the TAP drops its
request within three ``tck`` edges of a core reset (120 ns), and the stage is 0
two ``clk`` edges later, well inside the minimum reset of 300 ns. The top's
four-cycle hold-off after a record is taken is covered by the bank update. A
bank that takes a record in cycle t leaves its idle state until cycle t + 10,
and it takes no record while it is busy. The lane port's copy of ``rec_valid``
is low from cycle t + 4, so the hold-off never decides.

A memory test engine whose fail flag is not cleared by a new start is seen
only on a macro that fails one run and passes the next, which a stuck cell
cannot give. A macro whose BIST clock is inverted acts half a period early on
the same commands. Its read data then reaches the compare one cycle early, but
every read of the first four March elements is followed by a write that leaves
the read data in place, and the reads of the last element all expect the same
background, so a good macro still passes and a stuck cell is still found.
The last point of a burst whose last payload sample is even and followed by a
gap can leave the burst buffer a cycle or two earlier when its low half is
written on every idle cycle. The record is the same, and the
Interface chapter fixes no cycle for it.

The clock gates change no port in any cycle, so a mutant that only adds loads
behind a gate (an enable or a term of it stuck at 1, the reset term stuck at
1) or that drops a load whose value no output uses cannot be seen by any
bench. Sign-off's mutant check proves such mutants equivalent and draws
others. The gate assertions in the RTL state each gate's reset term and the
hold of its registers, and fail on these mutants in RTL simulation (the lane
MBIST engine enable stuck at 1 fails ``engine_held``, the stream output lane
enable's reset term stuck at 1 fails ``lane_held``), but the mutant runs leave
assertions out. A dropped reset term shows only from a start in which the
core reset synchronizer's output is 0 with no falling edge, which the
random-start netlist runs give and the four-state run cannot (Gate-Level
Simulation chapter).
