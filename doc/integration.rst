===========
Integration
===========

``bdm_top`` is delivered as a hard block for IHP SG13G2 with its own power grid
up to TopMetal2. The die is 3,090.72 x 2,060.1 um. Samples enter on the west
edge, the stream leaves on the east edge, and APB, TAP and scan sit on the
south edge, with ``clk`` and ``rst_n`` at the southwest corner. Signals are
routed up to TopMetal1 and the grid uses TopMetal2, so chip wiring must pass
around the block. The figures in this chapter come from the layouts and the
sign-off run named in the README's targets table. Those at the typical corner
(power and IR drop) rest on the kit's typical models and are estimates.

Clocks
======

The block has three clocks, asynchronous to one another in functional use:
``clk`` at 140 MHz or 150 MHz (`Speed grades`_), ``pclk`` at 50 MHz and
``tck`` at 25 MHz. Each enters at
its pin with an ``sg13g2_buf_8`` assumed as the driver. The ``clk`` tree runs
from the southwest corner along a buffered trunk to a tap under the lane row,
then in two mirrored levels to the four lane clock pins and to the top's own
tree. Each lane has its own tree from its pin. The ``pclk`` and ``tck`` trees
are delayed to the same arrival as the core registers, so that shift, which
runs the three clocks from one source, holds across their crossings.

The arrival of the rising edge at each group of sinks, counted from the clock
pin with the late derate, is given below (``make own-latency``, routed top
with its hand-off views).

.. list-table::
   :header-rows: 1
   :widths: 12 38 25 25

   * - Clock
     - Sinks
     - Slow corner (ns)
     - Fast corner (ns)
   * - ``clk``
     - Lane clock pins (4)
     - 1.80 to 1.83
     - 0.82 to 0.83
   * - ``clk``
     - Lane port registers, through the lane's own tree (0.99 ns at the
       slow corner)
     - about 2.81
     - not measured
   * - ``clk``
     - Top registers next to the ports (207)
     - 2.60 to 2.70, mean 2.63
     - 1.17 to 1.22
   * - ``clk``
     - Other top registers (4,455), gated and spare ones included
     - 2.58 to 3.59, mean 2.92
     - 1.13 to 1.62
   * - ``clk``
     - The three top SRAMs
     - 2.58 to 2.68
     - 1.15 to 1.20
   * - ``pclk``
     - APB registers (108)
     - 2.75 to 2.77
     - 1.18 to 1.19
   * - ``tck``
     - TAP registers (75)
     - 2.77 to 2.78
     - 1.20 to 1.21

The latest ``clk`` arrival at any register of the block is 3.59 ns at the
slow corner, against the 5.1 ns that the specification allows, and the lane
registers of all four lanes lie within 0.42 ns of one another (0.19 ns at the
fast corner). The arrivals do not depend on the grade.

Speed grades
============

The block is signed off in two speed grades on one layout, 140 MHz and
150 MHz, and carries 280 or 300 Msym/s. Only the core clock differs: ``clk``
has a period of 7.142 ns or 6.666 ns in ``func`` and ``capture``. ``pclk``,
``tck``, ``shift``, the uncertainties, the port budgets in nanoseconds and the
reset lengths are the same in both grades, as the Specification chapter
lists under Speed grades. The logic at the ports therefore has the same time
outside the block at either clock.

Each level has one GDS, one LEF, one Liberty view and one SPEF per corner and
one netlist, and these serve both grades. The constraints are the only views
that depend on the grade. The hand-off holds one constraint set for each mode,
corner and grade, and a chip takes the set of the grade at which it runs the
block. MBIST runs at speed on the grade's clock.

Port timing
===========

