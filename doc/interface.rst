=========
Interface
=========

``bdm_top`` has four interfaces besides its clocks and resets. Samples enter on
the west edge, burst records and histogram dumps leave on a 64-bit AXI4-Stream
port on the east edge, and software reaches the registers and memories over
APB3 on the south edge, where the TAP and the scan ports also lie. The lane
partition ``bdm_lane`` has an interface of its own toward the top, which is
given at the end of this chapter.

Top ports
=========

Budgets are external delays relative to the clock at the block pin. Inputs are
given as the latest arrival after the clock edge (the earliest is 0 ns) and
outputs as the time that the receiver needs before the next edge. Every input
is driven by ``sg13g2_buf_4``, every output drives 10 fF, and the clock pins
are driven by ``sg13g2_buf_8``.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 13 41

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low
   * - ``sample_valid``
     - in
     - 4
     - ``clk``
     - in 3.2 ns
     - Sample valid of lane n in bit n
   * - ``sample_i``
     - in
     - 32
     - ``clk``
     - in 3.2 ns
     - In-phase sample of lane n in bits 8n+7:8n, two's complement
   * - ``sample_q``
     - in
     - 32
     - ``clk``
     - in 3.2 ns
     - Quadrature sample of lane n in bits 8n+7:8n, two's complement
   * - ``frame_sync``
     - in
     - 1
     - ``clk``
     - in 2.9 ns
     - One-cycle pulse at the start of a TDMA frame
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - out 3.6 ns
     - Stream data
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - out 3.6 ns
     - Stream valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - out 3.6 ns
     - Last word of a packet
   * - ``m_axis_tuser``
     - out
     - 2
     - ``clk``
     - out 3.6 ns
     - Packet type, 0 for a burst record and 1 for a dump packet
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - in 3.2 ns
     - Stream ready
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - 1
     - async
     -
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 16
     - ``pclk``
     - in 8 ns
     - Byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - in 8 ns
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - in 8 ns
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - out 9 ns
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - out 9 ns
     - Ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - out 9 ns
     - Error response, valid with ``apb_pready``
   * - ``tck``
     - in
     - 1
     -
     -
     - Test clock, 25 MHz
   * - ``trst_n``
     - in
     - 1
     - async
     -
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - in 16 ns
     - TAP mode select and data in, sampled on the rising edge
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - out 20 ns
     - TAP data out, launched on the rising edge
   * - ``scan_en``
     - in
     - 1
     - shift
     - in 16 ns
     - Scan enable, 0 in ``func`` and ``capture``
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - 0 in ``func``, 1 in ``shift`` and ``capture``
   * - ``scan_in``
     - in
     - 20
     - shift
     - in 16 ns
     - Scan chain inputs, timed in ``shift`` only
   * - ``scan_out``
     - out
     - 20
     - shift
     - out 20 ns
     - Scan chain outputs, tied low in the RTL. Once the chains are inserted
       they show the last flop of each chain, whose value outside ``shift``
       is not specified

In ``shift`` all three clock ports are driven from one 25 MHz source, and the
scan ports are timed against it.

Samples and frame timing
========================

Each lane receives one 8-bit I and Q sample per cycle at two samples per symbol,
marked by its bit of ``sample_valid``. There is no backpressure. A sample with
its valid low is ignored, and the valid may drop at any time, including inside a
burst.

All lane processing counts valid samples, not cycles. A phase correction
computed from point n acts on point n+2 by point count, also when points arrive
with gaps, so a burst with gaps gives the same record and histogram counts as
the same samples without gaps. After the last payload sample of a burst has
arrived, the lane finishes the burst and posts its record whether or not input
continues. The exceptions are the scheduler and the acquisition window, which
count clock cycles. A gap inside the preamble does not disturb detection, but
it can make the preamble end after the window has closed. A long gap directly
after the preamble can delay the estimates beyond the acquisition latency limit
of the Specification.

A plan entry with start cycle S opens the acquisition window of its lane. The
window searches the samples that arrived at the sample ports S + 1 to
S + WINDOW cycles after the ``frame_sync`` pulse arrived at its port, and a
burst can be detected while the window is open and no burst has yet been found
in it. The smallest start that the scheduler can meet is 2, and an entry with a
start of 0 or 1 opens as if its start were 2. The Top Units chapter gives the
pipeline behind this alignment. The Acquisition chapter gives the preamble,
which is a PRBS9 sequence, the detection rule and what happens to a peak that
is in the pipeline when the window closes. The Tracking chapter covers the
payload, the end of a window and the shortest spacing of two windows of one
lane.

Burst plan
==========

The burst plan is a 256-word SRAM written over APB. At each ``frame_sync`` the
scheduler walks it from address 0 and opens each entry's window at its start
cycle. The plan ends at the first entry with zero payload symbols, or after
address 255.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - start
     - Start cycle S after ``frame_sync``
   * - 27:16
     - symbols
     - Payload symbols of the burst, 1 to 4095. Zero ends the plan.
   * - 29:28
     - slot
     - Carrier slot, which selects the histogram and statistics entry
   * - 31:30
     - lane
     - Lane that receives the burst

Start cycles must increase strictly from one entry to the next. An entry whose
start is not above that of the entry before it opens one cycle after that
entry. The scheduler runs only while its run flag (``CTRL.ENABLE``) is set, and
the first ``frame_sync`` after the enable write has completed starts the first
frame. The plan can be written only while the run flag is 0. The Top Units
chapter states what the scheduler does when the next ``frame_sync`` arrives
before the plan of the current frame has ended.

Stream output
=============

