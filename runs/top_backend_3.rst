=====================
Top back end, run 3
=====================

The lane was rebuilt after the delay-line reset fix (RTL of commit 09521ce)
and the top was rebuilt on its routed views with the grid offset that joins
the north TopMetal2 straps to the lanes. The first full sign-off of that top
failed three items:

::

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n
   FAIL  slack        fail hold/shift/fast_1p32V_m40C: -0.009721 ns, u_apb_regs.req$_DFFE_PP0P_/Q
                      to u_apb_bridge.u_sync.stage[0]$_DFF_PP0_/D
   FAIL  drc          fail rule/topmetal2_pin_Offgrid: 32 markers at the supply taps

The shift hold miss is a crossing. Shift runs the three clocks from one
source, so the APB request meets its synchronizer with aligned edges and
0.2 ns of skew between the pclk and clk trees at the fast corner. The flow
constraints are read after the functional ones, whose hold cut between the
clocks therefore stayed in force during repair. The flow constraints now lift
that cut with ``unset_path_exceptions -hold`` and set a 0.3 ns minimum delay on
each crossing, so the repair gives these paths their margin. Removing the cut
alone was not enough, since the functional waveforms of 7.142 and 20 ns put
the edges apart and the repair saw 0.23 ns of slack.

The placer had buffered ``trst_n``, but a later repair hung the two flops of
the TAP reset synchronizer back on the bare port. The post-tree hook now
inserts the port buffer with the scan ports and keeps it with
``set_dont_touch``.

The supply taps were centred at a sixth, a half and five sixths of the die
width, which put their edges at odd nanometres. Their centres are now rounded
to 10 nm.

==============================  ================  ================
Figure                          Before            After
==============================  ================  ================
sign-off setup, slow            +0.344 ns         +0.309 ns
sign-off hold, worst mode       -0.0097 ns        +0.122 ns
port buffer check               trst_n bare       28 of 28
TopMetal2 pin grid markers      32                0 (see the sign-off run)
hold buffers (own check)        6.4%              7.2%
==============================  ================  ================

Not changed: the functional and capture constraints that sign-off reads.
