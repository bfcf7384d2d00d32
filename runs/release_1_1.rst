=============
Release 1.1
=============

Release 1.1 recovers power and area at both levels. The RTL clocks 56 new
register groups through ``bdm_clock_gate`` (the Clock Gating section of the
specification lists them), and the layout flow repairs setup and hold after
routing on sign-off's extraction, in place of the pre-route hold margins and
the crossings' minimum delay. The figures below come from one clean
``make signoff`` of commit 48ed820 (fresh clone, empty build folder),
which gave SIGNOFF PASS at both levels, and from the release runs after it.
Power rests on the kit's typical models and is an estimate.

Targets
=======

================================  ==================  ==================  ==============
Figure                            Release 1.0         Release 1.1         Target
================================  ==================  ==================  ==============
lane power, workload              24.62 mW            18.01 mW            20.9 mW
top power, workload               136.02 mW           92.34 mW            111.7 mW
top's own power                   37.53 mW            20.30 mW            28.1 mW
top hold-buffer area              32,336 um2          6,093 um2           16,168 um2
top standard-cell area            470,225 um2         423,309 um2         446,700 um2
lane standard-cell area           364,723 um2         363,874 um2         364,723 um2
lane hold-buffer area             8,223 um2           5,775 um2           8,223 um2
lane setup slack, slow            +0.346 ns           +0.243 ns           +0.15 ns
top setup slack, slow             +0.443 ns           +0.914 ns           +0.15 ns
lane hold slack, fast             +0.055 ns           +0.025 ns           0
top hold slack, fast              +0.127 ns           +0.027 ns           0
================================  ==================  ==================  ==============

The top's own power is its sign-off power less every macro, so it also leaves
out its three SRAMs (about 0.01 mW). Every other released target still holds:
280.03 Msym/s, the outlines, the mutant bars (lane 28 of 30 and 20 of 20, top
26 of 30 and 19 of 20), twenty chains of 888 or 889 flops, MBIST and the TAP
on the routed netlists, and static IR within each level's share.

Power by group
==============

Sign-off's power on the workload, by kind of cell (mW):

=============================  ============  ============  ============  ============
Group                          Lane 1.0      Lane 1.1      Top 1.0       Top 1.1
=============================  ============  ============  ============  ============
registers                      16.52         11.11         26.80         12.15
clock network                  5.71          4.60          10.56         7.97
logic                          1.05          1.01          0.17          0.19
SRAMs (the lanes at the top)   1.34          1.29          98.49         72.04
total                          24.62         18.01         136.02        92.34
=============================  ============  ============  ============  ============

