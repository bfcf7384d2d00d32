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

This is release 1.2, which makes the block ready for a metal-only change and
proves it with one. Both levels carry groups of spare cells, and the revision
in `ID[7:0]` and `IDCODE[31:28]` comes from eight tie cells that metal alone
can rewire. `bdm_top_rev2` is the top after such a change: revision 2, with no
cell added, removed or moved. The figures below come from one clean
`make signoff` of commit 4c36a9b and the release runs after it (record in
[runs/release_1_2.rst](runs/release_1_2.rst)); the work that closed the last
five open items of the first release 1.2 run (commit d1a443f) is in
[runs/release_1_2_closure.rst](runs/release_1_2_closure.rst).

Release 1.2 is signed off. The clean run gave SIGNOFF PASS at `bdm_lane`,
`bdm_top` and `bdm_top_rev2`, every own check passes, and so do the shift
tests, the four-state and random-start netlist runs, the netlist MBIST runs
and the hand-off checks; `signoff run --release` passes at all three
configurations. `signoff/pending` is empty, and every release 1.2 target is
met. Commits after 4c36a9b change documents, pictures and records only.

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainty unless a row says otherwise, from extracted
parasitics. Power and IR figures rest on the kit's typical models and are
estimates.

| Target | Release 1.2 target | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|---|
| Lane power, workload | at most 18.4 mW | 18.01 mW | 17.89 mW | lane sign-off |
| Top power, workload | at most 94.2 mW | 92.34 mW | 90.23 mW | top sign-off |
| Top's own power (less the macros) | at most 28.1 mW | 20.30 mW | 18.65 mW | top sign-off |
| Lane standard-cell area, spares left out | at most 364,723 um2 | 363,874 um2 | 363,914 um2 | own spare check |
| Top standard-cell area, spares left out | at most 427,500 um2 | 423,309 um2 | 419,166 um2 | own spare check |
| Spare-cell area | 1% to 3% of the level's cells | none | lane 10,692 um2 (2.85%), top 11,362 um2 (2.64%) | own spare check |
| Registers farther than 150 um from a spare group | none | all | none: lane 133.5 um, top 133.0 um at most | own spare check |
| Lane hold-buffer area | at most 6,350 um2 | 5,775 um2 | 5,773 um2 | own hold-buffer check |
| Top hold-buffer area | at most 6,700 um2 | 6,093 um2 | 5,481 um2 | own hold-buffer check |
| Core clock, lane | 140 MHz, setup at least +0.15 ns | +0.243 ns setup, +0.025 ns hold | +0.237 ns setup, +0.026 ns hold | lane sign-off |
| Core clock, top | 140 MHz, setup at least +0.15 ns | +0.914 ns setup, +0.027 ns hold | +0.808 ns setup, +0.017 ns hold | top sign-off |
| Revision through APB and the TAP | 1 in the base, 2 after the ECO | 1 | 1 in the base; 2 on `bdm_top_rev2`'s RTL and routed netlist | bench, ECO gate-level run |
| ECO: cells added, removed or moved | none, frozen passing | | none; 4 nets rerouted | `bdm_top_rev2` sign-off |
| Clock-path transition, slow and fast | at most 0.225 ns | not measured | 0.218 ns slow, 0.133 ns fast | own flat timing |
| Flat timing, both levels | met in every mode | +0.244 ns setup, +0.001 ns hold | +0.358 ns setup, +0.012 ns hold (fast) | own flat timing |
| Throughput | at least 280.0 Msym/s | 280.03 Msym/s | 280.03 Msym/s | bench `+test=workload` |
| Outline, lane and top | at most 1,203,100 and 6,367,200 um2 | 740.16 x 1,625.4 and 3,090.72 x 2,060.1 um | unchanged | sign-off goals |
| Lane utilization, placed cells and macros over the lane's core, fill left out | at most 53% | 47.9% | 48.8% | own floorplan check |
| Clock insertion | at most 5.1 ns | 4.08 ns | 3.74 ns | own flat timing |
| Skew across the four lanes | at most 0.7 ns | 0.37 ns slow, 0.16 ns fast | 0.31 ns slow, 0.15 ns fast | own flat timing |
| Static IR, lane, at 1.25 x the workload | 0.75% | VDD 0.554%, VSS 0.632% | VDD 0.550%, VSS 0.569% | own IR check |
| Static IR, top, at 1.25 x the workload | 1.25% | VDD 0.960%, VSS 1.062% | VDD 0.944%, VSS 1.042% | own IR check |
| Scan chains | 20, within 5% | 888 or 889 flops | 903 or 904 flops with the spare flops; shift test passes | chain trace, shift test |
| MBIST from the TAP | passes on the routed netlists | pass | pass; a stuck cell in any of the 15 macros sets only its bit | hand-off netlist runs |
| Mutants | 26 of 30, 14 of 20 in control | lane 28 and 20, top 26 and 19 | lane 28 and 20, top and `bdm_top_rev2` 26 and 19 | release runs |

