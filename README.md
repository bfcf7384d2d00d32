# Cocklebur-BDM

Cocklebur-BDM is a four-lane burst-mode TDMA demodulator and constellation
analyzer for IHP SG13G2 at 140 MHz. Each lane detects QPSK bursts on one
channelized carrier, tracks them with a decision-directed phase loop and counts
every point into per-slot histograms. The top schedules the TDMA frame, keeps
per-slot statistics and streams burst records and histogram dumps on a 64-bit
AXI4-Stream port, with APB3 control, memory BIST for all 15 SRAMs and an IEEE
1149.1 TAP. The lane (`bdm_lane`) is hardened once and placed four times in
the top (`bdm_top`).

<img src="doc/images/bdm_top_routed.png" alt="bdm_top routed, four lanes along the north edge" width="480">

This is release 1.0. Both levels are routed to GDS and signed off: one clean
`make signoff` from an empty build folder gives SIGNOFF PASS at `bdm_lane`
and `bdm_top`, every own check passes, and `signoff run --release` passes at
both levels. The figures below come from that run, at commit
0be9f33 (record in [runs/release_1_0.rst](runs/release_1_0.rst)).

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainty unless a row says otherwise, from extracted
parasitics. Power and IR figures rest on the kit's typical models and are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, lane | 140 MHz (7.142 ns) | +0.346 ns setup, +0.055 ns hold (fast) | lane sign-off |
| Core clock, top and flat | 140 MHz | top +0.443 ns setup, +0.127 ns hold; flat +0.586 ns setup, +0.079 ns hold | top sign-off; own flat timing |
| Throughput | at least 280.0 Msym/s | 280.03 Msym/s | bench `+test=workload` |
| Cells | about 76,000 | 81,721 (4 x 16,646 + 15,137), sign-off's count of the synthesized netlists | sign-off size |
| Outline, lane | at most 1,203,100 um2 | 740.16 x 1,625.4 um (1,203,056 um2) | sign-off goals |
| Outline, top | at most 6,367,200 um2 | 3,090.72 x 2,060.1 um (6,367,192 um2) | sign-off goals |
| Clock insertion | at most 5.1 ns | 3.01 ns (late derate) | own flat timing |
| Skew across the four lanes | at most 0.7 ns | 0.18 ns slow, 0.07 ns fast | own flat timing |
| Hold buffers | under 10% of cell area | lane 2.25%, top 6.88% | own hold-buffer check |
| Lane utilization | 53% | 48.0% of the core | own floorplan check |
| Channels between lanes | at most 30 um | within 30 um (the lanes are placed as planned) | own floorplan check |
| Static IR, lane share 0.6% (0.75% at 1.25 x) | at 1.25 x the larger power | VDD 0.693%, VSS 0.504% at 1.25 x the workload | own IR check |
| Static IR, top share 1.0% (1.25% at 1.25 x) | at 1.25 x the larger power | VDD 1.025%, VSS 1.135% at 1.25 x the workload | own IR check |
| TopMetal2 spacing TM2.bR | 5 um beside wide lines | 0 pairs (no strap wider than 5 um) | own floorplan check |
| Scan chains | 20, within 5% | 888 or 889 flops each, 24 lockup latches; shift test passes | hand-off chain trace, shift test |
| MBIST from the TAP | passes on the routed netlist | pass; a stuck cell in any of the 15 macros sets only its bit | hand-off netlist runs |
| Mutants | 26 of 30, 14 of 20 in control | lane 28 and 20 (27 in the clean run, one proof unfinished), top 27 and 19 | release runs |

Excerpts of the sign-off reports are in [runs/signoff](runs/signoff), the run
records in [runs/](runs/runs.rst), and `signoff/pending` is empty.

## What is closed and what is open

Closed: the specification and interface, the bit-exact reference model, the
RTL, the self-checking testbench (twelve runs, with stuck-cell MBIST), per-mode
constraints, scan, clock trees, routing and GDS at both levels, full sign-off
of both levels from one clean `make signoff`, the release runs, and the own
checks: flat timing in every mode at the slow and fast corners, clock
insertion and skew, hold-buffer area, utilization and channels, static IR,
TopMetal2 spacing, the scan shift test through all twenty chains, MBIST and
the TAP on the routed netlists and the four-state reset run. The hand-off
views stand alone and reproduce the sign-off's slack in fresh sessions.

Open or left out, with their figures in the Integration chapter:

- The top's sign-off DRC leaves out the kit's extra rules, as a release of a
  block of this size does. They were run once on the release GDS with
  sign-off's deck (`extra_rules = true`, `--only drc`): PASS, 0 markers.
- The block carries no metal or Activ fill, so the kit's density rules
  (window and global minimum density of Metal1 to Metal5, Activ filler and
  TopMetal2) are not met inside it; fill is left to the chip's fill step.
  The kit's Metal1 pin shapes inside the SRAM cells lie off the 5 nm grid
  (2,560 markers of the kit's stand-alone DRC script); the macros are placed
  on the grid. Both are recorded in [runs/release_1_0.rst](runs/release_1_0.rst).
- Three top mutants and two lane mutants survive within the bars; the design
  review (row 21) and the Verification chapter say why no test reaches them.
- Clock-path slew is not measured, because the constraints set no
  clock-path limit.

RTL freeze: the RTL was frozen at commit 09521ce and changed after it only
for the closure review's findings and the latency assertion, each with its
reason in the commit.

## Use

Required tools: `signoff` (the project's sign-off command), the synthesis,
place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts (`$FLOW_HOME`) and
the IHP SG13G2 kit (`$PDK_ROOT`).

| Command | What it does |
|---|---|
| `make test` | the landing checks: lock, design, bench, coverage and mutants at both levels, the lane through placement with its gate, floorplan check, early sign-off and equivalence, and the top placed with its checks and early sign-off |
| `make signoff` | both levels from the RTL to GDS, the sign-off of each, the own checks, the shift test, the four-state run and the hand-off |
| `signoff run signoff/bdm_lane.toml --release`, then the same for `bdm_top.toml` | the release bars at each level, on the build of `make signoff` |
| `make bench` | testbench runs under sign-off at both levels |
| `make flow-lane flow-top` | synthesis and placement of both levels with their checks |
| `make backend-lane backend-top` | clock tree, routing, GDS and views of each level |
| `make own-checks` | the project's own checks on the routed levels |
| `make handoff` | collects each level's GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, traced scan chain order and the netlist MBIST and TAP results, checks that the SDCs stand alone, and times each level's set alone against its sign-off |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make unit` | acquisition unit bench against the model |
| `make pictures` | layout pictures in `doc/images` |

The scan shift test, the gate-level MBIST runs and the four-state run are
make includes in `tools/` (`scan.mk`, `gate_sim.mk`, `four_state.mk`).
`.ci/run` installs what the checks need and runs `make test`. To rebuild the
release, run `make signoff` on a clean checkout of it, then the two release
runs; `make handoff` leaves the hand-off in `build/handoff`, and the
[Integration chapter](doc/integration.rst) describes it. The
specification starts at [doc/index.rst](doc/index.rst).
