=====================================
Lane clock power, release 1.2 to 1.3
=====================================

The lane's clock is one tree of inverters from the ``clk`` port to 3,310
register and 8 memory clock pins. Seventeen clock gates (``sg13g2_slgcp_1``),
nine of the design and eight of the spare groups, hang on the tree, and 1,850
of the registers sit behind them. Sign-off counts as clock power the tree's
cells and gates with the switching of every net that they drive, the
registers' clock pins included, and counts the registers' own internal power
with the sequential cells. On the workload at 140 MHz the lane's clock power
fell from 4.464 mW in release 1.2 (clean run of commit 4c36a9b) to 3.189 mW in
release 1.3 (fbac117), and the lane's power from 17.89 to 16.50 mW. Every
figure here rests on the typical corner (1.20 V, 25 C) and the workload's
activity, as sign-off's power check takes them, so all are estimates.

Cause
=====

The leaves of the tree are smaller. In release 1.2, 176 of the 186 ungated
leaf cells (those that drive register clock pins) were ``sg13g2_inv_8``, and
in release 1.3, 176 of 185 are ``sg13g2_inv_2``. The gated leaves went the
same way, from 108 ``inv_8`` and 128 ``inv_4`` of 276 to 198 ``inv_2`` of 244.
The smaller cells draw 0.437 mW less internal power. Their inputs also put
less capacitance on the branch nets that feed them (9.17 pF in release 1.2,
3.11 pF in 1.3), which the branch cells switch for 0.715 mW less. These two
parts make up 1.152 mW of the 1.275 mW. The remaining 0.123 mW is mostly the
smaller trunk and branch cells (0.129 mW), less 0.007 mW of added wire. The
wire, the gates and the clock pins of registers and memories cost the same in
both releases to within 0.012 mW on any level. The parts add up to sign-off's
clock power of each run to 0.1 uW, so none of the fall is left unexplained.

The tree builder chose these sizes. The tree cells of each release are the
same in every stage database from the tree stage to the final layout, and
within the tree step the hook (``flow/clock_detours.tcl``) sized only 21 cells
up in release 1.2 and 16 in 1.3. The tree settings in ``flow/bdm_lane.mk`` are the same in both releases:
inverters ``inv_1`` to ``inv_16``, clusters of eight and a slew aim of
83.6 ps. On release 1.3's placement, however, the tree builder reported that
no tree of reasonable size could keep the slew and load limits, and built the
tree for 2.6 times them. Its estimate of the worst register clock slew at the
slow corner was 214.8 ps, where release 1.2's tree kept 79.0 ps. The tree step
alone, run again on each release's placed database with the constraints' period
set to either grade, shows that the placement sets this and the period does
not:

=================  ========  ==========  ===============  ====================  =====================
Placed database    Period    Tree cells  ``inv_2`` cells  Worst register slew,  Limits
                                                          slow, estimate
=================  ========  ==========  ===============  ====================  =====================
release 1.2        7.142 ns  653         35               79.0 ps               kept
release 1.2        6.666 ns  653         35               79.0 ps               kept
release 1.3        7.142 ns  579         378              176.5 ps              built for 2.6 times
release 1.3        6.666 ns  588         389              214.8 ps              built for 2.6 times
=================  ========  ==========  ===============  ====================  =====================

The first and last rows repeat each release's own tree step. Release 1.3's
placement comes from the netlist synthesized at 6.666 ns (`Release 1.3 layout
runs <release_1_3_layout.rst>`_, section "Flow at 6.666 ns"), so the new
constraints reached the clock tree through the placement.

The saving is paid for in clock edges. Sign-off's worst clock slew at the
typical corner rose from 62.3 to 106.3 ps (limit 150 ps). At the slow corner
on the sign-off parasitics, the 3,318 register and memory clock pins went from
a median of 55 ps and a worst of 102 ps to 120 and 164 ps, against the
0.225 ns clock-path limit. The lane's insertion at the slow corner fell from
1.233 to 1.114 ns. A later placement on which the tree builder keeps its aim
would put about 1.2 mW per lane back, so the 1.3 figure is not a margin to
count on.

Parts of the clock power
========================

Power in mW. Trunk nets feed other tree cells and the gates, branch nets feed
the leaf cells, and leaf nets feed the clock pins. A tree cell's switching
power is shared over its net's wire and pins by capacitance.

===========================================  ===========  ===========  ========
Part                                         Release 1.2  Release 1.3  Change
===========================================  ===========  ===========  ========
tree cells (gates not counted)               656          588          -68
internal, leaf cells                         0.638        0.201        -0.437
internal, branch cells                       0.137        0.091        -0.046
internal, trunk cells                        0.174        0.159        -0.015
internal, 17 clock gates                     0.042        0.040        -0.001
switching, leaf cells' inputs                0.987        0.272        -0.715
switching, other tree cells' inputs          0.424        0.357        -0.068
switching, gates' clock pins                 0.017        0.017        0.000
switching, trunk wire                        0.296        0.299        +0.003
switching, branch wire                       0.195        0.207        +0.012
switching, leaf wire                         0.529        0.521        -0.008
switching, 3,310 register clock pins         1.018        1.018        0.000
switching, 8 memory clock pins               0.006        0.006        0.000
leakage                                      0.000        0.000        0.000
clock power                                  4.464        3.189        -1.275
of which ungated                             3.896        2.779        -1.117
of which behind the gates                    0.567        0.410        -0.158
===========================================  ===========  ===========  ========

Release 1.2's tree cells are 653 inverters and three ``sg13g2_buf_8``
repeaters behind gates (`Release 1.2 closure runs <release_1_2_closure.rst>`_,
section "Lane area and clock edges"), and release 1.3's are 588 inverters.