The stream carries two packet types, told apart by ``m_axis_tuser``, which is
constant over a packet. ``m_axis_tlast`` marks the last word of every packet.
Values 2 and 3 of ``m_axis_tuser`` are not used.

Burst record
------------

A burst record (``m_axis_tuser`` = 0) is two words long.

.. list-table::
   :header-rows: 1
   :widths: 12 15 73

   * - Word
     - Bits
     - Field
   * - 0
     - 63:56
     - 0xB0
   * - 0
     - 55:54
     - Lane
   * - 0
     - 53:52
     - Slot
   * - 0
     - 51:50
     - Status (table below)
   * - 0
     - 49:48
     - 0
   * - 0
     - 47:32
     - Frame number, a count of ``frame_sync`` pulses that wraps at 16 bits
   * - 0
     - 31:16
     - 0
   * - 0
     - 15:0
     - Points counted into the histogram for this burst
   * - 1
     - 63:32
     - Error sum, the sum over the burst of the squared distance of each
       derotated point from its ideal point
   * - 1
     - 31:16
     - Loop frequency at the end of the burst, signed, 2\ :sup:`16` is one
       turn per symbol
   * - 1
     - 15:0
     - NCO phase used for the last point, 2\ :sup:`16` is one turn

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 0
     - Burst tracked
   * - 1
     - No preamble found in the window
   * - 2
     - One or more earlier records of this lane were dropped. The lane sends
       this status in place of 0 or 1 on its next record.
   * - 3
     - Reserved

The Tracking chapter defines the scale of the derotated point, the error sum,
the loop frequency and phase, and the fields of a record with status 1, which
are 0. The frame number is the FRAME value in the cycle in which the top takes
the record from the lane.

Histogram dump packet
---------------------

A dump packet (``m_axis_tuser`` = 1) is five words long and carries 16 bins.
A dump of one slot sends 16 packets with first bins 0, 16, ..., 240 in
ascending order.

.. list-table::
   :header-rows: 1
   :widths: 12 15 73

   * - Word
     - Bits
     - Field
   * - 0
     - 63:56
     - 0xD0
   * - 0
     - 55:54
     - Lane
   * - 0
     - 53:52
     - Slot
   * - 0
     - 51:40
     - 0
   * - 0
     - 39:32
     - First bin F of the packet
   * - 0
     - 31:0
     - 0
   * - w = 1 to 4
     - 16j+15:16j
     - Count of bin F + 4(w-1) + j, for j = 0 to 3

Bin b counts the points whose derotated I coordinate is b[7:4] and whose Q
coordinate is b[3:0], both taken as 4-bit two's complement values. The Tracking
chapter gives the scaling of the coordinates. Each count is a 16-bit saturating
count of the points of the slot since its last dump or clear. The dump reads
and clears each bin.

Order and queueing
------------------

Packets are never interleaved. Between packets, queued records go first and a
complete dump packet goes only when no record is queued. Records of one lane
leave in the order in which the lane posted them. Records of different lanes
leave in the order in which their statistics updates end, which the Top Units
chapter gives.

Every record is accumulated into the statistics and then queued. The record
queue holds 8 records, and one more record can be held in the output stage.
While the stream is stalled the top therefore takes 9 records and then stops
acknowledging, and each lane holds one more record itself. A lane that ends
another burst while it still holds a record drops the new record, and its next
record carries status 2. The top counts every record that arrives with status 2
in LOST_RECORDS, so one count can stand for several dropped records. The points
of a dropped record are still in the histogram, but they are missing from the
statistics.

APB registers
=============

The APB3 slave runs on ``pclk``. Addresses are byte addresses, registers are
32 bits wide and ``apb_paddr[1:0]`` is ignored. Accesses to the clk-domain
registers and to the SRAM windows cross to ``clk`` through a four-phase request
and acknowledge handshake with the address and data held, and are wait-stated
(``apb_pready`` low) until the clk side has answered. An access that ends with
``apb_pslverr`` = 1 returns read data 0 and changes nothing, except where a
register below says otherwise. Unused bits read 0. The Top Units chapter lists
every case in which an access ends with ``apb_pslverr``, including writes to
read-only registers.

.. list-table::
   :header-rows: 1
   :widths: 15 17 13 20 35

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x0000
     - ID
     - RO, pclk
     - 0x42444D04
     - Block identifier. [31:8] are 0x42444D and [7:0] is the revision
       (`Revisions`_)
   * - 0x0004
     - STATUS
     - RO, pclk
     - 0x00000000
     - Synchronized view of the core state
   * - 0x0008
     - CTRL
     - RW, clk
     - 0x00000000
     - Scheduler enable
   * - 0x000C
     - WINDOW
     - RW, clk
     - 0x00000100
     - [15:0] acquisition window length in clk cycles
   * - 0x0010
     - THRESHOLD
     - RW, clk
     - 0x0000A020
     - [15:0] detection threshold
   * - 0x0014
     - LOOP
     - RW, clk
     - 0x00000062
     - [3:0] proportional gain shift kp, [7:4] integral gain shift ki
   * - 0x0018
     - DUMP
     - W starts, R busy, clk
     - 0x00000000
     - Histogram dump request
   * - 0x001C
     - LOST_RECORDS
     - RO, clk
     - 0x00000000
     - [15:0] count of records received with status 2, saturating
   * - 0x0020
     - FRAME
     - RO, clk
     - 0x00000000
     - [15:0] frame number
   * - 0x0024
     - MBIST_FAIL
     - RO, clk
     - 0x00000000
     - [14:0] fail map of the last MBIST run
   * - 0x0400 to 0x07FF
     - PLAN
     - RW, clk, SRAM
     - Not cleared
     - 256 plan words, word a at 0x0400 + 4a
   * - 0x1000 to 0x17FF
     - STATS0
     - RW, clk, SRAM
     - Cleared by the sweep
     - Statistics bank 0, 256 words of 64 bits
   * - 0x1800 to 0x1FFF
     - STATS1
     - RW, clk, SRAM
     - Cleared by the sweep
     - Statistics bank 1, 256 words of 64 bits
   * - Any other
     -
     -
     -
     - ``apb_pslverr`` = 1

