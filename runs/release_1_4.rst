=============
Release 1.4
=============

Release 1.4 makes each level's GDS ready for the chip's tapeout on release
1.3's RTL, netlists and clocks. The rows hold decap cells in place of plain
fill cells, each level's database carries metal fill on every layer that it
owns, its GDS carries Activ fill, and the kit's main, extra and density rules
run on the GDS. The supply wiring is held to the kit's DC current limits and
the timing with the fill in is checked at both grades. The figures below come
from one clean ``make signoff`` of commit 1d1f437 (fresh clone, empty build
folder, 91 minutes) and the release runs after it. Power, IR and current
density rest on the kit's typical models and are estimates.

The clean run of 1d1f437 ended without error. It gave SIGNOFF PASS at
``bdm_lane`` and ``bdm_lane_150`` (30 checks each), ``bdm_top`` and
``bdm_top_150`` (30), and ``bdm_top_rev2`` and ``bdm_top_rev2_150`` (31,
frozen included). The own checks passed at both grades, and so did the shift
tests, the four-state runs, the random-start netlist runs and the hand-off
(72 comparisons of the views with sign-off, 1.6 ps apart at most; netlist
MBIST at 7.142 and 6.666 ns, a pass and one stuck cell in each of the 15
macros). Its GDS files are byte for byte those of commit cad4b1d's runs
(SHA-256 of both levels' final GDS compared), so the layout figures of this
record hold for both commits.

Two clean runs before it did not end without error, each for the same cause:

- cad4b1d (75 minutes): 74 minutes in, the kernel's out-of-memory killer
  ended the ``bdm_top_rev2`` run (a 7.4 GB process), while the flattened rule
  run, a density measurement and the lanes' release runs shared the
  machine's 47 GB with make signoff's four top runs. That run and the hand-off
  were run again alone on the same build and passed.
- c378968 (flow files equal to cad4b1d's), run with nothing else on the
  machine: 38 minutes in, the kernel ended ``bdm_top_rev2``'s run again (7.5
  GB), and make stopped with an error after 62 minutes, before the hand-off.
  make signoff's second step, four top sign-off runs (about 10 GB each at
  their peak) beside the own checks and the netlist runs, overran the machine
  by itself.

Commit 1d1f437 runs ``bdm_top`` and ``bdm_top_rev2_150`` beside the own checks
and the netlist runs, then ``bdm_top_rev2`` and ``bdm_top_150``. Its clean run
peaked at 26.0 GB resident (sampled every 10 s; the two later top runs alone
20.8 GB). The flattened rule run (below) ran beside it in a memory group held
to 14 GB (18 GB once the last two top runs had started), so that it could not
take memory from make signoff.

The release runs, ``signoff run --release -j 6`` at each configuration in the
project's checkout on the clean run's build, each with ``--out`` of its own
and two at a time (16:27 to 17:39), gave SIGNOFF PASS at ``bdm_lane`` and
``bdm_lane_150`` (31 checks, lock included), ``bdm_top`` and ``bdm_top_150``
(31), and ``bdm_top_rev2`` and ``bdm_top_rev2_150`` (32). CI (``.ci/run``,
fresh clone, empty HOME) passed in 10 minutes on
commit 6aa4676, which differs from the release in the flattened rule runs'
targets and scripts and the excerpts' generator, none of which make signoff
runs, and in 9.9 minutes on commit 5dff9e4 (6aa4676 with these records).

Excerpts are in ``runs/signoff``, written by ``scripts/signoff_excerpts.py``.

