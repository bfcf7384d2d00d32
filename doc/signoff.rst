========
Sign-off
========

Both levels, ``bdm_lane`` and ``bdm_top``, are signed off by the sign-off
command, configured in ``signoff/`` with the specification's limits, and by a
few scripts of the project's own for the targets that the command does not
measure. Each level is signed off at both speed grades, 140 MHz and 150 MHz,
on one layout. The design is signed off when the command gives SIGNOFF PASS
at all four configurations and ``make own-checks`` passes.

What is measured where
======================

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Target
     - Limit
     - Measured by
   * - Setup and hold of each level, every mode, slow and fast corners
     - slack 0 or more
     - sign-off command, each level on its own, the top with the lane's
       Liberty view
   * - Setup and hold across the hierarchy, every mode, slow and fast corners
     - slack 0 or more
     - ``scripts/flat_timing.tcl``
   * - Clock insertion from ``clk`` to every register, slow corner, 5% late
       derate
     - 5.1 ns
     - ``scripts/flat_timing.tcl``
   * - Skew over the registers of all four lanes, each corner
     - 0.7 ns
     - ``scripts/flat_timing.tcl``
   * - Hold buffers, each level
     - under 10% of standard cell area
     - ``scripts/hold_buffers.tcl``
   * - Lane utilization
     - 53%
     - ``scripts/check_floorplan.tcl``
   * - Channels between lanes
     - 30 um
     - ``scripts/check_floorplan.tcl``
   * - Static drop at workload power
     - 0.6% lane, 1.0% top
     - sign-off command
   * - Static drop at 1.25 times the larger of workload and MBIST power
     - 0.75% lane, 1.25% top
     - ``scripts/ir_drop.tcl``
   * - Current in supply wires and vias at 150 MHz and 1.25 times the larger
       of workload and MBIST power; average charging current of every
       clock-tree net
     - the technology LEF's DC average limits
     - ``scripts/current_density.tcl``, ``scripts/current_density.py``
   * - Setup, hold, insertion, lane skew and clock-path transition across the
       hierarchy with the metal fill counted, every mode, slow and fast
       corners
     - setup +0.15 ns at 140 MHz and +0.05 ns at 150 MHz, hold 0, 5.1 ns,
       0.7 ns, 0.225 ns
     - ``scripts/flat_timing.tcl`` on parasitics with the fill
   * - Cells of the merged top GDS: each name once, with the same contents
       in every source
     - no repeated shape, no name with two contents
     - ``own-gds-cells`` (``scripts/check_gds_cells.py``)
   * - TopMetal2 wide-line spacing (TM2.bR) in straps and rings
     - 5 um
     - ``scripts/check_floorplan.tcl``
   * - Clock-path transition at every clock network pin, slow and fast
       corners
     - the constraints' limit, 0.225 ns
     - ``scripts/flat_timing.tcl``
   * - Spare groups: count, contents, tie loads, spare area, standard-cell
       area without spares, farthest register from a group
     - 1% to 3%; lane 364,723 um2, top 427,500 um2; 150 um
     - ``scripts/check_spares.tcl``
   * - No configuration pin of a ready lane changes while its idle flag is
       low, on the routed netlists of both levels at both grades' clocks
     - no change
     - ``interlock-gate`` in ``tools/interlock.mk``
   * - Port budgets, slew, capacitance, fanout, grid, antennas, DRC, LVS,
       equivalence, crossings, testbench and coverage
     - as configured
     - sign-off command

The sign-off command times each level flat but leaves the hierarchy out: the
top is timed with the lane as a Liberty view, and its insertion and skew
figures count only the top's own registers. The project's scripts therefore
join the two levels for timing and clock figures. Nothing that the command
judges is measured again.

Speed grades
============

A 150 MHz configuration reads the same synthesized netlist, DEF and GDS as its
140 MHz twin.

.. list-table::
   :header-rows: 1
   :widths: 22 12 34 32

   * - Configuration
     - Grade
     - Limits
     - Design description
   * - ``bdm_lane``
     - 140 MHz
     - ``signoff/bdm_lane.limits.toml``
     - ``designs/bdm_lane.json``
   * - ``bdm_top``
     - 140 MHz
     - ``signoff/bdm_top.limits.toml``
     - ``design.json``
   * - ``bdm_lane_150``
     - 150 MHz
     - ``signoff/bdm_lane_150.limits.toml``
     - ``designs/bdm_lane_150.json``
   * - ``bdm_top_150``
     - 150 MHz
     - ``signoff/bdm_top_150.limits.toml``
     - ``designs/bdm_top_150.json``

