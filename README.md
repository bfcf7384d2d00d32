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

This is release 1.3, which adds a 150 MHz speed grade (`clk` at 6.666 ns,
300 Msym/s) on the same layout: one GDS, netlist, LEF, Liberty and SPEF per
level serve both grades, and each grade has its own sign-off configurations
(`bdm_lane`, `bdm_top`, `bdm_top_rev2` at 140 MHz and `bdm_lane_150`,
`bdm_top_150`, `bdm_top_rev2_150` at 150 MHz) and its own constraint set per
mode and corner. The layout flow is constrained at 6.666 ns from synthesis on.
The speed grades are specified in the Clocks and modes chapter of the
[specification](doc/specification.rst), and their integration in the
[Integration chapter](doc/integration.rst).

Release 1.3 is signed off at both grades. One clean `make signoff` of commit
fbac117 (fresh clone, empty build folder) gave SIGNOFF PASS at all six
configurations; the own checks at both grades, the shift tests, the
four-state and random-start netlist runs, the netlist MBIST runs at each
grade's clock and the hand-off checks pass; `signoff run --release` passes at
all six configurations. `signoff/pending` is empty, and every release 1.3
target is met. The figures below come from that run (record in
[runs/release_1_3.rst](runs/release_1_3.rst)); commits after fbac117 change
documents, pictures, records and the timing record's script only.

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainty unless a row says otherwise, from extracted
parasitics. Power and IR figures rest on the kit's typical models and are
estimates. Release 1.2's figures are those of its clean run (commit 4c36a9b).

| Target | Release 1.3 target, 140 / 150 MHz | Release 1.2 (140 MHz) | Release 1.3 at 140 MHz | Release 1.3 at 150 MHz | Run |
|---|---|---|---|---|---|
| Lane power, workload | at most 18.4 / 19.72 mW | 17.89 mW | 16.50 mW | 17.58 mW | lane sign-off |
| Top power, workload | at most 94.2 / 100.93 mW | 90.23 mW | 84.36 mW | 89.98 mW | top sign-off |
| Top's own power (less the macros) | at most 28.1 / 30.11 mW | 18.65 mW | 18.36 mW | 19.64 mW | top sign-off |
| Core clock, lane, setup and hold | setup at least +0.15 / +0.05 ns, hold met | +0.237 ns, +0.026 ns | +0.714 ns, +0.011 ns | +0.238 ns, +0.011 ns | lane sign-off |
| Core clock, top, setup and hold | setup at least +0.15 / +0.05 ns, hold met | +0.808 ns, +0.017 ns | +1.020 ns, +0.028 ns | +0.544 ns, +0.028 ns | top sign-off |
| Flat timing, both levels, every mode | met at both grades | +0.358 ns setup, +0.012 ns hold (fast) | +0.714 ns setup, +0.011 ns hold (fast) | +0.238 ns setup, +0.011 ns hold (fast) | own flat timing |
| Lane boundary, view against flat | within 20 ps, both corners | not measured | within 4 ps | within 4 ps | own boundary check |
| Throughput | at least 280 / 300 Msym/s | 280.03 Msym/s | 280.03 Msym/s | 300.03 Msym/s | bench `+test=workload` |
| Lane standard-cell area, spares left out | at most 371,200 um2 | 363,914 um2 | 363,718 um2 | same layout | own spare check |
| Top standard-cell area, spares left out | at most 427,500 um2 | 419,166 um2 | 417,114 um2 | same layout | own spare check |
| Lane hold-buffer area | at most 6,350 um2 | 5,773 um2 | 4,572 um2 | same layout | own hold-buffer check |
| Top hold-buffer area | at most 6,700 um2 | 5,481 um2 | 4,110 um2 | same layout | own hold-buffer check |
| Spare-cell area | 1% to 3% of the level's cells | lane 2.85%, top 2.64% | lane 10,692 um2 (2.86%), top 11,362 um2 (2.65%) | same layout | own spare check |
| Registers farther than 150 um from a spare group | none | none (133.5 and 133.0 um at most) | none (134.8 and 134.9 um at most) | same layout | own spare check |
| Static IR at 1.25 x the larger of workload and MBIST power, worst rail | lane 0.75%, top 1.25% | lane 0.569%, top 1.042% | lane 0.524%, top 1.013% | lane 0.561%, top 1.083% | own IR check |
| Clock insertion | at most 5.1 ns | 3.74 ns | 3.59 ns | 3.59 ns | own flat timing |
| Skew across the four lanes | at most 0.7 ns | 0.31 ns slow, 0.15 ns fast | 0.42 ns slow, 0.19 ns fast | the same | own flat timing |
| Clock-path transition, slow and fast | at most 0.225 ns | 0.218 ns, 0.133 ns | 0.218 ns, 0.151 ns | the same | own flat timing |
| Revision through APB and the TAP | 1 in the base, 2 after the ECO | 1 in the base, 2 on `bdm_top_rev2` | the same | the same | bench, ECO gate-level run |
| ECO: cells added, removed or moved | none, frozen passing | none; 4 nets rerouted | none; bit 0 onto a spare tie-low, bit 1 onto a spare inverter of group 3, 4 nets rerouted on Metal1 to Metal4 | the same | `bdm_top_rev2` and `bdm_top_rev2_150` sign-off |
| Outline, lane and top | at most 1,203,100 and 6,367,200 um2 | 740.16 x 1,625.4 and 3,090.72 x 2,060.1 um | unchanged | unchanged | sign-off goals |
| Lane utilization, placed cells and macros over the lane's core, fill left out | at most 53% | 48.8% | 48.8% | same layout | own floorplan check |
| Scan chains | 20, within 5% | 903 or 904 flops, shift test passes | 903 or 904 flops, shift test passes | same layout | chain trace, shift test |
| MBIST from the TAP | passes on the routed netlists | pass; a stuck cell in any of the 15 macros sets only its bit | pass at 7.142 ns; a stuck cell in any of the 15 macros sets only its bit | pass at 6.666 ns, the same 15 faults | hand-off netlist runs |
| Mutants | 26 of 30, 14 of 20 in control | lane 28 and 20, top and `bdm_top_rev2` 26 and 19 | lane 28 and 20, top and `bdm_top_rev2` 26 and 19 | lane 28 and 20, top and `bdm_top_rev2` 26 and 19 | release runs |

