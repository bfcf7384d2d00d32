=============
Release 1.5
=============

Release 1.5 adds revision 3 of the top, the configuration interlock, as the
first functional change made in metal alone. Revision 3 refuses a WINDOW,
THRESHOLD or LOOP write while RUN is 1 or while any lane's idle flag is low,
built from five spare gates on revision 2's routed top. The base layers, the
lane, the base RTL and revisions 1 and 2 do not change, and the merged top
GDS now holds each cell once. The figures below come from one clean ``make
signoff`` of commit 5393ed5 (fresh clone, empty build folder) and the
release runs after it, unless a paragraph names another run. Power and IR
rest on the kit's typical models and are estimates.

Reason for the change
=====================

The revision 3 bench copy folds directed phases into four of the twelve runs
(``apb_map``, ``collide``, ``dump``, ``mbist_apb``). ``make -f
tools/interlock.mk interlock-reason`` runs them on the base RTL and on revision
2's routed netlist (with the lane's routed netlist) at 7.142 and 6.666 ns, and
passes only when both registers show the hazard. Both designs gave the same
records at both clocks (release 1.5 development run, then the clean run):

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Register
     - Records differing
     - What differs
   * - THRESHOLD, written while the four windows search
     - 12 (lanes 0 to 3, write delays 0 to 2 pclk)
     - every one "no preamble": status 1 and 0 points, where the model gives
       status 0 and 100 points (lane 0: error sum 24412, frequency 0xffb8,
       phase 0x38fb)
   * - LOOP, written while the four bursts are tracked
     - 12 (lanes 0 to 3, write delays 0 to 2 pclk)
     - status 0 and 100 points, with the error sum, frequency and phase
       changed (lane 3 at 140 MHz: 31064, 0x0088, 0x261f against the model's
       27262, 0x00c6, 0x26c5)

::

    THRESHOLD: 12 records differ from the model, 12 of them with no preamble
      delay 0 lane 0 record 0: status 1 points 0 error sum 0 frequency 0x0000 phase 0x0000; model status 0 points 100 error sum 24412 frequency 0xffb8 phase 0x38fb
    LOOP: 12 records differ from the model, 0 of them with no preamble

A monitor beside the bench measured the gap from RUN's fall to the first
clk-side decision of a configuration write: at least 22 cycles at 140 MHz and
24 at 150 MHz, on the RTL and on all three netlists (the Interface chapter's
bound is 20 and 22).

Revision 3's function
=====================

On the revision 3 RTL (``interlock-rtl``, both clocks, assertions on), every
phase matches the model, and the pin watch beside it saw no configuration pin
of a ready lane change while its idle flag was low:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Phase
     - 140 MHz (150 MHz where it differs)
   * - Windows searching
     - THRESHOLD at every offset from 0 to 98 pclk (0 to 91), 150 writes (143):
       96 refused (89), 54 accepted, 18 scenarios, 0 records differ
   * - Tracking
     - LOOP at every offset from 0 to 51 pclk (0 to 47), 103 writes (99): 49
       refused (45), 54 accepted, 0 records differ
   * - Stream stalled
     - THRESHOLD 4 writes: 3 refused while ``m_axis_tready`` was low, 1
       accepted 20 cycles after it rose (the last idle flag rises 19 cycles
       after it); a PLAN write accepted while it was low
   * - Dump running
     - LOOP 3 writes, 2 refused, 1 accepted
   * - MBIST running
     - WINDOW, THRESHOLD and LOOP 6 writes, 3 refused, 3 accepted

Offset 0 is an APB transfer right after the CTRL write that clears RUN. The
``[[fault]]`` that drops the idle term (``tests/faults/interlock_without_idle.patch``)
fails the bench's ``apb_map`` run, and in the scratch runs every phase run and
the ``lane_config_held`` assertion. Sign-off's mutants at ``bdm_top_rev3``:
26 of 30 caught (4 proved equivalent) and 19 of 20 in control (1 set
aside by rule), at both grades, as at revision 2; the fault is caught there by
the ``lane_config_held`` assertion in the ``apb_map`` run. No mutant of the draw falls in the new logic; the draw is that
of revision 2.

