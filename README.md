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

This is release 1.4, which makes each level's GDS ready for the chip's
tapeout on release 1.3's netlists and clocks: the rows hold decap cells in
place of plain fill cells, each level's database carries metal fill on every
layer that it owns, its GDS carries Activ fill, and both meet the kit's main,
extra and density rules. The supply wiring is held to the kit's DC current
limits, and the timing with the fill in is checked at both grades (140 and
150 MHz on one layout, as in release 1.3). The fill, the rule decks and the
current-density case are specified in the Fill and tapeout rules section of
the [specification](doc/specification.rst), and their integration in the
[Integration chapter](doc/integration.rst).

Release 1.4 is signed off at both grades. One clean `make signoff` of commit
1d1f437 (fresh clone, empty build folder, 91 minutes) ended without error with
SIGNOFF PASS at `bdm_lane`, `bdm_lane_150`, `bdm_top`, `bdm_top_150`,
`bdm_top_rev2` and `bdm_top_rev2_150`, with the kit's extra rules in every
140 MHz configuration and its density rules in the tops; the own checks at
both grades, the shift tests, the four-state and random-start netlist runs
and the hand-off passed. `signoff run --release` passes at all six
configurations. `signoff/pending` is empty. Two earlier clean runs (of
cad4b1d and of c378968) were each stopped by the kernel's out-of-memory
killer in `bdm_top_rev2`'s run, the second with nothing else on the machine:
four top sign-off runs beside the own checks overran its 47 GB, so 1d1f437
runs them two at a time. 1d1f437's GDS files equal cad4b1d's byte for byte. The
figures below come from the clean run of 1d1f437 (record in
[runs/release_1_4.rst](runs/release_1_4.rst)); commits after 1d1f437 change
documents, records, the windowed rule run of the flattened top
(`make drc-flat-extra`, not part of `make signoff`) and the sign-off excerpts'
generator only.

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainty unless a row says otherwise, from extracted
parasitics. Power and IR figures rest on the kit's typical models and are
estimates. Release 1.3's figures are those of its clean run (commit fbac117),
release 1.4's those of the clean run of commit 1d1f437.

