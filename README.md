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

Both levels are routed to GDS. The lane is signed off (SIGNOFF PASS). The top
passes every sign-off check but one and is not signed off: its mutant run
catches 25 of 30 drawn mutants against a bar of 26 (SIGNOFF OPEN).

## Targets and results

The layout figures come from the layouts built at commit 93489a7, with
the RTL frozen at commit 09521ce. Timing is at the slow corner (1.08 V, 125 C)
with 5% derates and the specification's uncertainty unless a row says
otherwise, from extracted parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, lane | 140 MHz (7.142 ns) | +0.346 ns setup, +0.055 ns hold (fast) | lane sign-off |
| Core clock, top and flat | 140 MHz | top +0.309 ns setup, +0.122 ns hold; flat +0.586 ns setup, +0.079 ns hold | top sign-off; own flat timing |
| Throughput | at least 280.0 Msym/s | 280.03 Msym/s | bench `+test=workload` |
| Cells (4 lanes + top, without synthesis buffers) | about 76,000 | 78,510 at `CORR_SYMBOLS` = 24 | trial synthesis |
| Clock insertion | at most 5.1 ns | 3.05 ns (slow corner, late derate) | own flat timing |
| Skew across the four lanes | at most 0.7 ns | 0.18 ns slow, 0.07 ns fast | own flat timing |
| Hold buffers | under 10% of cell area | lane 2.3%, top 7.2% | own hold-buffer check |
| Lane utilization | 53% | about 52.7% of the rows, 48.0% of the core | lane route 4; own floorplan check |
| Channels between lanes | at most 30 um | 29.76 um | own floorplan check |
| Static IR, lane share 0.6% | at 1.25 x the larger power | VDD 0.554%, VSS 0.403% at the larger power (workload) | own IR check |
| Static IR, top share 1.0% | at 1.25 x the larger power | VDD 0.817%, VSS 0.900% at the larger power (workload) | own IR check |
| TopMetal2 spacing TM2.bR | 5 um beside wide lines | 0 pairs (no strap wider than 5 um) | own floorplan check |
| Scan chains | 20, within 5% | 882 to 884 flops, 24 lockup latches | scan stitching, shift test |
| MBIST from the TAP | passes on the routed netlist | pass; a stuck cell in any macro sets only its bit | gate-level runs |
| Mutants | 85% caught | lane 28 of 30, top 25 of 30 | sign-off mutants |

Excerpts of the sign-off reports are in [runs/signoff](runs/signoff), the run
records in [runs/](runs/runs.rst), and the open items in `signoff/pending`.

## What is closed and what is open

Closed: the specification and interface, the bit-exact reference model, the
full RTL, the self-checking testbench (twelve runs), per-mode constraints,
scan stitching, clock trees, routing and GDS at both levels, the lane's full
sign-off (SIGNOFF PASS), and the own checks for flat timing, clock insertion
and skew, hold-buffer area, utilization and channels, static IR and TopMetal2
spacing. MBIST and the TAP pass in simulation on the routed netlists, and the
scan shift test passes through all twenty chains.

Open: the top's mutant bar (`bdm_top:mutants:all` in `signoff/pending`).
Two rounds of new tests raised the catch from 23 to 25 of 30. The five
survivors are a BIST write enable stuck at 1, which a fault-free macro hides,
three registers whose reset is removed while their inputs stay 0 through the
whole minimum reset, and a record hold-off that a bank update always
outlasts, so no port shows them with fault-free memories and resets of the
specified length. Each run of `make signoff` is the next check; the figures
above are from the runs that the excerpts name.

RTL freeze: the RTL is frozen at commit 09521ce. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit.

## Use

Required tools: `signoff` (the project's sign-off command), the synthesis,
place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts (`$FLOW_HOME`) and
the IHP SG13G2 kit (`$PDK_ROOT`).

| Command | What it does |
|---|---|
| `make test` | the landing checks: lock, design, bench, coverage and mutants at both levels, the lane through placement with its gate, floorplan check, early sign-off and equivalence, and the top placed with its checks and early sign-off |
| `make signoff` | both levels from the RTL to GDS, the sign-off of each and the own checks |
| `make bench` | testbench runs under sign-off at both levels |
| `make flow-lane flow-top` | synthesis and placement of both levels with their checks |
| `make backend-lane backend-top` | clock tree, routing, GDS and views of each level |
| `make own-checks` | the project's own checks on the routed levels |
| `make handoff` | collects each level's GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode and scan chain order |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make unit` | acquisition unit bench against the model |
| `make pictures` | layout pictures in `doc/images` |

The scan shift test, the gate-level MBIST runs and the four-state run are
make includes in `tools/` (`scan.mk`, `gate_sim.mk`, `four_state.mk`).
`.ci/run` installs what the checks need and runs `make test`. The
specification starts at [doc/index.rst](doc/index.rst).