The port budgets are listed with the ports in the Interface chapter. They are
external delays counted from the mean clock arrival at the block's registers
(about 2.92 ns after the clock pin at the slow corner and 1.31 ns at the
fast corner, in release 1.3's layout), not from the clock pin. The chip's clock tree must therefore deliver
the clock to the logic that drives and receives these ports about that much
later than to the block's clock pin, or the external logic gets less time by
the difference. The hand-off SDCs state the resolved reference for each mode
and corner, and the Liberty views give the clock-to-output and setup arcs at
the pins. The
earliest input arrival is 0 ns, inputs are driven by ``sg13g2_buf_4`` and
outputs are loaded with 10 fF. Hold at the input registers is repaired inside
the block against the 0 ns earliest arrival.

The sample bus and ``frame_sync`` enter at the height of the sample corridor
on the west edge. ``sample_valid[n]``, ``sample_i[8n+7:8n]`` and
``sample_q[8n+7:8n]`` belong to lane n, which is the nth lane from the west.
The stream goes to the capture buffer on the east edge.

Resets
======

``rst_n``, ``presetn`` and ``trst_n`` are active low. They may be asserted at
any time without a clock and are released inside the block through two-flop
synchronizers, so their release needs no timing. Each clears only its own
domain, and they can be applied in any order.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum length
     - Covers
   * - ``rst_n``
     - 300 ns
     - 40 ``clk`` periods, and at least 6 ``tck`` and 4 ``pclk`` periods
       when those clocks run
   * - ``presetn``
     - 80 ns
     - 4 ``pclk`` periods and 2 ``clk`` periods
   * - ``trst_n``
     - 100 ns
     - 2 ``tck`` periods and 2 ``clk`` periods

After power-up all three are asserted together. After a core reset, software
waits until STATUS.CORE_READY reads 1 (the clear sweep takes about 260
``clk`` cycles), writes the burst plan and the configuration registers, and
then sets CTRL.ENABLE. The plan accepts writes only while the scheduler is
stopped, and the configuration registers only while it is stopped and every
lane is idle. To change them later, software clears ENABLE, lets the stream
drain and any dump finish, and repeats a write that ends with
``apb_pslverr``, since STATUS shows no lane state (Interface chapter,
Configuration writes). A stream stalled until records back up keeps these
writes refused. The behaviour of every port in each reset is given in the
Interface chapter. All three resets must be held high during ``shift`` and
``capture``, because the synchronizers are then bypassed.

Power
=====

Each rail enters at six TopMetal2 taps, three on its northmost strap and three
on its southmost, at a sixth, a half and five sixths of the die width. The
taps are the sources of the block's IR-drop analysis, so the chip grid must
hold each of them at the supply voltage.

Sign-off computes the power on the workload at the typical corner. The IR
analysis takes its power from the RTL bench's activity, with a default
activity on the nets that the RTL does not name, which gives more, and it runs
on the workload and on an MBIST run. The static drop is analysed at 1.25 times
the larger of the two powers against shares of 0.75% for a lane and 1.25% for
the top (0.6% and 1.0% at the power itself). Power, and with it the supply
current and the drop, grows with the clock, so the 150 MHz grade gives the
larger figures. If the taps share the current equally, each carries a sixth of
it. The figures below are those of the release 1.3 run (the Release 1.3 run
record) and rest on typical models, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 140 MHz grade
     - 150 MHz grade
     - Limit at 140 and 150 MHz
   * - Sign-off power on the workload, one lane
     - 16.50 mW
     - 17.58 mW
     - 18.4 and 19.72 mW
   * - Sign-off power on the workload, block
     - 84.36 mW
     - 89.98 mW
     - 94.2 and 100.93 mW
   * - Sign-off power on the workload, top's own cells
     - 18.36 mW
     - 19.64 mW
     - 28.1 and 30.11 mW
   * - IR analysis power of the block, workload
     - 195.3 mW
     - 209.3 mW
     -
   * - IR analysis power of the block, MBIST run
     - 144.5 mW
     - 154.8 mW
     -
   * - Supply current at 1.2 V, larger case
     - 163 mA (workload)
     - 174 mA (workload)
     -
   * - Static drop in a lane at 1.25 times, VDD and VSS
     - 0.464%, 0.524%
     - 0.497%, 0.561%
     - 0.75%
   * - Static drop at the top at 1.25 times, VDD and VSS
     - 0.917%, 1.013%
     - 0.982%, 1.083%
     - 1.25%

At the top the analysis takes each lane's power evenly from the joints on the
lane's supply pins. The chip grid's own drop to the taps adds to these.

The TopMetal2 straps are 4.5 um wide with at least 10 um between them, so the
kit's TM2.bR rule never applies inside the block. A chip ring or strap that
runs beside them for over 50 um must keep 5 um where either line is wider
than 5 um.

The supply wiring of both levels is held to the technology LEF's DC current
limits at 150 MHz and 1.25 times the larger of the workload and MBIST powers
(Specification chapter, Current density). The figures rest on typical-corner
power and activity, so they are estimates, and the limits are the kit's at
105 C.

.. list-table:: Worst ratio of current to limit, 150 MHz at 1.25 times the larger power (release 1.4 record)
   :header-rows: 1
   :widths: 40 30 30

   * - Layer
     - Lane
     - Top
   * - Metal1
     - 0.103
     - 0.366
   * - Via1
     - 0.067
     - 0.050
   * - Metal2
     - 0.061
     - 0.049
   * - Via2
     - 0.067
     - 0.050
   * - Metal3
     - 0.043
     - 0.034
   * - Via3
     - 0.067
     - 0.050
   * - Metal4
     - 0.034
     - 0.098
   * - Via4
     - 0.067
     - 0.050
   * - Metal5
     - 0.102
     - 0.212
   * - TopVia1
     - 0.044
     - 0.183
   * - TopMetal1
     - 0.007
     - 0.238
   * - TopVia2
     - n/a
     - 0.244
   * - TopMetal2
     - n/a
     - 0.481
   * - Clock-tree nets
     - 0.156
     - 0.125

The top's worst segment is TopMetal2 beside the north tap at (1531.68,
2003.56), 34.7 mA in 4.5 um. The clock-tree figures take C x V x f on each
net's narrowest segment, with the capacitance of the hand-off extraction,
which leaves the fill out (the fill adds about 3% to a clock net).