Clk-domain registers take their reset values from ``rst_n`` and pclk-side
registers from ``presetn``. The loop gains are applied as shifts, so the loop
filter uses 2\ :sup:`-kp` and 2\ :sup:`-ki`.

The PLAN window is written only while RUN is 0, and WINDOW, THRESHOLD and LOOP
only while RUN is 0 and every lane is idle (`Configuration writes`_). A refused
write ends with ``apb_pslverr`` and is not carried out. Reads are served in any
run state.

STATUS
------

STATUS is answered on the pclk side. ENABLE_REFUSED is a pclk-side register,
and the other bits are clk-domain levels seen through two-flop synchronizers,
so they follow the core with a delay of a few pclk cycles. Reads of STATUS
always complete, in any core state.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - CORE_READY
     - Core out of reset and its clear sweep has ended
   * - 1
     - RUN
     - Scheduler run flag
   * - 2
     - MBIST_BUSY
     - MBIST run in progress. Falls sixteen cycles before MBIST_DONE rises,
       and rises sixteen cycles after it falls, so a read never shows both
   * - 3
     - MBIST_DONE
     - Last MBIST run has ended, set until the next accepted start
   * - 4
     - MBIST_PASS
     - Fail map of the last run is all zero. Reads 0 while MBIST_DONE is 0
   * - 5
     - ENABLE_REFUSED
     - A CTRL write with ENABLE = 1 ended with ``apb_pslverr``. Sticky, held
       on the pclk side and cleared by ``presetn`` or by a CTRL write with
       bit 8 set.
   * - 6
     - DUMP_BUSY
     - A histogram dump is in progress
   * - 7
     - SRAM_LOCKED
     - MBIST owns the SRAMs, from an accepted start until the clear after the
       run has ended

CTRL
----

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - ENABLE
     - Reads the scheduler run flag. A write of 0 clears the flag. A write of 1
       sets it only if the core is out of reset, the clear sweep after reset
       has ended and SRAM_LOCKED is 0. Otherwise the write ends with
       ``apb_pslverr``, sets STATUS.ENABLE_REFUSED and leaves the flag at 0.
   * - 8
     -
     - A write of 1 clears STATUS.ENABLE_REFUSED. Reads 0.

The run flag is also cleared by a core reset, and it is set only by an enable
write. Clearing it stops the scheduler at once, but the windows and bursts
that the lanes have already started run on to their records
(`Configuration writes`_). An MBIST start is accepted only while the flag is
0. Software must write the burst plan after every core reset and every MBIST
run before it sets ENABLE.

Because ENABLE_REFUSED is held on the pclk side, a write of 1 to bit 8 clears it
even when the write itself ends with ``apb_pslverr``. A write that sets both
bits and is refused leaves ENABLE_REFUSED set.

THRESHOLD
---------

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bits
     - Name
     - Meaning
   * - 15:12
     - L
     - Normalized correlation threshold in units of 1/16
   * - 11:8
     -
     - Stored and read back, not used
   * - 7:0
     - F
     - Floor of the correlation metric in units of 16

The Acquisition chapter gives the detection rule in which L and F are used and
the burst amplitudes that the reset value suits.

DUMP
----

A write starts a read-and-clear dump of one slot of one lane, which the stream
sends as 16 dump packets. Only one dump runs at a time. A write while a dump is
busy or while SRAM_LOCKED is set ends with ``apb_pslverr`` and starts nothing.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Access
     - Meaning
   * - 1:0
     - W
     - Lane
   * - 5:4
     - W
     - Slot
   * - 0
     - R
     - Busy, as STATUS.DUMP_BUSY

MBIST_FAIL
----------

A set bit marks a macro that failed the last MBIST run. The same order is used
in the TAP status register.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Macro
   * - 0, 1, 2
     - Lane 0 burst buffer, histogram bank 0, histogram bank 1
   * - 3, 4, 5
     - Lane 1, same order
   * - 6, 7, 8
     - Lane 2, same order
   * - 9, 10, 11
     - Lane 3, same order
   * - 12
     - Burst plan
   * - 13
     - Statistics bank 0
   * - 14
     - Statistics bank 1

Statistics windows
------------------

Each lane and slot has an entry of four 64-bit words. Lanes 0 and 2 use bank 0
and lanes 1 and 3 bank 1. Within its bank the entry of lane L and slot S starts
at word 16 x L[1] + 4 x S, so only words 0 to 31 are used. The other words are
cleared by the sweep and can be read and written. Word a of a bank has its low
half at byte offset 8a and its high half at 8a + 4. For example, word 1 of lane
3, slot 2 is word 25 of bank 1, at 0x18C8 (low half) and 0x18CC (high half).

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Word
     - Bits
     - Content
   * - 0
     - 63:32
     - Burst count
   * - 0
     - 31:0
     - Total points
   * - 1
     - 63:0
     - Sum of the record error sums
   * - 2
     - 63:32
     - Sum of the record frequencies, sign-extended
   * - 2
     - 31:0
     - Sum of the record phases, as unsigned
   * - 3
     - 63:48
     - Frequency of the last record
   * - 3
     - 47:32
     - Phase of the last record
   * - 3
     - 31:0
     - Error sum of the last record

