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

This is release 1.6.1: revision 4 of the block, as in release 1.6, with the
top laid out again. Its RTL holds the configuration interlock that revision 3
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

Release 1.6.1 has release 1.6's RTL, testbench and lane layout. Its top
layout differs in one step: the hold stage, which works on the routed
database, puts a `sg13g2_buf_8` beside the lane's pin on each lane output
routed over 0.8 mm at the top (46 nets), so that the lane's timing view
drives a short wire. The hand-off timing check now counts the checks at
latches' data pins, as sign-off does. Release 1.6 (commit 40b06ce) is not
signed off: its clean run missed the lane-boundary check by 1 to 2 ps on one
such net and stopped at the hand-off timing check, which skipped the scan
lockup latch that holds the top's worst setup path at three corner and mode
pairs (causes and runs in the [Release 1.6.1 record](runs/release_1_6_1.rst)).

<img src="doc/images/bdm_lane_routed.png" alt="bdm_lane routed" width="240">

Release 1.6.1 is signed off at both grades on one layout. One clean `make
signoff` of commit 0c5782c (fresh clone, empty build folder, 70 minutes at 8
flow threads) ended without error: SIGNOFF PASS at all four configurations,
`bdm_lane`, `bdm_lane_150`, `bdm_top` and `bdm_top_150`; the own checks at
both grades, the lane-boundary check among them, passed, as did the shift
tests, the four-state and random-start netlist runs, the interlock's
gate-level run, the netlist MBIST runs and the hand-off with its timing
check. Its GDS files equal those of the layout runs of 9b88f02 byte for byte,
and its lane GDS equals release 1.6's. `signoff run --release` passes at all
four configurations (31, 31, 32 and 32 checks). The figures below come from that
clean run (the [Release 1.6.1 record](runs/release_1_6_1.rst)).

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainty unless a row says otherwise, from extracted
parasitics. Power and IR figures rest on the kit's typical models and are
estimates. Release 1.5's figures are those of its clean run (commit 5393ed5).