Fill and rule decks
===================

The block is filled. Its rows hold decap cells in every gap of four sites or
more. Metal fill on Metal1 to TopMetal2 is held in each level's database and
DEF as fill shapes and in its GDS on each layer's filler datatype (22). Activ
and GatPoly fill (1/22 and 5/22) exists only in the GDS, in each level's top
cell. The Specification chapter gives the settings under Fill and tapeout
rules.

The chip's fill must keep out of the block's outline. The block keeps its own
fill back from the outline by 2 um on Metal1 to Metal5 and 4.5 um on TopMetal1
and TopMetal2, so chip fill that stops at the outline keeps the kit's
fill-to-fill spacing. Where a pin or wire of the block reaches the outline, the
chip's fill must keep the fill-to-drawn spacing from it. The block's LEF
obstructs every layer beyond a band of 1.2 um inside the outline, and gives the
block's own shapes in that band, so chip wiring may enter the band to reach a
pin and still keeps the kit's fill-to-drawn spacing from the block's fill. The
lane's abstract does the same inside the top. Activ and GatPoly have no layer
in the LEF, so the chip's front-end fill must take the outline as its keep-out.

The kit's main and extra rules run on the GDS of each level. The density
rules run on the top's GDS with the lanes merged, since a lane alone has no
TopMetal2. The main and extra rules also run on the top's final GDS with the
lanes flattened into it, which checks the fill on both sides of every lane
edge. Their only markers outside the block's drawing are Metal1 pins inside
the kit's SRAM cells, off the 5 nm grid, which the chip's rule run will show
too. The Sign-off chapter lists the decks of each configuration and how the
flattened run goes.

The hand-off SPEF and Liberty views come from the sign-off extraction, which
reads no fill. The block's timing with its fill, taken as grounded metal, is
checked separately at both grades (Specification chapter, Timing with fill).

