# Cocklebur-BDM

Cocklebur-BDM is a four-lane burst-mode TDMA demodulator and constellation
analyzer for IHP SG13G2 at 140 MHz. Each lane detects QPSK bursts on one
channelized carrier, tracks them with a decision-directed phase loop and counts
every point into per-slot histograms. The top schedules the TDMA frame, keeps
per-slot statistics and streams burst records and histogram dumps on a 64-bit
AXI4-Stream port, with APB3 control, memory BIST for all 15 SRAMs and an IEEE
1149.1 TAP. The lane (`bdm_lane`) is hardened once and placed four times in
the top (`bdm_top`).

<img src="doc/images/bdm_top_placed.png" alt="bdm_top placed, four lanes along the north edge" width="480">

The design is placed at both levels. It is not routed and not signed off.

## Targets and results

Figures are from commit c08799f unless a row says otherwise. Timing is at the
slow corner (1.08 V, 125 C) with 5% derates and the specification's
uncertainty. Placement figures use ideal clocks and estimated wires.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 140 MHz (7.142 ns) | lane +0.329 ns, top +1.047 ns setup slack after placement | placement 2 |
| Throughput | at least 280.0 Msym/s | 280.03 Msym/s | bench `+test=workload` |
| Cells (4 lanes + top, without synthesis buffers) | about 76,000 | 78,510 at `CORR_SYMBOLS` = 24 | trial synthesis |
| Lane utilization | 53% after the tree and repair | 46.6% after placement | placement 2 |
| Channels between lanes | at most 30 um | 29.76 um | placement 2 |
| Top outline | 3:2 | 3,090.72 x 2,060.1 um | placement 2 |
| Lane outline | from the burst buffer's width | 740.16 x 1,625.4 um | placement 2 |
| Clock insertion, skew | 5.1 ns, 0.7 ns | not built yet | |
| Hold buffers | under 10% of cell area | not built yet | |
| Static IR drop | 2% per rail at 1.25 x power | not analysed yet | |
| Mutants | 85% caught | top 23 of 30 (first run) | sign-off mutants |

Run records are in [runs/](runs/runs.rst).

## What is closed and what is open

Closed: specification and interface documents, the bit-exact reference model,
the full RTL at both levels, the self-checking testbench (twelve runs, all
passing), per-mode constraints, and placement of both levels on their designed
floorplans with positive setup slack. The placed lane netlist is proved equal
to its RTL.

Open: scan stitching, clock trees, routing, GDS and the full sign-off run;
mutant survivors (see `signoff/pending`); the items of the design review that
name a later step (routed-netlist MBIST, own IR, clock insertion and flat
timing scripts).

## Use

Required tools: `signoff` (the project's sign-off command), the simulator,
synthesis, place-and-route and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts (`$FLOW_HOME`) and
the IHP SG13G2 kit (`$PDK_ROOT`).

| Command | What it does |
|---|---|
| `make test` | the landing checks: lock, design, bench and mutants at both levels, the lane through placement with its gate, floorplan check, early sign-off and equivalence, and the early sign-off of the top's netlist |
| `make bench` | testbench runs under sign-off at both levels |
| `make flow-lane flow-top` | synthesis and placement of both levels with their checks |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make unit` | acquisition unit bench against the model |
| `make pictures` | layout pictures in `doc/images` |

`.ci/run` installs what the checks need and runs `make test`. The
specification starts at [doc/index.rst](doc/index.rst).