Register power by unit, from ``make power-groups`` on the two builds
(``runs/power/*_1_0.groups.tsv`` and ``*_1_1.groups.tsv``), without the clock
network's share (mW):

=============================  =========  ==============  ==============
Unit                           Registers  1.0 (mW)        1.1 (mW)
=============================  =========  ==============  ==============
lane histogram                 663        3.92            1.52
lane correlator                1,017      3.17            3.18
lane acquisition, other        294        1.86            1.85
lane tracker                   276        1.64            1.64
lane estimator                 265        1.50            0.03
lane burst buffer              215        1.33            0.96
lane burst record              196        1.14            1.14
lane MBIST engines             201        1.20            0.02
lane ports and control         126        0.77            0.77
top record queue               826        4.70            0.06
top statistics banks           1,282      7.08            1.50
top scheduler                  485        2.80            0.84
top stream output              436        2.58            0.63
top lane ports                 968        5.65            5.67
top sample input               205        1.41            1.44
top stream port                136        0.77            0.77
top core registers             84         0.49            0.07
top MBIST controller           33         0.20            0.02
top APB, TAP, other control    328        1.13            1.11
=============================  =========  ==============  ==============

The gated groups keep only their clock pins' power in the cycles in which
their gate opens, and most of the remaining register power sits in groups that
the plan leaves ungated: the lane ports and the stream port at the top, and
the correlator, the tracker and the ports in a lane. The top's statistics
banks and scheduler still clock their own March engines (their read data
registers alone draw about 0.9 mW), which were left ungated because the
targets were met without them.

Hold buffers
============

The own hold-buffer check counts each hold buffer by the pins that it delays:

=========================================  ==============  ==============
Class                                      Top 1.0         Top 1.1
=========================================  ==============  ==============
SRAM data, address and control inputs      305             117
crossings between clk, pclk and tck        142             27
shift paths (scan chains and ports)        2,344           178
lane ports                                 401             0
other                                      300             227
clock balance delay cells                  10              14
total                                      3,502           563
area                                       32,336 um2      6,093 um2
=========================================  ==============  ==============

In a lane the SRAM inputs take 439 of 446 (565 of 622 in release 1.0).
The cause at the top was the 0.2 ns hold margin of the stages before
routing: the estimates there err both ways (within about 0.05 ns at nine
endpoints in ten, up to 0.23 ns better than extraction at SRAM inputs and
0.24 ns worse at lane port registers), and the repair padded 3,467 endpoints,
2,315 of them short links of the top's scan chains. The margin is now just
under zero at the top and -0.1 ns in the lane, and a stage on the routed
database repairs what is left on the hand-off's extraction, with a 0.02 ns
hold margin (the largest difference measured between that stage and sign-off
was 17 ps). The crossings' 0.3 ns minimum delay gave way to the ordinary hold
check at the clocks' aligned edges, which is shift mode's.

Repairs by stage
================

Buffers inserted and cells resized by each stage of the layout flow:

====================  ================================  ================================
Stage                 Release 1.0                       Release 1.1
====================  ================================  ================================
lane placement        106 buffers, 19 resized           112 buffers, 13 resized
lane tree             183 buffers, 1,243 resized,       148 buffers, 837 resized,
                      595 hold cells                    380 hold cells
lane global route     22 buffers, 165 resized,          28 buffers, 261 resized,
                      22 hold cells                     16 hold cells
lane after routing    (no stage)                        23 resized, 50 hold cells
top placement         161 buffers, 31 resized           157 buffers, 30 resized
top tree              584 buffers, 1,283 resized,       379 buffers, 1,243 resized,
                      3,208 hold cells                  426 hold cells
top global route      111 buffers, 88 resized,          171 buffers, 223 resized,
                      265 hold cells                    93 hold cells
top after routing     (no stage)                        1 resized, 26 hold cells
====================  ================================  ================================

On the way
==========

The first gated lane (gates left to the tree builder, pre-route margins of
release 1.0) drew 18.02 mW but failed setup by 0.109 ns on a path from a
histogram read word to a request register, whose long wires the estimates
had missed (+0.636 ns at the tree stage), and its cells came to 366,430 um2.
The post-route stage then repaired setup as well as hold, and the lane's
setup margin of 0.35 ns was dropped again: at 0.35 ns and a hold margin just
under zero the lane had 366,745 um2, and with no setup margin and a hold
margin of -0.1 ns 363,874 um2. A hold margin of -0.2 ns left the post-route
stage 174 routing violations. The stage's first form also removed the input
buffers of three lane ports, which sign-off's electrical check failed; port
buffers are now kept.

A split of the lane's clock at its pin into a root for the gates and one for
the registers was tried, so that each gate would sit one tree below the pin.
The tree builder gave the nine-sink gate root no tree, the gates' clock
arrived at 0.77 ns, and the lane's registers spread over 1.13 ns, so the split
was dropped. In the lane the tree builder places each gate as a sink of the
root's tree beside its registers and balances the registers behind it with
the ungated ones (mean arrival 1.57 ns for both); at the top the balance step
moves each gate up its branch. The lane's insertion grew from 1.15 to
1.54 ns, and the flat insertion from 3.14 to 4.08 ns (limit 5.1 ns).

Sign-off's RTL check first stopped on the per-entry gated arrays (the record
queue, the scheduler queue and the stream buffer), which it read as memories
with one write clock per entry; its mutant proofs stopped on them as well,
and the top's mutants caught 22 of 30. Declared as packed vectors, they pass
the RTL check, and the proofs set aside the mutants that only add loads
behind a gate.

Other checks
============

Own flat timing, read with each corner's extraction: setup +0.244 ns (slow),
hold +0.001 ns (fast), lane boundary hold +0.344 ns (slow) and +0.092 ns
(fast), insertion 4.084 ns, lane skew 0.371 ns (slow) and 0.155 ns (fast).
Static IR at 1.25 times the workload: lane VDD 0.554% and VSS 0.632% (share
0.75%), top VDD 0.960% and VSS 1.062% (share 1.25%). The random-start runs of
the locked bench on the routed netlists, the four-state runs, the shift test
through all twenty chains and the netlist MBIST runs pass.

Lane utilization is 46.5% of the core at placement and 47.9% of the core in
the final layout (sign-off's 52.7% counts the cells against the rows).