A chip's density windows straddle the block's edge. The block's own
density, over its outline and in its lowest and highest 800 um windows (the
kit's 400 um step, every edge window among them), is given below for the
top's GDS with the lanes merged (``scripts/density.py``, release 1.4 record).
The lowest Metal2 to Metal4 windows lie at the south edge.

.. list-table:: Density of the block, top GDS with the lanes merged (release 1.4 record)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Global
     - Lowest 800 um window
     - Highest 800 um window
   * - Activ
     - 43.77%
     - 42.74%
     - 45.63%
   * - GatPoly
     - 24.91%
     - 22.46%
     - 27.80%
   * - Metal1
     - 41.78%
     - 40.49%
     - 44.29%
   * - Metal2
     - 36.09%
     - 30.17%
     - 41.11%
   * - Metal3
     - 37.23%
     - 31.90%
     - 41.51%
   * - Metal4
     - 37.20%
     - 31.28%
     - 41.79%
   * - Metal5
     - 42.90%
     - 38.95%
     - 47.93%
   * - TopMetal1
     - 34.04%
     - 31.07%
     - 36.63%
   * - TopMetal2
     - 30.80%
     - 28.40%
     - 34.80%

Test
====

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Setup
   * - ``func``
     - 0
     - 0
     - ``scan_in`` tied to 0. ``scan_out`` is not specified and is left
       open or ignored.
   * - ``shift``
     - 1
     - 1
     - ``clk``, ``pclk`` and ``tck`` driven from one 25 MHz source. Resets
       held high. Every clock gate is open.
   * - ``capture``
     - 1
     - 0
     - Functional clocks, one or more edges. Resets held high, or changed
       only with the clocks stopped.

The block has twenty scan chains from ``scan_in[n]`` to ``scan_out[n]``, of
903 or 904 flops each (18,061 in all, the spare flops included), stitched in placement order with 24 lockup latches
where a chain crosses a clock domain or a lane boundary. The chain order file
of each level lists every flop and latch in shift order with its clock. A
shift test through all twenty chains on the routed netlists passes
(``make scan-shift``).

MBIST and TAP
=============

MBIST runs March C- on all 15 SRAMs at once, at speed in functional mode, and
is controlled from the TAP:

#. Stop the scheduler (CTRL.ENABLE = 0) and wait until no dump or burst is in
   progress, and at least as long after the CTRL write as the Interface
   chapter requires (Running MBIST).
#. Load MBIST_START (``0b1000``) into the instruction register, shift 1 into
   its data register and pass Update-DR.
#. Load MBIST_STATUS (``0b1001``) and read its 20 bits until done (bit 1) is
   set. Bit 3 set instead means that the start was refused.
#. Read pass (bit 2) and the fail map (bits 19 to 5, one bit a macro).
#. Write the burst plan again before the scheduler is enabled.

A run takes 2,861 ``clk`` cycles (about 20.4 us at 140 MHz and 19.1 us at
150 MHz), and done was captured
22.4 us after the start request in the netlist runs of the hand-off, which
poll at 25 MHz. The
results document of the hand-off gives the expected status word for a pass
and for a stuck cell in each macro, and the results of those runs on the
routed netlists. Busy falls sixteen cycles before done rises, so software
waits for done and not for busy.

The TAP has IDCODE, BYPASS and the two MBIST instructions, and no
boundary-scan register, since the block has no pads. ``tdo`` is launched on
the rising edge of ``tck`` and is always driven. A chip that links this TAP
with others must sample it one ``tck`` edge later than a standard TAP, as the
Interface chapter describes, and generate any pad enable itself.

Spare cells and revision
========================

Both levels carry groups of spare cells for a fix in metal alone. Each group
holds an ``sg13g2_sdfrbpq_1`` scan flop, two NAND2, two NOR2, two inverters, a
MUX2, an AOI21, an OAI21 and an XOR2, with every input on the group's own
tie-lows (8, 8 and 6 loads) and outputs open. Each lane holds 57 groups and the
top 62 in its south region, and every register lies within 150 um of a group.
Instances are named ``spare_gN_ROLE`` (in a lane, below ``u_laneN``), tie-low
nets ``spare_gN_zero_K`` and tie-high nets ``spare_gN_one``. The spare flops
are in the scan chains like any other register and are clocked from the core
clock, in a lane through the eight gates ``spare_clock_gate_X_Y``, which pass
the clock only in MBIST mode or with ``scan_en`` high. Every group is whole.

The revision is ``ID[7:0]`` over APB and, in its low four bits,
``IDCODE[31:28]`` at the TAP. Each bit is one tie cell
(``u_revision.g_bit[i]...u_tie``) and one net, so a revision can be changed in
metal. The block reads revision 4 (Interface chapter, Revisions). Revisions 1
to 3 belong to the base of releases 1.2 to 1.5 (Specification, Revisions 2
and 3). The hand-off of that base, with the top of revision 3 beside the
base's, is the one that ``make handoff`` writes at commit 5393ed5.

A later fix follows the specification's procedure for metal-only changes: the
RTL change as a patch in ``eco/``, a script on the routed base that moves pins
onto the nearest unused spare cells, incremental routing, and a sign-off
configuration of its own with a frozen comparison against the base's DEF. A
lane spare flop also needs its tile gate's enable moved onto a tie-high.

Known limitations
=================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Limitation
     - Figure and effect
   * - ``tdo`` launched on the rising edge
     - Sampled one ``tck`` period later than a standard TAP (Interface
       chapter, tdo timing).
   * - Port budgets from the mean register arrival
     - About 3.1 ns after the clock pin at the slow corner; the chip tree
       must match it (Port timing above).
   * - Acquisition bound and guard time
     - 40 cycles from the last preamble sample, not counting the cycles
       without a sample that follow it. Windows of one lane must start at
       least that long after the previous window ends.
   * - LOST_RECORDS
     - Counts records of status 2, not records dropped by a full queue,
       which the queue's sizing rules out with the stream running.
   * - Top IR figure
     - The analysis takes each lane's power evenly from its joints, which
       puts about 3% less current on the worst joint than the lane's own grid
       gives it (Release 1.3 current density check).
   * - Speed grade
     - Not a field of the block, so the grade of a part is a result of its
       test.
   * - Current-density limits
     - Rated by the kit for 11 years at 105 C, and not derated to the 125 C
       of the slow corner.
   * - Fill at the outline
     - The block's fill stops short of its outline, and the chip's fill must
       stay outside it (Fill and rule decks above).
   * - SRAM pin grid
     - The kit's SRAM cells draw their Metal1 pins on a 1 nm grid (2,560
       off-grid markers in the kit's DRC script). The macros are placed on
       the 5 nm grid.

Hand-off views
==============

``make handoff`` collects the views of both levels, ``bdm_lane`` and
``bdm_top``, from their routed databases into ``build/handoff`` and checks them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - Layout of each level with its fill. The top's has the four lanes and
       the SRAMs merged in.
   * - LEF
     - Abstract with pins, obstructions on every layer that the level's fill
       uses, and the supply taps
   * - Liberty
     - Timing views at the slow, typical and fast corners, each written in a
       session with that corner alone, with the clock latency to the port
       registers. The setup and hold times of a lane's view carry the 5%
       on-chip-variation derates of the lane's own clock tree and input
       wiring, and its delay arcs are underated, to be derated as the top's
       cells are. A ``set_max_delay -ignore_clock_latency`` on a path into a
       lane (``rst_n`` in ``capture``) cannot remove the lane's own tree from
       a view's check, so such a bound must be timed flat.
   * - Netlist
     - Routed gate-level Verilog, with scan inserted
   * - SPEF
     - Parasitics at each corner, from the extraction that sign-off times
       with
   * - SDC
     - Stand-alone constraints for ``func``, ``shift`` and ``capture`` at
       each corner and grade (``LEVEL.MODE.CORNER.GRADE.sdc``, grade ``140``
       or ``150``), with the port reference resolved and nothing outside the
       SDC standard. Each is written in a
       session with that corner alone, so that the reference register is the
       one nearest the mean clock arrival at that corner, as sign-off takes
       it; a single file for the three corners had to name one register for
       all of them and timed some paths up to 9 ps apart from sign-off.
   * - Scan chain order
     - ``bdm_lane.scan_chains.txt`` and ``bdm_top.scan_chains.txt``, traced
       from the routed databases
   * - MBIST and TAP results
     - ``mbist_tap_results.140.rst`` and ``mbist_tap_results.150.rst``: the
       procedure, the expected status words and the results of the netlist
       runs, with the commit and the netlists

The hand-off check reads each level's set alone (netlist, Liberty, SPEF and
SDC, and the lane's Liberty under the top) into a fresh timing session for
each mode and corner, and compares its worst setup and hold slack with the
sign-off run's, within 5 ps. Setup and hold include the checks at latches'
data pins, as sign-off's do: the top's worst setup at the typical and fast
corners, and in ``shift`` at the slow corner, is at a scan lockup latch.
