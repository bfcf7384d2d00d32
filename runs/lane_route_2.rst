=============
Lane route 2
=============

The lane was placed again with its five scan segments stitched by location
(five chains of 650 to 651 flops) and taken to GDS and views with the settings
of route 1. Sign-off setup at the slow corner fell from +0.751 to +0.097 ns.
The worst paths run from the read data of the lower histogram bank to its
registers:

::

   Startpoint: u_histogram.g_bank[0].u_sram.u_macro
   Endpoint: u_histogram.dout_word[22]$_DFF_P_
     1  172.2008    1.0868    0.8490    8.2659 ^ rebuffer2397/X (sg13g2_buf_1)
                                        0.0970   slack (MET)

The banks face each other across the 100 um channel, but placement puts the
read-data registers of the lower bank (``dout_word``, and the BIST read
registers beside them) south of it, so each bit runs round the macro. Estimates
take the straight way and saw +0.54 ns after the tree. A setup margin of 0.3 ns
in repair (``SETUP_SLACK_MARGIN``) sized up the buffers at these pins and
brought the slack back to +0.459 ns.

The tree with repeaters every 150 um reached the registers at 2.02 ns
at the slow corner, well over the plan's 1.7 ns inside the lane, through 23
levels. Repeaters every 300 um with a skew bound of 0.15 ns gave 11 levels,
507 tree cells in place of 607, and a mean arrival of 1.55 ns.

=========================  ========  ========  ==========  ===========
Figure                     Route 1   Chains    Margin 0.3  300 um tree
=========================  ========  ========  ==========  ===========
Setup, slow (ns)           +0.751    +0.097    +0.459      +0.418
Hold, fast (ns)            +0.075    +0.033    +0.044      +0.059
Mean clock arrival, slow   1.819     2.012     2.015       1.555
Clock skew (ns)            0.122     0.142     0.119       0.189
Port skew (ns)             0.068     0.084     0.063       0.122
Utilization                53.09%    53.02%    53.05%      53.30%
Router violations          0         0         0           0
=========================  ========  ========  ==========  ===========

A setup margin of 0.2 ns gave 53.12% but only +0.187 ns of setup and +0.026
ns of hold, so 0.3 stays. The cost is 0.3 points of utilization over the
specification's 53%, mostly from the last sizing pass at global route. Moving
the lower bank's read-data registers into the channel would remove the need for
the margin.

The final global route leaves 4 gcell edges on Metal2 one track over the
reserved capacity (GRT-9010, with free tracks left), and detailed routing ends
with no violation. Sign-off's DRC (the kit's deck) and LVS passed on the final
GDS, with the SRAMs as black boxes and density not checked. Not checked here:
IR drop, power and equivalence of the routed netlist.