A 150 MHz limits file differs from its base only in the period of ``clk``
(6.666 ns) and, at the top, in the throughput minimum of 300 Msym/s. The
design description gives ``clk`` the grade's period, because the testbench
takes its clock from it. The 150 MHz configurations hold power to 19.72 mW in
the lane, 100.93 mW for the block and 30.11 mW for the top's own cells, and
setup slack to +0.05 ns, against 18.4, 94.2, 28.1 mW and +0.15 ns at
140 MHz. The area goals are the same at both grades. The 150 MHz tops count
their lanes through the report of ``bdm_lane_150``, which must therefore run
first. ``make signoff`` builds the lane from RTL to GDS, runs the two lane
configurations beside the top's layout, then ``bdm_top`` and ``bdm_top_150``
beside the own checks and the netlist runs (the shift test, the four-state
runs, the random-start runs and ``interlock-gate``), and the hand-off last.
A top run takes up to about 10 GB; four side by side beside the own checks
overran the machine's 47 GB and the kernel ended one.

Every functional and capture constraint file reads the period of ``clk`` from
the variable ``CORE_PERIOD`` and takes 6.666 ns when it is not set, which is
how the layout flow is constrained from synthesis on. Each mode of a
configuration sets it, as ``vars = { CORE_PERIOD = "7.142" }`` or
``"6.666"``. The shift constraints clock everything at 40 ns in both grades.

``scripts/grade_150.py`` writes the four 150 MHz configurations and the two
design descriptions from the 140 MHz files, so a change is made in a 140 MHz
file and the script is run again. With ``--check`` it fails when a committed
file differs from what it would write.

The project's own checks run at both grades as well, each with the core
clock at the grade's period.

Rule decks
==========

The sign-off command runs the kit's DRC decks on each configuration's GDS as
set in its ``[decks]`` table, with the reason beside each setting.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - Configuration
     - Main
     - Extra
     - Density
     - Reason
   * - ``bdm_lane``, ``bdm_lane_150``
     - yes
     - yes
     - no
     - A lane has no TopMetal2, which belongs to the top, so alone it reads
       0% against TM2.c. Its layers are judged in the top's GDS.
   * - ``bdm_top``
     - yes
     - yes
     - yes
     -
   * - ``bdm_top_150``
     - yes
     - no
     - yes
     - The GDS is the 140 MHz configuration's, whose run holds the extra
       rules.

The extra rules take over an hour on one core at the top. ``signoff run
--release`` leaves them out for a block of over 10,000 cells, as the command
does at every release, so a release's extra rules are judged by the runs of
``make signoff``.

The top's sign-off checks spacing to a lane's drawn metal but not to its
fill, and the lane's sees no top wiring. ``make drc-windows``, the last step of
``make signoff``, therefore runs the kit's stand-alone DRC script, main and
extra rules without density, on the top's final GDS with the lanes flattened
into its top cell (``scripts/flatten_blocks.py``). ``scripts/clip_drc.py`` cuts
the GDS into 40 windows (8 columns, 5 rows), each grown by 30 um where it meets
another, so that each is below the script's 1 mm2 limit for tiles and runs in
deep mode. Twelve windows run at a time, each on one thread. A marker counts only in the window
whose own part holds its centre, so that the markers which a cut makes beside
itself are not counted. Markers found inside the kit's SRAM cells are listed
and not counted, as the sign-off takes those cells as black boxes. The step
fails on a counted marker and on a window without the script's merged report.
The decks' distances on the layers that the block draws are 20 um at most
(LU.a; the slit rule Slt.c sizes by 15 um); their larger ones concern pads,
passivation, MIM and LBE. ``make drc-flat`` runs the same script on the whole
flattened top in one piece, which takes hours for the extra rules.

Running the checks
==================

