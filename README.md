# Cocklebur-BDM

Cocklebur-BDM is a four-lane burst-mode TDMA demodulator and constellation
analyzer for IHP SG13G2, signed off at 140 MHz and at 150 MHz on one layout.
Each lane detects QPSK bursts on one channelized carrier, tracks them with a
decision-directed phase loop and counts every point into per-slot histograms.
The top schedules the TDMA frame, keeps per-slot statistics and streams burst
records and histogram dumps on a 64-bit AXI4-Stream port, with APB3 control,
memory BIST for all 15 SRAMs and an IEEE 1149.1 TAP. The lane (`bdm_lane`) is
hardened once and placed four times in the top (`bdm_top`).

<img src="doc/images/bdm_top_routed.png" alt="bdm_top routed, four lanes along the north edge" width="480">

This is release 1.5, which adds revision 3 of the top, the configuration
interlock, as a functional change made in metal alone on the spare cells that
release 1.2 placed. In revisions 1 and 2 a THRESHOLD or LOOP write after RUN
is cleared reaches a lane whose window or burst is still in progress; revision
3 refuses a WINDOW, THRESHOLD or LOOP write while RUN is 1 or while any lane's
idle flag is low. Five spare gates form the term on revision 2's routed top,
and the base layers, the lane, the base RTL and revisions 1 and 2 do not
change. The merged top GDS now holds each cell once. The rule is given in the
[Interface chapter](doc/interface.rst), the change in the Spare cells and
revision section of the [specification](doc/specification.rst), and its
hand-off in the [Integration chapter](doc/integration.rst).

<img src="doc/images/bdm_top_rev3_change.png" alt="revision 3's rewired nets over the cells of their region" width="480">

Release 1.5 is signed off at both grades. One clean `make signoff` of commit
5393ed5 (fresh clone, empty build folder) ended without error with SIGNOFF
PASS at all eight configurations: `bdm_lane`, `bdm_lane_150`, `bdm_top`,
`bdm_top_150`, `bdm_top_rev2`, `bdm_top_rev2_150`, `bdm_top_rev3` and
`bdm_top_rev3_150`; the own checks at both grades, the reason run, the
revision 3 gate-level run, the shift tests, the four-state and random-start
netlist runs and the hand-off passed. `signoff run --release` passes at all eight configurations (31, 31, 31, 31, 32, 32, 33 and 33 checks). `signoff/pending` is empty.
An earlier clean run of this release (commit fdfd44f) stopped in the own
checks: revision 2's pin watch was required to fail in a run where the writes
that revision 3 refuses meet lanes that MBIST holds not ready, which the watch
does not count. The figures below come from the clean run of 5393ed5 (record
in [runs/release_1_5.rst](runs/release_1_5.rst)); commits after 5393ed5
change records, the sign-off excerpts and this README only.

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainty unless a row says otherwise, from extracted
parasitics. Power and IR figures rest on the kit's typical models and are
estimates. Release 1.3's figures are those of its clean run (commit fbac117),
release 1.4's those of the clean run of commit 1d1f437.

