=========================
Release 1.4 layout runs
=========================

These runs took release 1.3's layouts to filled layouts for the chip's
tapeout. Each ran at 8 flow threads on the build of the one before; figures
are from the working build of the commits named, and the release figures are
those of the clean run (`Release 1.4 <release_1_4.rst>`_). Power rests on
typical models and is an estimate.

Row fill
========

The density record of release 1.3 (`Density record <density_1_3.rst>`_)
found Activ at 32.9% in the lane and 30.9% at the top, against the kit's 35%,
and Metal1 at 24.6% and 23.9%. Plain fill cells held 43% of the lane's area
at 16 to 28% Activ. The rows now take decap cells in every gap of four sites or
more and plain fill in the rest (``flow/fill_cells.tcl``), before the route
stage's detailed routing and again before the hold stage's router. The lane
holds 40,863 ``decap_8``, 3,174 ``decap_4``, 3,722 ``fill_2`` and 4,270
``fill_1``, the top 37,331, 3,476, 3,758 and 4,316.

On the lane's GDS before any other fill, Activ rose to 38.96%, Metal1 to
39.94% and GatPoly to 26.38%. The lane's hold stage reported the same slack as
release 1.3's to the picosecond, and its routing was unchanged (Metal2 to
Metal5 densities equal to 0.01 point). The top's routing changed: its hold
stage added 17 cells (9 in release 1.3) and read +0.598 ns of setup at
6.666 ns (+0.544). The
router's checker and the kit's main and extra rules found no marker on the
lane (sign-off ``routing`` and ``drc``, 930 s), so the decap cells placed ahead
of the router do not break M1.b here. Sign-off power of the lane moved from
16.50 to 16.53 mW at 140 MHz: each ``decap_8`` leaks 0.79 nW.

Metal fill
==========

``scripts/metal_fill.py`` computes the fill on each level's unfilled stream,
against every drawn shape, and ``flow/fill_insert.tcl`` writes it into the
routed database as fill shapes, after which the final stage runs again. The
first version kept 0.6 um from drawn metal and 1.5 um from clock wiring on the
same layer only. An extraction that takes the fill as grounded metal
(``EXTRACT_FILL=1``) then gave the lane's 606 clock nets 9.9% more capacitance
(median) and every net 4.3%, because the tiles under and over a clock wire
face it across the dielectric. With fill kept 1 um off the clock wiring of the
layers below and above, the clock nets gain 3.0% and all nets 3.5%, for 1 to
4 points less density on Metal2 to Metal5. That version is the release's.
Reading the drawn metal near the open area only (not the memories' insides)
halved the lane's run time; the top takes about seven minutes a layer in
parallel processes.

The top keeps its Metal1 to TopMetal1 fill outside the lanes and
TopMetal2 fill off the lanes' memories and their halos too, taken from the
lane's own keep-out file. That cost 177,000 um2 of TopMetal2 fill.

Activ and GatPoly fill
======================

``scripts/frontend_fill.py`` adds Activ and GatPoly fill tiles to the streamed
GDS, in the top cell, outside every cell's outline. The lane gets 2,955 Activ
tiles (42,726 um2, Activ 38.96% to 42.51%), the top 29,102 (256,949 um2,
39.73% to 43.77% with the lanes merged). No GatPoly tile was needed or placed.

Sign-off extraction and fill
============================

Sign-off's parasitics check was run on the filled lane's DEF and on the same
DEF with its fill section taken out. Every one of the 20,275 nets had the same
capacitance in both, so sign-off's timing does not see the fill. The own
checks ``own-fill-timing-140`` and ``-150`` therefore time both levels flat on
the hand-off extraction with the fill taken as grounded metal, every net
measured. On the working build of commit 530d167 (lane as released, top before
its last fill change):

==========================  ==============  ==============  ===========
Flat, fill as ground        140 MHz         150 MHz         limit
==========================  ==============  ==============  ===========
setup, slow                 +0.606 ns       +0.130 ns       0.15 / 0.05
hold, fast                  +0.020 ns       +0.020 ns       0
insertion, slow             3.693 ns        3.693 ns        5.1
lane skew, slow / fast      0.423 / 0.191   the same        0.7
clock-path transition       0.223 ns        0.223 ns        0.225
==========================  ==============  ==============  ===========

Against release 1.3 without fill, setup lost about 0.11 ns at 150 MHz
(0.238 to 0.130 ns), insertion gained 0.10 ns and the clock-path transition
5 ps, now 2 ps under its limit at the lane's gated histogram branch. Floating
fill couples less than grounded fill, so these are bounds.

Revision ECO on the filled base
===============================

The ECO script clears fill on the routing layers in a window 5 um round each
touched net before routing (2,196 of 334,574 shapes in 4 windows) and checks
that no fill lies within 0.6 um of the new wires after it (none). The windows
are filled again on the ECO's first stream (2,141 tiles on Metal2 to TopMetal1)
and the final stage runs once more; TopMetal2 keeps the base's fill. The
router moved one net besides the four touched ones (``net4361``). The Activ
and GatPoly step then runs unchanged on the ECO's GDS.

Flattened rule run and the outline keep-back
============================================

The kit's stand-alone DRC script (``run_drc.py --mp=4``, main rules and
density) ran on the top's GDS of commit e4a9c43 with the four lanes flattened
into its top cell (``scripts/flatten_blocks.py``). Its main tables found 327
fill markers and the kit's 5,632 ``metal1_pin_Offgrid`` markers on the SRAMs'
own pins (the kit's layout, as in release 1.0):

==================  =======  ============================================
Rule                Markers  Where
==================  =======  ============================================
M3Fil.c             76       lane south edges, y 416.3 to 416.6 um
M4Fil.c             11       the same
M5Fil.c             240      the same
metal1_pin_Offgrid  5,632    Metal1 pins inside the kit's SRAM cells
==================  =======  ============================================

Every fill marker stood between a lane's fill, 0.75 um inside its south edge,
and a via-stack pad of the top's topmost Metal1 rail, whose pads reach up to
0.99 um into the lane's outline (0.23 um apart, against MFil.c's 0.42 um). The
lane cannot see the top's wiring, so its fill now keeps 2 um back from its
outline on Metal1 to Metal5 (``outline_space`` in ``flow/metal_fill.json``),
and the top keeps the same distance from each lane. The top's own shapes inside
a lane outline were measured on that GDS: 0.57 um deep at most on Metal2, 0.53
on Metal3, 0.99 on Metal4 and 0.94 on Metal5, all at the south edge. The
extra rules of that run had not ended when the layout was changed; the run was
repeated on the final GDS (`Release 1.4 <release_1_4.rst>`_).
