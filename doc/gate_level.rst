=====================
Gate-Level Simulation
=====================

The memory test and the TAP are simulated on the netlists of both levels. The
top's netlist contains the four ``bdm_lane`` instances, and these are linked to
the lane's own netlist, so that one run covers the top and all four lanes as
they are laid out. The testbench is ``tests/gate/bdm_gate_tb.sv`` and it runs in
Verilator through ``tools/gate_sim.mk``.

Models
======

The standard cells are modelled from the kit's typical Liberty, and the clock
gate cell, which these models leave out, from the model of the shift test (see
the Scan chapter). The SRAM macros use the kit's behavioural models with
``FUNCTIONAL`` defined. No cell has a delay, and the simulation is two-state.

Every register and every memory word starts from a random value, drawn by
Verilator from the run's seed. Runs can also start from all zeros or all ones.

Sequence
========

The clocks run at the grade's period (``clk``, 7.142 or 6.666 ns, from
``+period_ns``), 20 ns (``pclk``) and 40 ns (``tck``),
with offsets of 1.3 ns and 2.9 ns so that no two domains share an edge.
``scan_mode``, ``scan_en``, ``scan_in``, the sample inputs and ``frame_sync``
are held at 0 and ``m_axis_tready`` at 1.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action and check
   * - 1
     - At 50 ns all three resets are asserted together. Each is released after
       the minimum length given in the Interface chapter (Resets): ``presetn``
       after 80 ns, ``trst_n`` after 100 ns and ``rst_n`` after 300 ns.
   * - 2
     - ID is read over APB and must be 0x42444D04. STATUS is read until
       CORE_READY is 1, for at most 200 reads.
   * - 3
     - Five cycles with ``tms`` = 1 and one with ``tms`` = 0 bring the TAP to
       Run-Test/Idle. A 32-bit data scan must return the IDCODE 0x4BD01001.
   * - 4
     - BYPASS is loaded. Every instruction scan must capture 0b0001. A 40-bit
       pattern shifted through the data register must come out one bit later,
       behind the captured 0.
   * - 5
     - MBIST_STATUS is loaded and read once. Busy, done, pass and refused must
       all be 0.
   * - 6
     - MBIST_START is loaded and Update-DR is passed with 1 in its register.
   * - 7
     - MBIST_STATUS is read until done is 1 with busy at 0, or refused is 1,
       for at most 100 reads.
   * - 8
     - Refused must be 0 and the fail map must equal the expected map. Pass
       must be 1 if the expected map is zero and 0 otherwise.
   * - 9
     - The same result is read over APB. STATUS must show CORE_READY 1,
       MBIST_BUSY 0, MBIST_DONE 1, SRAM_LOCKED 0 and the expected MBIST_PASS,
       and MBIST_FAIL must equal the expected map.

``tdo`` is sampled at the falling edge of ``tck`` that follows each shift edge,
which the Interface chapter (TAP, tdo timing) allows. A watchdog ends the run
at 200 us of simulated time. The last line is ``GATE MBIST PASS`` or
``GATE MBIST FAIL``.

Fault run
---------

The plusarg ``+fault=N`` holds bit 5 of address 77 in the macro of fail map bit
N at 0 for the whole run. It forces that bit of the memory array inside the
macro's behavioural model from the testbench, so the kit's files are used
unchanged. The expected map is then bit N alone. ``+expect_map=HEX`` replaces
the expected map, which is used to show that the testbench rejects a wrong map.

Running
=======

::

   make -f tools/gate_sim.mk gate-sim
   make -f tools/gate_sim.mk gate-mbist-fault GATE_FAULT=13
   make -f tools/gate_sim.mk gate-mbist GATE_SEED=2
   make -f tools/gate_sim.mk gate-mbist GATE_INIT=1
   make -f tools/gate_sim.mk gate-mbist-fault GATE_PLUSARGS=+expect_map=0080

``gate-sim`` runs the pass run and the fault run of fail map bit 8 (lane 2,
histogram bank 1). ``GATE_INIT`` selects the start state: 2 for random (the
default), 0 for zeros and 1 for ones. The lane's netlist is taken from the
hand-off views of the routed lane (``GATE_LANE_NETLIST``). The top's netlist is
taken from the routed top's hand-off views once they exist, and until then it
is written from the placed top (``GATE_TOP_NETLIST``). The SHA-256 of both
netlists is kept in ``netlists.txt`` in the run folder, and the model is built
again whenever either changes. The build takes about 1.5 minutes on four
threads, and one run takes about a second for 30 us of simulated time.

Results
=======

The runs below were made on the netlists of revision 1, the routed lane's
with two top netlists (the placed top, and the routed top from its hand-off
views). Every one gave the same result on both. In every run the core was ready at 2.31 us,
IDCODE read 0x1BD01001, the BYPASS pattern came out one bit late, the start
was accepted at 8.28 us and done was seen at 29.68 us, on the 21st status read.

.. list-table::
   :header-rows: 1
   :widths: 40 18 14 28

   * - Run
     - MBIST_STATUS
     - Fail map
     - Outcome
   * - No fault, seeds 1, 2 and 3, zeros, ones
     - 0x00006
     - 0x0000
     - pass
   * - Fault in the macro of bit N, each N from 0 to 14
     - 0x00002 + 2\ :sup:`N+5`
     - bit N alone
     - pass
   * - Fault in bit 8, expected map 0x0080
     - 0x02002
     - 0x0100
     - fail (map, MBIST_FAIL)
   * - Fault in bit 8, expected map 0
     - 0x02002
     - 0x0100
     - fail (map, pass, STATUS, MBIST_FAIL)
   * - No fault, expected map 0x0100
     - 0x00006
     - 0x0000
     - fail (map, pass, STATUS, MBIST_FAIL)

