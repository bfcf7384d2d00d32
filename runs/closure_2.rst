=================
Closure, run 2
=================

The second clean ``make signoff`` (commit f8c8306, fresh clone, build folder
empty) gave SIGNOFF PASS at the lane, and the top's sign-off failed slack and
routing:

::

   FAIL  slack    fail hold/func/slow_1p08V_125C: -0.22501 ns, u_lane2/dump_first_bin[2]
                  to u_port2.core_dump_first_bin[2]$_DFF_P_/D; 407 of 10206 endpoints miss
                  fail setup/func/slow_1p08V_125C: -0.051784 ns, u_stream_out.state[1]$_DFFE_PP0P_/Q
                  to u_stream_out.feed_data[14]$_DFFE_PP_/D
   FAIL  routing  fail rules/Short/Metal2: 1436 ... _00042_ and inst:u_lane0 at 328.320 416.220 um
                  (2,643 markers on Metal2 to Metal5, all along the lanes' south edge)

Both come from the views that the top was built on. The flow's log read
``clock balance: lane pins 3.576 ... ns, 0.000 ns inside the lane``, where
the runs before had 1.160 ns inside: the top had been placed, balanced and
routed on the placed lane's abstract and timing views, which carry no clock
tree and a coarse obstruction, while sign-off read the routed lane's. The
Makefile picks the routed lane's views once they exist, but ``make signoff``
runs every level from one make, which exports the choice that it made at
its start, before the lane was routed, and that exported value took
precedence in every later step. Earlier runs of ``make signoff`` had started
with the routed lane already built, so they did not show it.

The first fix gave the later steps the routed lane's views on their command
lines. The third clean run (commit 154b135) then balanced the top to the
lane's tree (``1.154 ns inside the lane``) and passed slack, but routing
still failed with 2,645 markers at the same edge: the lane abstract is a
second exported variable, derived from the first at the outer make's start,
and the flow still routed on the placed abstract. Both variables are now
plain assignments that each make works out when it reads the Makefile, so an
inherited value no longer overrides them, and the recipe needs no
arguments.

===========================  ================  ================  ================
Figure                       Run 2 (f8c8306)   Run 3 (154b135)   Run 4
===========================  ================  ================  ================
lane inside latency read     0.000 ns          1.154 ns          see release 1.0
top hold, worst              -0.225 ns         passes            see release 1.0
top routing markers          2,643             2,645             see release 1.0
===========================  ================  ================  ================

