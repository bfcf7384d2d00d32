=============
Lane route 3
=============

Route 2 left the lane at 53.30% utilization against the specification's 53%.
Its cause was the placement of the histogram banks' read-data registers. The
banks face each other across the 100 um channel, but global placement put the
lower bank's registers (``u_histogram.dout_word[63:32]`` and the BIST read
registers beside them) south of the macro, 740 to 786 um high against a bank
that spans 805 to 924 um, and a few of the upper bank's too. Each bit then ran
round the macro, and the 0.3 ns setup margin that covered it cost area at
every repair.

The lane was rebuilt from RTL with ``make flow-lane backend-lane`` on 6
threads. After global placement a hook moves every register whose D pin is
driven from a bank's DOUT pin (through any buffer that timing-driven placement
put on the way) to the x of that pin, in the first row outside the keep-out,
and detailed placement legalizes it there. All 128 registers now stand in the
channel, the lower bank's from 937 to 953 um and the upper bank's from 990 to
1009 um. The setup margin was then dropped. At global route, margins of 0.1
and 0 ns gave the same area (52.95%), and 0 ns gave the better setup (+0.479
against +0.390 ns at the slow corner), so the flow now sets none.

A placement region over the channel was tried first. The placer kept every
other cell out of it, so the nets to the banks' address, data and mask pins
came from outside and the global route overflowed by 747 tracks on 378 gcell
edges. It ended at 53.79% and was not kept.

The pins are now placed from a table in the pin script, at the places of the
abstract on which the top is being built. The pin placer's result follows the
placement and the floorplan's repair, and a fresh run had moved 50 of them.
Every signal pin of the new layout matches that abstract except ``clk``, which
now spans 0 to 1.0 um instead of -0.5 to 0.5 um, so GRT-0036 is gone.

Sign-off (slack, electrical, clocks, placement, macros, grid, routing,
antenna) passed on the final layout:

::

   PASS  slack        57 of 57 items passed, 83 s
   PASS  clocks       15 of 15 items passed, 135 s
   setup/func/slow_1p08V_125C 0.3841 ns, u_histogram.dout_word[34]$_DFF_P_/Q to u_histogram.request_din[21]$_SDFF_PP0_/D
   hold/func/fast_1p32V_m40C 0.042697 ns, u_burst_buffer.read_addr_held[0]$_DFF_PN0_/Q to u_burst_buffer.u_sram.u_macro/B_ADDR[0]
   utilisation_pct=52.952 cell_area_um2=366198.5 router_violations=0

The worst setup path now starts at a read-data register in the channel, not at
a bank pin.

==========================  ===========  ================
Figure                      Route 2      Route 3
==========================  ===========  ================
Setup, slow (ns)            +0.418       +0.384
Setup, typical (ns)         +1.199       +1.082
Setup, fast (ns)            +1.436       +1.412
Hold, slow (ns)             +0.222       +0.170
Hold, typical (ns)          +0.138       +0.106
Hold, fast (ns)             +0.059       +0.043
Setup, slow, global route   +0.558       +0.479
Mean clock arrival, slow    1.555        1.663
Clock skew (ns)             0.189        0.135
Port skew (ns)              0.122        0.071
Cell area (um2)             369,884      366,199
Utilization                 53.30%       52.95%
Global route overflow       4 edges      32 edges
Router violations           0            0
==========================  ===========  ================

TNS is 0 at every corner and mode in both runs. The overflow counts gcell
edges over the reserved capacity (4 and 50 tracks), all with free tracks, and detailed routing
ended with no violation. The placed lane passed the floorplan check, the early
sign-off run and the equivalence check against the RTL.

The floorplan check stops on the final database (``invalid command name
"NULL"``) before it reaches the scan chains, as it did on route 2. Its chain
trace takes the hold repair's delay cells (``sg13g2_dlygate*``) for lockup
latches and looks for a D pin on them. With the delay cells traced as buffers,
a scratch copy traced 5 of 5 chains of 650 to 651 flops. The check also gives
48.1% utilization here, because it divides by the whole core, where sign-off
divides by the rows' extent, which ends below the burst buffer. Not checked
here: DRC, LVS, IR drop, power and equivalence of the routed netlist.