Excerpts of the sign-off reports are in [runs/signoff](runs/signoff) and the
run records in [runs/](runs/runs.rst): the timing of release 1.2's layouts at
6.666 ns and its causes in [runs/release_1_3_timing.rst](runs/release_1_3_timing.rst),
the layout runs in [runs/release_1_3_layout.rst](runs/release_1_3_layout.rst)
and the release run in [runs/release_1_3.rst](runs/release_1_3.rst).

## What is closed and what is open

Closed in release 1.3: the 150 MHz grade at both levels and flat, with no RTL
change. Timed at 6.666 ns, release 1.2's layouts failed at seven lane
endpoints (worst -0.239 ns) in three groups, none set by logic depth: the
histogram's clock-gate enables and request data, left unrepaired at the slower
clock, and a derotator multiply path 14 ps short; the flow constrained at
6.666 ns closes all three. A new own check compares every lane-boundary path's
flat slack with the slack through the lane's timing view, at both grades, and
is seen to fail on a view whose clock is 50 ps late; it found the view
optimistic by up to 0.14 ns, which the view's derated checks
(`scripts/merge_view_checks.tcl`) and the lane's port buffers placed at their
pins (`flow/port_buffers.tcl`) removed, and the top's flow reports the same
timing after the tree and after hold repair. The top's setup repair after the
tree and its routing-stage estimates take 1.25 times the platform's signal
wire capacitance, as extraction gives it (`flow/bdm_top.rc.tcl`). The flat
check reads the top's constraints as the top resolves them. The top flow times
`scan_out` with shift's window. Review rows 39 to 41 have their checks.
`signoff/pending` is empty.

The release 1.3 base reads revision 1 (`ID` 0x42444D01, `IDCODE` 0x1BD01001),
as release 1.2's base does: the locked testbench expects revision 1 in the
base and no release has been fabricated, so the revision marks a metal change
within one base. A base change made after a tapeout must move the revision,
which needs a testbench that takes the expected revision from the design
description (review row 40).

Open:

- From release 1.1: in the lane the tree builder places each clock gate as a
  sink of the root's tree; the four-state run cannot show a dropped reset term
  of a gate; the top's sign-off DRC leaves out the kit's extra rules (run once
  on release 1.0's GDS, 0 markers); the block carries no fill, and the kit's
  SRAM pins lie off the 5 nm grid ([runs/release_1_0.rst](runs/release_1_0.rst)).
- Margins that stay thin at both grades: the clock-path transition holds with
  7 ps to spare at the slow corner (0.218 ns at a lane's gated branch, against
  0.225 ns), and hold inside the lane with 11 ps at the fast corner.
- Capture mode's `rst_n` bound ignores clock latency, which a Liberty check
  arc cannot carry, so the lane's view reads it 0.85 ns better than flat
  timing; the boundary check holds that class by its flat slack alone.
- Surviving mutants within the bars are explained in the design review and the
  Verification chapter.

Release 1.3 is commit fbac117, release 1.2 commit 4c36a9b, release 1.1
commit 48ed820 and release 1.0 commit 0be9f33. To rebuild release 1.2, check
out commit 4c36a9b into an empty folder with an empty `build`, run
`make signoff`, then `signoff run --release` on `bdm_lane.toml`,
`bdm_top.toml` and `bdm_top_rev2.toml` as its README says; its record is
[runs/release_1_2.rst](runs/release_1_2.rst). Earlier releases are rebuilt the
same way from their commits ([runs/release_1_1.rst](runs/release_1_1.rst),
[runs/release_1_0.rst](runs/release_1_0.rst)).

## Use

Required tools: `signoff` (the project's sign-off command), the synthesis,
place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts (`$FLOW_HOME`) and
the IHP SG13G2 kit (`$PDK_ROOT`).

| Command | What it does |
|---|---|
| `make test` | the landing checks: the 150 MHz files against their sources, lock, design and bench of both levels at both grades, coverage and mutants at both levels, the lane through placement with its gate, floorplan check, early sign-off and equivalence, and the top placed with its checks and early sign-off at both grades |
| `make signoff` | both levels from the RTL to GDS, the revision 2 ECO on the routed top, the sign-off of all six configurations, the own checks at both grades, the shift test, the four-state runs, the random-start netlist runs and the hand-off |
| `signoff run signoff/bdm_lane.toml --release`, then the same for `bdm_lane_150`, `bdm_top`, `bdm_top_150`, `bdm_top_rev2` and `bdm_top_rev2_150` | the release bars at each configuration, on the build of `make signoff` |
| `make eco` | the revision 2 ECO: the patched copy and its synthesis, the change on the routed top, its GDS, views and the gate-level run |
| `make own-spares` | spare groups, spare area, area without spares and the farthest register from a group, at both levels |
| `make bench` | testbench runs under sign-off at both levels |
| `make flow-lane flow-top` | synthesis and placement of both levels with their checks |
| `make backend-lane backend-top` | clock tree, routing, setup and hold repair after routing, GDS and views of each level |
| `make own-checks` | the project's own checks on the routed levels, at both grades where the clock matters |
| `make own-boundary-140 own-boundary-150` | lane-boundary paths, flat against the lane's view |
| `make own-em` | current density of both levels' supply wiring and clock-tree nets at 150 MHz against the technology LEF's DC limits |
| `make timing-record` | setup endpoints of both levels and the flat design at 6.666 ns, grouped by unit and cause |
| `make handoff` | collects each level's GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, corner and grade, traced scan chain order and the netlist MBIST and TAP results at each grade's clock, checks that the SDCs stand alone, and times each level's set alone against its sign-off |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make unit` | acquisition unit bench against the model |
| `make pictures` | layout pictures in `doc/images` |
| `make power-groups` | register and clock power per register group, from both levels' sign-off power reports and a trace of the RTL workload |

The scan shift test, the gate-level MBIST and random-start runs and the
four-state runs are make includes in `tools/` (`scan.mk`, `gate_sim.mk`, `four_state.mk`).
`.ci/run` installs what the checks need and runs `make test`. The 150 MHz
configurations and design descriptions are written by `scripts/grade_150.py`
from the 140 MHz ones: edit those and run it. To rebuild the
release, run `make signoff` on a clean checkout of it, then the six release
runs; `make handoff` leaves the hand-off in `build/handoff`, and the
[Integration chapter](doc/integration.rst) describes it. The
specification starts at [doc/index.rst](doc/index.rst).
