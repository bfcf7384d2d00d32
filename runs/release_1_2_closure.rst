==========================
Release 1.2 closure runs
==========================

Release 1.2's first clean run (commit d1a443f, `Release 1.2 <release_1_2.rst>`_)
left five items open: the lane's standard-cell area (364,947 um2 without
spares against 364,723), the top's hold cells (10,221 um2 against 6,700), the
clock-path transition at three pins of each lane (0.243 ns against 0.225), and
the hand-off timing of the top's views (5.6 to 8.9 ps from sign-off against
5 ps). These runs found the cause of each and mended it, in the order below,
each on the build of the one before. All ran at 8 flow threads; lane and top
layouts take about one minute each from placement to the routed views.
Figures are from the flow's logs, the own checks (``own-spares``,
``own-hold``, ``own-flat``) and, where named, sign-off runs with ``--out``.
Power rests on typical models and is an estimate.

Lane area and clock edges
=========================

The lane's area by cell class, standard cells without spares, on the routed
lane of d1a443f and after each change (um2):

==========================================  =======  =====  =========  ===========
Lane                                        clock    hold   total      worst clock
                                            tree     cells  no spares  edge, slow
==========================================  =======  =====  =========  ===========
d1a443f (``scan_en`` tree by resize)        10,202   5,530  364,947    0.243 ns
own ``scan_en`` tree, tree cells unnamed    11,619   6,310  366,371    not run
the same, buffers and inverters named       11,754   5,365  364,974    not run
inverters named                             10,932   5,744  363,900    0.283 ns
repeater behind clock gates                 10,932   5,882  364,101    0.223 ns
inner edges sized to 0.19 ns                11,048   5,773  363,914    0.217 ns
==========================================  =======  =====  =========  ===========

``scan_en`` tree. Left to the resize step, the tree was 21 cells deep (590
``sg13g2_buf_1``), and the timing repair sized it to 6,292 um2. The placement
hook now builds it: loads in groups of eight along a Hilbert curve, a buffer at
the middle of each group, three levels (475 buffers for 3,327 loads). Walked from
the port on the routed lanes, the whole tree (with what the repairs added)
took 6,292 um2 in d1a443f, 4,737 um2 on the first run above and 4,297 um2 on
the last, 11 cells deep.

Clock tree cells. On the new placement the tree builder, left to choose its
cells, took buffers alone (614 cells, latency 1.62 to 1.72 ns, 29% later than
release 1.2's mixed tree) and 1,400 um2 more. Naming both families gave 821
cells with leaves of four or five loads; naming the inverters gave 653 cells
and the smallest tree.

Clock edges. On the routed lane of d1a443f the three pins over the limit lay
on two nets of the histogram request branch: the gate stands south of the
lower bank, most of its 72 registers in the channel north of it, and the
router took both nets round the bank's west end (829 um of wire for 234 um
apart, 974 um for the next level). On that routed lane, sizing the two
drivers to ``sg13g2_inv_16`` brought the worst pin to 0.164 ns. The tree step's
hook now sizes each tree cell whose net a keep-out cuts by the way round
(x8 from 200 um, x16 from 400 um). That first put an x16 inverter right
behind the request gates, whose single-size cell then drove it with a
0.283 ns edge; a cell that a clock gate drives now keeps its size and its cut
loads get an ``sg13g2_buf_8`` repeater at the macro's corner. The worst pin
was then 0.2228 ns, at an inverter with six loads on 160 um inside the root
tree, which the builder had aimed at the 0.225 ns limit itself. A try with a
0.20 ns clock-path limit set before the tree made the builder slow its leaves
(0.31 ns, 7,503 um2 of tree) and was dropped. Sizing every tree cell whose
estimated edge passes 0.19 ns (16 cells, x4 to x8) gave 0.217 ns.

Lane sign-off of that layout (``--out``, all checks): SIGNOFF FAIL only at
``goals``, because the pending row for ``cell_area_um2`` no longer failed;
cell_area_um2 374,606 um2 against the goal of 375,415, power 17.89 mW, setup
+0.237 ns, hold +0.026 ns. Own checks: standard cells without spares
363,914 um2, hold cells 5,773 um2.

Top hold cells
==============

On the routed top of d1a443f the hold cells in front of the top's scan data
pins were traced to their launching flops: 361 flop pairs had hold cells, 27
of them next to a spare flop. The pairs' clock arrivals at the fast corner
differed by up to 0.43 ns, capture later than launch: a flop on the root of
``clk`` followed in the chain by one behind a clock gate (the statistics
banks' read gates, the queue entry gates, the stream buffer gates). The gates'
balance step moves each gate up its branch, but the registers behind the
deepest gates still take the edge 0.4 to 0.8 ns after the gate, more than the
branch can give back. The core tree itself was 129 ps apart, against a bound
of 0.15 ns.

==============================================  ==============  =============  ============
Top (lanes as noted)                            hold ends at    hold cells at  hold cells,
                                                the tree step   the tree step  routed
==============================================  ==============  =============  ============
d1a443f                                         499             679            10,221 um2
core tree bound 0.08 ns (39 ps apart)           358             516            not routed
and chains ordered by clock branch              160             348            5,430 um2
the same on the new lane                                                       6,055 um2
and repeaters for far gates                                                    5,481 um2
==============================================  ==============  =============  ============

The first three rows stand on d1a443f's lane views. Each band of a top chain
now runs through the gated branches first and ends on the root's registers,
so that the shift paths run from later edges to earlier ones. The core tree's
skew bound went from 0.15 to 0.08 ns.

The layout on the new lane broke the clock-path limit at the top: 0.264 ns at
the clock pins of seven gates that the balance step had hung on two nets of
the upper core tree, 700 to 1,000 um from the nets' drivers (1,875 um of wire
on one of them). Where the estimated edge at a moved gate passes 0.19 ns, the
gates over 300 um from the driver now get one ``sg13g2_buf_8`` at their middle
(two repeaters, for six and seven gates). Own flat timing then: clock-path
transition 0.218 ns slow (at a lane's gated branch), 0.133 ns fast; flat hold
+0.012 ns at the fast corner; insertion 3.74 ns; lane skew 0.31 ns slow.

Hand-off timing
===============

The hand-off constraints of each mode were written in one session with the
three corners loaded, so the port delays referred to the single register
nearest the mean arrival over all three, while sign-off picks the register
nearest the mean at each corner. Each mode's constraints are now written once
a corner, in a session of that corner alone. Against a full lane sign-off run
and a top slack run (``--only slack``) of the layouts above, every mode and
corner of both levels came within 0.6 ps of sign-off (limit 5 ps), where the
top's typical and fast corners had been 7.9 and 8.9 ps apart.

The clean run of the resulting commit and the release runs are in
`Release 1.2 <release_1_2.rst>`_.
