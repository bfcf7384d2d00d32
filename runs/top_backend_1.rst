=====================
Top back end, run 1
=====================

The top was taken from placement to GDS with ``make place-top cts-top
route-top final-top`` on 4 threads, in about 1.5 minutes for all stages. It
stands on the routed lane's timing views (``build/bdm_lane/final/views``) and
GDS. Its lane abstract was written from the routed lane with ``-edge_detail 10``
in place of the lane's own abstract, whose obstructions cover the lane pins
(see below). Scan chains were not stitched in this run. Timing figures are from
the nominal extraction rules with each corner's Liberty and 5% derates.

Clock structure
===============

The trunk has eight ``sg13g2_buf_16`` stages, 238 um apart, from the ``clk``
pin up the west margin and east under the lanes to a tap halfway between the
inner lane pins. Two mirrored levels (three and two stages) reach the four lane
pins, so every pin sees the same wire and buffer count. The top's registers
hang on one root at the tap, which the tree builder grows (``-clk_nets``) and
which is then delayed (five delay cells and buffers) until the mean register
arrival equals the lane registers' arrival: the lane pin plus the midpoint of
the lane view's ``min_clock_tree_path`` and ``max_clock_tree_path`` (1.96 ns).
``bdm_stream_port`` has its own trunk of ten stages along the south region, with
its root delayed to 2.38 ns between early and late (2.5 ns late at the slow
corner). ``pclk`` and ``tck`` get root buffers at their ports, delayed to the
same arrival as the core registers.

The west input registers stay on the balanced tree. The port budgets in the
constraints count from the mean register arrival, so a balanced capture
register sees the 0 ns minimum input delay as a normal hold check, and hold
repair closed it (+0.17 ns on the ``sample_*`` and ``frame_sync`` paths at
the fast corner). An early branch there would shorten the 3.2 ns
input budget by the branch's lead and would take the registers out of the
sign-off's port-skew window.

============================================  =============  =============
Clock arrival in ns (early : late)            slow           fast
============================================  =============  =============
lane pins ``u_lane0`` to ``u_lane3``          1.56 : 1.75    0.70 : 0.79
spread over the four lane pins (late)         25 ps          12 ps
core registers, latest                        3.89           1.71
stream port registers                         2.28 : 2.53    1.01 : 1.12
============================================  =============  =============

With the lane's tree (2.08 ns at most, slow) the latest lane register is
clocked at about 3.9 ns with the late derate, against 5.1 ns. Skew across the
four lanes is the 25 ps at the pins plus the lane's own 0.24 ns. Sign-off puts
the mean register arrival of ``clk`` at 3.45 ns (slow), of ``pclk`` at 3.65 ns
and of ``tck`` at 3.62 ns.

Runs and fixes
==============

A first route on the placed lane's abstract failed pin access
(``DRT-0073 ... 1008 pins have none``). The abstract written with
``-bloat_occupied_layers`` blocks every layer from 0.5 um below the lane's
south edge, so the pins lie inside the obstruction. The routed lane's abstract
has the same obstruction. An abstract with ``-edge_detail 10`` keeps the
shapes within 10 um of the edge and closes the interior, and routed clean.

The lane's layer adjustments (Metal2 0.65, Metal3 0.5) left 981 tracks over the
adjusted capacity at global route, around the statistics banks and the posts
under the lane row. The top sets its own in the global-route hook, reached by
the router only:

================================  =========================
Metal2 / Metal3 / above           over adjusted capacity
================================  =========================
0.65 / 0.5 / 0.15                 981 tracks on 802 edges
0.5 / 0.35 / 0.1                  27 tracks on 26 edges
0.4 / 0.25 / 0.1                  13 tracks on 13 edges
0.3 / 0.15 / 0.1                  6 to 14 tracks
================================  =========================

The last setting stands. The remaining edges lie at the pin rows of the
statistics banks and beside the east branch of the lane tree, and all have
free tracks. Detailed routing ended with 0 violations.