Excerpts of the sign-off reports are in [runs/signoff](runs/signoff) and the
run records in [runs/](runs/runs.rst).

## What is closed and what is open

Closed in release 1.2: spare groups at both levels, placed on a designed grid
by `flow/spares.tcl` and fixed before global placement, with the lane's spare
flops on eight spare clock gates; the revision wrapper `bdm_revision`; the
revision 2 ECO (`eco/revision_2.patch`, `flow/eco_revision.tcl`,
`signoff/bdm_top_rev2.toml`), which moves bit 0's loads onto a spare tie-low and
bit 1's onto a spare inverter, reroutes four nets on Metal1 to Metal4 and reads
revision 2 through APB and the TAP on the routed netlist; a clock-path
transition limit in every mode's constraints, reported by the own flat timing;
review rows 28 to 38 with their checks. The closure runs added a `scan_en`
tree built from the loads' placed locations (`flow/scan_enable.tcl`), clock
edges mended where the lane's tree nets run round a histogram bank
(`flow/clock_detours.tcl`), the top's chains ordered by clock branch with a
0.08 ns skew bound on the core tree and repeaters for far clock gates
(`flow/scan_stitch.tcl`, `flow/bdm_top.cts.tcl`, `flow/bdm_top.balance.tcl`),
and hand-off constraints written once a mode and corner. `signoff/pending` is
empty. Everything closed in release 1.1 still holds, as the table shows.

Open:

- From release 1.1: in the lane the tree builder places each clock gate as a
  sink of the root's tree; the four-state run cannot show a dropped reset term
  of a gate; the top's sign-off DRC leaves out the kit's extra rules (run once
  on release 1.0's GDS, 0 markers); the block carries no fill, and the kit's
  SRAM pins lie off the 5 nm grid ([runs/release_1_0.rst](runs/release_1_0.rst)).
- The clock-path transition holds with 7 ps to spare at the slow corner
  (0.218 ns at a lane's gated branch, against 0.225 ns), and flat hold at the
  fast corner with 12 ps.
- Surviving mutants within the bars are explained in the design review and the
  Verification chapter.

Release 1.2 is commit 4c36a9b, release 1.1 commit 48ed820 and release 1.0
commit 0be9f33. To rebuild an earlier release, check the commit out into an
empty folder and run `make signoff`, then the release runs of its README;
their records are [runs/release_1_1.rst](runs/release_1_1.rst) and
[runs/release_1_0.rst](runs/release_1_0.rst).

## Use

Required tools: `signoff` (the project's sign-off command), the synthesis,
place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts (`$FLOW_HOME`) and
the IHP SG13G2 kit (`$PDK_ROOT`).

| Command | What it does |
|---|---|
| `make test` | the landing checks: lock, design, bench, coverage and mutants at both levels, the lane through placement with its gate, floorplan check, early sign-off and equivalence, and the top placed with its checks and early sign-off |
| `make signoff` | both levels from the RTL to GDS, the revision 2 ECO on the routed top, the sign-off of all three configurations, the own checks, the shift test, the four-state runs, the random-start netlist runs and the hand-off |
| `signoff run signoff/bdm_lane.toml --release`, then the same for `bdm_top.toml` and `bdm_top_rev2.toml` | the release bars at each configuration, on the build of `make signoff` |
| `make eco` | the revision 2 ECO: the patched copy and its synthesis, the change on the routed top, its GDS, views and the gate-level run |
| `make own-spares` | spare groups, spare area, area without spares and the farthest register from a group, at both levels |
| `make bench` | testbench runs under sign-off at both levels |
| `make flow-lane flow-top` | synthesis and placement of both levels with their checks |
| `make backend-lane backend-top` | clock tree, routing, setup and hold repair after routing, GDS and views of each level |
| `make own-checks` | the project's own checks on the routed levels |
| `make handoff` | collects each level's GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode and corner, traced scan chain order and the netlist MBIST and TAP results, checks that the SDCs stand alone, and times each level's set alone against its sign-off |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make unit` | acquisition unit bench against the model |
| `make pictures` | layout pictures in `doc/images` |
| `make power-groups` | register and clock power per register group, from both levels' sign-off power reports and a trace of the RTL workload |

The scan shift test, the gate-level MBIST and random-start runs and the
four-state runs are make includes in `tools/` (`scan.mk`, `gate_sim.mk`, `four_state.mk`).
`.ci/run` installs what the checks need and runs `make test`. To rebuild the
release, run `make signoff` on a clean checkout of it, then the three release
runs; `make handoff` leaves the hand-off in `build/handoff`, and the
[Integration chapter](doc/integration.rst) describes it. The
specification starts at [doc/index.rst](doc/index.rst).