A write to the low half of a word is held in a register of its bank and not
written to the SRAM. A write to the high half writes the whole word, with its
low half from the most recent low-half write to the same bank. The held low
half is 0 after a core reset. A read returns the half addressed. The two halves are read by separate accesses, so a
record accumulated between them can leave them from different updates. The Top
Units chapter states whether the sums wrap or saturate.

Configuration writes
--------------------

Each lane takes WINDOW, THRESHOLD and LOOP from the top's registers through
its port register (``cfg_*``) and its own input register, and holds no copy of
its own. An accepted write therefore reaches every lane two cycles after it is
carried out. Clearing RUN stops the scheduler, but the windows and bursts that
the lanes have already started run on to their records, and the three
registers are used at different times in them.

.. list-table::
   :header-rows: 1
   :widths: 15 25 40 20

   * - Register
     - Used
     - Effect of a write after RUN falls while a lane is busy, if it were
       carried out
     - Write refused
   * - WINDOW
     - When a window opens
     - None, since no window opens while RUN is 0
     - RUN = 1, or a lane busy
   * - THRESHOLD
     - In every cycle in which a window searches
     - Changes detection in a window that still searches, so a preamble can
       be missed and the window end with a record of status 1
     - RUN = 1, or a lane busy
   * - LOOP
     - For every point of a tracked burst
     - Changes the loop gains in the middle of a tracked burst and with them
       its record
     - RUN = 1, or a lane busy
   * - PLAN
     - By the scheduler, only while RUN is 1
     - None
     - RUN = 1

A lane is busy while its idle flag, as the top registers it in the lane's port
(``core_lane_idle``, the flag that the MBIST start rule reads), is low. A write
to WINDOW, THRESHOLD or LOOP thus ends with ``apb_pslverr`` and writes nothing
while RUN is 1 or while any of the four flags is low. WINDOW takes the rule
with the other two, although it carries no hazard, so that one rule covers the
three configuration registers. PLAN writes are refused for RUN alone, because
the scheduler reads the plan only while RUN is 1. The refusals that every
clk-domain register and the PLAN window share (core reset, clear sweep,
SRAM_LOCKED) apply as well, and reads are served in any lane state. The
condition is formed in the clk domain from RUN and the four registered flags,
in the cycle in which the clk side carries out the access. An accepted write therefore shows that every lane was idle two
cycles earlier.

Lane idle flag
^^^^^^^^^^^^^^

A lane drives ``lane_idle`` from a register, and the top's lane port registers
it again, so the flag that the rule reads follows the lane's state by two
cycles. The lane lowers the flag while any of the following holds.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Cause
     - Lane state
   * - Lane not ready
     - The clear sweep after a core reset, and from the cycle in which an MBIST
       start reaches the lane's input register until the clear sweep after the
       memory test has ended (``lane_ready`` low)
   * - Window open or closing
     - From the window start in the lane until a peak is accepted, or until
       the window has run out and no peak is left in the acquisition pipeline
   * - Acquisition pending
     - A candidate peak in the acquisition pipeline (``acq_pending``)
   * - Burst tracked
     - From the accepted peak until the last point of the burst has been
       summed
   * - Record pending or held
     - From the end of a burst, or of a window without a peak, until the top
       has taken the record (``rec_ack``)
   * - Dump requested or running
     - From ``dump_start`` at the lane's input register until the last of the
       16 packets has been sent (``dump_busy``)

A stalled stream keeps the flag low. The top takes a record only while its
record queue has room, so once 9 records wait on ``m_axis_tready`` (8 in the
queue and 1 in the output stage), a lane that ends a burst or an empty window
holds its record and its flag stays low until the stream moves again. A dump
needs room in the stream for each packet in the same way. Configuration writes
are refused for as long as that lasts.

A DUMP write lowers the flag of the dumped lane five cycles after it is carried
out, well before the next access can be decided (below), so a configuration
write that follows a DUMP write is refused until that dump has ended. An MBIST
start lowers every flag 21 cycles after the controller accepts it (17 cycles to
the launch, then the port register, the lane's input register and the two flag
registers). A configuration write decided before then, up to 20 cycles after
the acceptance, is accepted. The lanes take its value just before or in the
first cycles of their memory test, when they have no window or burst, so it
acts on nothing before the run has ended.

Window starts in flight
^^^^^^^^^^^^^^^^^^^^^^^

The scheduler can issue a window start on the same edge on which RUN falls,
since its pulse register is loaded from the last cycle with RUN at 1. The
start reaches the flag that the rule reads six cycles later.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Register that holds the start
   * - 0
     - The scheduler's window pulse, loaded on the edge on which RUN falls
   * - 1, 2
     - The two stages of the lane port, the second driving ``win_start``
   * - 3
     - The lane's input register
   * - 4
     - The lane's window state (window open)
   * - 5
     - The lane's ``lane_idle`` register, now low
   * - 6
     - ``core_lane_idle`` in the top's lane port, now low

The rule has no term for starts in flight, because no configuration write can
be decided that early. Counted from the edge on which RUN falls, with T the
``clk`` period and the CTRL write that clears RUN carried out on that edge:

#. The clk side raises its acknowledge one cycle later.
#. The first ``pclk`` edge after that samples the acknowledge. It leaves the
   two-flop synchronizer one ``pclk`` cycle later, and the access ends on the
   edge after that (``apb_pready`` high).