| Target | Release 1.5 target, 140 / 150 MHz | Release 1.4, 140 / 150 MHz | Release 1.5 at 140 MHz | Release 1.5 at 150 MHz | Run |
|---|---|---|---|---|---|
| Configuration write while a lane is busy | refused in revision 3; assertion silent in every revision 3 RTL run and in the own gate-level run; directed phases pass on revision 3 and show the hazard on the base and revision 2; the `[[fault]]` fails the bench | accepted | refused: 0 records differ in every phase on the revision 3 RTL and routed netlist, assertions and pin watch silent; the base RTL and revision 2 netlist give 12 differing records for THRESHOLD and 12 for LOOP; the fault fails `apb_map` | the same | revision 3 bench, `tools/interlock.mk`, `bdm_top_rev3` faults |
| Revision 3 ECO | no cell added, removed or moved; `[frozen]` passes; front-end layers equal to the base's; changed layers against revision 2 within the declared set | | 0 added, removed, resized or moved; frozen passes; front-end equal; Metal2 to Metal5 and Via1 to Via4 change (declared Metal1 to Metal5 with their vias); 17 nets rerouted, no other | the same GDS | `bdm_top_rev3` sign-off, own masks and front-end checks |
| New paths (idle flags to the access answer) | slack recorded, release targets met | | +2.674 ns setup, +0.546 ns hold | +2.198 ns setup, +0.546 ns hold | `make eco3-paths` |
| Merged top GDS | each cell once; no name with two contents | shapes repeated for shared names | 0 repeated (16,677 shapes and placements removed from 201 cells, masks unchanged), no name with two contents | the same GDS | `own-gds-cells` |
| Kit's main and extra rules, each GDS (lane, top, revisions 2 and 3) | no marker | 0 markers at the lane, the top and revision 2 | 0 markers at the lane (both configurations), the top and revisions 2 and 3 | the same GDS | sign-off `drc` |
| Kit's density rules, top GDS with the lanes merged (and revisions 2 and 3) | no marker | 0 markers at the three tops | 0 markers at `bdm_top`, `bdm_top_rev2`, `bdm_top_rev3` | 0 markers at `bdm_top_150`, `bdm_top_rev2_150`, `bdm_top_rev3_150` | top sign-off `drc` |
| Main and extra rules, top GDS with the lanes flattened in | no marker (record) | main tables: only the kit's own SRAM pin off-grid markers (5,632, inside its cells); density 0; extra rules 0 markers | not run again: the masks of the base are unchanged (XOR of the old and new merged GDS) | the same GDS | `make drc-flat`, `make drc-flat-extra` (release 1.4) |
| Activ, global (top GDS, lanes merged) | 35% to 55% | 43.77% | 43.77% | the same GDS | `scripts/density.py` |
| Supply segments and vias against the LEF's DC current density, 150 MHz, 1.25 x the larger power | every one within its limit | worst 0.481 (top TopMetal2 beside a north tap), lane 0.103 | worst 0.481 (top TopMetal2 beside a north tap), lane 0.103 |  | own current-density check |
| Clock nets' average current against the DC limit | every tree net | worst 0.125 (top), 0.156 (lane) | worst 0.125 (top), 0.156 (lane) |  | own current-density check |
| Setup and hold with the fill (fill as grounded metal, flat), base and revision 3 | setup at least +0.15 / +0.05 ns, hold met, insertion, skew and clock-path transition as released | +0.606 / +0.130 ns setup, +0.020 ns hold; insertion 3.65 ns, skew 0.41 / 0.19 ns, transition 0.223 ns | +0.606 ns setup, +0.020 ns hold, transition 0.223 ns, at the base and at revision 3 | +0.130 ns setup, the rest as at 140 MHz | own fill timing |
| Lane power, workload | at most 18.4 / 19.72 mW | 16.53 mW / 17.61 mW | 16.53 mW | 17.61 mW | lane sign-off |
| Top power, workload | at most 94.2 / 100.93 mW | 84.75 mW / 90.38 mW | 84.75 mW | 90.38 mW | top sign-off |
| Top's own power (less the macros) | at most 28.1 / 30.11 mW | 18.61 mW / 19.91 mW | 18.61 mW | 19.91 mW | top sign-off |
| Core clock, lane, setup and hold | setup at least +0.15 / +0.05 ns, hold met | +0.714 ns, +0.011 ns / +0.238 ns, +0.011 ns | +0.714 ns, +0.011 ns | +0.238 ns, +0.011 ns | lane sign-off |
| Core clock, top, setup and hold, every top configuration (revision 3 included) | setup at least +0.15 / +0.05 ns, hold met | +1.066 ns, +0.024 ns / +0.590 ns, +0.024 ns | +1.066 ns at each; hold +0.024 ns at `bdm_top` and `bdm_top_rev2`, +0.023 ns at `bdm_top_rev3` | +0.590 ns at each; hold +0.024 ns at `bdm_top_150` and `bdm_top_rev2_150`, +0.023 ns at `bdm_top_rev3_150` | top sign-off |
| Flat timing, both levels, every mode (sign-off extraction) | met at both grades | +0.714 ns setup, +0.011 ns hold (fast) / +0.238 ns setup, +0.011 ns hold (fast) | +0.714 ns setup, +0.011 ns hold (fast) | +0.238 ns setup, +0.011 ns hold (fast) | own flat timing |
| Lane boundary, view against flat | within 20 ps, both corners | within 4 ps / within 4 ps | within 4 ps | within 4 ps | own boundary check |
| Throughput | at least 280 / 300 Msym/s | 280.03 Msym/s / 300.03 Msym/s | 280.03 Msym/s | 300.03 Msym/s | bench `+test=workload` |
| Lane standard-cell area, spares, fill and decap cells left out | at most 371,200 um2 | 363,718 um2 | 363,718 um2 | same layout | own spare check |
| Top standard-cell area, spares, fill and decap cells left out | at most 427,500 um2 | 420,155 um2 | 420,155 um2 | same layout | own spare check |
| Lane hold-buffer area | at most 6,350 um2 | 4,572 um2 | 4,572 um2 | same layout | own hold-buffer check |
| Top hold-buffer area | at most 6,700 um2 | 5,726 um2 | 5,726 um2 | same layout | own hold-buffer check |
| Spare-cell area | 1% to 3% of the level's cells | lane 10,692 um2 (2.86%), top 11,362 um2 (2.63%) | lane 10,692 um2 (2.86%), top 11,362 um2 (2.63%) | same layout | own spare check |
| Registers farther than 150 um from a spare group | none | none (134.8 and 133.0 um at most) | none (134.8 and 133.0 um at most) | same layout | own spare check |
| Static IR at 1.25 x the larger of workload and MBIST power, worst rail | lane 0.75%, top 1.25% | lane 0.524%, top 1.042% / lane 0.561%, top 1.125% | lane 0.524%, top 1.042% | lane 0.561%, top 1.125% | own IR check |
| Clock insertion | at most 5.1 ns | 3.64 ns | 3.64 ns | the same | own flat timing |
| Skew across the four lanes | at most 0.7 ns | 0.40 ns slow, 0.18 ns fast | 0.40 ns slow, 0.18 ns fast | the same | own flat timing |
| Clock-path transition, slow and fast | at most 0.225 ns | 0.218 ns, 0.141 ns | 0.218 ns, 0.141 ns | the same | own flat timing |
| Revision through APB and the TAP | 1 in the base, 2 and 3 after the ECOs, on RTL and routed netlists | 1 in the base, 2 after the ECO | 1, 2 and 3 | the same | bench and its revision copies, ECO gate-level runs |
| Revision 2 ECO: cells added, removed or moved; front-end layers | none, frozen passing; front-end layers equal to the base's | none; 4 nets rerouted on Metal1 to Metal4 | unchanged; its masks against the base: Metal2 to Metal4 (drawn and fill), Via1 to Via3, and the fill of Metal5 and TopMetal1 | the same | `bdm_top_rev2` sign-off, own front-end and masks checks |
| Outline, lane and top | at most 1,203,100 and 6,367,200 um2 | unchanged / unchanged | unchanged | unchanged | sign-off goals |
| Lane utilization, placed cells and macros over the lane's core, fill and decap cells left out | at most 53% | 48.8% | 48.8% | same layout | own floorplan check |
| Scan chains | 20, within 5% | 903 or 904 flops, shift test passes | 903 or 904 flops, shift test passes | same layout | chain trace, shift test |
| MBIST from the TAP | passes on the routed netlists | pass at 7.142 ns; a stuck cell in any of the 15 macros sets only its bit / pass at 6.666 ns, the same 15 faults | pass at 7.142 ns; a stuck cell in any of the 15 macros sets only its bit | pass at 6.666 ns, the same 15 faults | hand-off netlist runs |
| Mutants | 26 of 30, 14 of 20 in control | lane 28 and 20, top and `bdm_top_rev2` 26 and 19 | lane 28 and 20, top, `bdm_top_rev2` and `bdm_top_rev3` 26 and 19 | the same | sign-off |