Capacitance on the clock nets in pF, ungated and gated:

==================================  =============  =============
Capacitance                         Release 1.2    Release 1.3
==================================  =============  =============
wire, port net                      0.057          0.020
wire, trunk                         1.371, 0.956   1.420, 0.682
wire, branches                      0.826, 1.497   0.904, 1.222
wire, leaves                        2.283, 3.311   2.270, 3.422
wire, all clock nets                10.301         9.940
pins on branch nets                 4.358, 4.816   1.152, 1.959
tree cells' inputs, all levels      6.214, 7.100   2.750, 3.367
gates' clock pins                   0.086          0.086
register clock pins                 4.348, 5.510   4.348, 5.510
memory clock pins                   0.030          0.030
behind the gates, wire and pins     18.378         14.204
==================================  =============  =============

The wire figures are the SPEF's own net totals, coupling included (0.383 and
0.475 pF). The registers' clock pins are the same 3,310 in both releases, each
gate has the same registers behind it, and their capacitance and power are
equal.

Clock gates
===========

The gates' enables have the same activity in both runs, because the RTL and
the workload are the same. "Enabled" is the share of cycles in which the gated
clock runs, and the enable toggles are counted on the gate's ``GATE`` pin. The
power is that of the gate and of all that it drives.

================================================  ========  =============  ==========  ===============  ===============
Gate (``u_cell`` of)                              Enabled   Enable         Registers   Behind, pF,      Power, mW,
                                                            toggles per                1.2 / 1.3        1.2 / 1.3
                                                            1,000 cycles
================================================  ========  =============  ==========  ===============  ===============
``u_acquisition.u_correlator.u_line_gate``        22.4%     0.15           792         6.325 / 4.897    0.363 / 0.259
``u_histogram.g_request[0].u_request_gate``       18.6%     4.3            72          1.130 / 0.761    0.056 / 0.038
``u_histogram.g_request[1].u_request_gate``       14.6%     4.0            72          1.034 / 0.612    0.042 / 0.024
``u_burst_buffer.u_write_gate``                   11.4%     221            72          0.689 / 0.571    0.023 / 0.018
``u_histogram.g_request[0].u_dout_gate``          11.4%     221            32          0.299 / 0.264    0.012 / 0.010
``u_histogram.g_request[1].u_dout_gate``          9.4%      181            32          0.304 / 0.241    0.010 / 0.008
``u_histogram.u_packet_gate``                     6.4%      108            256         1.928 / 1.593    0.034 / 0.026
``u_acquisition.u_estimator.u_estimator_gate``    0.73%     0.55           264         2.408 / 1.903    0.007 / 0.005
``u_lane_mbist.u_engine_gate``                    0.31%     0.05           201         2.293 / 2.112    0.004 / 0.004
eight spare gates                                 0         0              57          1.968 / 1.250    0.017 / 0.017
================================================  ========  =============  ==========  ===============  ===============

Behind the gates the capacitance fell by 23% and the power by 28%, both from
the same smaller cells. The gated part is 0.158 mW of the fall because its
clocks run in at most 22% of cycles.

Commands
========

The power, capacitance and gate figures come from ``scripts/clock_power.tcl``.
It reads a level's sign-off output as the power check does (the layout
database, the typical SPEF, the port constraints and the workload's
activity), walks the tree from the clock port and prints the tables above.
It was run once on each release's clean run:

::

  CLOCK_RUN=build/signoff/bdm_lane \
  CLOCK_LIBS=$PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  openroad -no_splash -no_init -threads 1 -exit scripts/clock_power.tcl

Its clock power equals the report's ``clock_power_mw`` of each run to
0.1 uW. The other figures were made by short sessions that were not kept:

- SPEF wire: the ``*D_NET`` totals of the 674 and 606 clock nets summed from
  ``parasitics/typ_1p20V_25C.spef``, equal net by net to the script's wire
  capacitance.
- Enable activity: the ``GATE`` and ``GCLK`` entries of each gate in
  ``activity/activity.tcl``.
- Tree cells per stage: in a layout session (``layout_session`` in
  ``tools/tools.mk``), ``read_db`` of ``4_cts.odb``, ``5_1_grt.odb``,
  ``5_2_hold.odb``, ``5_2_route.odb`` and ``6_final.odb`` of each build and a
  count of the masters of the ``clkbuf_*`` instances. The tree builder's
  estimates and warnings are in each build's ``4_1_cts.log``.
- Tree step trial: in a layout session, the stage's own libraries of both
  corners, ``read_db 3_place.odb``, ``read_sdc`` of a copy of ``3_place.sdc``
  with the period changed, the platform's ``setRC.tcl`` and
  ``clock_tree_synthesis`` with ``CTS_ARGS`` of ``flow/bdm_lane.mk``, then the
  same count of masters.
- Slow-corner clock slews: in openroad, the slow libraries, the run's
  ``layout/final.odb``, ``parasitics/slow_1p08V_125C.spef`` and
  ``timing/func/slow_1p08V_125C/effective.sdc``, with propagated clocks, then
  ``slew_max`` of every clock pin of ``all_registers``.

Not checked
===========

Why the tree builder judged release 1.3's placement as it did was not found.
It also reported cells of the tree standing up to 616 um apart there, against
455 um in release 1.2, but no feature of the placement was tried alone. Nor
was a tree tried that keeps the 83.6 ps aim on release 1.3's placement. Power
was not split at the slow or fast corner, and glitch power is left out, as in
sign-off, because the activity comes from a run without cell delays. The
registers' own internal power (11.14 and 10.97 mW, memories left out) is not
part of the clock power and was not split, although slower clock edges can
raise it. The top's clock tree was not analysed.
