Scan
====

Every flip-flop of both levels is a scan flop on one of twenty chains. Chain n enters at the top's
``scan_in[n]``, runs through segment n mod 5 of lane n div 5, passes a lockup latch at the lane's
scan output and ends through top segment n at ``scan_out[n]``. The chains shift with
``scan_mode`` = 1 and ``scan_en`` = 1, with ``clk``, ``pclk`` and ``tck`` driven from one 25 MHz
source.

Insertion
---------

The flops are swapped for their scan twins after the floorplan (``flow/scan_swap.tcl``). The chains
are stitched by ``flow/scan_stitch.tcl`` at each level, right after the first global placement and
before the pins are placed, so that the pin placer and the final global placement see the scan
nets. The script finds each flop's clock by tracing back through clock gates and buffers to a clock
port, so gated branches of ``clk`` count as ``clk``.

In the lane, the flops are sorted by x and cut into five bands of equal count, west to east, for
segments 0 to 4. Each band is stitched as a U: north through its western half and back south through
its eastern half, each half in rows of 18.9 um taken in alternate directions, so that both ends of
the segment lie near the lane's south edge, where the scan pins are.

In the top, each chain takes as many of the top's flops as bring its total to an even share of all
flops, so that lane segments that differ by one flop are evened out. The ``clk`` flops are sorted by
x and cut into twenty bands, chain 0 westmost. Within a band the flops behind each clock gate follow
one another, each branch stitched from north to south and the branches taken from north to south by
their mean height, and the flops on the root of ``clk`` end the band, again from north to south. A
flop behind a gate takes its edge later than one on the root (up to 0.4 ns at the fast corner on the
routed top of release 1.2), so a shift path from a root flop into a gated one needs hold cells, and
one the other way round does not. Stitched by location alone, the top's bands alternated between the
two 404 times and took 5,500 um2 of hold cells on the shift paths. The ``pclk`` flops
and the ``tck`` flops each stay in one piece in the chain whose band lies nearest to them, between
two lockup latches, so that every top segment starts and ends on ``clk``. A synchronizer's first
stage never ends a segment or precedes a lockup latch, because it may feed nothing but its second
stage.

The top reads the lane's segment lengths from the lane's chain file. Set ``SCAN_LANE_CHAINS`` to
read them from elsewhere.

Chain order
-----------

Each level writes its stitch plan to ``scan/chains.txt`` in its build folder, afresh at every
placement. The hand-off file, ``bdm_lane.scan_chains.txt`` or ``bdm_top.scan_chains.txt``, is traced
from the routed database instead. It gives each chain's scan input and output ports and its length,
then every flop and lockup latch in shift order from the scan input, each with the clock port that
clocks it. The top's file expands each lane segment with its instance name, so every chain is
complete. The trace follows buffers and inverter pairs that repair placed in a link, and fails on a
broken chain, a length that differs from the plan or a cell without a clock.

Lengths
-------

Lane segments, from the placement of release 1.2's lane (3,310 scan flops, 57 of them spare flops):

=======  ======
Segment  Flops
=======  ======
0 to 4   662
=======  ======

Chains, from the placement of release 1.2's top (4,821 scan flops, 62 of them spare flops):

===========  ============  ==========  =====
Chains       Lane segment  Top flops   Total
===========  ============  ==========  =====
0            662           242         904
1 to 19      662           241         903
===========  ============  ==========  =====

The ``pclk`` and ``tck`` groups add their lockup latches to chains 3 and 4 as before, 24 latches in
all. All 18,061 flops are on a chain. The longest chain is 904 flops and the shortest 903, against
the specification's 5% limit. Release 1.1's chains held 888 or 889 flops.

The spare flops are stitched like any other flop, so each lies between two of the design's flops;
in the top they are on the root of ``clk`` and come in the root's part of their band. In a lane their clocks come through the spare clock gates, whose test enable is
``scan_en``, so they shift with their chains.

Lockup latches
--------------

A lockup latch is an ``sg13g2_dllrq_1``, open while its clock is low, with ``RESET_B`` tied high
by its own tie cell. It takes the clock of the flop that feeds it, so the data it passes on changes
half a shift cycle after that flop's edge. This covers any skew up to half a cycle between the
launching and the capturing clock.

The lane has one clock and contains no lockup latch. Its scan outputs are driven from the last flop
of each segment through a buffer, so they meet the lane's port budgets like any other output. The
lane-boundary latch stands in the top at the start of each top segment and is clocked from the
``clk`` net at the lane's clock pin. The top has 24 lockup latches: 20 at the lane boundaries and
four where chains 2 and 3 pass into and out of the ``pclk`` and ``tck`` groups. They are named
``scan_lockup_*``. A latch adds no shift cycle.

Constraints
-----------

In ``shift`` the scan ports have the specification's budgets (16 ns in, 20 ns out at the top) and
the three clocks are timed together, so every lockup latch is checked. The lane keeps 20 ns inside
for ``scan_in`` and ``scan_out``.

In ``func`` and ``capture`` ``scan_en`` is 0, so no flop takes its scan input. The lane's scan
ports then keep the 5 ns budgets of every lane port. At the top ``scan_in`` is held at 0, and the
setup check to ``scan_out`` is a false path because the tester reads it only while the chains
shift. Its hold check stays.

Shift test
----------

The shift test runs the placed netlists in Verilator, with cell models made from the kit's typical
Liberty, empty shells for the SRAM macros, and a model of the clock gate cell, which the Liberty
models leave out (``tests/scan``). It starts from a random state, holds every reset released, and
shifts two patterns through all chains at once: a flush (0011 repeated) and a random pattern, each
for the longest chain's length plus 64 cycles. Each chain's output must equal its input delayed by
the chain's length from the chain file. The random pattern also gives each chain's measured length.
The last line is ``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``.

::

   make -f tools/scan.mk scan-shift-lane scan-shift
   make -f tools/scan.mk scan-shift SCAN_STAGE=6_final
   make -f tools/scan.mk scan-shift SCAN_BREAK_CHAIN=7 SCAN_DIR=build/scan_broken

``SCAN_BREAK_CHAIN`` ties the scan input of one flop of that top segment (flop 100 by default,
``SCAN_BREAK_POSITION``) to its own output before the run, which must make that chain, and no other,
fail.

=========================  ======  ===================================================
Run (placed netlists)      Chains  Result
=========================  ======  ===================================================
lane alone                 5       pass, measured 651, 651, 651, 650, 650
top with four lanes        20      pass, every measured length equal to its chain file
top, chain 7 cut at flop   20      fail on chain 7 only (flush and random)
=========================  ======  ===================================================

The test was run on the placed netlists only. It has not yet been run on the routed netlists, and it
runs in two states, so an unknown value in a chain would not show.
