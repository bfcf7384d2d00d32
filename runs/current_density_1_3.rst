=================================
Release 1.3 current density check
=================================

``make own-em own-em-fail`` was run at commit 84b0dad on release 1.3's routed
databases of both levels, whose supply grid the filled release keeps. The case
is the static drop check's at 150 MHz: the workload (lane 49.10 mW, top
209.30 mW) binds at both levels, and its currents are scaled by 1.25, the MBIST
case's by 2.273 in the lane and 1.690 at the top. Power rests on the typical
corner and RTL activity, so the figures are estimates. Every segment, via and
clock-tree net is within its limit at both levels.

The lane run was fed at the 480 VDD and 495 VSS joints that the top's TopVia2
make on each lane; the four lanes are placed alike, so one run serves all of
them. The joints' shares add up to the cells' current within 0.2% in every
case (workload: 40.902 mA delivered against 40.917 mA drawn on each net). The
largest share is 0.87 mA of 40.9 mA, at (331.68, 1237.76) in lane
coordinates, and 123 of the 480 VDD joints deliver under 4 uA at workload.

The check's own comparison shows what the grid analysis does with a lane's
power when it is given at the instance, as the static drop check gives it: the
currents equal, within 0.04 mA of 33 mA, those of the lane's current divided
evenly over its joints. The analysis therefore draws a macro's power evenly
from the grid nodes on its pins, and not at one point. The hot joint is the
same in both models, the one beside a north tap, because most of its current
passes down the lane's pins to the straps further south:

===========================================  ===========  ===============================
Lane current at the top                      Worst joint  Place (VDD, workload), ratio
===========================================  ===========  ===============================
even over the joints (the analysis's model)  13.638 mA    (501.84, 2003.56), 0.227
in the lane run's shares (the check)         14.113 mA    (501.84, 2003.56), 0.235
===========================================  ===========  ===============================

Worst ratio of current to limit per layer (each segment and via in its worse
case and net):

=========  ======  =====================================================================
Layer      Lane    Top, and where the top's worst lies
=========  ======  =====================================================================
Metal1     0.103   0.342, rail at y = 400.68 just south of lane 2, 0.151 mA in 0.44 um
Via1       0.067   0.045
Metal2     0.061   0.055
Via2       0.067   0.045
Metal3     0.043   0.038
Via3       0.067   0.045
Metal4     0.034   0.108, pin of statistics bank 1 at (2577.76, 73.56), MBIST
Via4       0.067   0.047
Metal5     0.102   0.224, memory grid at (2583.36, 53.56), MBIST, 0.898 mA in 2 um
TopVia1    0.044   0.200, below the south tap at (2581.68, 53.56), MBIST
TopMetal1  0.007   0.223, channel strap at (2319.68, 393.12), VSS, 20.05 mA in 6 um
TopVia2    n/a     0.243, under the south tap at (2581.68, 53.56), MBIST, 14.59 mA in 6 cuts
TopMetal2  n/a     0.456, beside the north tap at (1545.36, 2003.56), 32.83 mA in 4.5 um
=========  ======  =====================================================================

Per part of the grid:

=======================  ======  ======
Part                     Lane    Top
=======================  ======  ======
Metal1 rails             0.103   0.342
Rail via stacks          0.102   0.072
TopMetal1 straps         0.007   0.223
Memory Metal5 grids      0.027   0.224
Lane TopMetal1 pins      n/a     0.156
Lane joints (TopVia2)    n/a     0.235
TopMetal2 taps           n/a     0.456
Other supply segments    0.002   0.294
Clock-tree nets          0.156   0.127
=======================  ======  ======

In the lane, TopMetal1 is its pins; at the top a lane pin carries 14.02 mA
between the two northmost straps, of which 0.05 mA is the lane run's own. The
worst clock nets are ``clknet_2_0_0__00132_`` in the lane (346.3 fF, 0.062 mA
through a 0.2 um Metal5 segment) and ``clknet_1_0_0__00893_`` at the top
(283.1 fF, 0.051 mA), of 606 and 1023 clock-tree nets.

With every limit of the LEF scaled by 0.1 the check failed at both levels, on
over-limit items alone:

::

  PASS  em-fail/bdm_lane        4 over their limits with the LEF's limits times 0.1, as it must
  PASS  em-fail/bdm_top        213 over their limits with the LEF's limits times 0.1, as it must
  over  Metal1 VSS workload, (367.83, 1239.84) to (369.88, 1239.84), 0.045 mA in 0.440 um (limit 0.044 mA)
  FAIL  em/bdm_lane                  4 segments, vias and clock nets over their limits, worst ratio 1.559

``own-em`` took 29 s on four threads after the activity runs (2 min 31 s with
the testbench built and run), ``own-em-fail`` 15 s. Not checked: the limits at
125 C (the kit rates them at 105 C), the narrow-wire figures of the process
specification, the current inside the SRAMs and the lanes' conduction between
their pins below TopMetal1 at the top.
