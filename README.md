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

This is release 1.1, which recovers power and area from release 1.0 with
clock gates and a repair of setup and hold after routing. Both levels are
routed to GDS and signed off: one clean `make signoff` from an empty build
folder gives SIGNOFF PASS at `bdm_lane` and `bdm_top`, every own check
passes, and `signoff run --release` passes at both levels. The figures below
come from that run, at commit 48ed820 (record in
[runs/release_1_1.rst](runs/release_1_1.rst)).

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainty unless a row says otherwise, from extracted
parasitics. Power and IR figures rest on the kit's typical models and are
estimates.

| Target | Specification | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|---|
| Lane power, workload | at most 20.9 mW | 24.62 mW | 18.01 mW | lane sign-off |
| Top power, workload | at most 111.7 mW | 136.02 mW | 92.34 mW | top sign-off |
| Top's own power (less the macros) | at most 28.1 mW | 37.53 mW | 20.30 mW | top sign-off |
| Top hold-buffer area | at most 16,168 um2 | 32,336 um2 | 6,093 um2 | own hold-buffer check |
| Top standard-cell area | at most 446,700 um2 | 470,225 um2 | 423,309 um2 | top sign-off |
| Lane standard-cell area | no more than 1.0 | 364,723 um2 | 363,874 um2 | lane sign-off |
| Lane hold-buffer area | no more than 1.0 | 8,223 um2 | 5,775 um2 | own hold-buffer check |
| Core clock, lane | 140 MHz, setup at least +0.15 ns | +0.346 ns setup, +0.055 ns hold | +0.243 ns setup, +0.025 ns hold (fast) | lane sign-off |
| Core clock, top | 140 MHz, setup at least +0.15 ns | +0.443 ns setup, +0.127 ns hold | +0.914 ns setup, +0.027 ns hold (fast) | top sign-off |
| Flat timing, both levels | met in every mode | +0.347 ns setup, +0.055 ns hold | +0.244 ns setup, +0.001 ns hold (fast) | own flat timing |
| Throughput | at least 280.0 Msym/s | 280.03 Msym/s | 280.03 Msym/s | bench `+test=workload` |
| Cells | about 76,000 | 81,721 | 77,836 (4 x 16,630 + 11,316) | sign-off size |
| Outline, lane | at most 1,203,100 um2 | 740.16 x 1,625.4 um | unchanged | sign-off goals |
| Outline, top | at most 6,367,200 um2 | 3,090.72 x 2,060.1 um | unchanged | sign-off goals |
| Clock insertion | at most 5.1 ns | 3.14 ns | 4.08 ns | own flat timing |
| Skew across the four lanes | at most 0.7 ns | 0.19 ns slow, 0.07 ns fast | 0.37 ns slow, 0.16 ns fast | own flat timing |
| Hold buffers | under 10% of cell area | lane 2.25%, top 6.88% | lane 1.59%, top 1.44% | own hold-buffer check |
| Lane utilization | 53% | 48.0% of the core | 46.5% at placement, 47.9% final | own floorplan checks |
| Static IR, lane, at 1.25 x the workload | 0.75% | VDD 0.693%, VSS 0.504% | VDD 0.554%, VSS 0.632% | own IR check |
| Static IR, top, at 1.25 x the workload | 1.25% | VDD 1.025%, VSS 1.135% | VDD 0.960%, VSS 1.062% | own IR check |
| TopMetal2 spacing TM2.bR | 5 um beside wide lines | 0 pairs | 0 pairs | own floorplan check |
| Scan chains | 20, within 5% | 888 or 889 flops, 24 lockup latches | unchanged; shift test passes | hand-off chain trace, shift test |
| MBIST from the TAP | passes on the routed netlist | pass | pass; a stuck cell in any of the 15 macros sets only its bit | hand-off netlist runs |
| Mutants | 26 of 30, 14 of 20 in control | lane 28 and 20, top 27 and 19 | lane 28 and 20, top 26 and 19 | release runs |

Release 1.0's flat timing and insertion are given as read with each
corner's extraction; the release 1.0 record's +0.586 ns and 3.01 ns came from
one typical extraction at both corners. Excerpts of the sign-off reports are
in [runs/signoff](runs/signoff), the run records in [runs/](runs/runs.rst),
and `signoff/pending` is empty.

## What is closed and what is open

