=============
Lane route 1
=============

The lane was taken from its placement (24 correlator symbols, scan flops swapped
in, chains not yet stitched) through clock tree, routing and GDS with
``make cts-lane route-lane final-lane`` on 6 threads, under a minute in all. The
tree was built from the clock pin with clusters of 8, repeaters every 150 um and
a skew bound of 0.25 ns. Repair after the tree ran on the flow constraints, in
which ``scan_en`` is free, at the slow and fast corners with 0.1 ns of hold
margin.

The result passed slack, electrical, clocks, placement, macros, grid, routing
and antenna in the sign-off run, with +0.751 ns of setup at the slow corner and
+0.075 ns of hold at the fast corner. Utilization came out at 53.09%, against
the specification's 53%.

Area recovery was tried next: ``repair_timing -recover_power 100 -setup_margin
0.5`` after the repair on the tree. It took 771 um2 off the routed cell area
(53.02%) and cost 0.37 ns of setup at sign-off, because the global-route repair
gave most of it back. It was not kept.

=====================  ==========  ==============
Figure                 Route 1     With recovery
=====================  ==========  ==============
Setup, slow (ns)       +0.751      +0.378
Hold, fast (ns)        +0.075      +0.078
Cell area (um2)        367,646     366,875
Utilization            53.09%      53.02%
=====================  ==========  ==============

Not checked here: DRC, LVS, IR drop, power and equivalence of the routed
netlist. The chains were not yet stitched, so shift timing covered only each
flop's own scan input.