Excerpts of the sign-off reports are in [runs/signoff](runs/signoff) and the
run records in [runs/](runs/runs.rst): the release run with the change's
reason run, the ECO's figures and the merged GDS in
[runs/release_1_5.rst](runs/release_1_5.rst), and release 1.4's layout runs and
release run in [runs/release_1_4_layout.rst](runs/release_1_4_layout.rst) and
[runs/release_1_4.rst](runs/release_1_4.rst).

## What is closed and what is open

Closed in release 1.5: revision 3 refuses configuration writes while a lane is
busy. The reason run shows the hazard on the base RTL and on revision 2's
routed netlist for THRESHOLD (a missed preamble) and for LOOP (changed loop
figures), and the same phases match the model on revision 3's RTL and routed
netlist at both grades. The rule is formed from the idle flags that the MBIST
start rule reads, so a stalled stream, a running dump and MBIST keep writes
refused, and the Interface chapter says so. No term for window starts in
flight was needed: the first configuration write after RUN falls is decided
22 cycles later at 140 MHz and 24 at 150 MHz (bound 20 and 22), and an
assertion checks it. The ECO found its nets by query, used five spare gates
within 78 um of the cells they join, returned revision bit 0 to the base's
tie-high, rerouted only its own 17 nets (every other net within reach was held
as special wiring while the router ran), kept new wires and fill changes to
Metal1 to Metal5, and changed no cell. The merged top GDS holds each cell once,
and an own check fails on a name that two sources give differently. Review
rows 47 to 55 have their tests. `signoff/pending` is empty.