With the lane's hold margin of 0.1 ns, the extracted layout met hold by
0.000 ns at the fast corner on the statistics SRAM data inputs
(``u_statistics.u_bank1.u_bank.u_macro/A_DIN[29]``, 0.377 ns of library hold
against 0.1 ns of margin at placement-estimated wires). Margins of 0.2 and
0.15 ns were tried, before the ``pclk`` and ``tck`` roots were delayed (see
below), with hold read on the nominal extraction:

==========  ============  ==================  ===========  ===========
Margin      Hold buffers  Repair buffer area  Hold slow    Hold fast
==========  ============  ==================  ===========  ===========
0.10 ns     1,089         34,866 um2          +0.009 ns    -0.000 ns
0.20 ns     3,204         51,705 um2          +0.030 ns    +0.075 ns
0.15 ns     1,260         36,448 um2          +0.108 ns    +0.101 ns
==========  ============  ==================  ===========  ===========

With the roots delayed, the 0.15 ns margin still missed hold by 0.026 ns at
sign-off's fast corner,
whose minimum-RC extraction is faster than the flow's, on
``u_statistics.u_bank1.u_bank.u_macro/A_DIN[18]``. The 0.2 ns margin stands:
its hold buffers are 3,372 cells and 33,837 um2, 7.4% of the cell area.

The first sign-off run failed shift hold by 2.70 ns on the APB request
synchronizer (``u_apb_regs.req`` to ``u_apb_bridge.u_sync.stage[0]``), 50
endpoints. In shift the three clocks share one source, and the ``pclk`` and
``tck`` trees reached their registers 3 ns before the core tree. Both roots are
now delayed to the core registers.

Early branch
============

The port budgets in the constraints count from the mean register arrival, as
sign-off does, not from the clock pin. Against that reference the early branch
gains nothing on the stream, because hold repair pads the outputs back to the
mean arrival. A run with the stream port on the balanced tree (its root
delayed to the lane registers, other settings equal) compares as follows:

===================================  ============  ============
Worst slack, slow corner (ns)        early branch  balanced
===================================  ============  ============
``m_axis_*`` outputs, setup          +1.348        +1.603
``m_axis_*`` outputs, hold           +0.829        +0.534
``m_axis_tready`` to port registers  +0.772        +1.107
design setup WNS                     +0.772        +1.073
hold buffers                         3,372         3,295
===================================  ============  ============

Sign-off's port-skew check fails the early branch (1.32 ns from the mean at
the slow corner, against 0.5 ns for 136 of 205 port registers). The layout
keeps the early branch, as the plan asks, until the plan decides whether the
stream budget counts from the pin or from the mean arrival.

Results
=======

Sign-off (``--only slack,electrical,clocks,placement,macros,grid,routing,antenna``):

::

   PASS  placement, grid, antenna, routing, macros
   FAIL  slack    hold/shift/slow_1p08V_125C: -0.12017 ns, scan_en to
                  u_statistics.u_bank0.sum1_a[51]$_DFF_P_/SCE; 3 of 14616 endpoints miss
   FAIL  electrical  port_buffers: 21 ports meet logic with no buffer or pad
                  between: scan_en, scan_in[0], ...
   FAIL  clocks   port_skew/func/slow_1p08V_125C/clk: 1.3179 ns (at most 0.5),
                  u_stream_port.held_data[62]$_DFFE_PP_/CLK at 2.135, mean 3.453

=====================  ===============  ===============  ===============
Sign-off figure        slow             typical          fast
=====================  ===============  ===============  ===============
setup WNS (func)       +0.656           +1.783           +2.423
hold WNS (func)        +0.485           +0.251           +0.106
hold WNS (shift)       -0.120           -0.097           -0.097
=====================  ===============  ===============  ===============

Global route: 12 tracks over the adjusted capacity on 11 edges, all with free
tracks. Detailed route: 0 violations. Antennas: 1,008 diodes at the lane
boundary before global routing, and the router's repair cleared the rest to 0.
The GDS merges the lane GDS and the SRAM GDS. The shift hold miss is on
``scan_en``, which the flow constraints hold at 0, so the flow neither buffers
nor repairs it. The port buffer miss is on the same scan ports.

Not checked in this run: scan stitching and shift timing with chains, IR drop,
DRC and LVS of the merged GDS, flat timing across the hierarchy and the
stricter antenna deck of the kit.