``make own-checks`` runs every script on both levels and fails if any of them
fails. It reads the final databases of the layout flow
(``results/ihp-sg13g2/LEVEL/base/6_final.odb`` under each level's build
folder). The targets below it can be run alone.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Function
   * - ``own-views``
     - Writes each level's netlist and parasitics from its database
   * - ``own-flat-140``, ``own-flat-150``
     - Flat timing, insertion and lane skew at the grade's clock, one session
       for each mode and corner
   * - ``own-boundary-140``, ``own-boundary-150``
     - Lane-boundary paths, flat slack against the slack through the lane's
       view, at the grade's clock
   * - ``own-boundary-fail``
     - The boundary check on a lane view with its clock 50 ps late, which must
       fail
   * - ``own-hold``
     - Hold-buffer area of each level
   * - ``own-floorplan``
     - The floorplan check on each level's final database
   * - ``own-activity-140``, ``own-activity-150``
     - Builds the testbench with SAIF output and records the two activity
       windows at the grade's clock
   * - ``own-ir-140``, ``own-ir-150``
     - Static drop of the lane, then of the top, at the grade's power
   * - ``own-em``
     - Current density of the lane, then of the top, at 150 MHz
   * - ``own-em-fail``
     - The current-density check on a copy of the LEF with every limit
       scaled by 0.1, which must fail at both levels
   * - ``own-latency-140``, ``own-latency-150``
     - Clock arrival at the lane pins, memories and port registers of the
       routed top
   * - ``own-fill-timing-140``, ``own-fill-timing-150``
     - Flat timing, insertion, lane skew and clock slew on parasitics that
       count the metal fill, with the grade's setup target
   * - ``own-gds-cells``
     - Cells of the merged top GDS against their sources
   * - ``own-gds-cells-fail``
     - The cell check on a copy of the lane's GDS with one shape of a
       standard cell moved, which must fail

The names without a grade run both grades.

These variables change the inputs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Meaning
   * - ``LANE_ODB``, ``TOP_ODB``
     - Databases to check; any placed or routed database of the level
   * - ``OWN_TREE``
     - 1 (the default) once the databases have a clock tree, 0 before it, when
       clocks stay ideal and the insertion and skew items fail
   * - ``FLAT_TOP_SPEF_slow``, ``FLAT_TOP_SPEF_fast``, ``FLAT_LANE_SPEF_slow``,
       ``FLAT_LANE_SPEF_fast``
     - Parasitics for each corner, for example the sign-off command's
       ``parasitics/slow.spef`` and ``parasitics/fast.spef`` of each level
   * - ``FLAT_TOP_NETLIST``, ``FLAT_LANE_NETLIST``
     - Netlists, for example the sign-off command's ``layout/final.v``
   * - ``OWN_DIR``
     - Output folder, ``build/own`` by default

Each script prints one ``PASS`` or ``FAIL`` line per item with its figure and
limit, and exits with a nonzero status on any failure. A missing file, a
report that cannot be read, a line that is not understood or a library that
lacks a cell of the netlist also fails. Reports and logs are written under
``OWN_DIR``.

Flat timing
===========

The top netlist and the lane netlist are linked into one design from Liberty,
with the lane's cells in place of its view. The top's parasitics are read at
the top and the lane's once for each of ``u_lane0`` to ``u_lane3``. The
constraints are the top's hand-off file of the mode, corner and grade, which
names the register that the top's own timing takes as the mean clock arrival
of its port budgets. Read flat, the mode's constraint file would take the mean
over the lanes' registers too, about 0.27 ns later at the fast corner, and move
every port budget of the top by as much. Clocks are propagated. One session
reads one mode at one corner, so that no corner's values leak into another.

In each session the worst setup slack (with recovery) and the worst hold slack
(with removal) must not be negative. Every driven net that has a load must
have parasitics, and tie cells are left out of that count. The twenty worst
ends and the three worst paths of each check are written to
``flat/CHECK_ends.MODE.CORNER.txt`` and ``flat/CHECK_paths.MODE.CORNER.txt``.

Insertion is the latest rising arrival of ``clk`` at any register clock pin of
the lanes and the top, SRAMs included, with the 5% late derate of the
constraints. Skew is the spread of the same arrival over the flip-flops and
latches of the four lanes. SRAM clock pins and clock gates are left out of the
skew, and both figures are reported in every mode.

Timing with fill
================