#. The master completes the access on the next edge, and its next access
   takes a setup cycle and an access cycle. The pclk side registers the access
   at the end of the access cycle and raises its request on the next edge,
   six ``pclk`` periods (120 ns) after the edge that first sampled the
   acknowledge.
#. The request passes the clk side's two-flop synchronizer, the bridge
   registers the access on the next edge, and the access is decided in the
   cycle that follows.

The cycle N in which the write is decided therefore satisfies
N > 3 + 120 ns / T: N is at least 20 at 7.142 ns and at least 22 at 6.666 ns,
about 143 ns and 147 ns after RUN falls. A start issued on the edge on which
RUN falls has lowered the flags from cycle 6, so the rule needs N of at least
6. That holds while 120 ns / T is at least 2, that is while ``clk`` runs at
more than a third of the ``pclk`` frequency (16.7 MHz with ``pclk`` at
50 MHz). The block runs ``clk`` at 2.8 or 3.0 times the ``pclk`` frequency. A
reset of the pclk side between the two accesses only lengthens the path,
because the pclk side then waits for its settle count and for the acknowledge
to fall before it sends a request.

The top carries an assertion (``config_write_after_starts``) that no
configuration write is accepted in the cycle of a window start or in the six
cycles after it, which needs N of at least 7 (``clk`` above half the ``pclk``
frequency). A monitor beside the testbench measures the shortest gap from
RUN's fall to a decided configuration write in the testbench's interlock
phases (``make -f tools/interlock.mk interlock-rtl``, and ``interlock-gate``
on the routed netlists): 22 cycles at 140 MHz and 24 cycles at 150 MHz on the
RTL of revision 4.

Software
^^^^^^^^

After the CTRL write that clears ENABLE, software lets the stream drain
(``m_axis_tready`` high until the queued records have left) and any dump
finish (STATUS.DUMP_BUSY = 0) before it writes WINDOW, THRESHOLD or LOOP.
STATUS shows no lane state, so a write that ends with ``apb_pslverr`` while RUN
is 0 is the sign that a lane is still busy. It has changed nothing and is
repeated until it is accepted. A lane whose input stops inside a burst stays
busy until the rest of its payload arrives, and the write is refused until
then. Revisions 1 and 2 need a timed wait instead (`Revisions`_).

Revisions
---------

The revision counts changes made in metal alone within one set of base layers
(Specification, Spare cells and revision). Revision 4 is the base that this
chapter describes. Revision 1 is the base of releases 1.2 to 1.5, and
revisions 2 and 3 are metal-only changes of it. Every revision has the same
ports and registers, and they differ only where the tables say.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 60

   * - Revision
     - ``ID``
     - ``IDCODE``
     - Content
   * - 1
     - 0x42444D01
     - 0x1BD01001
     - Base of releases 1.2 to 1.5. Writes to WINDOW, THRESHOLD and LOOP
       are refused only while RUN is 1.
   * - 2
     - 0x42444D02
     - 0x2BD01001
     - Revision 1 with the revision fields changed in metal
   * - 3
     - 0x42444D03
     - 0x3BD01001
     - Revision 2 with the configuration interlock added in metal. Writes
       to WINDOW, THRESHOLD and LOOP are also refused while a lane is busy
       (`Configuration writes`_).
   * - 4
     - 0x42444D04
     - 0x4BD01001
     - Base of its own, with the configuration interlock of revision 3 and
       the five mends of the table below

Revision 4 mends five faults that revisions 1 to 3 share. The chapter or
section named beside each gives the rule that revision 4 follows.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Unit
     - Fault in revisions 1 to 3
     - Rule
   * - Acquisition
     - A peak on the last searched sample of a window
     - Acquisition chapter
   * - Acquisition
     - The detector's re-arming between windows
     - Acquisition chapter
   * - Histogram
     - A clear of bin 0 after every dump
     - Tracking chapter
   * - APB bridge and TAP
     - The APB and TAP handshakes under a core reset and under ``presetn``
     - `Resets`_
   * - MBIST controller
     - An MBIST start against a window start or a DUMP write in flight
     - `Start against a window start in flight`_

Revisions 1 and 2 carry out a write to WINDOW, THRESHOLD or LOOP with RUN at 0
whatever the lanes do, and the lanes take the value two cycles later, in the
middle of a window or burst if one is in progress. Software for them waits
after the CTRL write that clears ENABLE until every window and burst has
ended, W + 2N + 64 ``clk`` cycles after that write has completed, where W is
WINDOW and N the longest payload of the plan in symbols. The wait counts from
RUN's fall with a valid sample in every cycle: 2 cycles for the last window
start to reach the lane port, W cycles of window, 2N payload samples, up to 40
cycles of acquisition, 1 cycle in the lane's input register and about 16 cycles
to the record, W + 2N + 59 cycles in all, rounded up. Every cycle without a
valid sample lengthens it by one. At WINDOW's reset value and N = 4,095 it
comes to 8,510 cycles (60.8 us at 140 MHz).

TAP
===