| Target | Release 1.6 and 1.6.1 target, 140 / 150 MHz | Release 1.5, 140 / 150 MHz | Release 1.6.1 at 140 MHz | Release 1.6.1 at 150 MHz | Run |
|---|---|---|---|---|---|
| The five faults of revisions 1 to 3 | each phase fails on the RTL before its mend and passes after | lost bursts, counts and answers | `edge_peak`, `rearm`, `dump_bin0`, `reset_answer`, `mbist_window` fail on 45b2bac and pass | the same | bench runs `drop`, `gaps`, `dump`, `reset_each`, `mbist_apb` |
| MBIST start against a window start or DUMP write in flight | refused wherever a window or dump can reach the lane | accepted when answered 1 to 5 cycles after RUN's fall | 33 of 33 starts around RUN's fall and 9 of 9 after a DUMP write refused, records and dumps as without MBIST | the same, 33 and 9 refused | bench `mbist_apb` |
| Configuration write while a lane is busy | refused; assertions and pin watch silent | refused at revision 3 | THRESHOLD 150 writes (96 refused), LOOP 103 (49), 0 records differ on the RTL and the routed netlists; the `[[fault]]` fails `apb_map` | THRESHOLD 143 (89), LOOP 99 (45), the same | `tools/interlock.mk`, `bdm_top` faults |
| Kit's main and extra rules, each GDS | no marker | 0 markers at the lane, the top and revisions 2 and 3 | 0 markers at the lane and the top (both configurations) | the same GDS | sign-off `drc` |
| Kit's density rules, top GDS with the lanes merged | no marker | 0 markers | 0 markers; Metal2 35.07% global, the layer nearest its limit | the same GDS | top sign-off `drc`, `scripts/density.py` |
| Activ, global (top GDS, lanes merged) | 35% to 55% | 43.77% | 43.80% | the same GDS | `scripts/density.py` |
| Supply segments, vias and clock nets against the LEF's DC current density, 150 MHz, 1.25 x the larger power | every one within its limit | worst 0.481 (top), lane 0.103; clock nets 0.125 (top), 0.156 (lane) | worst 0.462 (top), lane 0.126, clock nets included |  | own current-density check |
| Setup and hold with the fill (fill as grounded metal, flat) | setup at least +0.15 / +0.05 ns, hold met, insertion, skew and clock-path transition as released | +0.606 / +0.130 ns setup, +0.020 ns hold, transition 0.223 ns | +0.652 ns setup, +0.017 ns hold (fast); insertion 4.09 ns, skew 0.45 / 0.18 ns, transition 0.202 ns | +0.176 ns setup, the rest as at 140 MHz | own fill timing |
| Lane power, workload | at most 18.4 / 19.72 mW | 16.53 mW / 17.61 mW | 17.78 mW | 18.95 mW | lane sign-off |
| Top power, workload | at most 94.2 / 100.93 mW | 84.75 mW / 90.38 mW | 89.64 mW | 95.61 mW | top sign-off |
| Top's own power (less the macros) | at most 28.1 / 30.11 mW | 18.61 mW / 19.91 mW | 18.52 mW | 19.81 mW | top sign-off |
| Core clock, lane, setup and hold | setup at least +0.15 / +0.05 ns, hold met | +0.714 ns, +0.011 ns / +0.238 ns, +0.011 ns | +0.726 ns, +0.016 ns | +0.250 ns, +0.016 ns | lane sign-off |
| Core clock, top, setup and hold | setup at least +0.15 / +0.05 ns, hold met | +1.066 ns, +0.024 ns / +0.590 ns, +0.024 ns | +1.108 ns, +0.024 ns | +0.632 ns, +0.024 ns | top sign-off |
| Flat timing, both levels, every mode (sign-off extraction) | met at both grades | +0.714 ns setup, +0.011 ns hold (fast) / +0.238 ns, +0.011 ns | +0.809 ns setup, +0.017 ns hold (fast) | +0.333 ns setup, +0.017 ns hold (fast) | own flat timing |
| Lane boundary, view against flat | within 20 ps, both corners | within 4 ps | within 5 ps (release 1.6: 21 and 22 ps on one lane output) | within 5 ps | own boundary check |
| Throughput | at least 280 / 300 Msym/s | 280.03 Msym/s / 300.03 Msym/s | 280.03 Msym/s | 300.03 Msym/s | bench `+test=workload` |
| Lane standard-cell area, spares, fill and decap cells left out | at most 371,200 um2 | 363,718 um2 | 368,664 um2 | same layout | own spare check |
| Top standard-cell area, spares, fill and decap cells left out | at most 427,500 um2 | 420,155 um2 | 419,992 um2 | same layout | own spare check |
| Lane hold-buffer area | at most 6,350 um2 | 4,572 um2 | 5,400 um2 | same layout | own hold-buffer check |
| Top hold-buffer area | at most 6,700 um2 | 5,726 um2 | 4,431 um2 | same layout | own hold-buffer check |
| Spare-cell area | 1% to 3% of the level's cells | lane 10,692 um2 (2.86%), top 11,362 um2 (2.63%) | lane 10,692 um2 (2.82%), top 11,362 um2 (2.63%) | same layout | own spare check |
| Registers farther than 150 um from a spare group | none | none (134.8 and 133.0 um at most) | none (136.3 and 133.5 um at most) | same layout | own spare check |
| Static IR at 1.25 x the larger of workload and MBIST power, worst rail | lane 0.75%, top 1.25% | lane 0.524%, top 1.042% / lane 0.561%, top 1.125% | lane 0.303%, top 1.052% | lane 0.324%, top 1.125% | own IR check |
| Clock insertion | at most 5.1 ns | 3.64 ns | 4.09 ns | the same | own flat timing |
| Skew across the four lanes | at most 0.7 ns | 0.40 ns slow, 0.18 ns fast | 0.45 ns slow, 0.18 ns fast | the same | own flat timing |
| Clock-path transition, slow and fast | at most 0.225 ns | 0.218 ns, 0.141 ns | 0.201 ns, 0.128 ns | the same | own flat timing |
| Revision through APB and the TAP | 4 on RTL and routed netlists | 1, 2 and 3 | 4 (ID 0x42444D04, IDCODE 0x4BD01001) | the same | bench, hand-off netlist runs |
| Outline, lane and top | at most 1,203,100 and 6,367,200 um2 | unchanged | unchanged | unchanged | sign-off goals |
| Lane utilization, placed cells and macros over the lane's core, fill and decap cells left out | at most 53% | 48.8% | 49.2% | same layout | own floorplan check |
| Scan chains | 20, within 5% | 903 or 904 flops, shift test passes | 904 to 906 flops, shift test passes | same layout | chain trace, shift test |
| MBIST from the TAP | passes on the routed netlists | pass; a stuck cell in any of the 15 macros sets only its bit | pass at 7.142 ns; a stuck cell in any of the 15 macros sets only its bit | pass at 6.666 ns, the same 15 faults | hand-off netlist runs |
| Mutants | 26 of 30, 14 of 20 in control | lane 28 and 20, top 26 and 19 | lane 27 and 20, top 27 and 18 | the same | sign-off |