The sign-off extraction reads no fill (Specification chapter, Timing with
fill), so ``own-fill-timing-140`` and ``own-fill-timing-150`` time the flat
design again on parasitics that count it. ``scripts/handoff_parasitics.tcl``
extracts each level's final DEF with ``EXTRACT_FILL=1``, which turns every
fill shape into wiring of the ground net ``FILL_GROUND`` first, and fails on a
DEF without fill. Every net of both levels is extracted so, and none is
scaled. The flat timing then runs in every mode at the slow and fast corners
with the grade's setup target as its setup limit, which is +0.15 ns at
140 MHz and +0.05 ns at 150 MHz, and every other item as in `Flat timing`_.
The parasitics are written to ``fill_parasitics`` and the reports to
``fill_flat_GRADE`` under ``OWN_DIR``.

Timing record
=============

``make timing-record`` shows where the time goes at one grade's period,
``RECORD_PERIOD`` (6.666 ns unless set). It times the routed databases of
each level alone, the top with the lane's Liberty view, and the flat design as
the own flat timing links it, in every mode at the slow and fast corners, one
session each. Every setup endpoint under ``RECORD_THRESHOLD`` (0 ns unless
set) is listed. The reports are written to ``OWN_DIR/timing_record_PERIOD``
as ``LEVEL.MODE.CORNER.txt`` and ``flat.MODE.CORNER.txt``. Each gives the
endpoint count, then one line for each unit and cause with its endpoint count,
worst slack and worst path (logic levels, cell and wire delay, worst slew on
the path, launch and capture clock arrival), then every endpoint.

The unit of an endpoint is the first two unit levels of its register's name
(``u_histogram``, ``u_acquisition.u_estimator``), prefixed with ``lane/`` in
the flat design. The cause is the first of the following that applies.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cause
     - Path
   * - clock
     - The endpoint is a clock gate's enable, or the capture clock reaches
       the endpoint's register more than 0.25 ns before the launch clock
       reaches the start.
   * - wire
     - Wire delay is over a quarter of the data path, a pin on the path
       switches slower than 0.45 ns, or buffers and inverters take over half
       of the cell delay, as on a long or heavily loaded net.
   * - logic
     - Any other path. Its time goes in logic cells, which the report counts
       as logic levels.

The record holds no limit, so a negative slack in it is a finding and not a
failure. It fails only when a session cannot run: a missing input, a cell in no
library or parasitics that cannot be read.

Hold buffers
============

A hold buffer is a delay cell (``sg13g2_dlygate*``) or any cell that the hold
repair named ``hold*``. Their area is taken against the area of every standard
cell of the level, without SRAMs, lanes, fill or decap cells. One database
serves every mode, so the figure is the same in all of them, and the flat
timing shows that hold is met in each mode with these buffers alone. The lane
is counted once, as hardened.

Utilization, channels and TopMetal2 spacing
===========================================

The floorplan check that runs on every placed design in CI is run again on the
final databases. Its utilization item counts placed cells and macros over the
lane's core and passes between 40% and 53%. Its macro item requires the four
lanes in a row along the north edge, each at most 30 um from the one before.
Its TM2.bR item takes every supply wire on TopMetal2, and for each line wider
than 5 um counts the lines that run beside it for more than 50 um at less
than 5 um.

The top's TopMetal2 straps are 4.5 um wide, so the rule never applies to them,
and the lanes have no TopMetal2.

Static drop
===========

The top and lane drops add, so the 2% of the specification at 1.25 times the
larger power is 1.6% at the larger power itself, shared as 1.0% for the top and
0.6% for a lane. The sign-off command measures the drop at workload power
only. ``ir_drop.tcl`` measures it for the workload and for the all-macro MBIST
run, and holds both against the share at the larger of the two powers.

Activity comes from the top testbench on RTL, built in Verilator with SAIF
output and ``scripts/activity_dump.sv`` around it. The workload window runs
between the bench's ``workload_start_ns`` and ``workload_end_ns`` figures. The
MBIST window runs from the rise to the fall of the MBIST controller's busy
flag. The simulator counts toggles from time zero to the end of the run, so
each window is the difference of two runs that stop at its edges.

The toggles of each register bit are given to the output of the register of
the same name in the netlist, and those of each SRAM and lane pin, and of
each input port, to that pin. The timer propagates activity through the
rest. At least 90% of the level's registers must be found, or the check
fails. Power is computed at the typical corner (1.2 V) with wire loads
estimated from placement. A lane takes the busiest of the four lane
instances. The top adds each lane's power at its instance, where the current
enters the top grid through the lane's supply pins.