| Target | Release 1.4 target, 140 / 150 MHz | Release 1.3, 140 / 150 MHz | Release 1.4 at 140 MHz | Release 1.4 at 150 MHz | Run |
|---|---|---|---|---|---|
| Kit's main and extra rules, each GDS (lane, top, revision 2) | no marker | main only at the top | 0 markers at the lane (both configurations), the top and revision 2 | the same GDS | sign-off `drc` |
| Kit's density rules, top GDS with the lanes merged (and revision 2) | no marker | not run, no fill | 0 markers at `bdm_top`, `bdm_top_150`, `bdm_top_rev2_150` | the same GDS | top sign-off `drc` |
| Main and extra rules, top GDS with the lanes flattened in | no marker (record) | not run | main tables: only the kit's own SRAM pin off-grid markers (5,632, inside its cells); density 0; extra rules 0 markers (the kit's script, one process, 2.6 h; and 0 in 24 windows side by side, 1 h) (the main tables on the GDS before the last fill change found 327 MFil.c markers at the lanes' edges, which the 2 um keep-back removed) | the same GDS | `make drc-flat`, `make drc-flat-extra` |
| Activ, global (top GDS, lanes merged) | 35% to 55% | 30.85% | 43.77% | the same GDS | `scripts/density.py` |
| Supply segments and vias against the LEF's DC current density, 150 MHz, 1.25 x the larger power | every one within its limit | not checked | worst 0.481 (top TopMetal2 beside a north tap), lane 0.103 | | own current-density check |
| Clock nets' average current against the DC limit | every tree net | not checked | worst 0.125 (top), 0.156 (lane) | | own current-density check |
| Setup and hold with the fill (fill as grounded metal, flat) | setup at least +0.15 / +0.05 ns, hold met, insertion, skew and clock-path transition as released | no fill | +0.606 ns setup, +0.020 ns hold; insertion 3.65 ns, skew 0.41 / 0.19 ns, transition 0.223 ns | +0.130 ns setup, the rest as at 140 MHz | own fill timing |
| Lane power, workload | at most 18.4 / 19.72 mW | 16.50 / 17.58 mW | 16.53 mW | 17.61 mW | lane sign-off |
| Top power, workload | at most 94.2 / 100.93 mW | 84.36 / 89.98 mW | 84.75 mW | 90.38 mW | top sign-off |
| Top's own power (less the macros) | at most 28.1 / 30.11 mW | 18.36 / 19.64 mW | 18.61 mW | 19.91 mW | top sign-off |
| Core clock, lane, setup and hold | setup at least +0.15 / +0.05 ns, hold met | +0.714 / +0.238 ns, +0.011 ns | +0.714 ns, +0.011 ns | +0.238 ns, +0.011 ns | lane sign-off |
| Core clock, top, setup and hold | setup at least +0.15 / +0.05 ns, hold met | +1.020 / +0.544 ns, +0.028 ns | +1.066 ns, +0.024 ns | +0.590 ns, +0.024 ns | top sign-off |
| Flat timing, both levels, every mode (sign-off extraction) | met at both grades | +0.714 / +0.238 ns setup, +0.011 ns hold (fast) | +0.714 ns setup, +0.011 ns hold (fast) | +0.238 ns setup, +0.011 ns hold (fast) | own flat timing |
| Lane boundary, view against flat | within 20 ps, both corners | within 4 ps | within 4 ps | within 4 ps | own boundary check |
| Throughput | at least 280 / 300 Msym/s | 280.03 / 300.03 Msym/s | 280.03 Msym/s | 300.03 Msym/s | bench `+test=workload` |
| Lane standard-cell area, spares, fill and decap cells left out | at most 371,200 um2 | 363,718 um2 | 363,718 um2 | same layout | own spare check |
| Top standard-cell area, spares, fill and decap cells left out | at most 427,500 um2 | 417,114 um2 | 420,155 um2 | same layout | own spare check |
| Lane hold-buffer area | at most 6,350 um2 | 4,572 um2 | 4,572 um2 | same layout | own hold-buffer check |
| Top hold-buffer area | at most 6,700 um2 | 4,110 um2 | 5,726 um2 | same layout | own hold-buffer check |
| Spare-cell area | 1% to 3% of the level's cells | lane 2.86%, top 2.65% | lane 10,692 um2 (2.86%), top 11,362 um2 (2.63%) | same layout | own spare check |
| Registers farther than 150 um from a spare group | none | none (134.8 and 134.9 um at most) | none (134.8 and 133.0 um at most) | same layout | own spare check |
| Static IR at 1.25 x the larger of workload and MBIST power, worst rail | lane 0.75%, top 1.25% | lane 0.524 / 0.561%, top 1.013 / 1.083% | lane 0.524%, top 1.042% | lane 0.561%, top 1.125% | own IR check |
| Clock insertion | at most 5.1 ns | 3.59 ns | 3.64 ns | the same | own flat timing |
| Skew across the four lanes | at most 0.7 ns | 0.42 ns slow, 0.19 ns fast | 0.40 ns slow, 0.18 ns fast | the same | own flat timing |
| Clock-path transition, slow and fast | at most 0.225 ns | 0.218 ns, 0.151 ns | 0.218 ns, 0.141 ns | the same | own flat timing |
| Revision through APB and the TAP | 1 in the base, 2 after the ECO | the same | the same | the same | bench, ECO gate-level run |
| ECO: cells added, removed or moved; front-end layers | none, frozen passing; front-end layers equal to the base's | none; 4 nets rerouted | none; bit 0 onto a spare tie-low and bit 1 onto a spare inverter of group 3, 4 nets rerouted on Metal1 to Metal4; 2,238 fill shapes cleared in 4 windows and 2,124 tiles filled again; front-end layers equal to the base's | the same | `bdm_top_rev2` sign-off, own front-end comparison |
| Outline, lane and top | at most 1,203,100 and 6,367,200 um2 | 740.16 x 1,625.4 and 3,090.72 x 2,060.1 um | unchanged | unchanged | sign-off goals |
| Lane utilization, placed cells and macros over the lane's core, fill and decap cells left out | at most 53% | 48.8% | 48.8% | same layout | own floorplan check |
| Scan chains | 20, within 5% | 903 or 904 flops, shift test passes | 903 or 904 flops, shift test passes | same layout | chain trace, shift test |
| MBIST from the TAP | passes on the routed netlists | pass at both clocks; a stuck cell in any of the 15 macros sets only its bit | pass at 7.142 ns; a stuck cell in any of the 15 macros sets only its bit | pass at 6.666 ns, the same 15 faults | hand-off netlist runs |
| Mutants | 26 of 30, 14 of 20 in control | lane 28 and 20, top and `bdm_top_rev2` 26 and 19 | lane 28 and 20, top and `bdm_top_rev2` 26 and 19 | the same | release runs |

Excerpts of the sign-off reports are in [runs/signoff](runs/signoff) and the
run records in [runs/](runs/runs.rst): the density of release 1.3's GDS before
fill in [runs/density_1_3.rst](runs/density_1_3.rst), the layout runs in
[runs/release_1_4_layout.rst](runs/release_1_4_layout.rst), the current-density
check in [runs/current_density_1_3.rst](runs/current_density_1_3.rst), the lane's
clock power between releases 1.2 and 1.3 in
[runs/clock_power_1_2_to_1_3.rst](runs/clock_power_1_2_to_1_3.rst) and the
release run in [runs/release_1_4.rst](runs/release_1_4.rst).

## What is closed and what is open

Closed in release 1.4: the block's GDS is filled and meets the kit's main,
extra and density rules. Decap cells in the rows' gaps, placed ahead of the
router, raised Activ above the kit's 35% on the first attempt (the density
record of release 1.3 found 32.9% in a lane and 30.9% at the top), and Activ
fill in the GDS adds more outside the cells. Metal fill on every layer comes
from the project's own rules file; it keeps 1.5 um from clock wiring and 1 um
from it on the neighbouring layers, which held the clock nets' added
capacitance to 3% (9.9% without), and 2 um back from the outlines, after the
flattened rule run found lane fill 0.23 um from the top's rail via stacks.
The sign-off extraction does not see fill, so an own check times both grades
flat with the fill as grounded metal. An own check holds every supply segment
and via, and the clock nets by their average current, to the technology LEF's
DC limits at 150 MHz and 1.25 times the larger power; the analysis turned out
to spread a lane's power over its joints already, not at one point as the plan
assumed. The revision 2 ECO clears and refills metal fill only round its
nets, and an own check compares every front-end layer of the base and revision
2 GDS. Review rows 42 to 46 have their checks; the clock power of the lane
between releases 1.2 and 1.3 is explained (smaller leaf inverters from the tree
builder on release 1.3's placement). `signoff/pending` is empty.

Open:

- The kit's rules on the flattened top find the kit's own cells only: 5,632
  `metal1_pin_Offgrid` markers on Metal1 pins inside its SRAM cells, off the
  5 nm grid (known since release 1.1). The project does not change the kit's
  cells; the chip's rule run will show them too.
- make signoff needs about 26 GB at its peak (two top sign-off runs beside
  the own checks); work beside it on the 47 GB machine can still end a run.
- Margins that stay thin: with the fill taken as grounded metal the
  clock-path transition holds 2 ps under its limit (7 ps without fill), and
  lane hold 11 ps at the fast corner.
- From release 1.1: in the lane the tree builder places each clock gate as a
  sink of the root's tree; the four-state run cannot show a dropped reset term
  of a gate; the kit's SRAM pins lie off the 5 nm grid.
- Capture mode's `rst_n` bound ignores clock latency, which a Liberty check
  arc cannot carry, so the lane's view reads it better than flat timing; the
  boundary check holds that class by its flat slack alone.
- Surviving mutants within the bars are explained in the design review and the
  Verification chapter.

Release 1.4 is commit 1d1f437, release 1.3 commit fbac117, release 1.2 commit
4c36a9b, release 1.1 commit 48ed820 and release 1.0 commit 0be9f33. To rebuild
release 1.3, check out commit fbac117 into an empty folder with an empty
`build`, run `make signoff`, then `signoff run --release` on its six
configurations as its README says; its record is
[runs/release_1_3.rst](runs/release_1_3.rst). Earlier releases are rebuilt the
same way from their commits.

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
| `make backend-lane backend-top` | clock tree, routing, setup and hold repair after routing, row, metal and Activ fill, GDS and views of each level |
| `make own-checks` | the project's own checks on the routed levels, at both grades where the clock matters |
| `make own-boundary-140 own-boundary-150` | lane-boundary paths, flat against the lane's view |
| `make own-em` | current density of both levels' supply wiring and clock-tree nets at 150 MHz against the technology LEF's DC limits |
| `make own-fill-timing` | flat timing of both grades with the fill taken as grounded metal, against the release targets |
| `make own-frontend` | every layer below Metal1 of the base and revision 2 GDS, fill included, compared |
| `make drc-flat` | the kit's stand-alone DRC script (main tables, density, extra rules in one process that runs for hours) on the top's GDS with the lanes flattened in |
| `make drc-flat-extra` | the kit's extra-rule deck on the flattened top in 24 grown windows side by side (`scripts/clip_drc.py`; about an hour at eight windows at a time) |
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
