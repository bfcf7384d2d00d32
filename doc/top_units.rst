=========
Top Units
=========

The top holds the four lane instances and the logic that serves them: the
sample input pipeline, the frame scheduler with its burst plan memory, the
statistics banks with the record queue, the stream output, the APB3 registers,
the MBIST controller and the TAP. Everything except the APB slave and the TAP
runs on ``clk``. The APB slave runs on ``pclk`` and reaches the ``clk`` domain
through a request and acknowledge handshake. The TAP runs on ``tck``. Every lane
port has a register on the top side (``bdm_lane_port``, one per lane), so a path
between the top and a lane runs from one register to another.

Sample input
============

``sample_valid``, ``sample_i``, ``sample_q`` and ``frame_sync`` are registered at
the west edge. The samples then pass two more register stages toward the lanes,
the same for every lane, and the lane registers them once more at its input.
A sample that is on the top ports in cycle t is therefore in the lane's input
register in cycle t + 4, for all four lanes. The registered ``frame_sync`` goes
to the scheduler. The valid bits and ``frame_sync`` are held at 0 while the core
is in reset, so samples and frame pulses are ignored then.

Window alignment
----------------

A plan entry with start cycle S opens its window after the sample that was on
the sample ports S cycles after the ``frame_sync`` pulse was on its port, so the
first sample searched is the one that arrived S + 1 cycles after it. The window
pulse (``win_start`` with ``win_slot`` and ``win_symbols``) leaves a scheduler
register, passes two register stages in ``bdm_lane_port`` and reaches the lane's
input register in the same cycle as that sample, which is cycle f + S + 4 when
the pulse was on the port in cycle f. The smallest start that can be met is 2. An
entry with a start of 0 or 1 opens as if its start were 2.

Frame scheduler
===============

The burst plan is a 256 x 32 single-port SRAM written over APB. Each word is one
entry.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - Start cycle S after ``frame_sync``
   * - [27:16]
     - Payload symbols of the burst, 1 to 4095. An entry with 0 ends the plan.
   * - [29:28]
     - Slot
   * - [31:30]
     - Lane

The scheduler walks the entries from address 0 in every frame. It reads them
ahead into a queue of eight entries, so consecutive entries can open their windows
in consecutive cycles. An entry holds its place for five cycles from the read to
the cycle after it opens, so a queue of five or more sustains one window a cycle. The head entry opens when the frame cycle count has reached
its start. The comparison is "start not above the count", so an entry whose start
is not above that of the entry before it opens one cycle after that entry. The
plan ends at the first entry with zero payload symbols, or after entry 255, which
then opens normally. The reads run on past the end of the plan into the next
frame's entries, so a new frame finds its first entries already queued. The frame
cycle count saturates at 65,535.

The scheduler runs only while its run flag (``CTRL.ENABLE``, read back as RUN) is
set.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Run flag
   * - Core reset
     - Cleared
   * - Write of CTRL with ENABLE = 0
     - Cleared
   * - Write of CTRL with ENABLE = 1 after the clear sweep, no MBIST run active
     - Set
   * - Write of CTRL with ENABLE = 1 in core reset, during the clear sweep or
       during an MBIST run
     - Unchanged, the write ends with ``pslverr`` and ENABLE_REFUSED is set
   * - Accepted MBIST start
     - Already 0, because a start is accepted only with the flag cleared

When the flag is cleared the queue is emptied at once and no further window
opens. Windows already open run on in the lanes. When it is set, the queue is
refilled from address 0 and the first entry is ready four cycles later, before
the APB write has completed, so any ``frame_sync`` after that completion starts
a frame normally. ``frame_sync`` pulses that arrive while the flag is cleared
start no frame.

A ``frame_sync`` that arrives before the plan of the current frame has ended
starts the new frame at once. The remaining entries of the old frame are
dropped, and the queue is refilled from address 0. The first entry of the new
frame is then ready at frame cycle 6, so entries with a start below 6 open up to
four cycles late in that frame.

The plan is not cleared by reset or after MBIST. Software must write it after
every core reset and every MBIST run before it sets ENABLE. Plan writes while the
run flag is set are refused (see APB below). Plan reads are served at any time,
after the scheduler's own reads. The scheduler reads the plan in every cycle
while entries fall due in consecutive cycles, so a read waits up to 256
cycles: a plan of 256 entries due in consecutive cycles is read in 256
consecutive cycles, the next frame's first eight entries read ahead included.

