=============
Release 1.6
=============

Release 1.6 is revision 4, on new base layers. Its RTL holds the configuration interlock that revision 3 made in metal,
and it mends five functional faults of revisions 1 to 3: three in the lane and
two in the top. The lane and the top are laid out again, and the revision 2
and 3 ECOs leave the build. Power and IR rest on the kit's typical models and
are estimates. Figures name the run that made them.

The five mends and their tests
==============================

Each mend has a phase in the testbench that fails on the RTL before it (commit
45b2bac, the interlock already in the base) and passes after it. Sign-off
takes twelve runs at most, so each phase runs inside the existing run whose
subject it shares. The counts below are from the bench script
(``tb/run_bench.sh``, Verilator) on 45b2bac and on the mended RTL; the same
phases also fail and pass in the simulator's own runs.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Fault
     - Phase (run)
     - Before the mend
     - After
   * - A peak on the window's last searched sample
     - ``edge_peak`` (``drop``)
     - every lane: both edge-peak windows end with status 1 and 0 points
     - status 0 and 8 points in both timing cases; the peak one sample later
       gives status 1
   * - Re-arming between windows
     - ``rearm`` (``gaps``)
     - every lane: burst B (window opened in a gap without samples) and D
       (window opened on C's estimate) get status 1
     - A, B, C and D tracked
   * - Bin 0 cleared after every dump
     - ``dump_bin0`` (``dump``)
     - bin 0 reads 0 in the second dump, free and stalled stream
     - 20, then 25; the other slot keeps 30
   * - Answers under ``rst_n`` and ``presetn``
     - ``reset_answer`` (``reset_each``)
     - 111 errors: WINDOW reads end with ``apb_pslverr`` 0 and data 0 with
       ``rst_n`` 100.9 to 139.9 ns after the setup edge, refused writes end
       without ``apb_pslverr``, a refused MBIST start reads 0x00000 in the 79
       to 157 ns window (53 points), STATUS shows MBIST_DONE without
       MBIST_PASS at four of six phases
     - every point ends with one of the allowed outcomes
   * - MBIST start against a window start in flight
     - ``mbist_window`` (``mbist_apb``)
     - 12 of 33 starts accepted (answered 1 to 5, 1 to 4 and 1 to 3 cycles
       after RUN's fall for window starts 0, 1 and 2 cycles before it), each
       posting a record and leaving 0 points in the dump
     - every start refused where a window can reach the lane; every record
       equal to the one without MBIST, and the dump holds its 16 points

The ``presetn`` part of ``reset_answer`` passes on both RTL versions: in RTL
simulation the clk side loads the whole request on one edge, so the mix of old
and cleared bits that the request registers' reset allowed does not show. The
fault was found by reading, and the mend (the request data leave the reset)
rests on that reading and on the crossing check.

One more case of the MBIST start fault was found by reading and mended with
it: a DUMP write lowers the lane's idle flag only a few cycles after it is
carried out, so a start decided in between was accepted. The start rule also
refuses a start while a dump is requested or running, and the assertion
``mbist_start_after_starts`` checks both terms.

The interlock on the base RTL
=============================

``make -f tools/interlock.mk interlock-rtl`` (base RTL, both clocks, the
assertions on) gave the same counts as revision 3 in release 1.5: THRESHOLD
150 writes, 96 refused (143 and 89 at 150 MHz), LOOP 103 writes, 49 refused
(99 and 45), 0 records differ, the pin watch 636, 12, 8 and 24 changes, none
while a ready lane was busy, and the gap from RUN's fall to the first
configuration write decision 22 cycles at 140 MHz and 24 at 150 MHz.

Layout runs
===========

Every run took both levels from the RTL to GDS at 8 flow threads, each on a
clone of its commit.

First layout (commit 4ff249f)
-----------------------------

Sign-off of the lane at 150 MHz gave +0.021 ns of setup against the +0.05 ns
target, and the lane's record figures (power, slack) moved, so ``make
signoff`` stopped after the lane's runs. The worst paths ran from ``rst_n`` to
recovery checks in the estimator and to the enable of the histogram's read
gate. The reset reaches about 2,200 registers through a tree of up to 13
buffers, most of them ``buf_1`` and ``buf_2`` at a fanout of up to 8, which
the flow's setup repair left alone.

Reset tree sized (commit 5f57214)
---------------------------------

The hold stage sizes every ``buf_1`` and ``buf_2`` of the ``rst_n`` tree to
``buf_4`` (484 of 522 buffers) before its setup repair. The lane's setup at
150 MHz sign-off rose to +0.077 ns (``--only slack,electrical``), with the
enable of the histogram's read gate as the worst path. The own checks then
failed twice:

- Static IR: the lane's VSS dropped 0.886% at 1.25 times the workload power
  (limit 0.75%), 0.950% at 150 MHz. The drop peaked at 8.5 mV on one Metal1
  rail segment between two TopMetal1 via stacks 50 um apart, under a cluster
  of derotator flops (``u_tracker.u_derotator.turned_q``); the rows beside it
  dropped 2 to 3 mV.
- Flat timing with the fill as grounded metal: +0.013 ns at 150 MHz (limit
  +0.05), on the derotator's path from ``held_q[1]`` to ``turned_i[9]``, a
  chain of about thirty single-drive gates that kept +0.126 ns at sign-off.

Straps every 30 um and the last paths sized (commit da70304)
------------------------------------------------------------

The lane's TopMetal1 straps stand every 30 um, 4 um wide, in place of every
50 um, 6 um wide, which keeps the share of TopMetal1 and shortens each rail
segment. The hold stage then gives the single-drive gates of the paths under
0.3 ns double drive. The flow's own slack after the hold stage rose from
+0.024 to +0.216 ns at 6.666 ns (67 gates on 11 paths).
The lane then passed sign-off at both grades (``signoff run --record``): setup
+0.726 and +0.250 ns, hold +0.016 ns, and its VSS drop at 1.25 times the
workload power fell to 0.303% (0.324% at 150 MHz). With the fill as grounded
metal, flat setup came to +0.636 and +0.160 ns. The top on this lane passed
its own checks but one: flat clock-path transition 0.238 ns at the input of
one inverter of the core tree (limit 0.225 ns). The tree builder had stood
that inverter 23 um from its driver, with its loads 405 and 780 um away.

Long tree nets (commit 0030800)
-------------------------------

After the tree is built, an inverter of the core tree that is its input net's
only load and whose loads stand over 500 um away is moved halfway from its
driver to the middle of its loads. The one such inverter moved to 2302.6 um;
the worst clock-path transition became 0.205 ns at the slow corner (0.136 ns
fast), and the own checks, the shift tests, the four-state runs, the
random-start netlist runs and the interlock's gate-level run passed. The top's
sign-off then failed on one rule alone: M2.j, the global Metal2 density of the
top GDS with the lanes merged, 34.74% against at least 35%.

Fill tiles at the kit's spacing (commit ee29ecb)
------------------------------------------------

The metal fill sets its tiles on Metal1 to Metal5 0.42 um apart, the kit's
MFil.b, in place of 0.5 um. The top's global Metal2 density rose to 35.07%
(``scripts/density.py`` on the merged top GDS), Metal3 to 36.29% and Metal4 to
35.82%; Metal2 keeps the least margin of any layer.

Clean make signoff (commit c56c0bb)
===================================

One ``make signoff`` from a fresh clone with an empty build folder, at 8 flow
threads, took 67 minutes. It gave SIGNOFF PASS at all four configurations:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Checks passed
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
   * - bdm_lane
     - 30
     - +0.726
     - +0.016
     - 17.78 (clock 4.24)
   * - bdm_lane_150
     - 30
     - +0.250
     - +0.016
     - 18.95
   * - bdm_top
     - 31
     - +1.108
     - +0.024
     - 89.63 (own 18.51)
   * - bdm_top_150
     - 31
     - +0.632
     - +0.024
     - 95.61 (own 19.80)

The top's kit deck ran with the density rules and found no marker; the top
GDS's global Metal2 density is 35.07%. Mutants: lane 28 of 30 and 20 of 20 in
control, top 27 of 30 and 18 of 20 (the dump term's survivor of the earlier
bench is caught). The own checks passed at both grades but
``own-boundary-140`` and ``own-boundary-150``, which are open::

    FAIL  boundary_setup_out/func/slow     684 paths, worst flat 1.560 ns, view 1.557, at u_lane3/scan_out[4]; largest view - flat +0.021 ns at u_lane2/bist_fail[1]; 1 over, 0 unmatched (limit 0.020)
    FAIL  boundary_hold_out/func/slow      684 paths, worst flat 0.565 ns, view 0.567, at u_lane3/scan_out[2]; largest view - flat -0.022 ns at u_lane2/bist_fail[1]; 1 over, 0 unmatched (limit 0.020)

The path met the limit (+0.011 ns) on the layout of 0030800; the fill spacing
of ee29ecb changed the lane's views and with them the top's layout (the top's
hold stage added 42 cells in place of 33). The shift tests, the four-state
runs, the random-start netlist runs, the interlock's gate-level run and the
netlist MBIST runs at both grades passed. The run then stopped in the
hand-off, on its timing check:

    FAIL bdm_top/140    setup/func/fast_1p32V_m40C       2.7907 ns, sign-off 2.6623 ns, 128.4 ps apart (limit 5) at u_stream_port.m_axis_tdata[0]$_DFFE_PP0P_/D
    FAIL bdm_top/140    setup/func/typ_1p20V_25C         2.3086 ns, sign-off 2.2808 ns, 27.8 ps apart (limit 5) at u_stream_port.m_axis_tdata[0]$_DFFE_PP0P_/D
    FAIL bdm_top/140    setup/shift/slow_1p08V_125C      18.0157 ns, sign-off 17.9860 ns, 29.7 ps apart (limit 5) at u_tap.fail_held[7]$_DFFE_PP0P_/SCD

The lane's sets and every hold figure agree within 1 ps. The cause was not
looked for in this release; the miss is listed in ``signoff/pending``
(40b06ce), and ``make handoff`` on the same build then ended open.

Not run on this layout: the kit's rules on the flattened top (``make
drc-flat``, ``make drc-flat-extra``), the timing record and the register power
by group.

Release runs
============

``signoff run --release`` at each configuration, in the project's checkout at
c56c0bb on the build of the clean run, each with an ``--out`` of its own, the
lanes beside the clean run's top runs and the tops beside the hand-off: SIGNOFF
PASS at ``bdm_lane`` (31 checks), ``bdm_lane_150`` (31), ``bdm_top`` (32) and
``bdm_top_150`` (32). The verdict lines are in ``runs/signoff/release.txt``.
