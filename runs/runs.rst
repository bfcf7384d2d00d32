====
Runs
====

One row per run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and the specification's uncertainty. Runs
before the clock tree use ideal clocks and placement-estimated wires, so their
hold figures are not yet meaningful. Overflow and DRC count are given once a
run reaches global and detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - trial synthesis, 32 symbols
     - 00807b0
     - bdm_lane
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,631 cells
   * - trial synthesis, 32 symbols
     - 00807b0
     - bdm_top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,518 cells
   * - placement 1, 32 symbols
     - 00807b0
     - bdm_lane
     - detailed placement
     - +0.176
     - 0.000
     - -0.665
     - n/a
     - n/a
     - 48.1% of core
   * - placement 1, 32 symbols
     - 00807b0
     - bdm_top
     - detailed placement
     - +0.939
     - 0.000
     - -0.581
     - n/a
     - n/a
     - n/a
   * - placement 2, 24 symbols
     - c08799f
     - bdm_lane
     - detailed placement
     - +0.329
     - 0.000
     - -0.665
     - n/a
     - n/a
     - 536,821 (46.6% of core)
   * - placement 2, 24 symbols
     - c08799f
     - bdm_top
     - detailed placement
     - +1.047
     - 0.000
     - -0.552
     - n/a
     - n/a
     - 5,457,402 (87% of core, lanes included)
   * - lane route 1, unstitched
     - 0955047 (settings of the record)
     - bdm_lane
     - GDS
     - +0.751
     - 0.000
     - +0.075
     - 0
     - 0
     - 367,646 (53.09%)
   * - lane route 2, chains stitched, margin 0.3, 300 um tree
     - 0955047
     - bdm_lane
     - GDS
     - +0.418
     - 0.000
     - +0.059
     - 4 Metal2 edges over reserved capacity
     - 0
     - 369,884 (53.30%)
   * - top back end 1, early stream branch, scan unstitched
     - b367f2c (settings of the record)
     - bdm_top
     - GDS, lanes and SRAMs merged
     - +0.656
     - 0.000
     - +0.106 (func, fast); -0.120 (shift, scan_en)
     - 12 tracks on 11 edges over adjusted capacity
     - 0
     - 457,051 (cells)
   * - lane route 3, read-data registers at the bank pins, no setup margin
     - see record
     - bdm_lane
     - GDS
     - +0.384
     - 0.000
     - +0.043
     - 32 gcell edges over reserved capacity (50 tracks, all with free tracks)
     - 0
     - 366,199 (52.95%)
   * - top back end 2, balanced stream port, chains stitched, scan ports free in the flow
     - see record
     - bdm_top
     - GDS, lanes and SRAMs merged, views
     - +0.355
     - 0.000
     - +0.062 (func, fast); +0.012 (shift, fast)
     - 9 tracks on 9 edges over adjusted capacity
     - 0
     - 459,999 (cells)
   * - lane route 4, delay line clocked in reset
     - 060fbbe
     - bdm_lane
     - GDS, full sign-off PASS
     - +0.346
     - 0.000
     - +0.055
     - see lane route 3
     - 0
     - 364,723 (about 52.7%)
   * - top back end 3, crossing hold, trst_n buffer, tap grid
     - 93489a7
     - bdm_top
     - GDS, full sign-off
     - +0.309
     - 0.000
     - +0.122
     - see top back end 2
     - 0
     - 456,541 (cells)
   * - closure 1, first clean rebuild after the RTL fixes
     - d12ee8c
     - bdm_top
     - GDS, full sign-off FAIL (slack)
     - -0.289 (capture recovery -0.492)
     - n/a
     - +0.120
     - n/a
     - 0
     - 471,110 (cells)
   * - closure 2, first clean make signoff after the bench and view changes
     - f8c8306
     - bdm_top
     - GDS, full sign-off FAIL (hold, routing)
     - -0.052
     - n/a
     - -0.225
     - n/a
     - 2,643 routing markers
     - n/a
   * - closure 3, lane views given explicitly
     - 154b135
     - bdm_top
     - GDS, full sign-off FAIL (routing)
     - passes
     - 0.000
     - passes
     - n/a
     - 2,645 routing markers
     - n/a
   * - closure 4, views worked out in each make
     - efcb642
     - both
     - GDS, full sign-off; only the record of the top's figures failed
     - lane +0.346, top +0.443
     - 0.000
     - lane +0.055, top +0.127
     - n/a
     - 0
     - lane 364,723, top 470,230
   * - release 1.0, clean make signoff and release runs
     - 0be9f33
     - both
     - SIGNOFF PASS at both levels, own checks pass, release runs
     - lane +0.346, top +0.443
     - 0.000
     - lane +0.055, top +0.127
     - n/a
     - 0
     - lane 364,723, top 470,230
   * - release 1.1, first gated lane
     - db373e3
     - bdm_lane
     - GDS, full sign-off; setup and the area goal failed
     - -0.109
     - -0.202
     - +0.048
     - n/a
     - 0
     - 366,430
   * - release 1.1, post-route repair in the lane
     - dc6bdd3
     - bdm_lane
     - GDS, full sign-off; three port buffers and the area goal failed
     - +0.319
     - 0.000
     - +0.033
     - n/a
     - 0
     - 366,745
   * - release 1.1, first gated top, on that lane
     - 20c5e3f
     - bdm_top
     - GDS, full sign-off; RTL check and top mutants (22 of 30) failed
     - +0.953
     - 0.000
     - +0.024
     - n/a
     - 0
     - 428,242
   * - release 1.1, checkout sign-off with record
     - 48ed820
     - both
     - SIGNOFF PASS at both levels, own checks pass
     - lane +0.243, top +0.914
     - 0.000
     - lane +0.025, top +0.027
     - n/a
     - 0
     - lane 363,874, top 423,309
   * - release 1.1, clean make signoff and release runs
     - 48ed820
     - both
     - SIGNOFF PASS at both levels, own checks pass, release runs
     - lane +0.243, top +0.914
     - 0.000
     - lane +0.025, top +0.027
     - n/a
     - 0
     - lane 363,874, top 423,309
   * - release 1.2, checkout sign-off with record
     - d1a443f
     - all three
     - SIGNOFF OPEN: lane cell-area goal, tops through the lane
     - lane +0.199, top +1.033
     - 0.000
     - lane +0.028, top +0.017
     - n/a
     - 0
     - lane 375,639, top 435,680 (with spares)
   * - release 1.2, clean make signoff and release runs
     - d1a443f
     - all three
     - SIGNOFF OPEN, release runs FAIL on the same items; own checks open
       (own-flat, own-hold, own-spares); hand-off timing check failed
     - lane +0.199, top +1.033
     - 0.000
     - lane +0.028, top +0.017
     - n/a
     - 0
     - lane 375,640, top 435,680 (with spares)
   * - release 1.2 closure: lane with its own scan_en tree and mended clock edges
     - e975858
     - bdm_lane
     - GDS, full sign-off (to a separate folder): all checks pass but goals,
       whose pending row no longer failed
     - +0.237
     - 0.000
     - +0.026
     - n/a
     - 0
     - 374,606 (with spares)
   * - release 1.2 closure: top with chains by clock branch, 0.08 ns skew bound, gate repeaters
     - 553b64b
     - bdm_top
     - GDS, slack sign-off run; own hold, flat and spare checks pass
     - +0.808
     - 0.000
     - +0.017
     - n/a
     - 0
     - 430,528 (with spares)
   * - release 1.2, clean make signoff after the closure runs
     - b2bf151
     - all three
     - lane SIGNOFF PASS; top FAIL on the record check alone (wire length
       2.03% off a record renewed for slack only); make signoff stopped there
     - lane +0.237, top +0.808
     - 0.000
     - lane +0.026, top +0.017
     - n/a
     - 0
     - lane 374,606, top 430,528 (with spares)
   * - release 1.2, clean make signoff and release runs
     - 4c36a9b
     - all three
     - SIGNOFF PASS at all three, release runs pass; own checks, shift,
       four-state, random-start, netlist MBIST and hand-off pass
     - lane +0.237, top +0.808
     - 0.000
     - lane +0.026, top +0.017
     - n/a
     - 0
     - lane 374,606, top 430,528 (with spares)
   * - release 1.2 layouts timed at 6.666 ns (timing record)
     - a6f4cb7
     - lane, top, flat
     - routed (release 1.2)
     - lane -0.239, flat -0.118, top +0.332
     - lane -0.60
     - unchanged
     - n/a
     - n/a
     - unchanged
   * - flow at 6.666 ns, first layouts
     - 20a751d
     - both
     - sign-off of the lane, both grades
     - lane +0.808 (140 MHz), +0.332 (150 MHz)
     - 0.000
     - lane +0.016
     - 0
     - 0
     - lane 371,774 (with spares)
   * - derated view checks, port buffers at the pins
     - 8b3bf70
     - both
     - hold stage
     - lane +0.226, top -0.554 (6.666 ns, flow)
     - top -0.6
     - lane +0.032, top +0.025
     - 0
     - 0
     - lane 569,654, top 5,474,021 (design)
   * - top, 0.75 ns transition limit on data (trial)
     - 8b3bf70
     - bdm_top
     - hold stage
     - +0.548 (6.666 ns, flow)
     - 0.000
     - +0.030
     - 0
     - 0
     - 5,491,903 (design), over the area limit
   * - top, estimates with 1.25 times the wire capacitance
     - 93ab183
     - both
     - sign-off at both grades (record open)
     - lane +0.714 / +0.238, top +1.024 (140 / 150 MHz)
     - 0.000
     - lane +0.011, top +0.025
     - 0
     - 0
     - lane 374,411, top 434,450 (with spares)
   * - release 1.3, clean make signoff and release runs
     - fbac117
     - all six
     - SIGNOFF PASS at all six, release runs pass; own checks at both grades,
       shift, four-state, random-start, netlist MBIST at both clocks and
       hand-off pass
     - lane +0.714 / +0.238, top +1.020 / +0.544 (140 / 150 MHz)
     - 0.000
     - lane +0.011, top +0.028
     - n/a
     - 0
     - lane 374,411, top 428,476 (with spares)
   * - decap cells in the rows' gaps, before detailed routing
     - 732ff3c
     - bdm_lane
     - hold stage; sign-off routing, DRC (main and extra), LVS
     - +0.226 (6.666 ns, flow), as release 1.3
     - 0.000
     - +0.032
     - 0
     - 0
     - 569,654 (design); Activ 38.96%, Metal1 39.94%
   * - metal fill, clock keep-off on the same layer only
     - 9f6aa7d
     - bdm_lane
     - final, fill as grounded metal
     - clock nets +9.9% capacitance, all nets +4.3% (median)
     - n/a
     - n/a
     - n/a
     - n/a
     - Metal2 to Metal5 36.3 to 47.6%
   * - metal fill, clock keep-off on the neighbouring layers too
     - cc489bb
     - both
     - final, own fill timing at both grades
     - flat +0.606 / +0.130 (140 / 150 MHz), fill as ground
     - 0.000
     - +0.020 (fast)
     - n/a
     - n/a
     - clock nets +3.0%, all nets +3.5%; Metal2 to Metal5 36.1 to 44.6%
   * - Activ and GatPoly fill in the GDS, TopMetal2 fill off the lanes' SRAMs
     - 6f1ec68
     - both, revision 2
     - lane sign-off PASS (30 checks); top record runs; own front-end, floorplan, current density pass
     - lane +0.714, top +1.075 (140 MHz)
     - 0.000
     - lane +0.011, top +0.028
     - n/a
     - 0 (lane)
     - lane 374,411, top 429,000 (with spares); Activ 42.51% and 43.77%
   * - flattened rule run (main tables) on the top's GDS
     - e4a9c43
     - bdm_top, lanes flattened
     - kit's stand-alone DRC, main tables and density
     - n/a
     - n/a
     - n/a
     - n/a
     - 327 MFil.c (lane fill 0.23 um from the top's rail via stacks); 5,632 SRAM pin off-grid (kit)
     - n/a
   * - fill kept 2 um back from the outlines on Metal1 to Metal5
     - cad4b1d
     - bdm_top, lanes flattened
     - kit's fill tables
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - top Metal2 36.09%
   * - release 1.4, clean make signoff and release runs
     - cad4b1d
     - all six
     - SIGNOFF PASS at all six (bdm_top_rev2 run again alone after an out-of-memory kill); own checks, fill timing, current density, front-end comparison, shift, four-state, random-start, netlist MBIST and hand-off pass; release runs pass at all six
     - lane +0.714 / +0.238, top +1.066 / +0.590 (140 / 150 MHz)
     - 0.000
     - lane +0.011, top +0.024
     - n/a
     - 0 (main, extra, density)
     - lane 374,411, top 431,517 (with spares)
   * - clean make signoff, second attempt (nothing else on the machine)
     - c378968
     - all six
     - stopped: the kernel's out-of-memory killer ended bdm_top_rev2's sign-off run (7.5 GB) with four top runs beside the own checks; the other five configurations SIGNOFF PASS
     - as cad4b1d (same GDS)
     - 0.000
     - as cad4b1d
     - n/a
     - n/a
     - n/a
   * - release 1.4, clean make signoff (top runs two at a time) and release runs
     - 1d1f437
     - all six
     - SIGNOFF PASS at all six in one run without error (91 min, 26.0 GB peak resident); own checks, shift, four-state, random-start, netlist MBIST and hand-off pass; release runs SIGNOFF PASS at all six (31/31/31/31/32/32)
     - lane +0.714 / +0.238, top +1.066 / +0.590 (140 / 150 MHz)
     - 0.000
     - lane +0.011, top +0.024
     - n/a
     - 0 (main, extra, density)
     - GDS identical to cad4b1d's
   * - flattened rule runs on the final top GDS
     - 1d1f437
     - bdm_top, lanes flattened
     - kit's stand-alone DRC (every main table, density), extra-rule deck in 24 windows
     - n/a
     - n/a
     - n/a
     - n/a
     - main tables 5,632 SRAM pin off-grid (kit), all else 0; density 0; extra rules 0 (one process, 2.6 h) and 0 in 24 windows (1 h)
     - n/a
   * - revision 3 ECO, first try (script of 3210e28 before neighbours were held)
     - b7df34a
     - bdm_top_rev3
     - stopped by the script: the router's repair pass rerouted one net outside the change's list (``_01541_``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no cell added, removed or moved
   * - revision 3 ECO on revision 2's routed top
     - 3210e28
     - bdm_top_rev3
     - routed, filled, extracted and streamed: 17 nets rerouted (0 others, 0 clock nets), 2,297 nets held as special wiring, router violations 0
     - new paths +2.674 / +2.198 (140 / 150 MHz)
     - 0.000
     - new paths +0.546
     - n/a
     - 0
     - no cell added, removed or moved; five spare gates used
   * - revision 3 sign-off at both grades (signoff run --record)
     - a4b4bbb
     - bdm_top_rev3, bdm_top_rev3_150
     - SIGNOFF PASS, 32 checks each, the interlock fault caught
     - +1.066 / +0.590 (140 / 150 MHz)
     - 0.000
     - +0.023
     - n/a
     - 0 (main, extra, density)
     - as revision 2
   * - release 1.5, first clean make signoff
     - fdfd44f
     - all eight
     - stopped after 69 min (26.0 GB peak) in layout-checks at ``interlock-gate-rev2``: the target required revision 2's pin watch to fail in ``mbist_apb`` too, where the refused writes meet lanes that MBIST holds not ready and the watch counts none; lanes, tops, ECOs, bdm_top and bdm_top_rev2_150 SIGNOFF PASS before it
     - as a4b4bbb
     - 0.000
     - as a4b4bbb
     - n/a
     - n/a
     - n/a
   * - release 1.5, clean make signoff (top runs two at a time) and release runs
     - 5393ed5
     - all eight
     - SIGNOFF PASS at all eight in one run without error (4 h 2 min with release runs beside it in a 16 GB cgroup; 27.6 GB machine peak); own checks, reason run, revision 3 gate-level run, revision 2's failing pin watch, shift, four-state, random-start, netlist MBIST and hand-off pass; release runs SIGNOFF PASS at all eight (31/31/31/31/32/32/33/33)
     - lane +0.714 / +0.238, top and revisions +1.066 / +0.590 (140 / 150 MHz)
     - 0.000
     - lane +0.011, top and revision 2 +0.024, revision 3 +0.023
     - n/a
     - 0 (main, extra, density)
     - no cell added, removed or moved at revision 3
   * - release 1.6, first layout of revision 4
     - 4ff249f
     - both
     - make signoff stopped after the lane's runs: bdm_lane_150 setup +0.021 ns against the +0.05 ns goal (``rst_n`` recovery through a reset tree of up to 13 buffers, mostly ``buf_1`` and ``buf_2``), and the lane's record figures moved
     - lane +0.497 / +0.021 (140 / 150 MHz)
     - 0.000
     - n/a
     - 0
     - 0 (lane)
     - lane 377,710 (sign-off cell area)
   * - release 1.6, reset tree sized to ``buf_4`` in the hold stage
     - 5f57214
     - both
     - lane sign-off at 150 MHz +0.077 ns (slack, electrical); own checks failed on the lane's VSS drop (0.886% at 1.25 times the workload power, limit 0.75%) and on 150 MHz flat timing with the fill as grounded metal (+0.013 ns on the derotator, limit 0.05)
     - lane +0.553 / +0.077
     - 0.000
     - lane +0.026
     - 0
     - n/a
     - lane 380,581
   * - release 1.6, lane straps every 30 um and its last paths sized
     - da70304
     - both
     - SIGNOFF PASS at bdm_lane and bdm_lane_150 (signoff run --record); lane IR 0.303% on VSS; the top's flat clock transition 0.238 ns at one tree inverter's input (limit 0.225)
     - lane +0.726 / +0.250
     - 0.000
     - lane +0.016
     - 0
     - 0 (lane)
     - lane 379,357
   * - release 1.6, long tree nets moved (top)
     - 0030800
     - bdm_top
     - own checks pass (clock-path transition 0.205 ns); top sign-off failed on M2.j alone, global Metal2 density 34.74% (at least 35%)
     - top +1.070 / +0.594
     - 0.000
     - top +0.025
     - 0
     - 1 (M2.j, density)
     - top 432,032
   * - release 1.6, clean make signoff and release runs
     - c56c0bb, 40b06ce
     - all four
     - SIGNOFF PASS at all four in one clean run (67 min); own checks open on own-boundary (21 and 22 ps against 20); stopped at the hand-off's timing check (28 to 128 ps against 5), listed in 40b06ce, then make handoff ended open; release runs SIGNOFF PASS at all four (31/31/32/32)
     - lane +0.726 / +0.250, top +1.108 / +0.632 (140 / 150 MHz)
     - 0.000
     - lane +0.016, top +0.024
     - 0
     - 0 (main, extra, density)
     - lane 379,357, top 430,269
   * - release 1.6.1, hand-off timing check counts latch checks
     - f47b766
     - hand-off
     - make handoff-timing-140/150 on the build of c56c0bb: every comparison within 0.8 ps (the typical, fast and shift items now at the lockup latch ``scan_lockup_19_23``); handoff-timing-fail fails at 140.7 ps, which the check before it passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release 1.6.1, lane-output repeaters in the top's hold stage
     - 9b88f02, 0c5782c
     - bdm_top
     - top from its floorplan (equal to release 1.6's up to routing); 46 repeaters; boundary check within 5 ps on the hold stage's database; SIGNOFF PASS at bdm_top and bdm_top_150 (signoff run --record, 31 each); own checks, netlist runs and make handoff pass (hand-off within 0.8 ps, handoff-timing-fail at 135.5 ps)
     - top +1.108 / +0.632
     - 0.000
     - top +0.024
     - 0
     - 0 (main, extra, density)
     - top 431,354
   * - release 1.6.1, clean make signoff and release runs
     - 0c5782c
     - all four
     - SIGNOFF PASS at all four in one clean run (70 min, status 0); own checks pass at both grades (boundary within 5 ps); shift, four-state, random-start, interlock and netlist MBIST runs pass; make handoff passes (within 0.8 ps); release runs SIGNOFF PASS at all four (31/31/32/32); CI passed in 959 s
     - lane +0.726 / +0.250, top +1.108 / +0.632 (140 / 150 MHz)
     - 0.000
     - lane +0.016, top +0.024
     - 0
     - 0 (main, extra, density)
     - lane 379,357, top 431,354
   * - release 1.6.2, bench cases for two lane faults
     - 3e67bd7
     - bench
     - cases ``last_pause`` (phase of ``gaps``) and ``full_scale`` (phase of ``drop``); the burst buffer's early last read fails ``gaps``, the 12-bit correlation sum fails ``drop``; both planted by the lane's sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release 1.6.2, flattened rule run on release 1.6.1's GDS
     - 73b8b2a
     - bdm_top, lanes flattened in
     - make signoff of 73b8b2a again (status 0, 110 min); the kit's main and extra rules in 21 of 40 windows: M4Fil.c 7, M5Fil.c 3 at the lanes' south edges
     - top +1.108 / +0.632
     - 0.000
     - top +0.024
     - 0
     - 10 (M4Fil.c, M5Fil.c, flattened)
     - top 431,354
   * - release 1.6.2, abstract band, fill keep-back, flattened run in make signoff
     - 991045f, 6e961d8
     - all four
     - clean make signoff: SIGNOFF PASS at all four (30/30/31/31); ended at the own current-density check on a clock tree inverter left without loads
     - lane +0.726 / +0.250, top +1.079 / +0.603
     - 0.000
     - lane +0.016, top +0.024
     - 0
     - 0 (main, extra, density)
     - lane 379,357, top 431,570
   * - release 1.6.2, tree cells without loads removed
     - 6d513f1
     - bdm_top
     - top from its clock tree stage (1 tree cell removed; 61 hold buffers in the hold stage); release runs SIGNOFF PASS at all four (31/31/32/32); own checks and hand-off pass
     - top +1.062 / +0.586
     - 0.000
     - top +0.024
     - 0
     - 0 (main, extra, density)
     - top 430,481
   * - release 1.6.2, clean make signoff
     - 6d513f1, 7646ca9
     - all four
     - SIGNOFF PASS at all four in one clean run (126 min); own checks, netlist runs and make handoff pass (within 1.0 ps); make drc-windows 0 markers in 38 windows, no report in 2 (the kit's deck crashed at 15 threads); 7646ca9 runs each window on one thread: 0 markers in 40 windows (82 min at 8 windows at a time); release runs SIGNOFF PASS at all four (31/31/32/32); CI passed on 7646ca9
     - lane +0.726 / +0.250, top +1.062 / +0.586 (140 / 150 MHz)
     - 0.000
     - lane +0.016, top +0.024
     - 0
     - 0 (main, extra, density; flattened)
     - lane 379,357, top 430,481
Records: `Trial synthesis and correlator length <trial_synthesis.rst>`_,
`Placement 2 <placement_2.rst>`_, `Lane route 1 <lane_route_1.rst>`_,
`Lane route 2 <lane_route_2.rst>`_, `Top back end 1 <top_backend_1.rst>`_, `Lane route 3 <lane_route_3.rst>`_, `Top back end 2 <top_backend_2.rst>`_, `Top back end 3 <top_backend_3.rst>`_, `Closure 1 <closure_1.rst>`_, `Closures 2 and 3 <closure_2.rst>`_, `Release 1.0 <release_1_0.rst>`_, `Release 1.0 register power by group <power_estimate_1_0.rst>`_, `Release 1.1 <release_1_1.rst>`_, `Release 1.2 layout runs <release_1_2_layout.rst>`_, `Release 1.2 <release_1_2.rst>`_, `Release 1.2 closure runs <release_1_2_closure.rst>`_, `Release 1.3 timing record <release_1_3_timing.rst>`_, `Release 1.3 layout runs <release_1_3_layout.rst>`_, `Release 1.3 <release_1_3.rst>`_, `Release 1.3 current density <current_density_1_3.rst>`_, `Lane clock power, release 1.2 to 1.3 <clock_power_1_2_to_1_3.rst>`_, `Density record of release 1.3 <density_1_3.rst>`_, `Release 1.4 layout runs <release_1_4_layout.rst>`_, `Release 1.4 <release_1_4.rst>`_, `Release 1.5 <release_1_5.rst>`_, `Release 1.6 <release_1_6.rst>`_, `Release 1.6.1 <release_1_6_1.rst>`_, `Release 1.6.2 <release_1_6_2.rst>`_.