Closed: the specification and interface, the bit-exact reference model, the
RTL with 57 clock gates, the self-checking testbench (the locked release 1.0
bench, twelve runs with stuck-cell MBIST), per-mode constraints, scan, clock
trees, routing and GDS at both levels, full sign-off of both levels from one
clean `make signoff`, the release runs, and the own checks: flat timing in
every mode at the slow and fast corners with the lane boundary on its own,
clock insertion and skew, hold-buffer area by class, utilization and
channels, static IR, TopMetal2 spacing, the scan shift test through all
twenty chains, MBIST and the TAP on the routed netlists, the locked bench on
the routed netlists from random starts, and the four-state runs. The
hand-off views stand alone and reproduce the sign-off's slack in fresh
sessions.

Open or left out, with their figures in the Integration chapter:

- In the lane the tree builder places each clock gate as a sink of the
  clock root's tree, beside its registers, rather than one level below the
  root; a split of the clock at the pin was tried and dropped (release 1.1
  record). The lane's insertion grew from 1.15 to 1.54 ns.
- The flat hold slack across both levels is +0.001 ns at the fast corner,
  within the limit with no margin.
- The four-state run cannot show a dropped reset term of a gate, since the
  reset synchronizer's output goes from X to 0; the random-start netlist runs
  show it.
- The top's sign-off DRC leaves out the kit's extra rules, as a release of a
  block of this size does. They were run once on release 1.0's GDS with
  sign-off's deck (`extra_rules = true`, `--only drc`): PASS, 0 markers.
- The block carries no metal or Activ fill, so the kit's density rules
  (window and global minimum density of Metal1 to Metal5, Activ filler and
  TopMetal2) are not met inside it; fill is left to the chip's fill step.
  The kit's Metal1 pin shapes inside the SRAM cells lie off the 5 nm grid
  (2,560 markers of the kit's stand-alone DRC script); the macros are placed
  on the grid. Both are recorded in [runs/release_1_0.rst](runs/release_1_0.rst).
- Four top mutants and two lane mutants survive within the bars; the design
  review (rows 21 and 22 to 27) and the Verification chapter say why no test
  reaches them.
- Clock-path slew is not measured, because the constraints set no
  clock-path limit.

Release 1.0 is commit 0be9f33. To rebuild it, check that commit out into an
empty folder and run `make signoff`, then the two release runs; its record is
[runs/release_1_0.rst](runs/release_1_0.rst).

## Use

Required tools: `signoff` (the project's sign-off command), the synthesis,
place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts (`$FLOW_HOME`) and
the IHP SG13G2 kit (`$PDK_ROOT`).

| Command | What it does |
|---|---|
| `make test` | the landing checks: lock, design, bench, coverage and mutants at both levels, the lane through placement with its gate, floorplan check, early sign-off and equivalence, and the top placed with its checks and early sign-off |
| `make signoff` | both levels from the RTL to GDS, the sign-off of each, the own checks, the shift test, the four-state runs, the random-start netlist runs and the hand-off |
| `signoff run signoff/bdm_lane.toml --release`, then the same for `bdm_top.toml` | the release bars at each level, on the build of `make signoff` |
| `make bench` | testbench runs under sign-off at both levels |
| `make flow-lane flow-top` | synthesis and placement of both levels with their checks |
| `make backend-lane backend-top` | clock tree, routing, setup and hold repair after routing, GDS and views of each level |
| `make own-checks` | the project's own checks on the routed levels |
| `make handoff` | collects each level's GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, traced scan chain order and the netlist MBIST and TAP results, checks that the SDCs stand alone, and times each level's set alone against its sign-off |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make unit` | acquisition unit bench against the model |
| `make pictures` | layout pictures in `doc/images` |
| `make power-groups` | register and clock power per register group, from both levels' sign-off power reports and a trace of the RTL workload |

The scan shift test, the gate-level MBIST and random-start runs and the
four-state runs are make includes in `tools/` (`scan.mk`, `gate_sim.mk`, `four_state.mk`).
`.ci/run` installs what the checks need and runs `make test`. To rebuild the
release, run `make signoff` on a clean checkout of it, then the two release
runs; `make handoff` leaves the hand-off in `build/handoff`, and the
[Integration chapter](doc/integration.rst) describes it. The
specification starts at [doc/index.rst](doc/index.rst).