Each level is fed at its own supply pins. The top has six TopMetal2 taps per
rail. A lane is fed at points 50 um apart along its TopMetal1 supply pins,
which is the pitch at which the top's TopMetal2 straps join them. The grid is
linear, so the drop of each case is scaled by the larger power over the
case's power, and compared with the level's share.

Current density
===============

The supply wiring of both levels is held to the DC average current limits
(``DCCURRENTDENSITY AVERAGE``) of the platform's technology LEF, in the case
of the static drop check at 150 MHz: each of the workload and MBIST cases
scaled to 1.25 times the larger of the two powers. A wire's limit is the
layer's figure times the wire's width, and a via's is the cut layer's figure
times its cuts. The specification lists the limit of each layer and its
temperature basis (Fill and tapeout rules, Current density).

``scripts/current_density.tcl`` runs the same session as ``ir_drop.tcl``
(``scripts/ir_session.tcl``) and has the grid analysis write the current of
every wire segment and via between its nodes (``analyze_power_grid
-enable_em -em_outfile``). The grid is linear, so each case's currents are
scaled by 1.25 times the larger power over the case's power.
``scripts/current_density.py`` gives each segment the narrowest width of the
net's metal across it, taken at seven points along it from the special wires,
via enclosures, instance pins and level pins that the analysis builds its grid
from. Each via connection of the analysis belongs to the via whose cuts hold
one of its ends, and a via carries the sum of its connections.

The lane is fed where the top feeds it. ``scripts/lane_joints.tcl`` finds, in
the top's database, each via from TopMetal2 that lands on a lane's supply pin
(a joint: 480 on VDD and 495 on VSS for each lane) and maps it into lane
coordinates through the inverse of the lane's placement. Placements whose
joints coincide share one lane run. The lane run has an ideal source at each
joint, the size of the joint's via, and each joint's share of the lane's
current is the current that its source delivers. The shares must add up to
the lane's cell current within 1%.

The analysis itself takes a lane's power at its instance and shares it evenly
over the grid nodes on the lane's pins, which at the top are its joints. The
check shows this in each run: the binding case with the lanes' power at their
instances gives the same currents, within the analysis's printed precision, as
a run with each lane's current divided evenly over its joints. For its own
figures the top instead draws each lane's current at its joints in the lane
run's shares. The analysis takes no current at a given node, so each joint
gets a sink, a cell of 1 um with one pin on TopMetal1 at the joint, written
as a LEF at run time and placed in the session only; the lane instance draws
nothing. The lanes' pins stay in the top's grid, so a current that passes
from one joint to another along a pin belongs to the top's result, and a lane
pin segment at the top is judged with the top's current plus the largest
lane-run current along the same stretch of the pin. A lane's conduction
between its pins below TopMetal1, which would carry part of that passing
current, is not part of the top's grid.

The report gives, for each level, the worst segment or via of every layer and
of each part of the grid, with its place, net, case, current and limit, and a
count of those over their limits. Each segment and via is counted once, in its
worse case.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Contents
   * - Metal1 rails
     - Every Metal1 segment, cell pins included
   * - Rail via stacks
     - Via1 to Via3, Via4 and TopVia1 over a Metal1 rail, and the stacks'
       metal on Metal2 to Metal5
   * - TopMetal1 straps
     - The level's own straps; in the lane, its supply pins
   * - Memory Metal5 grids
     - Metal5 stripes over the SRAMs, their Via4 onto the SRAM pins and
       TopVia1 up to the straps
   * - Lane TopMetal1 pins
     - The lanes' supply pins at the top
   * - Lane joints (TopVia2)
     - TopVia2 on a lane pin
   * - TopMetal2 taps
     - TopMetal2 segments that end in a supply tap, and TopVia2 under a tap
   * - Other supply segments
     - Everything else, for example the SRAMs' Metal4 pins and the top's
       TopMetal2 straps

