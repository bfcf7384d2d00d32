===========
Integration
===========

``bdm_top`` is delivered as a hard block for IHP SG13G2 with its own power grid
up to TopMetal2. The outline is a 3:2 rectangle, planned at about 3,090 x
2,060 um, with samples on the west edge, the stream on the east edge, APB, TAP
and scan on the south edge, and ``clk`` and ``rst_n`` at the southwest corner.
The block uses every routing layer of the kit, so chip wiring must pass around
it. The outline and the timing figures in this chapter are the plan's estimates
until the layout is signed off.

Clocks
======

The block has three clocks, asynchronous to one another in functional use:
``clk`` at 140 MHz, ``pclk`` at 50 MHz and ``tck`` at 25 MHz. The clock pins
are timed with an ``sg13g2_buf_8`` driver. The core clock tree of the block is
built from the southwest corner, where the chip's clock pad lies.

The insertion delay from the ``clk`` pin to the core registers is about 4.4 ns
at the slow corner (at most 5.1 ns with the 5% derate). The chip clock tree
balances to this latency, which the Liberty view of the block gives. The stream
port registers are balanced like every other register, so the stream outputs
change at the same point in the cycle as the rest of the block's outputs.

In scan shift the tester drives all three clock pins from one 25 MHz source.

Resets
======

``rst_n``, ``presetn`` and ``trst_n`` are active low. They may be asserted at
any time without a clock and are released inside the block through two-flop
synchronizers, so no timing is required of their release. Each clears only its
own domain, and they can be applied in any order. The minimum lengths and the
behaviour of the ports in each reset are given in the Interface chapter. All
three must be held high during scan, because the synchronizers are then
bypassed.

After a power-up or a core reset, software waits until STATUS.CORE_READY reads
1, writes the burst plan and the configuration registers, and then sets
CTRL.ENABLE. The plan and the configuration registers accept writes only while
the scheduler is stopped, so a change of either starts with a write of 0 to
CTRL.ENABLE.

Port timing
===========

The port budgets are listed with the ports in the Interface chapter. They are
external delays relative to the mean clock arrival at the block's registers
(about 3.4 ns after the ``clk`` pin at the slow corner), not to the ``clk`` pin
itself, so chip integration must give the external logic the same clock
latency. The earliest input arrival is 0 ns, inputs are driven by
``sg13g2_buf_4`` and outputs are loaded with 10 fF. Hold at the input registers
is repaired inside the block against the 0 ns earliest arrival.

The sample bus and ``frame_sync`` come from the channelizer and enter at the
height of the sample corridor on the west edge. ``sample_valid[n]``,
``sample_i[8n+7:8n]`` and ``sample_q[8n+7:8n]`` belong to lane n, which is the
nth lane from the west. The stream goes to the capture buffer on the east edge.

Power
=====

Supply enters at six TopMetal2 taps per rail, three on the north edge and three
on the south. These taps are the sources for the block's IR-drop analysis, so
the chip grid must hold each tap at the supply voltage. Within the block the
static drop stays within 1.6% at the larger of the workload and MBIST power,
shared as 1.0% for the top and 0.6% for a lane. All-macro MBIST is expected to
draw the most power, with about 70 mW in the SRAMs against about 33 mW in the
workload. The TopMetal2 straps of the block follow the TM2.bR spacing rule,
and a chip ring or strap that runs beside them must keep 5 um where either
line is wider than 5 um.

Scan
====

The block has twenty scan chains from ``scan_in[n]`` to ``scan_out[n]``, all of
lengths within 5% of one another, stitched in placement order with lockup
latches at every domain and lane crossing. Shift runs at 25 MHz with
``scan_mode`` = 1 and ``scan_en`` = 1. Capture runs on the functional clocks
with ``scan_mode`` = 1 and ``scan_en`` = 0. In functional use both are 0. Every
clock gate is open while ``scan_en`` is 1. The chain order is delivered with
the netlist.

MBIST and TAP
=============

MBIST runs March C- on all 15 SRAMs at once, at speed in functional mode, and
is controlled from the TAP. The sequence, the start conditions and the status
register are given in the Interface chapter. A run takes about 20 us. The
scheduler must be stopped, and no burst, dump or APB access may be in progress,
or the start is refused. The burst plan must be rewritten afterwards.

The TAP has IDCODE, BYPASS and the two MBIST instructions, and no boundary-scan
register, since the block has no pads. ``tdo`` is launched on the rising edge
of ``tck`` and is always driven. A chip that links this TAP with others must
sample it one ``tck`` edge later than a standard TAP, as the Interface chapter
describes, and generate any pad enable itself.

Hand-off views
==============

The Makefile builds the views that are handed to chip integration from the
routed database of each level.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - Layout of the top, with the four lane instances merged in
   * - LEF
     - Abstract with pins, obstructions and the TopMetal2 supply taps
   * - Liberty
     - Timing views at the slow and fast corners, with the clock latency to
       the port registers
   * - Netlist
     - Gate-level Verilog of the top and the lane, with scan inserted
   * - SPEF
     - Extracted parasitics of the top and the lane
   * - SDC
     - Constraints for ``func``, ``shift`` and ``capture``
   * - Scan chain order
     - Order of the flops in each of the twenty chains

The routed-netlist MBIST and TAP simulation results are delivered with the
views.
