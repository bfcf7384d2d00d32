===============
Release 1.6.1
===============

Release 1.6.1 is release 1.6's design (revision 4, RTL and testbench as at
commit c56c0bb) on a top layout whose hold stage puts a repeater on each long
lane output, with the hand-off timing check counting latch checks. It closes the two own checks that release 1.6's clean run left
open (lane boundary and hand-off timing; Release 1.6 record), so
that one clean ``make signoff`` passes every configuration and every own
check. The lane's layout is release 1.6's, stage for stage. Power and IR rest
on the kit's typical models and are estimates. Figures name the run that made
them.

Hand-off timing
===============

Release 1.6's clean run (commit c56c0bb) stopped at the hand-off timing check:
the top's hand-off set timed alone gave 27.8 ps (typical corner) and 128.4 ps
(fast corner) more setup slack than sign-off in ``func`` and ``capture`` at
``u_stream_port.m_axis_tdata[0]``, and 29.7 ps (slow corner, ``shift``) at
``u_tap.fail_held[7]``, against 5 ps.

Cause. At those three corner and mode pairs sign-off's worst setup path is
``u_lane3/scan_out[4]`` to the data pin of the scan lockup latch
``scan_lockup_19_23`` (2.2808 ns typical, 2.6623 ns fast, 17.986 ns slow in
``shift``). The timer gives a latch's data check the role ``latch setup``,
and the check's filter kept only the role ``setup``, so it skipped the latch
and compared the next path with sign-off's worst. Timed in the hand-off set
alone, the latch path gives 2.2808 ns at the typical corner in ``func``, equal
to sign-off's: the hand-off set was right and the check was wrong. At the
other pairs sign-off's worst path ends at a flop or an SRAM pin, which is why
the check passed there, and in release 1.5, whose worst paths ended at flops.

Mend (commit f47b766, ``scripts/handoff_timing.tcl``). Setup and hold take
the roles ``setup`` and ``latch setup``, and ``hold`` and ``latch hold``. On
release 1.6's hand-off set (build of c56c0bb) the check then passes at both
grades: every one of the 72 comparisons within 0.8 ps, the latch path at
0.0 ps.

Seen to fail. ``handoff-timing-fail`` (run by ``make handoff``) times the
top's set at the slow corner in ``func`` with its constraints copied and
0.8 ns of setup uncertainty added at ``scan_lockup_19_23/GATE_N``. On
release 1.6's set the check failed: 0.9669 ns at ``scan_lockup_19_23/D``
against sign-off's 1.1076 ns, 140.7 ps apart, status 1. The check before the
mend passed the same input (1.1076 ns at an SRAM read path, 0.0 ps), since it
never looked at the latch.

Lane boundary
=============

Release 1.6's clean run failed ``own-boundary-140`` and ``own-boundary-150``:
``u_lane2/bist_fail[1]`` differed by +0.021 ns (setup) and -0.022 ns (hold)
between the top timed on the lane's view and flat timing, at the slow corner
in all three modes, against 20 ps.