In the runs above, the routed top's netlist as then written gave 26 clock
buffers of the top (the trunk, tap, branch and root buffers) the names of their
output nets, which Verilator rejects, so those runs used a copy in which the 26
nets were renamed and nothing else was changed. The hand-off runs
(``make handoff-mbist``) build the netlists of the hand-off views as written,
and their results document names the netlists and the commit.

Not covered
-----------

The runs have no delays, so they say nothing about timing, which the timing
analysis covers. They are two-state, so an unknown value cannot show. Each
fault is one stuck cell of one macro, placed in the behavioural model, so the
runs check the engines' compare and the path of the fail map to the TAP and
APB, not the macros themselves.

Bench Runs from a Random Start
==============================

The testbench of the Verification chapter (``bdm_tb``, unchanged) also runs on
the netlists of both levels. It is built in Verilator with the cell models, the
clock gate model and the SRAM models of ``tests/models``. Every flop and every
memory word starts at a random 0 or 1 drawn from the run's seed, and the
testbench holds all three resets low from time 0, so the reset pins never see
a falling edge.

This is the start that a clock gate whose enable lacks the reset term cannot
survive. The core reset reaches the registers through ``u_core_reset``. When
that synchronizer starts at 1 it falls at the first ``clk`` edge and resets
every register at once. When it starts at 0 no reset edge is seen, and a
register is cleared only by a clock edge during reset, which a gate passes only
if its enable contains ``!rst_n``. About half of the seeds start the
synchronizer at 0.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Checks at the ports
   * - ``apb_map``
     - Every register reads its reset value, STATUS reads 0x1 (MBIST neither
       busy nor done), then the map checks of the Verification chapter
   * - ``tap``
     - MBIST_STATUS reads 0 before any start, then the TAP checks
   * - ``reset_min``
     - Each reset at its minimum length, alone and together, during case short

A monitor (``tests/gate_random/bdm_gate_random_monitor.sv``) is bound into the
testbench. It fails the run if ``m_axis_tvalid`` is 1 before an enable or DUMP
write has reached its access phase. It samples at the falling edge of ``clk``,
because the cell models apply a reset that is low from time 0 only at the first
rising edge, and the outputs show their random start until then. A run passes
only with exit status 0, ``BENCH PASS`` and no ``ERROR`` line, and it is ended
after 900 s. The last line is ``GATE RANDOM PASS`` or ``GATE RANDOM FAIL``.
The simulation is two-state, so an unknown cannot show here.

::

   make -f tools/gate_sim.mk gate-random GATE_SEEDS="1 2 3 4"
   make -f tools/gate_sim.mk gate-random GATE_RANDOM_STAGE=final
   make -f tools/gate_sim.mk gate-random GATE_RANDOM_TESTS=apb_map GATE_SEEDS="5 6 7 8"

``GATE_RANDOM_STAGE=synth`` (the default) takes both synthesized netlists
(``build/bdm_lane/synth/synth.v`` and ``build/bdm_top/synth/synth.v``), and
``final`` the routed lane's hand-off netlist and the routed top.
``GATE_RANDOM_LANE_NETLIST`` and ``GATE_RANDOM_TOP_NETLIST`` name other
netlists. The build takes about 3 minutes on four threads. A run of
``apb_map`` takes about 5 s, and ``tap`` and ``reset_min`` about 1 s each.

Resets low from time 0 in four states
-------------------------------------

``tests/four_state/bdm_four_state_zero_tb.sv`` is the four-state run of the RTL
with every reset low from time 0 instead of unknown until 50 ns. It makes the
same checks and also requires the gated register groups of the core registers
and the MBIST controller to be known after reset. It runs with
``make -f tools/four_state.mk four-state-zero`` and ends with
``FOUR STATE ZERO PASS`` or ``FOUR STATE ZERO FAIL``.

This run cannot find a gate enable without the reset term. The synchronized
core reset is a net that starts at X in a four-state simulation, and it becomes
0 at the first ``clk`` edge. A change from X to 0 is a falling edge, so every
register with an asynchronous reset is cleared whether its gate passes a clock
edge or not. The run does show an unknown kept by a closed gate on a register
whose reset acts only through its clock.

Results
-------

The runs below used the synthesized netlists, and the routed lane's hand-off
netlist with the synthesized top. ``window_gate_without_reset.patch`` in
``tests/faults`` drops ``|| !rst_n`` from the WINDOW gate's enable in
``bdm_core_regs``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Run
     - Seeds
     - Outcome
   * - gate-random, synthesized netlists
     - 1 to 8
     - 24 runs pass
   * - gate-random, routed lane
     - 1 to 4
     - 12 runs pass
   * - gate-random, with the patch
     - 1 to 8
     - ``apb_map`` fails for seeds 1, 4, 5 and 6 (WINDOW reads 0x8BF6,
       0xAEFC, 0x0435 and 0xF06D), every other run passes
   * - four-state-zero, with and without the patch
     - 1 to 4
     - pass