The own gate-level test (``interlock-gate``) runs the four phase runs on the
routed revision 3 netlist at both clocks from a random start, with the pin
watch: at both clocks every phase matched the model with the same counts of
writes, refusals and acceptances as the RTL in the table above (THRESHOLD 150
writes at 140 MHz, 96 refused; 143 at 150 MHz, 89 refused; LOOP 103 and 99
writes, 49 and 45 refused; 0 records differ), and the watch counted 636, 12, 8
and 24 configuration pin changes in the four runs, none while a ready lane was
busy. The gap from RUN's fall to the first configuration write decision was 22
to 70 cycles at 140 MHz and 24 to 75 at 150 MHz over the ``apb_map`` run's 36
falls (``INTERLOCK GATE PASS``). On revision 2's netlist
(``interlock-gate-rev2``) the watch fails in the ``apb_map``, ``collide`` and
``dump`` runs at both clocks (60, 12 and 2 of 156, 24 and 16 pin changes while
a ready lane was busy); in ``mbist_apb`` it counted 0 of 36, since the writes
that revision 3 refuses there meet lanes that MBIST holds not ready, which the
watch does not count. The first clean run of this release (commit fdfd44f)
stopped here: the target then also required a failure in ``mbist_apb``, which
the watch cannot give since it was made to count ready lanes only, and the
target now requires the failure in the three runs that write while a ready
lane is busy. For example::

    ERROR interlock pins: lane 0 window 0060 threshold a020 kp 2 ki 6 -> window 0060 threshold f0ff kp 2 ki 6 while ready and its idle flag is 0 (before 0) at 794527.4 ns

MBIST start against a window start in flight
============================================

