=============================
Release 1.2 layout runs
=============================

These runs took the spare groups and the revision wrapper through both
levels, in the order below, each on the flow of the one before with one
change. Lane figures are from sign-off's ``--only`` runs on each layout
(slack, clocks, electrical, power), top figures from the flow's hold stage
and the own spare and hold-buffer checks. Power rests on typical models and
is an estimate.

Lane
====

The first lane with spares missed setup by 0.164 ns at sign-off, from
``rst_n`` to the enable of the histogram's request gate, and also broke the
slew limit at two pins of histogram bank 1 (0.984 ns against 0.595 ns) and
the typical clock-pin limit at one MBIST register (154.8 ps). The reset net
ran through a string of fourteen repair buffers. The cause lay earlier: the
placed database's ``scan_en`` tree was 28 cells deep (release 1.1: 12), built
by timing-driven placement while the placement constraints hold ``scan_en``
at 0, and the tree step's timing found it 3.78 ns over the shift budget at
1,927 endpoints. Its repair rebuilt much of the netlist and left the chains.
With the flops' scan enables left open the tree still came out 19 deep. The
tree's cells are now removed after global placement and the resize step
builds it by fanout (13 deep); the tree step then starts 1.23 ns short and
ends 0.45 ns ahead.

=====================================  ========  ======  ========  ==================
Lane                                   setup     hold    power     cells, no spares
=====================================  ========  ======  ========  ==================
spares on the root tree                -0.164    +0.022  not run   364,085 (placed)
scan_en tree rebuilt                   +0.304    -0.010  18.58 mW  364,732 um2
spare flops behind one gate            +0.353    +0.004  17.70 mW  366,810 um2
spare flops behind eight tile gates    +0.371    +0.032  18.06 mW  364,974 um2
area recovery after the tree           +0.199    +0.028  18.06 mW  364,947 um2
=====================================  ========  ======  ========  ==================

With the spare flops on the root tree each flop and its share of the tree drew
about 10 uW, and the lane reached 18.58 mW against 18.4. One gate for all of
them, enabled by the MBIST mode register and ``scan_en``, cut the lane to
17.70 mW, but its branch spread over the whole lane, the tree grew 0.4 ns
later (1.96 to 2.07 ns) and the clock and repair cells grew by 2,100 um2.
One gate per 360 x 450 um tile keeps the branches local: the tree is 1.30 to
1.45 ns and the area within 250 um2 of the limit. The last row is the layout
of the release run. Its area misses 364,723 um2 by 224 um2, because the
rebuilt ``scan_en`` tree (6,757 um2) is about 1,400 um2 larger than the one
that placement built in release 1.1, which the hold cells (5,514 against
5,775 um2) do not make up. A run that left more of the hold repair to the
stage after routing (pre-route hold margin -0.2 ns in place of -0.1 ns) came
out larger, 365,721 um2, with 157 hold cells added after routing. The miss
stands in ``signoff/pending`` with the release run's 364,947 um2.

Sizing the driver of the histogram branch whose clock-path transition is
0.243 ns was tried twice. After routing it met the limit, but the rerouted net
moved the branch's clock and sign-off then missed hold by 0.013 ns at a
histogram SRAM input. Before detailed routing, on the global routes' estimate
(0.222 ns for that pin), four drivers were sized, detailed placement moved
their neighbours and the router left 20 shorts. The three pins stand in
``signoff/pending``.

Top
===

=====================================  ==================  ==============
Top, on the lanes above                cells, no spares    hold buffers
=====================================  ==================  ==============
spare flops behind one gate            430,918 um2         10,355 um2
spare flops behind nine tile gates     430,655 um2         9,342 um2
spare flops on the root tree           425,041 um2         9,152 um2
the same, on the final lane            424,315 um2         10,221 um2
=====================================  ==================  ==============

Gated branches at the top added 5,100 um2 of clock cells and saved little,
since the top's own power has room for 62 spare flops, so the top's spare
flops stay on the clock root. The top's hold buffers stay over their
6,700 um2 target in every variant: 404 of them sit on shift paths of the top's
chains (release 1.1: 178), which now hold the 62 spare flops, and the core
tree's skew grew from 106 to 132 ps with the spare flops as far sinks. This
was not taken further, and the miss stands in ``signoff/pending``.

The revision ECO ran on each routed top: on the final one it moved bit 0's two
loads onto ``spare_g17_zero_2`` (60 um from them) and bit 1's onto the output
of ``spare_g17_inv_0`` (42 um), rerouted the four touched nets on Metal1 to
Metal4 with no router violation, and added, removed or moved no cell.