How the layouts got here is in `Density record of release 1.3
<density_1_3.rst>`_ (what each layer needed and why the rows take decap cells)
and `Release 1.4 layout runs <release_1_4_layout.rst>`_ (row fill, metal fill
and its clock keep-off, Activ fill, the sign-off extraction's blindness to
fill, the ECO on the filled base and the flattened rule run that widened the
fill's keep-back from the outlines).

Density
=======

``scripts/density.py`` on the clean run's GDS; the kit's density deck ran in
the sign-off of the four top configurations. Global figure, then the lowest and
highest 800 um window.

==========  ======================  ======================  ======================  ======================
Layer       Lane, release 1.3       Lane, release 1.4       Top, release 1.3        Top, release 1.4
==========  ======================  ======================  ======================  ======================
Activ       32.89% (32.81-33.21)    42.51% (42.19-42.71)    30.85% (28.05-32.05)    43.77% (42.74-45.63)
GatPoly     24.54% (23.26-26.04)    26.38% (24.76-28.22)    22.25% (21.07-24.84)    24.91% (22.46-27.80)
Metal1      24.64% (23.36-26.26)    41.01% (39.37-42.86)    23.86% (20.79-25.71)    41.78% (40.49-44.29)
Metal2      11.23% (6.22-15.91)     35.87% (31.88-37.71)    10.90% (5.78-14.94)     36.09% (30.17-41.11)
Metal3      13.27% (7.27-18.90)     37.40% (33.84-39.63)    14.03% (6.67-17.86)     37.23% (31.90-41.51)
Metal4      13.21% (7.35-18.62)     36.97% (33.79-40.29)    12.70% (6.72-17.46)     37.20% (31.28-41.79)
Metal5      10.20% (3.65-16.43)     44.27% (42.09-46.66)    12.32% (3.40-18.84)     42.90% (38.95-47.93)
TopMetal1   26.38% (25.32-28.35)    35.01% (34.24-36.00)    25.85% (24.28-28.96)    34.04% (31.07-36.63)
TopMetal2   0.00% (0.00-0.00)       0.00% (0.00-0.00)       17.40% (16.73-18.00)    30.80% (28.40-34.80)
==========  ======================  ======================  ======================  ======================

The kit's limits: Activ 35 to 55% global and 25 to 65% in a window; GatPoly at
least 15%; Metal1 to Metal5 35 to 60% and 25 to 75%; TopMetal1 and TopMetal2
25 to 70%. The lane alone reads 0% TopMetal2, which belongs to the top. Every
layer of the top with its lanes merged meets every rule, as the kit's density
deck in the top's sign-off found too.

Rule decks
==========

=====================  ====  =====  =======  ====================  =========
Configuration          Main  Extra  Density  Result                drc time
=====================  ====  =====  =======  ====================  =========
``bdm_lane``           yes   yes    no       pass, 0 markers       1,188 s
``bdm_lane_150``       yes   yes    no       pass, 0 markers       1,272 s
``bdm_top``            yes   yes    yes      pass, 0 markers       1,799 s
``bdm_top_150``        yes   no     yes      pass, 0 markers       1,599 s
``bdm_top_rev2``       yes   yes    yes      pass, 0 markers       1,654 s
``bdm_top_rev2_150``   yes   no     yes      pass, 0 markers       1,724 s
=====================  ====  =====  =======  ====================  =========

The lanes leave density out (a lane alone has no TopMetal2). The 150 MHz tops
read the GDS of their 140 MHz configuration and leave the extra rules to it.
The sign-off treats the lanes and the kit's SRAMs inside the top as black
boxes, so the lanes' fill near their edges is judged against the top only in
the flattened run below.

Flattened runs. ``make drc-flat`` flattens the four lanes into the top cell
and runs the kit's stand-alone script. On the GDS of commit e4a9c43 its main
tables found 327 MFil.c markers at the lanes' south edges, which set the 2 um
keep-back (`Release 1.4 layout runs <release_1_4_layout.rst>`_). On the final
GDS (from the clean run of cad4b1d, byte for byte the GDS of the clean run of
1d1f437) it ran from 14:38 beside the clean run, in a memory group of its own
(``DRC_FLAT_PARTS=4``, ``DRC_FLAT_THREADS=4``), and ended at 17:14. The kit's
script merged its parts into one report of 659 rules:

======================  =======  ==============================================
Deck                    Markers  Where
======================  =======  ==============================================
main tables but angle   5,632    ``metal1_pin_Offgrid``: Metal1 pins inside the
                                 kit's SRAM cells (the kit's layout, as in
                                 release 1.0); every other rule 0
angle table             0        run again alone with ``--table=angle``: the
                                 memory group's limit (14 GB) ended its first
                                 run; 9.7 GB at its peak
density deck            0
extra rules             0        one deep-mode process, 9,357 s, 7.1 GB
extra rules, windows    0        24 windows, eight at a time, 60 minutes
======================  =======  ==============================================

make stopped with an error after the kit's script (its exit status reports
the off-grid markers and the angle part's end), so the counts come from
``scripts/count_markers.py`` on the merged report and on the angle run's.