The TAP follows the IEEE 1149.1 state machine on ``tck``, with ``trst_n`` as an
asynchronous reset. The instruction register is 4 bits long, captures 0b0001
and holds IDCODE after reset. Registers shift least significant bit first. The
block has no pads, so it has no boundary-scan register, and every instruction
not in the table selects BYPASS.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - IR
     - Instruction
     - Data register
   * - 0b0001
     - IDCODE
     - 32 bits, captures 0x4BD01001. [31:28] are the low four bits of the
       revision in ``ID`` (`Revisions`_)
   * - 0b1111
     - BYPASS
     - 1 bit, captures 0
   * - 0b1000
     - MBIST_START
     - 1 bit. An Update-DR with 1 in the register requests an MBIST start, and
       0 does nothing. The bit shifted out carries no information.
   * - 0b1001
     - MBIST_STATUS
     - 20 bits, captured as in the table below

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Name
     - Meaning
   * - 0
     - busy
     - MBIST run in progress, or a start request that the core has not yet
       answered
   * - 1
     - done
     - Last run has ended, set until the next accepted start
   * - 2
     - pass
     - Fail map all zero. Reads 0 while done is 0
   * - 3
     - refused
     - The answer to the most recent start request was a refusal. Cleared by
       the next accepted start and by ``trst_n``.
   * - 4
     -
     - 0
   * - 19:5
     - fail
     - Fail map, bit 5+i holding MBIST_FAIL bit i. Reads 0 while done is 0

tdo timing
----------

``tdo`` is launched from a register on the rising edge of ``tck``, not on the
falling edge that the standard prescribes. A falling-edge launch would leave
no time within the 20 ns output budget at 25 MHz. In Shift-IR and Shift-DR,
the rising edge that shifts a bit out of the selected register also loads it
into the ``tdo`` register. The bit is therefore on ``tdo`` from that edge to
the next rising edge, and the host must sample it on that next rising edge, one
period later than with a standard TAP. To read an n-bit register, the host
samples ``tdo`` on the n rising edges that each follow a shift edge, the last
of them being the edge that leaves Exit1-IR or Exit1-DR. At all other times
``tdo`` is 0.

Running MBIST
-------------

Software stops the scheduler, waits for any dump and any burst in progress to
end, then loads MBIST_START into the instruction register, shifts 1 into its
data register and passes Update-DR. The start is accepted only if all of the
following hold in the cycle in which the clk side sees the request:

* the core is out of reset and the clear sweep after reset has ended,
* the scheduler run flag is 0,
* every lane's idle flag, as the top registers it, is high (`Lane idle flag`_),
* no window start was issued in that cycle or in the five before it, and no
  dump is requested or running
  (`Start against a window start in flight`_),
* neither statistics bank is updating a record or sweeping,
* no APB access is being served on the clk side,
* no MBIST run is active.

Otherwise the start is refused, and refused is set in MBIST_STATUS. A start
request made while the core is in reset is refused by the TAP itself. A start
request made while the previous one is still unanswered is ignored.

A run tests all 15 macros with March C- and then clears the histogram and
statistics banks. Software polls MBIST_STATUS until done is set and reads pass
and the fail map from the same capture. Busy falls sixteen clk cycles before done
rises, so a read between them shows neither, and software must wait for done
rather than for busy to fall. The same state is visible in STATUS and MBIST_FAIL
over APB. MBIST_FAIL is read in the clk domain and shows the new map from the end
of the march, a whole clear before done rises.
The burst plan must be written again before the scheduler is enabled.

Start against a window start in flight
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The idle flags, as the top registers them, follow a window start by six cycles
(`Window starts in flight`_) and a DUMP write by a few cycles, and a TAP
request is not held back by the APB bridge. The start rule therefore also
refuses a start that is decided in the cycle of a window start or in the five
cycles after it, or while a dump is requested or running. A start that the clk
side answers one to five cycles after RUN falls, with a window start issued on
that edge or shortly before it, is refused, and no window or dump reaches a
lane under test.

Resets
======

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, so the first two rising edges of the domain
clock after the reset pin rises still lie inside the reset. In ``shift`` and
``capture`` the synchronizers are bypassed. Each reset clears only its own
domain.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Reset
     - Minimum length
     - Rule
   * - ``rst_n``
     - 300 ns
     - 40 clk periods, and at least 6 tck and 4 pclk periods when those clocks
       run, so that the pclk side and the TAP side see the core reset
   * - ``presetn``
     - 80 ns
     - 4 pclk periods and 2 clk periods
   * - ``trst_n``
     - 100 ns
     - 2 tck periods plus 2 clk periods (94.3 ns), rounded up

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Ports
     - ``rst_n`` low
     - ``presetn`` low
     - ``trst_n`` low
   * - ``sample_*``, ``frame_sync``
     - Ignored
     - Normal
     - Normal
   * - ``m_axis_*``
     - ``m_axis_tvalid`` = 0, a packet in progress is cut off, and
       ``m_axis_tready`` is ignored
     - Normal
     - Normal
   * - ``apb_*``
     - Accesses to clk-domain registers and SRAM windows end with
       ``apb_pslverr`` = 1 and read data 0. ID and STATUS work.
     - ``apb_pready`` = 0 and no access is accepted
     - Normal
   * - ``tms``, ``tdi``, ``tdo``
     - TAP works. An MBIST start is refused.
     - Normal
     - Held in Test-Logic-Reset, ``tdo`` = 0

During scan the three resets are held high, because the synchronizers are
bypassed and a reset pin then reaches its flops directly.

After ``rst_n`` is released the core clears the histogram and statistics banks
in a sweep of 256 cycles plus a few cycles of pipeline, and STATUS.CORE_READY
stays 0 until the sweep ends. During the sweep, accesses to the statistics
windows are wait-stated until it ends, while other accesses to clk-domain
registers and to the plan window end with ``apb_pslverr``. An access that starts
before STATUS.CORE_READY reads 1 can still end with ``apb_pslverr``. All
clk-domain registers, the record queue, LOST_RECORDS, FRAME and the MBIST state
restart from their reset values. The scheduler stays stopped until ENABLE is
written after the sweep. The clk side's answers to the APB and TAP handshakes
and the MBIST result hold through the reset and are cleared in the first
cycle after it, so a reader that takes them under its synchronized
acknowledge or done sees the answer of the access or run, never a cleared
value, and STATUS and MBIST_STATUS never show done without the pass bit of the
same run.

