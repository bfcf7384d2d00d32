=====================
Top back end, run 2
=====================

The top was taken from placement to GDS and its hand-off views with
``make place-top cts-top route-top final-top views-top`` on 6 threads, in
about 70 s from the clock tree on. The scan chains were stitched. The
top stands on the routed lane's timing views and GDS
(``LANE_VIEWS=build/bdm_lane/final/views``), taken after the lane's
utilization run, and on an abstract of that routed lane written with
``-edge_detail 10``, named by ``LANE_ABSTRACT`` on the command line. The lane's
own abstract still covers its pins with obstructions.

Stream port on the balanced tree
================================

Run 1 put the ``bdm_stream_port`` registers on an early branch. The port
budgets count from the mean register arrival, so the branch gained no time, and
sign-off's port-skew item failed it (1.318 ns from the mean, against 0.5 ns).
The branch is gone. The stream port registers hang on the core root with the
rest of the top, and the core root is delayed to the lane registers as before.
Port skew is now 0.068 ns at most, and the ``m_axis_*`` paths meet setup and
hold at every corner.

Scan ports
==========

Placement runs on the functional constraints, which hold ``scan_en`` and
``scan_in`` at 0. In run 1 the shift paths from ``scan_en`` therefore got no
hold repair, and the port buffering of the placer skipped both ports:

::

   fail hold/shift/slow_1p08V_125C: -0.12017 ns, scan_en to
        u_statistics.u_bank0.sum1_a[51]$_DFF_P_/SCE
   fail port_buffers: 21 ports meet logic with no buffer or pad between

After the clock tree the flow now reads ``flow/bdm_top.flow.sdc``, which
leaves both free with a 0.5 ns outside budget on the 7.142 ns clock. Each of
the 21 ports gets a buffer at its pin ahead of the repair, and the repair grows
the ``scan_en`` tree from it: 1,083 buffers and delay cells, fanout 8 at most,
4 to 18 levels, to 4,638 ``SCE`` pins and the four lane pins.

Two flow constraints had to change on the way, neither of which sign-off
reads. A 3.0 ns outside budget, as in the lane, left 0.5 ns from the port to
the lanes' ``scan_en`` pins, whose views ask 1.47 ns of setup against a lane
clock pin 1.9 ns ahead of the top's mean arrival. The repair strung two dozen
``rebuffer`` cells on that net and still missed by 2.0 ns. The ``scan_en``
paths into the ``pclk`` and ``tck`` flops fell under the 7.0 ns crossing bound,
which counts the port's reference arrival (3.5 ns) too, and missed by 0.59 ns.
They now have a 16 ns bound of their own.

Capture constraints
===================

The placed check in capture reported ``u_lane0/rst_n`` to ``u_lane3/rst_n`` as
unconstrained. With the synchronizer bypassed, ``rst_n`` reaches these pins as
data, and the timer does not apply the ``set_max_delay`` bound to a check whose
data has no clock. The port now has a 0 ns input delay on ``clk`` without a
reference pin. A first version counted it from the mean arrival, which added
3.4 ns to the bounded paths and failed recovery by 2.58 ns
(``rst_n`` to ``u_stream_port.m_axis_tdata[32]$_DFFE_PP0P_/RESET_B``). The
worst capture path to a lane pin now has 1.61 ns of slack.

Other changes
=============

The ``clk`` and ``rst_n`` pins stood 0.5 um outside the die, because
``place_pin`` takes the centre of the pin. They now run from the die edge to
1 um inside it. Sign-off's netlist reader refused the hand-built clock buffers,
whose nets carried the instances' names, so the nets take the suffix ``_net``.

Results
=======

Sign-off (``--only slack,electrical,clocks,placement,macros,grid,routing,
antenna,sdc,constrained,exceptions,crossings,structure``), with slack, sdc,
constrained, exceptions and crossings run again after the capture fix:

::

   PASS  placement, antenna, grid, macros, electrical, routing, clocks,
         constrained, sdc, exceptions, slack (63 of 63)
   FAIL  structure  unread_input: apb_paddr[0], apb_paddr[1]
   FAIL  crossings  unlisted/func: 151 crossings with no [[crossing]] entry
                    (and shift 145, capture 1300)

================================  ============  ============
Sign-off figure                   run 1         run 2
================================  ============  ============
setup WNS func, slow              +0.656        +0.355
setup WNS func, typical           +1.783        +2.015
setup WNS func, fast              +2.423        +2.576
hold WNS func, slow               +0.485        +0.297
hold WNS func, typical            +0.251        +0.147
hold WNS func, fast               +0.106        +0.062
hold WNS shift, slow              -0.120        +0.186
hold WNS shift, typical           -0.097        +0.071
hold WNS shift, fast              -0.097        +0.012
port skew, slow                   1.318         0.068
port registers over the window    136           0
ports without a buffer            21            0
hold buffers                      3,411         3,459
hold-buffer area                  7.54%         7.25%
cell area (um2)                   457,051       459,999
================================  ============  ============

Hold-buffer counts and shares are from the project's hold-buffer script on
both final databases. The worst func setup path is the reset tree from
``u_core_reset.held`` to ``u_lane3/rst_n``, a timed recovery path that crosses
the lane row. Capture setup is +0.638 ns (slow), +2.015 ns (typical) and
+2.576 ns (fast), its hold figures are those of func, and shift setup has more
than 16 ns.

The mean register arrival of ``clk`` is 3.40 ns at the slow corner, 2.16 ns
typical and 1.48 ns fast. The lane clock pins are reached at 1.709 to 1.738 ns
(slow, late) and 0.763 to 0.777 ns (fast), a spread of 29 and 14 ps. Flat
timing of the top and the four lanes (``make own-flat``, func mode, with the
typical extraction of both levels at both corners) gives:

::

   PASS  insertion/func/slow   3.536 ns from clk to the latest of 17495 register
                               clock pins, late derate in (limit 5.1)
   PASS  lane_skew/func/slow   0.157 ns spread of arrival over 13028 lane registers (limit 0.7)
   PASS  lane_skew/func/fast   0.070 ns spread of arrival over 13028 lane registers (limit 0.7)
   PASS  setup/func/slow       worst slack 0.314 ns across the lanes and the top
   PASS  hold/func/fast        worst slack 0.057 ns across the lanes and the top

Global route ended with 9 tracks over the adjusted capacity on 9
edges, and detailed route with 0 violations.

The lane was routed again while this run was prepared. Its pins and outline
did not change, and the top was placed again on its new views and abstract.
The scan stitch read the lane's segment lengths (651, 651, 651, 650, 650),
and the 20 chains came to 882 to 884 flops.

Not checked in this run: the crossing list and the unread APB address bits,
which the sign-off configuration must name, IR drop, DRC and LVS of the merged
GDS, the stricter antenna deck and a flush of the stitched chains. The placed
check of ``make check-top`` fails on 20 unconstrained lockup-latch inputs,
because it reads the placed lane's views, whose ``scan_out`` pins have no
timing arc. The same check on the routed lane's views passes in all three
modes.