Open:

- A TAP MBIST start answered one to five cycles after RUN falls is accepted
  and launches into a lane whose window opened meanwhile (the lane then posts
  a wrong record and loses its histogram points; MBIST passes). Closing it
  needs a new answer path in the TAP handshake, a base-layer change; the
  Interface chapter gives the test program's rule (no MBIST start within 1 us
  of clearing ENABLE), and the case is listed for the next base-layer
  revision.
- The bench checks the interlock's answers against each case's last record,
  since it cannot see the idle flags; the exact rule rests on the RTL
  assertions and the own pin watch, and sign-off's netlist runs carry neither.
- The lane's own GDS still repeats the shapes of 36 SRAM logic cells that the
  kit's 1P and 2P SRAM files both give (equal contents); the top's merged GDS
  holds them once.
- The kit's rules on the flattened top find the kit's own cells only: 5,632
  `metal1_pin_Offgrid` markers on Metal1 pins inside its SRAM cells (release
  1.4's flattened runs; the masks are unchanged since).
- make signoff needs about 27 GB at its peak; work beside it on the 47 GB
  machine can still end a run.
- Margins that stay thin: with the fill taken as grounded metal the
  clock-path transition holds 2 ps under its limit, and lane hold 11 ps at
  the fast corner.
- From release 1.1: in the lane the tree builder places each clock gate as a
  sink of the root's tree; the four-state run cannot show a dropped reset term
  of a gate; the kit's SRAM pins lie off the 5 nm grid. Capture mode's `rst_n`
  bound is held by flat slack alone.

Release 1.5 is commit 5393ed5, release 1.4 commit 1d1f437, release 1.3 commit
fbac117, release 1.2 commit 4c36a9b, release 1.1 commit 48ed820 and release
1.0 commit 0be9f33. To rebuild release 1.4, check out commit 1d1f437 into an
empty folder with an empty `build`, run `make signoff` (about 90 minutes and
26 GB), then `signoff run --release` on its six configurations, each with an
`--out` of its own and two at a time, as its README says; its record is
[runs/release_1_4.rst](runs/release_1_4.rst). Earlier releases are rebuilt the
same way from their commits.

## Use

Required tools: `signoff` (the project's sign-off command), the synthesis,
place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts (`$FLOW_HOME`) and
the IHP SG13G2 kit (`$PDK_ROOT`).

| Command | What it does |
|---|---|
| `make test` | the landing checks: the 150 MHz files against their sources, lock, design and bench of both levels at both grades, coverage and mutants at both levels, the lane through placement with its gate, floorplan check, early sign-off and equivalence, and the top placed with its checks and early sign-off at both grades |
| `make signoff` | both levels from the RTL to GDS, the revision 2 and 3 ECOs on the routed top, the sign-off of all eight configurations, the own checks at both grades, the shift test, the four-state runs, the random-start netlist runs, the interlock's reason run and pin watch, and the hand-off |
| `signoff run signoff/bdm_lane.toml --release`, then the same for `bdm_lane_150`, `bdm_top`, `bdm_top_150`, `bdm_top_rev2`, `bdm_top_rev2_150`, `bdm_top_rev3` and `bdm_top_rev3_150` | the release bars at each configuration, on the build of `make signoff` |
| `make eco` | the revision 2 ECO: the patched copy and its synthesis, the change on the routed top, its GDS, views and the gate-level run |
| `make eco3` | the revision 3 ECO on revision 2's routed top: the patched copy and its synthesis, the change, its GDS, views, the new paths' slack and the gate-level run |
| `make -f tools/interlock.mk interlock-rtl interlock-reason interlock-gate interlock-gate-rev2 interlock-inflight` | the interlock's directed phases on the revision 3 RTL, the reason run on the base RTL and revision 2's netlist, the pin watch on both netlists, and the MBIST start against a window start in flight |
| `make own-spares` | spare groups, spare area, area without spares and the farthest register from a group, at both levels |
| `make bench` | testbench runs under sign-off at both levels, revision 3's bench copy at both grades, and the interlock RTL runs |
| `make flow-lane flow-top` | synthesis and placement of both levels with their checks |
| `make backend-lane backend-top` | clock tree, routing, setup and hold repair after routing, row, metal and Activ fill, GDS and views of each level |
| `make own-checks` | the project's own checks on the routed levels, at both grades where the clock matters |
| `make own-boundary-140 own-boundary-150` | lane-boundary paths, flat against the lane's view |
| `make own-em` | current density of both levels' supply wiring and clock-tree nets at 150 MHz against the technology LEF's DC limits |
| `make own-fill-timing` | flat timing of both grades with the fill taken as grounded metal, against the release targets |
| `make own-frontend own-frontend-rev3` | every layer below Metal1 of the base and each revision's GDS, fill included, compared |
| `make own-masks-rev2 own-masks-rev3` | every layer of revision 2 against the base and of revision 3 against revision 2, compared, with the changed layers listed against each ECO's declared set |
| `make own-gds-cells` | the cells of each merged top GDS against their sources |
| `make drc-flat` | the kit's stand-alone DRC script (main tables, density, extra rules in one process that runs for hours) on the top's GDS with the lanes flattened in |
| `make drc-flat-extra` | the kit's extra-rule deck on the flattened top in 24 grown windows side by side (`scripts/clip_drc.py`; about an hour at eight windows at a time) |
| `make timing-record` | setup endpoints of both levels and the flat design at 6.666 ns, grouped by unit and cause |
| `make handoff` | collects each level's GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, corner and grade, traced scan chain order and the netlist MBIST and TAP results at each grade's clock, checks that the SDCs stand alone, and times each level's set alone against its sign-off |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make unit` | acquisition unit bench against the model |
| `make pictures` | layout pictures in `doc/images` |
| `make power-groups` | register and clock power per register group, from both levels' sign-off power reports and a trace of the RTL workload |

The scan shift test, the gate-level MBIST and random-start runs and the
four-state runs and the interlock runs are make includes in `tools/` (`scan.mk`,
`gate_sim.mk`, `four_state.mk`, `interlock.mk`).
`.ci/run` installs what the checks need and runs `make test`. The 150 MHz
configurations and design descriptions are written by `scripts/grade_150.py`
from the 140 MHz ones: edit those and run it. To rebuild the
release, run `make signoff` on a clean checkout of it, then the eight release
runs; `make handoff` leaves the hand-off in `build/handoff`, and the
[Integration chapter](doc/integration.rst) describes it. The
specification starts at [doc/index.rst](doc/index.rst).
