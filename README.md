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

This is release 1.6.2: revision 4 of the block, as in releases 1.6 and 1.6.1,
with the top laid out again. Its RTL holds the configuration interlock that revision 3
made in metal (a WINDOW, THRESHOLD or LOOP write is refused while RUN is 1 or
while any lane's idle flag is low) and mends five functional faults of revisions 1
to 3: a burst whose peak is the window's last searched sample was lost; after
a short burst whose samples stopped before its estimate, a lane missed every
later burst until a sample arrived outside a window; points counted into bin
0 of a slot while a dump of that slot ran were cleared at the end of the
dump; an APB access or TAP start whose answer met a core reset was handed a
cleared answer as valid, and a request cut by `presetn` could be taken half
cleared; and an MBIST start answered one to five cycles after RUN fell, or
just after a DUMP write, was launched into a lane whose window or dump was
starting. The rules are in the [Interface](doc/interface.rst),
[Acquisition](doc/acquisition.rst) and [Tracking](doc/tracking.rst) chapters,
and the revisions in the Interface chapter's Revisions section. Revisions 2
and 3 were metal-only changes of release 1.5's base layers; their ECO scripts
and patches (`eco/`, `flow/eco.mk`, `flow/eco_interlock.mk`, `flow/eco_*.tcl`,
`flow/eco_checks.mk`) stay in the tree outside the build and run at commit
5393ed5.

Release 1.6.2 has release 1.6's RTL. Its bench gains two cases, which catch
two lane faults that every earlier run passed: a burst buffer whose last read
of an odd-aligned burst meets the write of its word (case `last_pause`, in run
`gaps`), and correlation sums one bit too narrow for bursts near full scale
(case `full_scale`, in run `drop`). Each level's abstract now leaves the
other level only a band of 1.2 um inside its outline, and the fill keeps back
from the outline by that band and the kit's fill-to-metal spacing (4.5 um on
TopMetal1 and TopMetal2). Release 1.6.1's top had routed Metal4 and Metal5
into gaps of the lane's abstract beside the lanes' fill, which broke the
kit's M4Fil.c and M5Fil.c rules at the lanes' south edges; the top's sign-off
takes a lane as a black box and did not see it. `make signoff` now ends with
the kit's main and extra rules on the top with the lanes flattened in (`make
drc-windows`). Release 1.6.1 (commit 0c5782c) passed its sign-off but is
not fit for tapeout on that account (the
[Release 1.6.2 record](runs/release_1_6_2.rst)).

<img src="doc/images/bdm_lane_routed.png" alt="bdm_lane routed" width="240">

Release 1.6.2 is signed off at both grades on one layout. One clean `make
signoff` of commit 6d513f1 (fresh clone, empty build folder, 126 minutes at 8
flow threads) gave SIGNOFF PASS at all four configurations, `bdm_lane`,
`bdm_lane_150`, `bdm_top` and `bdm_top_150`; the own checks at both grades,
the shift tests, the four-state and random-start netlist runs, the
interlock's gate-level run, the netlist MBIST runs and the hand-off with its
timing check passed. Its last step, `make drc-windows`, found no marker in 38
of the 40 windows and failed on the other two, where the kit's extra-rule deck
crashed (signal 11) with twelve windows at 15 threads each; commit 7646ca9
runs each window on one thread, and its `make drc-windows` on that build
found no marker in any of the 40 windows (96 `metal1_pin_Offgrid` inside the
kit's SRAM cells, not counted). `signoff run --release` passes at all four
configurations (31, 31, 32 and 32 checks, in the checkout at 6d513f1 on that
build). The figures below come from that clean run (the
[Release 1.6.2 record](runs/release_1_6_2.rst)).

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainty unless a row says otherwise, from extracted
parasitics. Power and IR figures rest on the kit's typical models and are
estimates. Release 1.6.1's figures are those of its clean run (commit 0c5782c).

| Target | Release 1.6 to 1.6.2 target, 140 / 150 MHz | Release 1.6.1, 140 / 150 MHz | Release 1.6.2 at 140 MHz | Release 1.6.2 at 150 MHz | Run |
|---|---|---|---|---|---|
| The five faults of revisions 1 to 3 | each phase fails on the RTL before its mend and passes after | `edge_peak`, `rearm`, `dump_bin0`, `reset_answer`, `mbist_window` fail on 45b2bac and pass | the phases pass; RTL and phases as in release 1.6.1 | the same | bench runs `drop`, `gaps`, `dump`, `reset_each`, `mbist_apb` |
| Lane burst buffer's last read meeting its word's flush, and correlation sums one bit narrow (each planted as a one-line fault) | each planted fault fails a bench run | both passed every run | `last_pause` in `gaps` and `full_scale` in `drop` fail with the fault planted and pass without | the same | lane sign-off `faults`, bench |
| MBIST start against a window start or DUMP write in flight | refused wherever a window or dump can reach the lane | 33 of 33 starts around RUN's fall and 9 of 9 after a DUMP write refused / 33 and 9 | 33 of 33 starts around RUN's fall and 9 of 9 after a DUMP write refused, records and dumps as without MBIST | the same, 33 and 9 refused | bench `mbist_apb` |
| Configuration write while a lane is busy | refused; assertions and pin watch silent | THRESHOLD 150 writes (96 refused), LOOP 103 (49) / THRESHOLD 143 (89), LOOP 99 (45), 0 records differ | THRESHOLD 150 writes (96 refused), LOOP 103 (49), 0 records differ on the RTL and the routed netlists; the `[[fault]]` fails `apb_map` | THRESHOLD 143 (89), LOOP 99 (45), the same | `tools/interlock.mk`, `bdm_top` faults |
| Kit's main and extra rules, each GDS | no marker | 0 markers at the lane and the top | 0 markers at the lane and the top (both configurations) | the same GDS | sign-off `drc` |
| Kit's main and extra rules, top GDS with the lanes flattened in | no marker outside the kit's SRAM cells | M4Fil.c 7, M5Fil.c 3 at the lanes' south edges (21 of 40 windows run, build of 73b8b2a) | 0 markers in 40 windows; 96 `metal1_pin_Offgrid` inside the kit's SRAM cells, not counted (7646ca9 on the clean run's build) | the same GDS | `make drc-windows` |
| Kit's density rules, top GDS with the lanes merged | no marker | 0 markers; Metal2 35.07% global | 0 markers; Metal2 35.08% global, the layer nearest its limit | the same GDS | top sign-off `drc`, `scripts/density.py` |
| Activ, global (top GDS, lanes merged) | 35% to 55% | 43.80% | 43.80% | the same GDS | `scripts/density.py` |
| Supply segments, vias and clock nets against the LEF's DC current density, 150 MHz, 1.25 x the larger power | every one within its limit | worst 0.462 (top), lane 0.126 | worst 0.495 (top), lane 0.126, clock nets included |  | own current-density check |
| Setup and hold with the fill (fill as grounded metal, flat) | setup at least +0.15 / +0.05 ns, hold met, insertion, skew and clock-path transition as released | +0.652 / +0.176 ns setup, +0.017 ns hold; transition 0.202 ns | +0.652 ns setup, +0.017 ns hold (fast); insertion 4.09 ns, skew 0.42 / 0.16 ns, transition 0.200 ns | +0.176 ns setup, the rest as at 140 MHz | own fill timing |
| Lane power, workload | at most 18.4 / 19.72 mW | 17.78 mW / 18.95 mW | 17.78 mW | 18.95 mW | lane sign-off |
| Top power, workload | at most 94.2 / 100.93 mW | 89.64 mW / 95.61 mW | 89.52 mW | 95.49 mW | top sign-off |
| Top's own power (less the macros) | at most 28.1 / 30.11 mW | 18.52 mW / 19.81 mW | 18.40 mW | 19.69 mW | top sign-off |
| Core clock, lane, setup and hold | setup at least +0.15 / +0.05 ns, hold met | +0.726 ns, +0.016 ns / +0.250 ns, +0.016 ns | +0.726 ns, +0.016 ns | +0.250 ns, +0.016 ns | lane sign-off |
| Core clock, top, setup and hold | setup at least +0.15 / +0.05 ns, hold met | +1.108 ns, +0.024 ns / +0.632 ns, +0.024 ns | +1.062 ns, +0.024 ns | +0.586 ns, +0.024 ns | top sign-off |
| Flat timing, both levels, every mode (sign-off extraction) | met at both grades | +0.809 ns setup, +0.017 ns hold (fast) / +0.333 ns, +0.017 ns | +0.809 ns setup, +0.017 ns hold (fast) | +0.333 ns setup, +0.017 ns hold (fast) | own flat timing |
| Lane boundary, view against flat | within 20 ps, both corners | within 5 ps | within 5 ps | within 5 ps | own boundary check |
| Throughput | at least 280 / 300 Msym/s | 280.03 Msym/s / 300.03 Msym/s | 280.03 Msym/s | 300.03 Msym/s | bench `+test=workload` |
| Lane standard-cell area, spares, fill and decap cells left out | at most 371,200 um2 | 368,664 um2 | 368,664 um2 | same layout | own spare check |
| Top standard-cell area, spares, fill and decap cells left out | at most 427,500 um2 | 419,992 um2 | 419,119 um2 | same layout | own spare check |
| Lane hold-buffer area | at most 6,350 um2 | 5,400 um2 | 5,400 um2 | same layout | own hold-buffer check |
| Top hold-buffer area | at most 6,700 um2 | 4,431 um2 | 5,053 um2 | same layout | own hold-buffer check |
| Spare-cell area | 1% to 3% of the level's cells | lane 10,692 um2 (2.82%), top 11,362 um2 (2.63%) | lane 10,692 um2 (2.82%), top 11,362 um2 (2.64%) | same layout | own spare check |
| Registers farther than 150 um from a spare group | none | none (136.3 and 133.5 um at most) | none (136.3 and 133.5 um at most) | same layout | own spare check |
| Static IR at 1.25 x the larger of workload and MBIST power, worst rail | lane 0.75%, top 1.25% | lane 0.303%, top 1.052% / lane 0.324%, top 1.125% | lane 0.303%, top 1.135% | lane 0.324%, top 1.219% | own IR check |
| Clock insertion | at most 5.1 ns | 4.09 ns | 4.08 ns | the same | own flat timing |
| Skew across the four lanes | at most 0.7 ns | 0.45 ns slow, 0.18 ns fast | 0.43 ns slow, 0.17 ns fast | the same | own flat timing |
| Clock-path transition, slow and fast | at most 0.225 ns | 0.201 ns, 0.128 ns | 0.200 ns, 0.137 ns | the same | own flat timing |
| Revision through APB and the TAP | 4 on RTL and routed netlists | 4 (ID 0x42444D04, IDCODE 0x4BD01001) | 4 (ID 0x42444D04, IDCODE 0x4BD01001) | the same | bench, hand-off netlist runs |
| Outline, lane and top | at most 1,203,100 and 6,367,200 um2 | unchanged | unchanged | unchanged | sign-off goals |
| Lane utilization, placed cells and macros over the lane's core, fill and decap cells left out | at most 53% | 49.2% | 49.2% | same layout | own floorplan check |
| Scan chains | 20, within 5% | 904 to 906 flops, shift test passes | 904 to 906 flops, shift test passes | same layout | chain trace, shift test |
| MBIST from the TAP | passes on the routed netlists | pass at 7.142 and 6.666 ns; a stuck cell in any of the 15 macros sets only its bit | pass at 7.142 ns; a stuck cell in any of the 15 macros sets only its bit | pass at 6.666 ns, the same 15 faults | hand-off netlist runs |
| Mutants | 26 of 30, 14 of 20 in control | lane 27 and 20, top 27 and 18 | lane 28 and 20, top 27 and 18 | the same | sign-off |

Excerpts of the sign-off reports are in [runs/signoff](runs/signoff) and the
run records in [runs/](runs/runs.rst): release 1.6.2's causes, tests, mends
and runs in the [Release 1.6.2 record](runs/release_1_6_2.rst), release
1.6.1's in the [Release 1.6.1 record](runs/release_1_6_1.rst), release 1.6's mends,
layout runs and release run in the [Release 1.6 record](runs/release_1_6.rst),
and release 1.5's in the [Release 1.5 record](runs/release_1_5.rst).

## What is closed and what is open

Closed in release 1.6.2: the M4Fil.c and M5Fil.c markers at the lanes' south
edges of release 1.6.1's top, where the top's own shapes now reach at most
0.94 um into a lane's outline and the kit's main and extra rules on the flattened top
find no marker outside the kit's SRAM cells; and the two lane faults that
passed every test, each now planted by the lane's sign-off and failing a
bench run (`last_pause` in `gaps`, `full_scale` in `drop`).
Closed in release 1.6.1: the lane-boundary check, where every path across
the lane pins is now within 5 ps of flat timing (20 ps allowed), and the
hand-off timing check, where each level's set timed alone agrees with
sign-off within 1 ps (5 ps allowed); release 1.6's clean run missed both.
Closed in release 1.6: the five faults above, each with a testbench phase that
fails on the RTL before its mend and passes after it (`edge_peak` in the
`drop` run, `rearm` in `gaps`, `dump_bin0` in `dump`, `reset_answer` in
`reset_each`, `mbist_window` in `mbist_apb`; the
[Release 1.6 record](runs/release_1_6.rst)). The MBIST start against a
window start in flight, open in release 1.5 with a test program's rule, is
closed: a start is also refused within six cycles of a window start and while
a dump is requested or running, and an assertion checks it. The crossing
entries for the APB and TAP handshakes hold as written, because the request
and answer data leave the reset. The interlock runs on the base RTL with the
same counts as revision 3 in release 1.5. `signoff/pending` is empty.

Open:

- Mutants that survive every run, within the bars but without a better test
  yet: at the lane, a clock inverted at an SRAM's BIST clock pin, a march
  state term, and the correlator's `group_real` without reset (on the same RTL
  and draw, release 1.6's clean run proved that one equivalent, release
  1.6.1's clean run let it survive, 27 of 30, and release 1.6.2's clean run
  set it aside by rule, 28 of 30); at the top, `point_last` of a lane's interpolator without reset,
  the statistics' holdoff term, the MBIST controller's start synchronizer
  without reset, a lane burst buffer's `flush_write` stuck at 1, and a lane
  histogram's `dump_busy` stuck at 1 in the dump's read term.
- Metal2 holds the least density margin of the top's layers: 35.08% global
  against at least 35%.
- The top's IR drop at 150 MHz, 1.25 times the larger power, is 1.219% on
  VDD against 1.25% (typical models, estimate); release 1.6.1's was 1.125%.
- The Verification chapter's table of cases has no rows for the cases
  `edge_peak`, `rearm` and `dump_bin0`, which the bench runs as phases of
  `drop`, `gaps` and `dump`; their content is given only by the bench and
  `tests/gen_cases.py`.
- The `presetn` part of `reset_answer` passes on the RTL before the mend as
  well: in RTL simulation the clk side loads the whole request on one edge,
  so the half-cleared request that the reset allowed does not show. That fault
  was found by reading, and its mend rests on the reading.
- An accepted MBIST start whose run is cut by a core reset leaves
  MBIST_STATUS with neither busy, done nor refused, as any run cut by a reset
  does; a test program must not wait for done across a core reset.
- A write that `presetn` cuts after the clk side has carried it out is done,
  and the master repeats it, so a DUMP write can start a second dump.
- A searched candidate peak holds its window closing, and the lane's idle
  flag low, until the next valid sample decides it; with the input stopped
  right after such a peak, configuration writes and MBIST starts are refused
  until a sample or a window start arrives.
- The lane's clock power is 4.24 mW against 3.19 mW in release 1.5 (typical
  models, estimate), from the tree that the tree builder made on the new
  placement; total lane power stays within its target.
- The bench checks the interlock's answers against each case's last record,
  since it cannot see the idle flags; the exact rule rests on the RTL
  assertions and the own pin watch, and sign-off's netlist runs carry neither.
- The lane's own GDS still repeats the shapes of 36 SRAM logic cells that the
  kit's 1P and 2P SRAM files both give (equal contents); the top's merged GDS
  holds them once.
- The kit's density rules on the flattened top (`make drc-flat`, one
  process of hours) were last run on release 1.4's layout; `make
  drc-windows` leaves density out, and the top's sign-off checks density
  with the lanes merged.
- The abstracts are written with the router's own option for the depth of
  detail kept inside the outline (`flow/lane_views.tcl`,
  `flow/top_views.tcl`), which other tools that read OpenROAD's commands may
  lack.
- make signoff needs about 27 GB at its peak; work beside it on the 47 GB
  machine can still end a run.
- From release 1.1: in the lane the tree builder places each clock gate as a
  sink of the root's tree; the four-state run cannot show a dropped reset term
  of a gate; the kit's SRAM pins lie off the 5 nm grid. Capture mode's `rst_n`
  bound is held by flat slack alone.

Release 1.6.2 is commit 7646ca9 (the commits after it change records and
documents only). Release 1.6.1 is commit 0c5782c (its top GDS breaks M4Fil.c
and M5Fil.c at the lanes' south edges, above). Release 1.6 is commit 40b06ce (the
design and flow of c56c0bb with the two own checks open; not signed off),
release 1.5 commit 5393ed5, release 1.4 commit 1d1f437, release
1.3 commit fbac117, release 1.2 commit 4c36a9b, release 1.1 commit 48ed820 and
release 1.0 commit 0be9f33. To rebuild release 1.5 and its revisions 2 and 3,
check out commit 5393ed5 into an empty folder with an empty `build`, run `make
signoff`, then `signoff run --release` on its eight configurations, as its
README says; see the [Release 1.5 record](runs/release_1_5.rst).
Earlier releases are rebuilt the same way from their commits.

## Use

Required tools: `signoff` (the project's sign-off command), the synthesis,
place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts (`$FLOW_HOME`) and
the IHP SG13G2 kit (`$PDK_ROOT`).

| Command | What it does |
|---|---|
| `make test` | the landing checks: the 150 MHz files against their sources, lock, design and bench of both levels at both grades, coverage, mutants and the planted faults at both levels, the lane through placement with its gate, floorplan check, early sign-off and equivalence, and the top placed with its checks and early sign-off at both grades |
| `make signoff` | both levels from the RTL to GDS, the sign-off of all four configurations, the own checks at both grades, the shift test, the four-state runs, the random-start netlist runs, the interlock's gate-level run with its pin watch, the hand-off, and the kit's main and extra rules on the top with the lanes flattened in (`make drc-windows`) |
| `signoff run signoff/bdm_lane.toml --release`, then the same for `bdm_lane_150`, `bdm_top` and `bdm_top_150` | the release bars at each configuration, on the build of `make signoff` |
| `make -f tools/interlock.mk interlock-rtl interlock-gate` | the interlock's directed phases with the gap monitor and pin watch on the RTL and on the routed netlists of both levels |
| `make own-spares` | spare groups, spare area, area without spares and the farthest register from a group, at both levels |
| `make bench` | testbench runs under sign-off at both levels and both grades, and the interlock RTL runs |
| `make flow-lane flow-top` | synthesis and placement of both levels with their checks |
| `make backend-lane backend-top` | clock tree, routing, setup and hold repair after routing, row, metal and Activ fill, GDS and views of each level |
| `make own-checks` | the project's own checks on the routed levels, at both grades where the clock matters |
| `make own-boundary-140 own-boundary-150` | lane-boundary paths, flat against the lane's view |
| `make own-em` | current density of both levels' supply wiring and clock-tree nets at 150 MHz against the technology LEF's DC limits |
| `make own-fill-timing` | flat timing of both grades with the fill taken as grounded metal, against the release targets |
| `make own-gds-cells` | the cells of each merged top GDS against their sources |
| `make drc-flat` | the kit's stand-alone DRC script (main tables, density, extra rules in one process that runs for hours) on the top's GDS with the lanes flattened in |
| `make drc-windows` | the kit's stand-alone DRC script, main and extra rules, on the flattened top in 40 grown windows side by side (`scripts/clip_drc.py`), twelve at a time, each on one thread |
| `make timing-record` | setup endpoints of both levels and the flat design at 6.666 ns, grouped by unit and cause |
| `make handoff` | collects each level's GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, corner and grade, traced scan chain order and the netlist MBIST and TAP results at each grade's clock, checks that the SDCs stand alone, times each level's set alone against its sign-off, and shows that check failing on a set with one latch check tightened |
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
release, run `make signoff` on a clean checkout of it, then the four release
runs; `make handoff` leaves the hand-off in `build/handoff`, and the
[Integration chapter](doc/integration.rst) describes it. The
specification starts at [doc/index.rst](doc/index.rst).