The kit gives no AC limit, so the clock-tree nets, which carry the largest
signal currents, are held to the DC limits as a conservative stand-in.
``scripts/clock_current.tcl`` takes every net with a pin in the clock network
and its capacitance from the slow corner's extraction and Liberty, and finds
its narrowest routed segment. The net's average charging current, C times
1.2 V times 150 MHz, is held to that segment's limit. Gated nets are taken at
the full clock rate, and the APB and TCK trees at 150 MHz as well.

The check fails on a segment, via or clock net over its limit, on a line of
the analysis's output or of its own files that it cannot read, on a missing
file, on a run without currents, on a lane run whose shares do not add up, and
on a layer that has no limit in the LEF. ``own-em-fail`` reads the currents
that ``own-em`` wrote with a copy of the LEF whose limits are scaled by 0.1,
and passes only if both levels then fail on segments over their limits and on
nothing else. The reports are ``em_150/bdm_lane.txt`` and
``em_150/bdm_top.txt`` under ``OWN_DIR``.

Clock-path slew
===============

Every mode's constraints set ``set_max_transition -clock_path 0.225`` on each
clock, derived in the specification. The flat timing script reads the limit
back from the constraints, holds the tightest one at every pin of the clock
network, lane trees included, at the slow and fast corners, and writes the 50
worst pins to ``clock_slew.MODE.CORNER.txt``. It fails if a clock has no
limit, if a limit cannot be read, or if no clock tree is found. Clock-pin slew
at the typical corner is judged by the sign-off command.

Spare cells
===========

``scripts/check_spares.tcl`` reads a level's database and finds the groups by
name. Each group must hold its 15 cells with every gate input and the flop's
data pin on the group's tie-lows and the flop's reset on its tie-high, no tie
may drive more than eight loads, and the spare area must be 1% to 3% of the
standard cells, counted as sign-off counts ``cell_area_um2``. The area without
the spares is held to the release 1.2 limit, and every register must lie
within 150 um of a group's centre. It runs on the placed database and on the
final one, which must hold every spare cell of the placed one in the same
place and master.

Checks of a metal-only change
=============================

``[frozen]`` compares the database's instances and cannot see shapes that
exist only in the GDS, such as the Activ and GatPoly fill. The checks of a
metal-only change against its base stand in ``flow/eco_checks.mk``.
``own-frontend`` compares every front-end layer of the two GDS, NWell through
GatPoly and Cont, fill included, and fails on any difference.
``own-masks-rev2`` and ``own-masks-rev3`` compare the two GDS layer by layer
(``scripts/compare_layers.py``), list the masks that change and fail on a
layer outside the change's declared set. ``own-frontend-fail`` and
``own-masks-fail`` move one fill tile in a copy of the base's GDS and pass
only if the comparison then fails. These checks run with the ECO scripts of
revisions 2 and 3 at commit 5393ed5 (Specification, Revisions 2 and 3), and
``make signoff`` does not run them.

Limits of the checks
====================

- The platform's extraction rules hold one model, so a routed database gives
  the same parasitics at both corners unless the sign-off command's
  corner files are named. A placed database gives placement estimates.
- Activity from the RTL on the netlist leaves out glitches and the activity of
  nets that synthesis made, which the timer estimates. A register that
  synthesis renamed or merged gets estimated activity as well.
- The lane's drop is computed on the lane grid alone, fed at ideal points. The
  top's drop does not include the drop inside the lanes, and the two are
  added only through the shares.
- At the top, the grid analysis shares each lane's current evenly over the
  lane's joints, as the current-density check shows, and not in the shares
  that the lane's own grid gives them.
- Current density rests on the same typical-corner power and activity as the
  static drop, so its figures are estimates. The limits are the kit's at
  105 C and are not derated to the 125 C of the slow corner.
- The analysis draws an SRAM's current from the grid nodes on its pins, so the
  memories' Metal4 pins and the Metal5 just above them carry it as the model
  spreads it, not as the macro draws it. Each tap feeds its net at one point
  in its middle.
- The kit's process specification allows narrow wires a fixed current
  (0.36 mA on Metal1 up to 0.36 um, 0.6 mA on Metal2 to Metal5 up to 0.3 um)
  above the LEF's figure times the width; the check keeps the LEF's figure.
- The SRAMs' Liberty prices an access only by the functional enables. While a
  port runs its BIST, its functional pins take the activity of their BIST
  twins, which stands in for the macro's internal selection.