After ``presetn`` is released, the pclk side waits until the acknowledge from
the clk side is low before it sends a new request. An access that is already in
progress when the pclk side leaves reset is wait-stated and then carried out
normally. When ``presetn`` cuts off a request, the clk side drops it if it is
still waiting there, and an access that the clk side has already carried out
stays done. The pclk side holds the address and data of a request through
``presetn``, so the clk side never takes a partly cleared access. An
interrupted write is therefore done in full or not at all, and the master must
repeat it.

After ``trst_n`` is released the TAP stays in Test-Logic-Reset for the first
two ``tck`` rising edges, whatever ``tms`` is. An MBIST start request that was
on its way to the clk domain when ``trst_n`` was asserted is either delivered
once or dropped. An MBIST run in progress continues, and its result stays
readable. The refused bit of MBIST_STATUS is cleared.

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - Four lanes post records in one cycle
     - All four are taken and accumulated, and none is dropped. Bank 0 serves
       lanes 0 and 2 and bank 1 serves lanes 1 and 3, so the records are taken
       in two pairs (lanes 0 and 1, then lanes 2 and 3). They leave the stream
       in lane order.
   * - A lane ends a burst while the record queue is full and the stream is
       stalled
     - The top does not acknowledge, so the lane holds its record. A second
       record ending meanwhile is dropped in the lane, its next record carries
       status 2 and LOST_RECORDS counts it. No record already taken is lost.
   * - A histogram dump meets counting of a burst in the same bank
     - The dump pauses between bin reads while the burst is counted. A point
       counted before its bin is read is in the dump, and a point counted after
       is kept for the next dump. The other slot of the bank is not changed.
   * - A dump packet and a record are both ready for the stream
     - Queued records go first, then the dump packet. A packet is sent only
       once all its bins have been read, so the stream never waits on a
       partial packet and records flow between packets.
   * - A DUMP write while a dump is busy
     - ``apb_pslverr``, and no dump starts. The running dump continues.
   * - APB read of the plan while the scheduler reads it
     - The scheduler goes first, and the APB read is wait-stated until the
       macro is free.
   * - APB write of the plan, WINDOW, THRESHOLD or LOOP while RUN is 1
     - ``apb_pslverr``, and nothing is written.
   * - APB write of WINDOW, THRESHOLD or LOOP with RUN at 0 while a lane's
       idle flag is low because a window, burst, record or dump is still in
       progress
     - ``apb_pslverr``, and nothing is written (`Configuration writes`_).
   * - APB write of WINDOW, THRESHOLD or LOOP against a window start issued
       on the edge on which RUN falls
     - Cannot meet. The write is decided at least 20 cycles after RUN falls
       (22 at 150 MHz), and the start lowers the flags after 6
       (`Window starts in flight`_).
   * - APB write of WINDOW, THRESHOLD or LOOP after an MBIST start has been
       accepted
     - Carried out if decided up to 20 cycles after the acceptance, before
       the lanes' flags fall. Later, until the clear after the run has ended,
       ``apb_pslverr`` (`Lane idle flag`_).
   * - APB access to a statistics word while a record updates the bank
     - The update ends first and the APB access is served next, before the
       bank takes another record. Neither sees a half-updated word.
   * - APB access to a statistics window during the clear sweep after reset
     - Wait-stated until the sweep ends.
   * - MBIST start while a run is active
     - Refused. The run continues.
   * - MBIST start during a core reset or the clear sweep after reset
     - Refused.
   * - MBIST start while the scheduler runs, a lane is not idle, a statistics
       bank is busy or an APB access is being served on the clk side
     - Refused, so a pending APB access is never cut off. Records already
       queued are still sent on the stream.
   * - MBIST start in the cycle in which an APB access reaches the clk side
     - Either the start is refused, or it is accepted and the access is then
       served as during a run. The Top Units chapter gives the rule.
   * - MBIST start answered 1 to 5 cycles after RUN falls, with a window
       start issued on the edge on which RUN falls or shortly before it
     - Refused (`Start against a window start in flight`_).
   * - MBIST start answered in the cycles after a DUMP write, before the
       lane's idle flag has fallen
     - Refused. A start is refused while a dump is requested or running.
   * - APB access to the PLAN or STATS windows during an MBIST run
     - ``apb_pslverr`` and no effect, until SRAM_LOCKED falls after the final
       clear.
   * - CTRL.ENABLE = 1 written during a core reset, the clear sweep after
       reset or an MBIST run
     - ``apb_pslverr``, STATUS.ENABLE_REFUSED is set and the run flag stays 0.
   * - DUMP write during an MBIST run
     - ``apb_pslverr``, and no dump starts.
   * - ``frame_sync`` while the enable write is still in progress
     - Free. The frame starts at this pulse or at the next one.
   * - ``sample_valid`` drops inside a burst or at its end
     - The burst is processed by valid samples and gives the same record and
       histogram counts as without gaps. After the last payload sample the lane
       finishes the burst without further input. Windows and plan start cycles
       still count clock cycles.
   * - A window opens on a lane that is still tracking a burst
     - Given in the Tracking chapter.
   * - ``rst_n`` asserted during an APB access to the clk domain
     - The access ends with ``apb_pslverr`` = 1 and read data 0, or, where
       the clk side had answered before the reset, with that answer (the read
       data, or ``apb_pslverr`` for a refused write). A cleared value is never
       given as valid. A plan write may or may not have reached the macro.
   * - ``rst_n`` asserted while the clk side answers an MBIST start
     - The start reads refused, or the answer that the controller gave before
       the reset. A start that was accepted has its run cut off by the reset.