The kit's script runs the extra rules (its ``sg13g2_maximal`` deck) in one
deep-mode process, which keeps one core busy. While it ran, with its end not
yet in sight, ``make drc-flat-extra`` was written: it runs the same deck, with
the switches that the kit's script gives it, on 24 windows of the flattened
GDS (6 columns, 4 rows, each about 515 by 515 um) side by side, eight at a
time. Each window is grown by 30 um where it meets another, and a marker
counts only in the window whose own part holds its centre
(``scripts/clip_drc.py``). The deck's distances on the layers that the block
draws are 20 um at most (LU.a; Slt.c sizes by 15 um). A trial window (column
1, row 3, inside the lanes, 993 s) reported 2,899 markers, every one within
2.3 um of a cut line: shapes and cells that the cut had made (NW, Act, pSD,
CntB, metal and fill widths and areas). Its own part held none. The count was
seen to fail on that window's report with the window's grown box as its own
part (2,227 markers counted, exit status 1), and on a window without a report.
On the final GDS (the clean run of 1d1f437) ``make drc-flat-extra`` ran from
17:09 to 18:09, beside the release runs: the windows took 673 to 1,737 s each
(25,484 s in all, against 9,357 s for the one process, since the grown parts
are checked twice and eight windows shared the machine with the release runs).
The windows reported 60,894 markers, every one within 2.5 um of a cut line,
and none in a window's own part: 0 markers, as the kit's one process found.

Timing with the fill
====================

``own-fill-timing-140`` and ``-150`` on the clean run's layouts, every net of
both levels extracted with the fill as grounded metal (flat, every mode, slow
and fast corners):

==========================  ================  ==============  ===============
Figure                      140 MHz           150 MHz         limit
==========================  ================  ==============  ===============
setup, slow                 +0.606 ns         +0.130 ns       +0.15 / +0.05
hold, fast (slow)           +0.020 (+0.085)   the same        0
insertion, slow             3.651 ns          3.651 ns        5.1 ns
lane skew, slow / fast      0.405 / 0.185     the same        0.7 ns
clock-path transition       0.223 / 0.145     the same        0.225 ns
==========================  ================  ==============  ===============

Without the fill, on the sign-off extraction (``own-flat``): setup +0.714 and
+0.238 ns, hold +0.011 ns at the fast corner, insertion 3.638 ns, skew 0.401 /
0.181 ns, clock-path transition 0.218 / 0.141 ns. The fill costs 0.11 ns of
setup, 13 ps of insertion and 5 ps of clock-path transition, which now holds
2 ps under its limit at the lane's gated histogram branch. Hold gains 9 ps.

Current density
===============

``own-em`` on the clean run's layouts, 150 MHz, 1.25 times the larger of the
workload and MBIST powers (workload binds at both levels). Ratio of current to
limit, worst per layer:

==========  ======  ======
Layer       Lane    Top
==========  ======  ======
Metal1      0.103   0.366
Via1-Via4   0.067   0.050
Metal2      0.061   0.049
Metal3      0.043   0.034
Metal4      0.034   0.098
Metal5      0.102   0.212
TopVia1     0.044   0.183
TopMetal1   0.007   0.238
TopVia2     -       0.244
TopMetal2   -       0.481
clock nets  0.156   0.125
==========  ======  ======

The top's worst is TopMetal2 beside the north tap at (1531.68, 2003.56),
34.7 mA in 4.5 um. Every segment, via and clock net is within its limit, so no
grid change was needed. ``own-em-fail`` failed both levels with the limits
times 0.1, as it must. The clock nets' capacitance is the hand-off
extraction's, without fill (about 3% more with it).

Targets
=======