FRAME counts every ``frame_sync`` pulse after core reset, whether or not the
scheduler runs, and wraps at 16 bits. A record carries the FRAME value of the
cycle in which the top takes it from the lane.

Statistics
==========

Two 256 x 64 single-port SRAMs hold the statistics. The bank is lane[0]. A
(lane, slot) pair owns four words at address {lane[1], slot[1:0], word[1:0]}.
Addresses 32 to 255 of each bank are unused, are cleared with the rest and can be
read and written over APB.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Word
     - Bits
     - Content
   * - 0
     - [63:32]
     - Burst count
   * - 0
     - [31:0]
     - Sum of ``rec_points``
   * - 1
     - [63:0]
     - Sum of ``rec_evm``
   * - 2
     - [63:32]
     - Sum of ``rec_freq``, sign-extended to 32 bits
   * - 2
     - [31:0]
     - Sum of ``rec_phase`` taken as unsigned
   * - 3
     - [63:48], [47:32], [31:0]
     - Last record: freq, phase, evm

Every record is counted, whatever its status. All sums wrap at their field
width, and the two fields of words 0 and 2 do not carry into each other.

Taking records
--------------

Bank 0 serves lanes 0 and 2, bank 1 lanes 1 and 3. Each bank takes one record at
a time and prefers the lower lane when both wait. When it takes a record it
copies it, pulses ``rec_ack`` toward the lane and ignores that lane's
``rec_valid`` for the next four cycles, which covers the lane's drop of
``rec_valid``. The update reads words 0 to 2, writes word 3, and writes words 0
to 2 back after a four-stage 16-bit adder. A bank takes its next record 10
cycles after the last one. Four records posted in the same cycle are therefore
taken in two pairs: lanes 0 and 1 at once, lanes 2 and 3 ten cycles later. Each
record then goes to the record queue, bank 0 first when both banks finish in the
same cycle.

A record is taken only when a place in the queue is free for it, counted from
the take. With the stream running, the queue never fills, because two records
leave in the time a bank needs for one update.

Clear sweep
-----------

After core reset both banks are written with zeros at all 256 addresses, which
takes 256 cycles. The same sweep runs at the end of every MBIST run. STATUS.CORE_READY
becomes 1 when the first sweep after reset has ended and every lane reports
``lane_ready``. It stays 1 until the next core reset.

Stream output
=============

The stream carries packets of 64-bit words, each ended by ``m_axis_tlast``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - tuser
     - Word
     - Bits
   * - 0
     - 0
     - [63:56] 0xB0, [55:54] lane, [53:52] slot, [51:50] status, [49:48] 0,
       [47:32] frame number, [31:16] 0, [15:0] points
   * - 0
     - 1
     - [63:32] evm, [31:16] freq, [15:0] phase
   * - 1
     - 0
     - [63:56] 0xD0, [55:54] lane, [53:52] slot, [51:40] 0, [39:32] first bin,
       [31:0] 0
   * - 1
     - 1 to 4
     - Bins first + 4(w - 1) + j in bits [16j+15:16j], j = 0 to 3

Packets are never interleaved. At each packet boundary a queued record goes
first, and a complete dump packet goes only when the queue is empty. The records
of one lane leave in the order in which the lane posted them. Four records posted
in the same cycle leave in the order lane 0, 1, 2, 3. The order of records of
different lanes posted in different cycles follows the order in which their
updates end.

The record queue holds eight records. A record leaves the queue when its second
word enters the output stage, which holds up to three words (a feed register, the
output register and its holding register). When the stream stalls, nine records
are taken before the top stops taking records, and each lane then holds one more
record itself. A lane that ends another burst while it holds a record drops the
new record and marks its next record with status 2. LOST_RECORDS counts the
records that arrive with status 2. It saturates at 65,535.

``m_axis_tvalid`` is 0 while the core is in reset and until the first packet.
The output registers and the capture of ``m_axis_tready`` sit in their own module
(``bdm_stream_port``), fed by a plain register stage. They are clocked from the
balanced tree like the rest of the core, as the Integration chapter explains.

Histogram dump
--------------