Cause. At the top, that lane output's net runs 1,153 um from the lane's pin
(x = 2,001 um) straight to its port register
``u_port2.core_bist_fail[1]$_DFF_PP0_`` (x = 1,018 um), 0.276 pF of wire, with
no cell between. Timed on the lane's view, the far end gets 0.44 to 0.45 ns of
transition, and flat (the lane's own ``buf_8`` output driver into the RC
line) 0.48 to 0.50 ns. The register's hold time then differs by 38 ps and its
setup time by 15 ps, against arrival differences of 16 and 6 ps, which leaves
the 22 and 21 ps (laypnr sessions on the c56c0bb build, ``report_slews`` and
the paths' required times). The view's rising delay table for that pin steps
from 0.187 to 1.44 pF, so a load of 0.285 pF lies deep in one interpolated
span. Over the lane-output paths of that run (684 a session, every mode and
both corners) the difference grew with the top's wire: up to 5.0 ps under 800 um, 6.0 ps at
800 to 1,000 um, and on the 24 nets over 1,000 um 21.6 ps at
``u_lane2/bist_fail[1]``, 13.0 ps at ``u_lane3/bist_fail[1]`` (1,269 um to a
``buf_2`` far away, every mode) and 8.0 ps or less at the others.
Release 1.6's layout of 0030800 met the limit (+0.011 ns); the fill spacing
of ee29ecb changed the lane's views and the top's placement, and with it
this net.

Mend (commit 9b88f02, ``flow/hold_eco.tcl``, ``flow/bdm_top.mk``). The top's
hold stage, which works on the routed database, gives each lane output net
routed over 800 um a ``sg13g2_buf_8`` beside the lane's pin, 5 um outside the
nearest lane edge, legalized with the rest, held against the repairs, and
routed with the nets that the stage touches. The view then drives a short
wire, and the buffer, which both timings share, drives the long one.

Run (build of 9b88f02, the top from its floorplan, which came out equal to
release 1.6's stage for stage up to routing, SHA-1 of each database): 46
lane outputs took a repeater (41 of ``u_lane2``, 5 of ``u_lane3``), 88 cells
added in the stage in all, 192 nets routed again, 0 router violations, 0
antenna violations. On the stage's database the
boundary check passed in every session: every path within 5 ps, the largest
-0.005 ns at ``u_lane3/bist_fail[1]`` (setup) and +0.005 ns at
``u_lane3/dump_busy`` (hold). Hold after the stage +0.023 ns (flow
estimate), setup unchanged at +0.632 ns (6.666 ns, flow constraints).

Sign-off and own checks on that layout
======================================

On the build of 9b88f02 (lane and its views from release 1.6's clean build,
top from the runs above), ``signoff run --record`` at ``bdm_top`` and
``bdm_top_150`` gave SIGNOFF PASS (31 checks each): setup +1.1076 / +0.6317
ns, hold +0.0244 ns, power 89.635 / 95.609 mW, own power 18.515 / 19.806 mW,
cell area 431,354 um2 (432,032 in the record of 0030800's layout, 430,269 in
release 1.6's clean run); commit 0c5782c holds that record and empties
``signoff/pending``. ``make layout-checks`` passed (own checks at both grades,
shift tests, four-state, random-start and interlock netlist runs), and so did
``make handoff``: each level's set alone within 0.8 ps of sign-off in all 72
comparisons at each grade, ``handoff-timing-fail`` at 135.5 ps at the latch
(the check before f47b766 passed that input at 0.0 ps), the netlist MBIST
runs a pass and one stuck cell in each of the 15 macros at both clocks.

Clean run
=========

``make signoff`` of commit 0c5782c in a fresh clone with an empty build folder
took 70 minutes (22:04 to 23:14 on 2026-12-27, 8 flow threads; beside it ran
the netlist runs and ``make handoff`` of the 9b88f02 build and, in its last
five minutes, the four release runs) and ended with status 0:

- SIGNOFF PASS at ``bdm_lane`` and ``bdm_lane_150`` (30 checks each), at
  ``bdm_top`` and ``bdm_top_150`` (31 each).
- Own checks at both grades: pass. Lane boundary at 7.142 and 6.666 ns: 26
  items pass in each, every path within 5 ps (largest -0.005 ns at
  ``u_lane3/bist_fail[1]``); ``boundary-fail`` fails all 24 directions with
  the view's clock 50 ps late, as it must.
- Shift tests (5 and 20 chains), four-state runs, random-start netlist runs
  (12 runs), the interlock's gate-level run: pass.
- ``make handoff``: pass; 72 comparisons at each grade within 0.8 ps;
  ``handoff-timing-fail`` fails at 135.5 ps as it must; netlist MBIST a pass
  and a stuck cell in each of the 15 macros at both clocks.

Its GDS files equal those of the 9b88f02 build (SHA-256), and its lane GDS
equals release 1.6's clean build's, so the lane's figures are release 1.6's.

.. list-table:: Figures of the clean run (140 / 150 MHz; power, IR and current density on typical models, estimates)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6.1
     - Release 1.6 (clean run of c56c0bb)
   * - Lane setup, hold (sign-off)
     - +0.726 / +0.250 ns, +0.016 ns
     - the same
   * - Top setup, hold (sign-off)
     - +1.108 / +0.632 ns, +0.024 ns
     - the same
   * - Top power, own power
     - 89.64 / 95.61 mW, 18.52 / 19.81 mW
     - 89.63 / 95.61 mW, 18.51 / 19.80 mW
   * - Top standard-cell area, spares, fill and decap left out
     - 419,992 um2
     - 418,907 um2
   * - Lane boundary, largest view - flat
     - 5 ps
     - 22 ps (``u_lane2/bist_fail[1]``)
   * - Hand-off timing, largest difference
     - 0.8 ps
     - 128.4 ps (the check skipped latches)
   * - Flat timing (own), setup, hold (fast)
     - +0.809 / +0.333 ns, +0.017 ns
     - the same
   * - Fill timing (own), setup, hold
     - +0.652 / +0.176 ns, +0.017 ns
     - the same
   * - IR at 1.25 x the larger power, top
     - 1.052% / 1.125%
     - the same
   * - Current density, worst ratio
     - top 0.462, lane 0.126
     - the same
   * - Top GDS with the lanes merged, global density
     - Activ 43.80%, Metal2 35.07% (``scripts/density.py``)
     - the same
   * - Mutants, all and control
     - lane 27 and 20, top 27 and 18
     - lane 28 and 20, top 27 and 18

The lane's mutant 7 (``u_acquisition.u_correlator.group_real`` never reset)
was proved equivalent in release 1.6's clean run, survived in this one and was
set aside by rule in this release's release run (28 of 30 there), on the same
RTL and the same draw; the lane's bars (85% and 70%) hold at 90% and 100%.

Release runs
============

``signoff run --release -j 3`` at each configuration, in the project's
checkout at commit 0c5782c on the clean run's build, each with an ``--out`` of
its own, four side by side (23:49 to 00:29, beside CI): SIGNOFF PASS at
``bdm_lane`` (31 checks), ``bdm_lane_150`` (31), ``bdm_top`` (32) and
``bdm_top_150`` (32), the lock item included. A first set of the same runs in
the clean run's clone gave SIGNOFF PASS with 30, 30, 31 and 31 checks, the
lock item not applicable there. Excerpts in ``runs/signoff/release.txt``.

CI (``.ci/run``, fresh clone of 0c5782c, empty HOME) passed in 959 s.