Excerpts of the sign-off reports are in [runs/signoff](runs/signoff) and the
run records in [runs/](runs/runs.rst): release 1.6.1's causes, mends and runs
in the [Release 1.6.1 record](runs/release_1_6_1.rst), release 1.6's mends,
layout runs and release run in the [Release 1.6 record](runs/release_1_6.rst),
and release 1.5's in the [Release 1.5 record](runs/release_1_5.rst).

## What is closed and what is open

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
  1.6.1's clean run let it survive, 27 of 30, and its release run set it
  aside, 28 of 30); at the top, `point_last` of a lane's interpolator without reset,
  the statistics' holdoff term, the MBIST controller's start synchronizer
  without reset, a lane burst buffer's `flush_write` stuck at 1, and a lane
  histogram's `dump_busy` stuck at 1 in the dump's read term.
- Metal2 holds the least density margin of the top's layers: 35.07% global
  against at least 35%.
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
- The kit's rules on the flattened top (`make drc-flat`, `make
  drc-flat-extra`) were not run on the layouts of releases 1.6 and 1.6.1; on
  release 1.4's they found only the kit's own 5,632 `metal1_pin_Offgrid`
  markers inside its SRAM cells. Sign-off's rule runs on each level pass.
- make signoff needs about 27 GB at its peak; work beside it on the 47 GB
  machine can still end a run.
- From release 1.1: in the lane the tree builder places each clock gate as a
  sink of the root's tree; the four-state run cannot show a dropped reset term
  of a gate; the kit's SRAM pins lie off the 5 nm grid. Capture mode's `rst_n`
  bound is held by flat slack alone.

Release 1.6.1 is commit 0c5782c (the commits after it change records and documents only). Release 1.6 is commit 40b06ce (the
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
| `make test` | the landing checks: the 150 MHz files against their sources, lock, design and bench of both levels at both grades, coverage and mutants at both levels, the lane through placement with its gate, floorplan check, early sign-off and equivalence, and the top placed with its checks and early sign-off at both grades |
| `make signoff` | both levels from the RTL to GDS, the sign-off of all four configurations, the own checks at both grades, the shift test, the four-state runs, the random-start netlist runs, the interlock's gate-level run with its pin watch, and the hand-off |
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
| `make drc-flat-extra` | the kit's extra-rule deck on the flattened top in 24 grown windows side by side (`scripts/clip_drc.py`; about an hour at eight windows at a time) |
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
