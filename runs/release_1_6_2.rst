===============
Release 1.6.2
===============

Release 1.6.2 is release 1.6.1's design (revision 4, RTL as at commit
c56c0bb) with two lane faults that no test caught now caught by the bench,
and a top layout that keeps the top's wiring clear of the lanes' fill. The
lane is laid out as in release 1.6.1 except for its TopMetal1 fill, and the
top again from its floorplan. Power and IR rest on the kit's typical models
and are estimates. Figures name the run that made them.

Fill against the top's wiring
=============================

The kit's main and extra rules, run on windows of release 1.6.1's final top GDS (build
of commit 73b8b2a) with the lanes flattened in, give M4Fil.c and M5Fil.c
markers along the lanes' south edges, for example M4Fil.c at (1379.040,
417.817) um. Sign-off passed that GDS: the top's run takes each lane as a
black box, whose fill it does not see, and the lane's run sees no top wiring.
The flattened runs that would hold the two against each other were not part of
``make signoff`` and had not been run on releases 1.6 and 1.6.1.

Cause. The lane's abstract gave the lane's own shapes in detail 10 um deep
from its outline and blocked each layer only beyond that, so the router of the
top used the gaps in that band. On release 1.6.1's GDS the top's own shapes
reached 2.2 um into the lanes on Metal4 and 1.8 um on Metal5, among them a
Metal5 wire of 246 um running 1.6 to 1.8 um inside lane 2's south edge. The
lane's fill keeps back 2 um from its outline, and MFil.c asks 0.42 um between
fill and drawn metal. On release 1.4's GDS the top's shapes reached at most
0.99 um into a lane (Release 1.4 layout runs).

Mend (commit 991045f). Each level's abstract gives its own shapes in detail
only in a band of 1.2 um inside its outline (``outline_band`` in
``flow/metal_fill.json``), which holds every pin (at most 1 um deep), and
blocks each layer beyond it. The fill keeps back from the outline by that band
and the kit's fill-to-drawn spacing: 2 um on Metal1 to Metal5 as before, and
4.5 um on TopMetal1 and TopMetal2 instead of 3 um. ``scripts/metal_fill.py``
stops on a smaller keep-back. The top's own abstract, the chip's view of the
block, takes the same band.

Check (commit 6e961d8). ``make drc-windows``, now the last step of ``make
signoff``, runs the kit's stand-alone DRC script (main and extra rules, no
density) on the flattened top GDS in 40 windows grown 30 um, twelve at a time.
Each window runs as its own process, below the script's 1 mm2 limit for
tiles; ``scripts/clip_drc.py`` cuts the windows and counts each window's
report, lists the markers inside the kit's SRAM cells (``RM_IHPSG13_*``,
``metal1_pin_Offgrid`` alone) apart and does not count them, as sign-off
does, and fails on a window without a report. It replaces ``make
drc-flat-extra``.

Seen to fail. On the build of commit 73b8b2a (release 1.6.1's design, built
again from a clean clone; ``make signoff`` ended with status 0 there), the
windows run gave 10 markers, M4Fil.c 7 and M5Fil.c 3, all in the windows of
the lanes' south edge (row 1), the first at (1379.040, 417.817) um. That run
covered 21 of the 40 windows. On the layout of the mend (a trial build of
991045f, 10 windows, row 1 among them) it gave none.

Clock tree cell without loads (commit 6d513f1)
==============================================

The clean run of 6e961d8 passed sign-off at all four configurations with the
new abstracts and fill, and then ended at the own current-density check: the
top's clock balance step, which moves clock gates up their branches, had left
one leaf inverter of the tree (``clkbuf_leaf_240``) driving no load, and its
output net had no routed segment. The step now removes a tree cell whose
output drives no load, and any cell above it that this empties, before
routing. The top was laid out again from its clock tree stage on that commit
("1 tree cells without loads removed"); the lane is unchanged.

Bench
=====

Two one-line lane faults passed every test of release 1.6.1:

- The burst buffer's ``available`` term with ``|| low_written`` for
  ``&& low_written``, which lets the reader take the last word of an
  odd-aligned burst in the cycle in which that word is flushed, before its
  high half is written.
- The estimator's ``SUM_WIDTH`` one bit narrower, which wraps the correlation
  sums and metric of a burst near full scale.

Why nothing showed them. The first reads early only when the reader waits at
the open word and the burst's last sample arrives before a read beat. In case
``gaps`` the reader always reached the open word right after a read (lane 0,
for example, flushes in cycle 2648 and reads in 2649 with and without the
fault). The second needs a sum beyond 12 bits: the lane correlates over 24
symbols, and no earlier case's correlation sum passed 2,035, nor its metric
2,275.

Tests (commit 3e67bd7). Case ``last_pause``, a phase of run ``gaps``, sends
odd-aligned bursts whose input pauses 40 or 41 cycles before the last payload
sample, so that the reader waits at the open word, on both phases of its read
toggle, and is drawn so that each burst's last point changes if that sample is
replaced by the word's old content. Case ``full_scale``, a phase of run
``drop``, sends bursts of amplitude 100 and 120, whose sums reach about 3,060
and whose metric reaches 4,254 to 4,336; with the narrow sum a record's phase
reads 0x5ca9 for 0xdce9. The reference model is exact at that scale (the
quantizer clips at -128 and 127). Both faults are planted by the lane's
sign-off (``[[fault]]``, ``tests/faults/``) and must fail ``gaps`` and
``drop``; ``make mutants`` runs them at both levels. In the clean run below,
with the early read planted, ``gaps`` failed on lane 0's record 1 of
``last_pause`` (``...0020e900887216`` for the model's
``...0001795008e7216``); with the narrow sum, ``drop`` failed on lane 0's
record 0 of ``full_scale`` (phase field ``5ca9`` for ``dce9``).

The faults are planted in the lane's RTL, and the lane is tested where it
stands in the top's bench, so the failing runs see them at ``bdm_top``'s
ports.

Clean run
=========

``make signoff`` of commit 6d513f1 in a fresh clone with an empty build
folder took 126 minutes (14:55 to 17:01 on 2026-12-28, 8 flow threads, with
nothing else on the machine but short reads of its reports and GDS) and ended with status 2 at its last step alone:

- SIGNOFF PASS at ``bdm_lane`` and ``bdm_lane_150`` (30 checks each), at
  ``bdm_top`` and ``bdm_top_150`` (31 each); the faults item plants the two
  new faults and passes (6 of 6 at the lane, each fault failing its run).
- Own checks at both grades: pass (``own checks: pass``). Lane boundary: every
  path within 5 ps; ``boundary-fail`` fails all 24 directions with the view's
  clock 50 ps late, as it must.
- Shift tests (5 and 20 chains), four-state runs, random-start netlist runs
  (12 runs), the interlock's gate-level run: pass.
- ``make handoff``: pass; 36 comparisons at each grade, all within 1.0 ps;
  ``handoff-timing-fail`` fails at 60.6 ps at ``scan_lockup_19_23/D``, as it
  must; netlist MBIST a pass and one stuck cell in each of the 15 macros at
  both clocks.