A write of DUMP with a lane and slot starts a dump of that slot: the top sends
``dump_start`` to the lane, then one ``dump_grant`` per packet, each when the
single packet buffer of the top is empty. The lane answers each grant with four
words. The 16 packets leave with first bins 0, 16, ... 240. DUMP_BUSY stays 1
from the write until the 16th packet has entered the output stage and the lane's
``dump_busy`` has fallen. Only one dump runs at a time.

A dump and the counting of points never block each other. The lane reads (and
clears) a bin only while no point of a tracked burst of a slot in that bank is
being counted, so a burst in the same bank pauses the dump between bin reads.
Records are not held up by a dump, because a dump packet only enters the stream
when it is complete and no record is queued.

APB registers
=============

APB3 runs on ``pclk``. Addresses are byte addresses of 32-bit registers, and
``apb_paddr[1:0]`` is ignored. ID, STATUS and unmapped addresses are answered on
the ``pclk`` side. All other addresses reach the ``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO, pclk
     - 0x42444D04
     - [31:8] identification, [7:0] revision from ``bdm_revision``
   * - 0x0004
     - STATUS
     - RO, pclk
     - 0x00000000
     - [0] CORE_READY, [1] RUN, [2] MBIST_BUSY, [3] MBIST_DONE, [4] MBIST_PASS,
       [5] ENABLE_REFUSED, [6] DUMP_BUSY, [7] SRAM_LOCKED
   * - 0x0008
     - CTRL
     - RW, clk
     - 0x00000000
     - [0] ENABLE (reads the run flag), [8] write 1 clears ENABLE_REFUSED (reads 0)
   * - 0x000C
     - WINDOW
     - RW, clk
     - 0x00000100
     - [15:0] acquisition window in clk cycles
   * - 0x0010
     - THRESHOLD
     - RW, clk
     - 0x0000A020
     - [15:0] detection threshold
   * - 0x0014
     - LOOP
     - RW, clk
     - 0x00000062
     - [3:0] kp shift, [7:4] ki shift
   * - 0x0018
     - DUMP
     - W start, R busy, clk
     - 0x00000000
     - Write: [1:0] lane, [5:4] slot. Read: [0] DUMP_BUSY
   * - 0x001C
     - LOST_RECORDS
     - RO, clk
     - 0x00000000
     - [15:0] records received with status 2, saturating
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
     - RW, clk
     - not cleared
     - Plan word a at 0x0400 + 4a
   * - 0x1000 to 0x17FF
     - STATS0
     - RW, clk
     - cleared by the sweep
     - Bank 0 word a: [31:0] at 0x1000 + 8a, [63:32] at 0x1004 + 8a
   * - 0x1800 to 0x1FFF
     - STATS1
     - RW, clk
     - cleared by the sweep
     - Bank 1, as STATS0

Unused bits read as 0. A statistics write of a low half (address bit 2 = 0) is
held in a register and not written to the SRAM. A write of a high half writes
the whole word, with the held low half below it. Each bank holds its own low
half, which is shared by all addresses of that bank. A read returns the half that is addressed.

Transfers and wait states
-------------------------

Outputs are registered, so an access to ID, STATUS or an unmapped address ends
with one wait state (``apb_pready`` high in the second cycle of the access
phase). An access to the ``clk`` domain places the address, write data and
direction in ``pclk`` registers, which hold them while the request is high. The
request passes a two-flop synchronizer into ``clk``, the ``clk`` side performs
the access and raises its acknowledge with the read data and error held in
``clk`` registers. The acknowledge passes a two-flop synchronizer back into
``pclk``, where read data and error are captured and ``apb_pready`` is raised.
The request then falls, and the ``clk`` side lowers its acknowledge when it sees
that. A new request waits until the acknowledge is seen low. Such an access has
at least four wait states. More are added while a plan read waits for the
scheduler, while a statistics access waits for a record update (up to 10 cycles
for each record that the bank has already started) or for the clear sweep.

