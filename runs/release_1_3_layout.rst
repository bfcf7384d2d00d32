=========================
Release 1.3 layout runs
=========================

These runs took the layouts from the flow at 6.666 ns to the layouts of the
release. Each ran at 8 flow threads on the build of the one before; the lane
takes about four minutes from synthesis to its routed views, the top about as
long. Slacks at 6.666 ns are the flow's own (the hold stage's, on the hand-off
extraction) unless a row names sign-off. Power rests on typical models and is
an estimate.

Flow at 6.666 ns
================

With the constraints at 6.666 ns from synthesis on (`Release 1.3 timing
record <release_1_3_timing.rst>`_), the lane and the top routed at +0.341 and
+0.573 ns, and sign-off of that lane gave +0.808 ns at 140 MHz and +0.332 ns at
150 MHz with every other check passing but the record. No RTL change was
needed.

Lane boundary
=============

The new own check (``own-boundary``, review row 39) compares each path across
a lane pin in flat timing with the same path through the lane's timing view.
On release 1.2's layouts it failed on every path class into the lanes, at both
grades alike (the differences do not depend on the period):

=================================  ==============  ==============
View less flat, worst (ns)         slow            fast
=================================  ==============  ==============
setup into a lane, func            +0.127          +0.052
setup into a lane, capture         +0.821          +0.442
hold into a lane                   +0.140          +0.069
setup out of a lane                -0.019          +0.018
hold out of a lane                 +0.013          -0.028
=================================  ==============  ==============

Three causes were found, each by timing the path both ways:

- The view was written without the 5% derates, so its setup and hold checks
  held the lane's clock tree and input paths underated, while the top derates
  only a view's delay arcs. With the derates taken out of flat timing, short
  paths agreed within 6 ps. The view is now written twice in each corner's
  session, with and without the derates, and takes its checks from the first
  and its delays from the second (``scripts/merge_view_checks.tcl``).
- Placement had pulled each lane port's buffer towards its loads, up to
  1.3 mm from the pin, and the view carried that wire as pin capacitance (up
  to 0.26 pF on ``cfg_threshold``), which slowed the top's driver where flat
  timing sees a wire inside the lane. After the tree's repair each port buffer
  now stands in the row in front of its pin (``flow/port_buffers.tcl``); the
  largest data pin capacitance fell from 0.184 to 0.020 pF. Moving them
  before the tree let the tree skew the port registers (0.40 ns against
  0.14), so they move after it.
- Capture mode bounds ``rst_n`` with ``set_max_delay -ignore_clock_latency``,
  which cannot take the lane's own clock tree out of a check arc in the view.
  The check lists this class in ``flow/boundary.unmodeled``, reports both
  slacks and holds it by flat slack alone (0.359 ns slow). Paths from a top
  port also differed by 64 ps because each session chose its own reference
  register for the port budgets; both sessions now read one constraint set
  written with the register named.

After the three changes, on the rebuilt lane and top, every difference is
within 10 ps at both corners and both grades (largest +0.009 ns, hold out of
a lane), and ``own-boundary-fail`` still fails every direction on a view whose
clock comes 50 ps late. The port buffers cost the lane 0.1 ns of setup (+0.226
against +0.341 ns at the hold stage) and 2,600 um2.

The top's extracted wires
=========================

The top rebuilt on the new lane views routed at -0.554 ns after the hold
stage, at ``u_statistics.u_bank0.u_march.fail``, where the tree and global
route stages had shown +0.59 and +0.53 ns:

::

     1    0.077    1.399    1.285    6.563 v remap8241/Y (sg13g2_nand4_1)
     1    0.127    1.979    2.166    8.730 ^ _13664_/Y (sg13g2_o21ai_1)
     1    0.003    0.307    0.447    9.176 v _13665_/Y (sg13g2_a21oi_1)
                                     -0.568   slack (VIOLATED)

The compare's reduction runs along the bank's wide SRAM, 860 um from the first
gate to the register, and its cells stood at the same places from the tree
stage on. The placement estimate put 51 and 92 fF on the two long nets, the
extraction 77 and 127 fF. Over the 3,025 signal nets longer than 150 um the
extracted wire capacitance was a median 1.25 times the estimate (1.42 on the
400 longest). The hold stage's setup repair, on extracted wires, sized three
cells and stopped; a trial with the repair's area price raised to 20 did no
better, and a 0.75 ns transition limit on all data nets closed the path
(+0.548 ns) but added 1,336 buffers and 17,900 um2, above the top's area
limit. The top's tree and routing stages then estimated with 1.25 times the
platform's signal capacitance (``flow/bdm_top.rc.tcl``): the same top routed
at +0.547 ns for 8,500 um2 more than without it. The tree stage's hold repair
went back to the platform's figures afterwards (next section).

Hold cells at the top and the flat check
========================================

The full sign-off and own checks of that build (commit 93ab183) passed but for
two own checks:

- The top kept 6,976 um2 of hold cells (567), over its 6,700 um2 limit. With
  the larger capacitance in the whole tree stage, that stage's hold repair
  found 278 ends against 145 and inserted 429 cells against 264. Trials on
  the same placement: a setup margin of 0.2 ns at the tree instead of 0.35
  (432 cells, no change); the platform's layer figures kept at the tree and
  only the signal wire scaled (429, no change); the scaled figures at global
  route alone (264 cells, but the compare path came back at -0.226 ns after
  routing). In the build that was kept, the tree stage repairs setup on the
  scaled capacitance and hold on the platform's (``flow/bdm_top.balance.tcl``):
  263 hold cells at the tree, 4,110 um2 in all after routing, and +0.544 ns
  of setup at the hold stage.
- Flat hold read -0.016 ns at two stream outputs (``m_axis_tdata``) at the
  fast corner, where the top's own sign-off passed. Read flat, the top's port
  budgets took the mean clock arrival over the lanes' registers too, which put
  the reference register in a lane, 0.27 ns later than the top's. The flat
  sessions now read the top's hand-off constraint file of each mode, corner
  and grade, which names the reference register that the top's own timing
  chose: flat hold +0.011 ns, the lane's own.

Layouts of the release
======================

The release's layouts are those of commit 9c85a14 (the records of fbac117
only add figures): lane +0.226 ns setup and +0.032 ns hold at its hold stage,
top +0.544 and +0.028 ns, both at 6.666 ns. The revision 2 ECO moved its loads
onto spares of group 3 (tie-low 6 to 8 loads, 103.3 um from the loads' centre;
inverter 108.4 um), with no cell added, removed, resized or moved and four
nets rerouted on Metal1 to Metal4. Their sign-off and own-check figures are in
`Release 1.3 <release_1_3.rst>`_.