Revision 3 does not close this case: the controller answers a start at the
handshake, 17 cycles before the launch, and a refusal at the launch needs a
new answer path in the TAP handshake, a base-layer change. It is listed for
the next base-layer revision. ``interlock-inflight`` (revision 3 RTL, both
clocks, window start in RUN's last cycle) gave: a start decided 0 cycles after
RUN's fall is refused, 1 to 5 accepted, 6 and later refused. An accepted start
reaches lane 0 19 cycles later with its window open. The lane still finds the
preamble, tracks the burst from the burst buffer that MBIST owns, and posts a
record of status 0 with 100 points but a wrong error sum, frequency and phase,
held until the SRAMs are released; the statistics count it, its histogram
points are lost with the cleared banks, and MBIST passes with fail map 0. A
start passed after the CTRL write has completed is decided 12 cycles (13 at
150 MHz) after RUN's fall and refused. The Interface chapter gives the test
program's rule: no MBIST start within 1 us of the CTRL write that clears
ENABLE.

The ECO
=======

``make eco3`` patches a copy of the sources, synthesizes it for the
equivalence check, and runs ``flow/eco_interlock.tcl`` on revision 2's routed
database. From its report::

    revision 0x02 -> 0x03, bits changed 1
    bit 0 0 -> 1: 2 loads moved from spare_g3_zero_2 back onto _01352_ (u_revision.g_bit\[0\].g_one.u_tie)
    refusal term _00907_ (sg13g2_o21ai_1), accepted term _00908_, moved load _07445_/A2, kept loads _07411_/A1
    no cell combines the four idle flags alone, so the term is built from spares
    longest new wire 269.3 um (driver to load), repeat length 500 um, repeaters 0
    cells added 0, removed 0, resized 0, moved 0
    nets rerouted 17 (17 touched, 0 others, 0 clock nets)
    nets held as special wiring during the routing 2297
    router violations 0, wiring faults 0

.. list-table::
   :header-rows: 1
   :widths: 26 24 16 34

   * - Term
     - Spare cell
     - Distance (um)
     - Inputs
   * - ``revision_3_idle_01``
     - ``spare_g44_nand2_1``
     - 65.2
     - idle flags of lanes 0 and 1
   * - ``revision_3_idle_23``
     - ``spare_g45_nand2_1``
     - 55.1
     - idle flags of lanes 2 and 3
   * - ``revision_3_lanes_idle``
     - ``spare_g45_nor2_0``
     - 77.9
     - the two above
   * - ``revision_3_busy_write``
     - ``spare_g18_nor2_1``
     - 33.5
     - inverted write flag, ``revision_3_lanes_idle``
   * - ``revision_3_config_allowed``
     - ``spare_g18_nor2_0``
     - 51.1
     - the refusal term ``_00907_``, ``revision_3_busy_write``

Distances are from the centre of the cells that each spare joins. The 17
rerouted nets are the five new ones, the four idle flags, the inverted write
flag, the refusal term and the term that lost its load, revision bit 0's two
nets and the tie-lows of groups 18, 44 and 45. New wiring uses Metal1 to
Metal5 and Via1 to Via4; Metal5 carries part of ``revision_3_lanes_idle`` and
was already in lane 0's idle-flag net. The first try held no neighbour: the
router's repair pass rerouted one other net (``_01541_``) and the script
stopped on it. Holding every net within 5 um of the touched nets' route guides
as special wiring removed that.

Fill cleared along the route guides (grown by 1 um) and beside the new wires
(0.6 um), then refilled in the same windows on the same layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Along the guides
     - Beside the wires
   * - Metal1
     - 0
     - 0
   * - Metal2
     - 183
     - 0
   * - Metal3
     - 210
     - 5
   * - Metal4
     - 239
     - 26
   * - Metal5
     - 24
     - 0

Masks against revision 2 (``own-masks-rev3``): Metal2, Metal3, Metal4 and
Metal5 (drawn and fill) and Via1 to Via4 change; Metal1, TopMetal1, TopMetal2
and every front-end layer do not. Revision 2 against the base
(``own-masks-rev2``): Metal2 to Metal4 (drawn and fill), Via1 to Via3, and the
fill of Metal5 and TopMetal1, which revision 2's script cleared and refilled
in its windows; revision 2's declared set names them. ``own-masks-fail``
fails on one TopMetal2 fill tile moved by 1 um. The front-end layers of
revision 3 equal the base's (``own-frontend-rev3``, 9 layers, 0 differences).

New paths (``make eco3-paths``, hand-off parasitics and constraints, function
mode): worst setup through a new net +2.674 ns at 140 MHz and +2.198 ns at
150 MHz (slow corner, ``u_port0.core_lane_idle`` to ``u_core_regs.dump_lane[1]``),
worst hold +0.546 ns (fast corner).

Merged top GDS
==============

The stock merge reads the top's DEF and then each GDS into one layout, and a
cell whose name is already there takes the new file's shapes on top of its
own. ``scripts/merge_gds.py`` now follows it: it keeps the first source's copy
of each shared cell and fails on a name that two sources give differently. On
the base top it removed 16,677 repeated shapes and placements from 201 cells
(55 standard cells, 38 SRAM cells, 36 SRAM logic cells, 56 SRAM vias and marks,
16 router vias), and 34 cells left unplaced; revision 2 is the same. Per-layer
XOR of the old and new GDS, flattened, found no difference at the base,
revision 2 and revision 3 (and KLayout's ``strmxor`` agreed). ``own-gds-cells``
checks the three tops against their sources (379 cells below the top, 207
shared names, 0 repeated), and ``own-gds-cells-fail`` fails on a lane copy with
one Metal1 shape of ``sg13g2_inv_1`` moved, naming that cell, while the merge
step stops on it.

Sign-off
========

One clean ``make signoff`` of commit 5393ed5 (fresh clone of the checkout,
empty build folder, ``FLOW_THREADS=8``) ended without error (exit 0) in 4 h 2
min, and gave SIGNOFF PASS at all eight configurations. The lane release runs
and the first two top release runs ran beside it in a memory cgroup of 16 GB on
4 of the 15 cores, so the time is longer than the 91 minutes of release 1.4's
clean run, which had the machine to itself; the machine's used memory peaked at
27.6 GB, release runs included. Figures from each run's ``report.json``
(slow corner for setup, the worst corner for hold; power in the workload at
typical, an estimate):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Checks passed
     - Setup (ns)
     - Hold (ns)
     - Power, own power (mW)
   * - ``bdm_lane``
     - 30
     - +0.714
     - +0.011
     - 16.53
   * - ``bdm_lane_150``
     - 30
     - +0.238
     - +0.011
     - 17.61
   * - ``bdm_top``
     - 30
     - +1.066
     - +0.024
     - 84.74, 18.61
   * - ``bdm_top_150``
     - 30
     - +0.590
     - +0.024
     - 90.38, 19.91
   * - ``bdm_top_rev2``
     - 31
     - +1.066
     - +0.024
     - 84.75, 18.61
   * - ``bdm_top_rev2_150``
     - 31
     - +0.590
     - +0.024
     - 90.38, 19.91
   * - ``bdm_top_rev3``
     - 32
     - +1.066
     - +0.023
     - 84.75, 18.61
   * - ``bdm_top_rev3_150``
     - 32
     - +0.590
     - +0.023
     - 90.38, 19.91

In the same run the own checks passed at both grades (flat and fill timing,
boundary, IR, current density, spares, the front-end comparisons of revisions
2 and 3, the masks by layer, the merged cells, the reason run, the revision 3
gate-level run and revision 2's failing pin watch, the MBIST in-flight test),
with the shift tests, the four-state and random-start netlist runs, MBIST and
the TAP on the routed netlists at both clocks, and the hand-off with revision
3's views. Excerpts: ``runs/signoff/``, one file per configuration and
``own_checks.txt``, written by ``scripts/signoff_excerpts.py`` from this run.

``signoff run signoff/NAME.toml --release`` then ran from the checkout on this
build (``build`` pointing at the clean run's build folder, the lock compared),
each with an ``--out`` of its own, and gave SIGNOFF PASS at all eight: 31
checks at ``bdm_lane``, ``bdm_lane_150``, ``bdm_top`` and ``bdm_top_150``, 32
at ``bdm_top_rev2`` and ``bdm_top_rev2_150``, 33 at ``bdm_top_rev3`` and
``bdm_top_rev3_150`` (``runs/signoff/release.txt``). The lane runs and two top
runs ran beside the clean run in the memory cgroup (-j 4 and -j 3); the other
four ran after it, up to four side by side (-j 3 or -j 6); each run took 37 to
68 minutes. The landing check (``.ci/run`` with an empty HOME on a fresh
clone of 64d62ec, which adds only this release's run-table rows to 5393ed5)
passed in 21.7 minutes beside the release runs.

Not run or left open
====================

- The lane's own GDS still repeats the shapes of 36 SRAM logic cells that the
  kit's 1P and 2P SRAM files both give (equal contents); the merge step is
  applied to the top's GDS alone, since release 1.5 keeps the lane as it is.
- The MBIST start against a window start in flight stays open for the next
  base-layer revision.
- The bench checks each answer against the case's last record, not against
  the idle flags, which it cannot see; the exact rule is checked by the RTL
  assertion and the pin watch, and sign-off's netlist runs use neither.
- The pin watch counts only lanes that are ready; a lane that MBIST or the
  clear sweep holds not ready ignores its configuration, so configuration
  changes there are not counted on any revision. The
  sweep covers pclk offsets, not phases within a pclk period.
