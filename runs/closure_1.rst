=================
Closure, run 1
=================

The first clean ``make signoff`` after the closure fixes to the RTL (MBIST
status order, eight-place scheduler queue, latency assertion; commit
d12ee8c, built in a fresh clone) gave SIGNOFF PASS at the lane and failed
two timing items at the top:

::

   FAIL  slack  fail setup/func/slow_1p08V_125C: -0.28894 ns, u_stream_out.state[1]$_DFFE_PP0P_/Q
                to u_stream_out.feed_data[2]$_DFFE_PP_/D; 2 of 10227 endpoints miss
                fail recovery/capture/slow_1p08V_125C: -0.49242 ns, rst_n
                to u_statistics.u_bank1.u_march.bist_addr[7]$_DFFE_PP0P_/RESET_B; 46 of 1140 endpoints miss

The capture miss is the core reset net. With ``scan_mode`` high the port
drives every top register through the bypass mux, and the capture
constraints bound the port to each reset pin at 7.0 ns. The flow
constraints hold ``scan_mode`` low, so the repair never saw that path, and
the net behind the mux had grown into a string of about 30 buffers (5.4 ns
from the synchronizer to the far statistics bank). The flow constraints now
bound that net at 4.8 ns from the synchronizer, which leaves about 2 ns for
the wire from the port to the mux.

The setup miss is the stream output's data mux: a ``nand2_1``, an ``a21oi_1``
and an ``o21ai_1`` drive 89, 70 and 55 fF of wire. With the nominal
extraction rules the routed path had +0.100 ns, so the flow's repair passed
it. Sign-off's slow corner scales capacitance by 1.12, which costs this
wire-bound path 0.39 ns. The repair now keeps 0.35 ns of setup margin.

Both fixes were tried on the placement of that run, from the clock tree on
(``make backend-top``, then ``signoff run --only slack,electrical``):

================================  ==============  ==============
Figure                            Before          After
================================  ==============  ==============
setup, func, slow                 -0.289 ns       +0.221 ns
recovery, capture, slow           -0.492 ns       +2.421 ns
recovery, func, slow              +0.709 ns       +2.762 ns
hold, worst mode and corner       +0.120 ns       +0.100 ns
================================  ==============  ==============

Not changed: the constraints that sign-off reads. The next clean run
rebuilds both levels from the commit that holds these settings.