``apb_pslverr`` is 1, and read data 0, in the following cases. Nothing is written
in any of them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Condition
   * - Unmapped address (0x0028 to 0x03FF, 0x0800 to 0x0FFF, 0x2000 and above)
     - Always
   * - Write of ID, STATUS, LOST_RECORDS, FRAME or MBIST_FAIL
     - Always
   * - Any ``clk``-domain register, or PLAN
     - Core in reset, or the clear sweep after reset has not ended
   * - STATS0, STATS1
     - Core in reset. During the clear sweep these accesses wait instead.
   * - PLAN, STATS0, STATS1
     - SRAM_LOCKED (an MBIST run owns the memories)
   * - Write of PLAN
     - Run flag set
   * - Write of WINDOW, THRESHOLD or LOOP
     - Run flag set, or any lane's idle flag low (Interface chapter,
       Configuration writes)
   * - Write of CTRL with ENABLE = 1
     - SRAM_LOCKED, and the reset and sweep cases above (ENABLE_REFUSED is set)
   * - Write of DUMP
     - A dump is busy, or SRAM_LOCKED

ENABLE_REFUSED lives in the ``pclk`` domain. It is set when a CTRL write with
ENABLE = 1 ends with ``apb_pslverr``, and cleared by a CTRL write with bit 8 set.
A write that both clears and is refused leaves it set. ``presetn`` clears it.
The other STATUS bits are ``clk``-domain levels seen through two-flop
synchronizers, two to three ``pclk`` cycles late.

Resets
======

Each reset clears only its own domain. Each enters through a two-flop reset
synchronizer, which asserts at once and releases after two edges of its own
clock. The synchronized ``rst_n`` also drives the lanes.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 40 clk cycles, and at least 6 tck and 4 pclk periods when those clocks
       run (300 ns)
     - The ``pclk`` side and the TAP must see the core reset through their
       synchronizers and end a pending request
   * - ``presetn``
     - 4 pclk cycles (80 ns) and 2 clk cycles
     - The ``clk`` side must see the request fall and drop it
   * - ``trst_n``
     - 100 ns (2.5 tck cycles) and 2 clk cycles
     - The ``clk`` side must see the MBIST start request fall

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Behaviour while the logic behind it is in reset
   * - ``sample_*``, ``frame_sync``
     - Ignored while ``rst_n`` is low
   * - ``m_axis_*``
     - ``m_axis_tvalid`` = 0 while ``rst_n`` is low, and outputs at 0
   * - APB, ``presetn`` low
     - ``apb_pready`` = 0, nothing is accepted. A transfer cut by ``presetn``
       is dropped by the ``clk`` side if it is still waiting; a register write
       that had already been performed stays done.
   * - APB, ``rst_n`` low
     - ID and STATUS work, all other mapped accesses end with ``apb_pslverr``,
       including one that was waiting when ``rst_n`` fell
   * - TAP, ``trst_n`` low
     - Test-Logic-Reset, IR = IDCODE, ``tdo`` = 0, MBIST REFUSED cleared
   * - TAP, ``rst_n`` low
     - The TAP works. An MBIST start is refused.

MBIST
=====

An MBIST run is started from the TAP (instruction MBIST_START, Update-DR with
1). The ``clk`` side accepts the start only if all of the following hold:

* the core is out of reset and its first clear sweep has ended,
* the run flag is 0,
* every lane reports ``lane_idle``,
* neither statistics bank is updating a record or sweeping,
* no APB access to the ``clk`` domain is in progress,
* no MBIST run is active.

Otherwise the start is refused, and MBIST_STATUS.REFUSED is set. REFUSED gives
the answer to the most recent start request, so an accepted start clears it. A
start request made while the previous one is still unanswered is ignored.

An accepted run sets SRAM_LOCKED and clears DONE at once. Sixteen cycles later it
sets MBIST_BUSY, clears PASS and the fail map, and starts the three top engines
and the lanes' own engines together. Each engine switches ``A_BIST_EN`` only with
the macro disabled, with one idle cycle on each side of the switch, and runs
March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) with solid
backgrounds, 2,560 accesses, 2,564 cycles from start to done. When all engines
are done, the fail map and PASS (1 if the map is zero) are taken, the statistics
banks are swept and the lanes clear their histogram banks. When those clears
have ended, SRAM_LOCKED and MBIST_BUSY fall, and DONE is set sixteen cycles
later. A run takes 2,861 cycles (about 20.4 us): 2,829 cycles were measured in
simulation before the two sixteen-cycle steps were added.