Lane interface
==============

Every lane port is in the ``clk`` domain and is registered on both sides, by a
flop inside the lane and a flop in the top. The lane's ``rst_n`` comes from the
top's reset synchronizer. The lane needs its configuration inputs stable while
a window is open or a burst is tracked. The top changes them only after an
accepted configuration write, which needs RUN at 0 and every lane's idle flag
high, so a lane's configuration inputs change only while it is idle, except in
the MBIST case that `Lane idle flag`_ gives (`Configuration writes`_). The
Tracking chapter describes the lane side of every port.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Core reset, already synchronized
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - Scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - Five chain segments, outputs tied low in the RTL and driven by the
       last flop of each segment once the chains are inserted
   * - ``smp_valid``
     - in
     - 1
     - Sample valid
   * - ``smp_i``, ``smp_q``
     - in
     - 8
     - Sample, two's complement
   * - ``win_start``
     - in
     - 1
     - One-cycle pulse that opens the acquisition window
   * - ``win_slot``
     - in
     - 2
     - Slot, valid with ``win_start``
   * - ``win_symbols``
     - in
     - 12
     - Payload symbols of the burst, 1 to 4095, valid with ``win_start``
   * - ``cfg_window``
     - in
     - 16
     - Acquisition window length in clk cycles
   * - ``cfg_threshold``
     - in
     - 16
     - Detection threshold
   * - ``cfg_kp_shift``, ``cfg_ki_shift``
     - in
     - 4
     - Loop gains 2\ :sup:`-kp` and 2\ :sup:`-ki`
   * - ``rec_valid``
     - out
     - 1
     - Record held, with the fields below stable while it is high
   * - ``rec_ack``
     - in
     - 1
     - One-cycle pulse when the top has taken the record
   * - ``rec_slot``
     - out
     - 2
     - Slot
   * - ``rec_status``
     - out
     - 2
     - Status, as in the stream record
   * - ``rec_points``
     - out
     - 16
     - Points counted into the histogram
   * - ``rec_evm``
     - out
     - 32
     - Sum of the squared error magnitude
   * - ``rec_freq``
     - out
     - 16
     - Final loop frequency
   * - ``rec_phase``
     - out
     - 16
     - Final NCO phase
   * - ``dump_start``
     - in
     - 1
     - One-cycle pulse that starts a dump
   * - ``dump_slot``
     - in
     - 2
     - Slot to dump, valid with ``dump_start``
   * - ``dump_grant``
     - in
     - 1
     - One-cycle pulse, room for one packet in the top
   * - ``dump_valid``
     - out
     - 1
     - High for exactly 4 consecutive cycles per packet
   * - ``dump_data``
     - out
     - 64
     - Bins F + 4w to F + 4w + 3 in word w (0 to 3), bin b in bits
       16(b mod 4)+15:16(b mod 4)
   * - ``dump_first_bin``
     - out
     - 8
     - First bin F of the packet, valid with ``dump_valid``
   * - ``dump_busy``
     - out
     - 1
     - From ``dump_start`` until the last packet has been sent
   * - ``lane_idle``
     - out
     - 1
     - Lane ready, with no window open or closing, no candidate peak in the
       acquisition pipeline, no burst tracked, no record pending or held and no
       dump requested or in progress. Read by the MBIST start rule and by the
       configuration write rule
   * - ``lane_ready``
     - out
     - 1
     - 0 during the clear sweep after reset, and from ``bist_start`` until the
       clear sweep after the memory test has ended
   * - ``bist_start``
     - in
     - 1
     - One-cycle pulse, sent only while ``lane_idle`` is high
   * - ``bist_busy``
     - out
     - 1
     - Lane MBIST run in progress
   * - ``bist_done``
     - out
     - 1
     - Set at the end of a run, cleared by the next start
   * - ``bist_fail``
     - out
     - 3
     - Bit 0 burst buffer, bit 1 histogram bank 0, bit 2 histogram bank 1

Record handshake
----------------

The lane raises ``rec_valid`` with the record fields stable. The top takes the
record in cycle t, in which its registered copy of ``rec_valid`` is high, and
its port register drives ``rec_ack`` high at the lane port in cycle t+1. The
lane drives ``rec_valid`` low at the port from cycle t+3 for at least one
cycle. The top ignores its registered copy of ``rec_valid`` in cycles t+1 to
t+4, so a new record is taken no earlier than cycle t+5. A lane that ends a
burst while it still holds an unacknowledged record keeps the held record,
drops the new one and sends status 2 on its next record.

Dump handshake
--------------

After ``dump_start`` the lane reads the 256 bins of the slot, with read and
clear, in 16 packets of 16 bins in ascending order. For each packet it first
reads the 16 bins into a packet buffer. It then waits for a ``dump_grant``
pulse and drives ``dump_valid`` for 4 consecutive cycles with the 4 words. The
lane counts at most one outstanding grant, so a grant may arrive before the
lane needs it. The top sends a grant only when it has room for a whole packet
and has no grant outstanding for that lane. Bins are read only while their bank
is idle. A bank is busy from the acceptance of a peak for a slot in that bank
until the last point of the burst has been counted.