==========================================  ==================  ===============  ===============  ====================
Figure                                      Release 1.3         1.4 at 140 MHz   1.4 at 150 MHz   Target, 140 / 150
==========================================  ==================  ===============  ===============  ====================
lane power, workload                        16.50 / 17.58 mW    16.53 mW         17.61 mW         18.4 / 19.72 mW
top power, workload                         84.36 / 89.98 mW    84.75 mW         90.38 mW         94.2 / 100.93 mW
top's own power                             18.36 / 19.64 mW    18.61 mW         19.91 mW         28.1 / 30.11 mW
lane setup slack, slow                      +0.714 / +0.238 ns  +0.714 ns        +0.238 ns        +0.15 / +0.05 ns
top setup slack, slow                       +1.020 / +0.544 ns  +1.066 ns        +0.590 ns        +0.15 / +0.05 ns
lane hold slack                             +0.011 ns           +0.011 ns        +0.011 ns        0
top hold slack                              +0.028 ns           +0.024 ns        +0.024 ns        0
flat setup / hold, every mode               +0.714 / +0.011     +0.714 / +0.011  +0.238 / +0.011  0
flat setup / hold with fill                 no fill             +0.606 / +0.020  +0.130 / +0.020  +0.15 / +0.05, 0
boundary, view less flat                    4 ps at most        4 ps at most     4 ps at most     20 ps
throughput, workload run                    280.03 / 300.03     280.03 Msym/s    300.03 Msym/s    280 / 300 Msym/s
insertion, slow                             3.59 ns             3.64 ns          the same         5.1 ns
lane skew, slow / fast                      0.42 / 0.19 ns      0.40 / 0.18 ns   the same         0.7 ns
clock-path transition, slow / fast          0.218 / 0.151 ns    0.218 / 0.141    the same         0.225 ns
static IR, lane, worst rail                 0.524 / 0.561%      0.524%           0.561%           0.75%
static IR, top, worst rail                  1.013 / 1.083%      1.042%           1.125%           1.25%
lane standard cells, spares left out        363,718 um2         363,718 um2      same layout      371,200 um2
top standard cells, spares left out         417,114 um2         420,155 um2      same layout      427,500 um2
spare area, lane / top                      2.86 / 2.65%        2.86 / 2.63%     same layout      1 to 3%
farthest register from a spare group        134.8 / 134.9 um    134.8 / 133.0    same layout      150 um
hold-buffer area, lane / top                4,572 / 4,110 um2   4,572 / 5,726    same layout      6,350 / 6,700 um2
Activ, global, top with lanes merged        30.85%              43.77%           same GDS         35 to 55%
current density, worst ratio, top / lane    not checked         0.481 / 0.156    (150 MHz case)   1
==========================================  ==================  ===============  ===============  ====================

The standard-cell figures leave out spares, fill and decap cells, as sign-off
counts cells. The top's hold buffers grew with its new routing (the top's rows
hold decap cells ahead of the router, and its hold stage added 17 cells where
release 1.3's added 9), within their limit.

Revision ECO
============

``make eco`` on the filled base (``build/eco/rev2/eco_revision.txt``): bit 0
moved onto ``spare_g3_zero_2`` (tie-low, 98.0 um from its loads' centre) and
bit 1 onto ``spare_g3_inv_1`` (104.6 um); cells added, removed, resized and
moved 0; 4 nets rerouted (all touched) on Metal1 to Metal4 and Via1 to Via3;
router violations 0. The script cleared 2,238 of 328,785 fill shapes in 4
windows and none beside the new wires; the windows were filled again with
2,124 tiles on Metal2 to TopMetal1. ``own-frontend`` found the base's and
revision 2's layers below Metal1 equal (9 layers, 0 differences), and
``own-frontend-fail`` saw the comparison fail on one moved Activ fill tile.
The revision 2 netlist reads ID 0x42444D02 and IDCODE 0x2BD01001 through APB
and the TAP, and the base netlist fails that test. Frozen (ports, placement, base layers, clock tree, pins, pin order,
outline) passes in ``bdm_top_rev2`` and ``bdm_top_rev2_150``.

Not run or not judged
=====================

- make signoff needs about 26 GB at its peak with two top runs at a time;
  other work beside it on the 47 GB machine can still end a run.
- The kit's rules on the flattened top mark 5,632 Metal1 pins inside the kit's
  own SRAM cells as off the 5 nm grid. The project does not change the kit's
  cells; the chip's rule run will show them too.
- make drc-flat ends with the kit's script's failing status (those off-grid
  markers), and its angle part needed a run of its own here (memory limit).
- ``signoff run --release`` leaves the extra rules out for a block of over
  10,000 cells; they are judged by the make signoff runs.
- Timing with the fill takes the fill as grounded metal, a bound; floating
  fill was not extracted. The clock-path transition holds 2 ps under its limit
  on that bound (7 ps without fill).
- The current-density limits are the kit's at 105 C and are not derated to the
  slow corner's 125 C; the clock nets are held by their average charging
  current, a stand-in, since the kit gives no AC limit.
- No GatPoly fill was placed; GatPoly stands at 24.9% against the kit's 15%.
  Via cells of the GDS are not front-end keep-outs for the Activ fill (they
  hold metal only).
- The merged top GDS repeats the shapes of cells whose names the lane and the
  top share (no mask changes, since the shapes coincide).