The status reaches the TAP and the APB STATUS register through two-flop
synchronizers, one for each flag. Because MBIST_BUSY and DONE change sixteen
cycles apart, no read shows both set, and a read between them shows neither.
PASS and the fail map are not synchronized. They settle with the capture, a
whole clear before DONE rises, and hold until sixteen cycles after DONE falls,
so the TAP and the pclk side take them only while their synchronized DONE is
high and show DONE one edge after it. They read 0 while DONE is 0. Two
assertions in the controller check that PASS and the fail map are steady for
twelve cycles (two ``tck`` periods) on each side of a change of DONE.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Fail map bit
     - Macro
   * - 0, 1, 2
     - Lane 0 burst buffer, histogram bank 0, histogram bank 1
   * - 3, 4, 5
     - Lane 1, as lane 0
   * - 6, 7, 8
     - Lane 2, as lane 0
   * - 9, 10, 11
     - Lane 3, as lane 0
   * - 12
     - Burst plan
   * - 13, 14
     - Statistics bank 0, bank 1

TAP
===

The TAP follows the IEEE 1149.1 state machine on ``tck``. The instruction
register has 4 bits and captures 0b0001. Every instruction not listed selects
BYPASS.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - IR
     - Instruction
     - Data register
   * - 0b0001
     - IDCODE
     - 32 bits, captures 0x4BD01001, with [31:28] from the low four bits of
       ``bdm_revision``. Selected after reset.
   * - 0b1111
     - BYPASS
     - 1 bit, captures 0
   * - 0b1000
     - MBIST_START
     - 1 bit, captures 0. Update-DR with 1 requests a start.
   * - 0b1001
     - MBIST_STATUS
     - 20 bits: [0] busy, [1] done, [2] pass, [3] refused, [4] 0, [19:5] fail map

The busy bit is also 1 from Update-DR of a start until the core has answered it,
and until its acknowledge has fallen again, which takes about eight ``tck`` cycles. The other bits are ``clk``-domain levels
seen through two-flop synchronizers. The fail map is stable while done is 1.

``tdo`` deviates from the standard: it is launched by a rising-edge register,
because a falling-edge launch leaves no time within the specification's output
budget at 25 MHz. At the rising edge that shifts a bit out (in Shift-DR or
Shift-IR), that bit is loaded into the ``tdo`` register, so it is on ``tdo``
from just after that edge until the next rising edge. A bench samples it at the
next rising edge, or at the falling edge in between. Outside the shift states
``tdo`` is 0.

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Four lanes post records in the same cycle
     - All are taken, lanes 0 and 1 at once and lanes 2 and 3 ten cycles later,
       and they leave the stream in lane order. None is lost while the queue has
       room.
   * - Record queue full while the stream is stalled
     - No record is taken. Lanes hold one record each, and a further burst of a
       holding lane is dropped and counted through status 2 in LOST_RECORDS.
   * - Histogram dump against counting in the same bank
     - Counting goes first, the dump pauses between bin reads.
   * - APB access to a statistics bank during a record update
     - The update ends first, then the access is served. Both are atomic, and
       an access that is waiting goes before the next record.
   * - APB plan read while the scheduler reads entries
     - The scheduler goes first. The read waits until the scheduler's reads
       pause, up to 256 cycles with a plan of 256 entries due in consecutive
       cycles.
   * - APB plan write, or WINDOW, THRESHOLD or LOOP write, while running
     - Refused with ``apb_pslverr``
   * - WINDOW, THRESHOLD or LOOP write while stopped and a lane is not idle
     - Refused with ``apb_pslverr``
   * - APB access to PLAN or STATS during MBIST
     - Refused with ``apb_pslverr``, STATUS.SRAM_LOCKED = 1
   * - CTRL.ENABLE = 1 during MBIST or the clear sweep
     - Refused with ``apb_pslverr`` and ENABLE_REFUSED
   * - MBIST start while busy, running, in core reset or during the clear sweep
     - Refused, MBIST_STATUS.REFUSED = 1
   * - MBIST start in the same cycle as an APB access reaching the ``clk`` side
     - The start is refused if the access request is already up in that cycle,
       otherwise the start wins and the access meets SRAM_LOCKED
   * - DUMP write while a dump is busy
     - Refused with ``apb_pslverr``, the running dump continues
   * - Statistics reads during the clear sweep after reset
     - Wait until the sweep ends
