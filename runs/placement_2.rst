===========
Placement 2
===========

Both levels were synthesized and placed at 24 correlator symbols (commit
c08799f) with ``make flow-lane flow-top`` on 8 threads, in 2 minutes in all.
Scan flops are swapped in after the floorplan, clock gates are in, and the
timing is read at the slow corner with 5% derates, 0.21 ns of setup
uncertainty and ideal clocks. The top is placed on the lane's placed abstract.

==========  ===========  ===========  ================  ===============
Level       Setup WNS    Setup TNS    Hold WNS (ideal)  Utilization
==========  ===========  ===========  ================  ===============
bdm_lane    +0.329 ns    0.000        -0.665 ns         46.6%
bdm_top     +1.047 ns    0.000        -0.552 ns         87% (lanes in)
==========  ===========  ===========  ================  ===============

The lane's worst setup path is the reset recovery from ``rst_n`` to the
histogram's SRAM request registers, 0.33 ns, over a chain of buffers that
reaches every lane flop from a port with a 4.0 ns input budget. The worst
functional paths follow within 0.6 ns: the CORDIC shift and add in the
estimator (+0.89 ns) and the derotator's multiply and add (+0.90 ns).

::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_histogram.request_ren[0]$_DFF_PN0_ (recovery check)
                                     6.688   data required time
                                    -6.358   data arrival time
                                     0.329   slack (MET)

Compared with the first placement at 32 symbols, the lane's worst slack rose
from +0.176 to +0.329 ns and its utilization fell from 48.1% to 46.6%. Both
levels are well inside the target of -0.36 ns, so no RTL path needed fixing at
this stage.

The hold misses come from the SRAM inputs (0.5 to 1.4 ns of hold at the slow
corner) and from the ideal clocks, and are left to hold repair after the clock
tree. The placed gate, the floorplan check and the early sign-off run passed
on both levels, and the placed lane netlist was proved equal to its RTL.

Not checked at this stage: routing, clock tree, extracted parasitics, the
fast corner and IR drop.
