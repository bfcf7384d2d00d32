=============
Release 1.3
=============

Release 1.3 adds a 150 MHz speed grade on the same layout. One GDS, netlist,
LEF, Liberty and SPEF per level serve both grades, and each grade has its own
sign-off configurations (``bdm_lane``, ``bdm_top`` and ``bdm_top_rev2`` at
140 MHz, the same names with ``_150`` at 150 MHz) and its own constraint set
per mode and corner. The figures below come from one clean ``make signoff``
of commit fbac117 (fresh clone, empty build folder, 88 minutes) and the
release runs after it. Power and IR rest on the kit's typical models and are
estimates.

The clean run ran every step and ended without error. The sign-off command
gave SIGNOFF PASS at ``bdm_lane`` and ``bdm_lane_150`` (30 checks each),
``bdm_top`` and ``bdm_top_150`` (30) and ``bdm_top_rev2`` and
``bdm_top_rev2_150`` (31, frozen included). The own checks pass at both
grades, and so do the shift tests through all twenty chains, the four-state
runs, the random-start netlist runs, the netlist MBIST runs at 7.142 and
6.666 ns (a pass and one stuck cell in each of the 15 macros) and the hand-off
checks (72 comparisons of the views with sign-off, 0.5 ps apart at most). The
release runs, ``signoff run --release`` at each configuration in the project's
checkout on that build, each with ``--out`` of its own, gave SIGNOFF PASS at
``bdm_lane`` and ``bdm_lane_150`` (31 checks, lock included), ``bdm_top`` and
``bdm_top_150`` (31) and ``bdm_top_rev2`` and ``bdm_top_rev2_150`` (32).
Release 1.3 is signed off at both grades. Excerpts are in ``runs/signoff``.

How the layouts got here is in `Release 1.3 timing record
<release_1_3_timing.rst>`_ (release 1.2's layouts at 6.666 ns: three groups of
failing endpoints, none set by logic depth, and no RTL change) and `Release 1.3
layout runs <release_1_3_layout.rst>`_ (the lane-boundary check and the view
and placement changes that it asked for, the top's estimate of its wires, the
top's hold cells and the flat check's constraints).

Targets
=======

==========================================  ===============  ===============  ===============  ====================
Figure                                      Release 1.2      1.3 at 140 MHz   1.3 at 150 MHz   Target, 140 / 150
==========================================  ===============  ===============  ===============  ====================
lane power, workload                        17.89 mW         16.50 mW         17.58 mW         18.4 / 19.72 mW
top power, workload                         90.23 mW         84.36 mW         89.98 mW         94.2 / 100.93 mW
top's own power                             18.65 mW         18.36 mW         19.64 mW         28.1 / 30.11 mW
lane setup slack, slow                      +0.237 ns        +0.714 ns        +0.238 ns        +0.15 / +0.05 ns
top setup slack, slow                       +0.808 ns        +1.020 ns        +0.544 ns        +0.15 / +0.05 ns
lane hold slack                             +0.026 ns        +0.011 ns        +0.011 ns        0
top hold slack                              +0.017 ns        +0.028 ns        +0.028 ns        0
flat setup / hold, every mode               +0.358 / +0.012  +0.714 / +0.011  +0.238 / +0.011  0
boundary, view less flat                    not measured     4 ps at most     4 ps at most     20 ps
throughput, workload run                    280.03 Msym/s    280.03 Msym/s    300.03 Msym/s    280 / 300 Msym/s
insertion                                   3.74 ns          3.59 ns          3.59 ns          5.1 ns
cross-lane skew, slow / fast                0.31 / 0.15 ns   0.42 / 0.19 ns   0.42 / 0.19 ns   0.7 ns
clock-path transition, slow / fast          0.218 / 0.133    0.218 / 0.151    0.218 / 0.151    0.225 ns
static IR at 1.25 x, lane VDD / VSS         0.550 / 0.569%   0.464 / 0.524%   0.497 / 0.561%   0.75%
static IR at 1.25 x, top VDD / VSS          0.944 / 1.042%   0.917 / 1.013%   0.982 / 1.083%   1.25%
lane standard cells, spares left out        363,914 um2      363,718 um2      (one layout)     371,200 um2
top standard cells, spares left out         419,166 um2      417,114 um2      (one layout)     427,500 um2
lane spare area                             10,692 um2       10,692, 2.86%    (one layout)     1% to 3%
top spare area                              11,362 um2       11,362, 2.65%    (one layout)     1% to 3%
farthest register from a group, lane / top  133.5 / 133.0    134.8 / 134.9    (one layout)     150 um
lane hold-buffer area                       5,773 um2        4,572 um2        (one layout)     6,350 um2
top hold-buffer area                        5,481 um2        4,110 um2        (one layout)     6,700 um2
lane utilization                            48.8%            48.8%            (one layout)     53%
==========================================  ===============  ===============  ===============  ====================

Sign-off power is the workload's at the typical corner; the own IR check takes
the RTL bench's activity at each grade's clock, 45.8 and 49.1 mW for a lane
and 195.3 and 209.3 mW for the block, the larger of workload and MBIST in
every case. Hold does not depend on the grade. The flat check reads the top's
constraints as the top's own timing resolves them (`Release 1.3 layout runs
<release_1_3_layout.rst>`_).

Revision 2 and the rest
=======================

The revision 2 ECO, rebuilt by its script on the new base, moved bit 0's two
loads onto ``spare_g3_zero_2`` (the group's tie-low, 6 to 8 loads, 103.3 um
from their centre) and bit 1's onto ``spare_g3_inv_1`` (108.4 um): no cell
added, removed, resized or moved, four nets rerouted on Metal1 to Metal4 with
no router violation, frozen passing at both grades. Its routed netlist reads
revision 2 through APB and the TAP, and the base's netlist fails the same
test. The base reads revision 1, as release 1.2's does.

Twenty chains of 903 or 904 flops pass the shift test; the lane's five chains
of 662. Mutants: lane 28 of 30 and 20 of 20 in control, top and revision 2 26
of 30 and 19 of 20, at both grades. The four latency faults of the lane fail
the locked bench at both grades (check ``faults``).

Not run or not judged: the top's sign-off DRC leaves out the kit's extra rules,
as in earlier releases; hold does not depend on the grade and was judged once
a corner in each configuration; the gate-level random-start and four-state
runs and the shift tests run at 7.142 ns only, since they test function and
not timing.