- ``make drc-windows``: FAIL. 0 markers in 38 windows (96
  ``metal1_pin_Offgrid`` inside the kit's SRAM cells, not counted), and no
  report in windows 3_1 and 5_2, where the kit's extra-rule deck ended on
  signal 11; twelve windows ran side by side, each with the
  script's default of 15 threads.

Its GDS files equal those of the layout runs of 6d513f1 (the top laid out
again from its clock tree on the lane of 6e961d8's clean run) byte for byte
(SHA-256). The lane's GDS differs from release 1.6.1's in the TopMetal1 fill
alone; its sign-off figures are release 1.6.1's.

Mend (commit 7646ca9). Each window now runs on one thread
(``--density_thr=1``, which the kit's script passes to every deck as its
thread count). Alone on one thread window 3_1 ran to its end in 11 minutes
(main rules 175 s, extra rules 465 s). ``make drc-windows`` of 7646ca9 on the
clean run's build, the step that the commit changes, ended with status 0 in
82 minutes at eight windows at a time (beside the release runs and CI): every
window's script ran to its end, 0 markers in 40 windows, and 96
``metal1_pin_Offgrid`` markers inside the kit's SRAM cells, not counted
(``runs/signoff/drc_windows.txt``). The top's own shapes reach at most 0.94 um
into a lane's outline on that GDS (Metal4 and Metal5; Metal2 and Metal3
0.52 um, none on Metal1 and TopMetal1).

.. list-table:: Figures of the clean run (140 / 150 MHz; power, IR and current density on typical models, estimates)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6.2
     - Release 1.6.1 (clean run of 0c5782c)
   * - Lane setup, hold (sign-off)
     - +0.726 / +0.250 ns, +0.016 ns
     - the same
   * - Top setup, hold (sign-off)
     - +1.062 / +0.586 ns, +0.024 ns
     - +1.108 / +0.632 ns, +0.024 ns
   * - Top power, own power
     - 89.52 / 95.49 mW, 18.40 / 19.69 mW
     - 89.64 / 95.61 mW, 18.52 / 19.81 mW
   * - Top standard-cell area, spares, fill and decap left out
     - 419,119 um2
     - 419,992 um2
   * - Top hold-buffer area
     - 5,053 um2 (442 buffers)
     - 4,431 um2
   * - Lane boundary, largest view - flat
     - 5 ps
     - 5 ps
   * - Hand-off timing, largest difference
     - 1.0 ps
     - 0.8 ps
   * - Flat timing (own), setup, hold (fast)
     - +0.809 / +0.333 ns, +0.017 ns
     - the same
   * - Fill timing (own), setup, hold
     - +0.652 / +0.176 ns, +0.017 ns
     - the same
   * - IR at 1.25 x the larger power, top, worst rail
     - 1.135% / 1.219% (VDD)
     - 1.052% / 1.125%
   * - Current density, worst ratio
     - top 0.495, lane 0.126
     - top 0.462, lane 0.126
   * - Top GDS with the lanes merged, global density
     - Activ 43.80%, Metal2 35.08% (``scripts/density.py``)
     - Activ 43.80%, Metal2 35.07%
   * - Top's own shapes inside a lane outline, deepest
     - 0.94 um (Metal4, Metal5)
     - 2.2 um (Metal4)
   * - Mutants, all and control
     - lane 28 and 20, top 27 and 18
     - lane 27 and 20, top 27 and 18

Release runs
============

``signoff run --release -j 3`` at each configuration, started in the
project's checkout at commit 6d513f1 on the clean run's build, each with an ``--out``
of its own, four side by side (16:55 to 17:33, beside the windows run of
7646ca9): SIGNOFF PASS at ``bdm_lane`` (31 checks), ``bdm_lane_150`` (31),
``bdm_top`` (32) and ``bdm_top_150`` (32), the lock item included; the lane's
faults item 6 of 6, mutants lane 28 of 30 and 20 of 20, top 27 of 30 and 18
of 20. Excerpts in ``runs/signoff/release.txt``. Commit 7646ca9, made while
they ran, changes ``make drc-windows`` alone, which no sign-off run reads.

CI (``.ci/run``, fresh clone of 7646ca9, empty HOME) passed in 22 minutes,
beside the windows run.

Open
====

- The kit's density rules on the flattened top (``make drc-flat``) were last
  run on release 1.4's layout; the top's sign-off checks density with the
  lanes merged.
- The abstracts keep the depth of detail with the router's own option, which
  other readers of OpenROAD's commands may lack.
- The windows run covered 21 of the 40 windows on release 1.6.1's GDS (the
  row of the lanes' south edges among them), so its count there is a lower
  bound.
- The Verification chapter's table of cases has no rows for ``edge_peak``,
  ``rearm`` and ``dump_bin0``.
- The top's IR drop at 150 MHz is 1.219% against 1.25% on VDD (estimate).