- Signal wires and pins on TopMetal2 are not part of the TM2.bR item. The
  layers item of the same check keeps signal routing at or below TopMetal1.
- Sign-off timing and the hand-off views leave the fill out. The fill timing
  takes it as grounded metal, and each level is extracted alone, so the
  lane's parasitics leave out the top's TopMetal2 fill over the lane.

Checks seen to fail
===================

Each check was run once on a bad input and failed as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - Input
     - Result
   * - Flat timing, parasitics
     - Lane parasitics cut after the first net
     - FAIL, 72,572 loaded nets without parasitics
   * - Flat timing, insertion and skew
     - Placed databases with clocks propagated, no clock tree
     - FAIL, 244.7 ns insertion and 183 ns skew
   * - Flat timing, inputs
     - Lane netlist missing, or SRAM Liberty left out
     - FAIL, missing input, or a cell in no library
   * - Hold buffers
     - Placed lane with 8,577 small cells renamed ``hold*``
     - FAIL, 21.49% of standard cell area
   * - Static drop, activity
     - Lane workload SAIF with one line cut short
     - FAIL, unparsed line
   * - Static drop, figure
     - Placed top, whose lanes draw their current at one point each
     - FAIL, 3.1% on VDD against 1.0%
   * - Clock-path slew
     - Release 1.1's layouts with the limit lowered to 0.150 ns, and
       constraints with no limit or a limit on only some clocks
     - FAIL, 0.189 ns at the slow corner with 118 pins over, or no limit
       found
   * - Current density
     - Release 1.3's currents with every LEF limit scaled by 0.1
       (``own-em-fail``)
     - FAIL, 4 segments, vias and clock nets over in the lane and 213 at the
       top
   * - Current density, inputs
     - An analysis output with a line that is not a number, an output with
       only its header, a missing clock file, a LEF without TopVia1's limit
     - FAIL, unparsed line, no currents, missing file, no limit for TopVia1
   * - Spare coverage
     - Routed lane with the group ``spare_g5`` removed (``own-spares-fail``)
     - FAIL, a register 171.0 um from the nearest group
   * - Cells of the merged GDS
     - A copy of the lane's GDS with one Metal1 shape of ``sg13g2_inv_1``
       moved by 0.5 um (``own-gds-cells-fail``)
     - FAIL on ``sg13g2_inv_1`` alone, and the merge step stops on it
   * - Configuration pins against the idle flags
     - Revision 2's routed netlist, which has no interlock, with the
       interlock phases (``interlock-gate-rev2`` at commit 5393ed5)
     - FAIL, pins of busy ready lanes change in the ``apb_map``, ``collide``
       and ``dump`` runs at both clocks; in ``mbist_apb`` the refused writes
       meet lanes that MBIST holds not ready, which the watch does not count,
       so that run must only report
   * - Hand-off timing
     - The top's set at the slow corner in ``func``, its constraints copied
       with 0.8 ns of setup uncertainty at the scan lockup latch
       ``scan_lockup_19_23`` (``handoff-timing-fail``, run by ``make
       handoff``)
     - FAIL, 135.5 ps from sign-off at the latch's data pin; the check
       before it counted latches passed the same input
   * - Configuration interlock, RTL
     - The RTL without the idle term
       (``tests/faults/interlock_without_idle.patch``, a ``[[fault]]`` of
       ``bdm_top`` and ``bdm_top_150``)
     - FAIL, the bench's ``apb_map`` run
   * - Flattened rule run (``make drc-windows``)
     - Release 1.6.1's final top GDS (build of commit 73b8b2a), whose lane
       abstract let the top route beside the lanes' fill; the 21 windows
       that cover every lane's south edge
     - FAIL, 10 markers: M4Fil.c 7 and M5Fil.c 3, each between the top's
       wiring and a lane's fill 2 um inside its south edge, the first at
       (1379.040, 417.817) um
   * - Lane data path, bench
     - The burst buffer's last read issued before the flush of its word, and
       the estimator's sums narrowed to 12 bits
       (``tests/faults/burst_buffer_early_last_read.patch`` and
       ``estimator_narrow_sum.patch``, ``[[fault]]`` entries of ``bdm_lane``
       and ``bdm_lane_150``)
     - FAIL, the bench's ``gaps`` run (case ``last_pause``) and ``drop`` run
       (case ``full_scale``)
