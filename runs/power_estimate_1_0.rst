===========================================
Release 1.0 register power by group
===========================================

This estimate decides which register groups of release 1.1 are clocked
through gates. It reads release 1.0's sign-off power reports (commit
0be9f33, typical corner, workload activity, one line per instance) and a
trace of the RTL testbench's workload run at the same commit. Each
register's power is taken from the report, the clock network's power is
shared equally over the level's registers (1.76 uW a register in the lane,
2.21 uW at the top), and the trace gives the share of cycles in the workload
window (7,654 to 39,493 ns, 4,458 cycles) in which any bit of the group
changes. The figures rest on typical models and are estimates.

``make power-groups`` runs ``scripts/power_groups.py`` on the current build.
Its output for release 1.0 is committed as
``runs/power/bdm_lane_1_0.groups.tsv`` and ``runs/power/bdm_top_1_0.groups.tsv``
(generated files, one row per group). The last column bounds what a gate on
the group's present load condition can save, which is its power in the
cycles in which it does not change. A group that loads data in every cycle
although the data is read only with a valid flag changes in almost every
cycle, so it saves nothing until it gets a valid-based enable, and its saving
then follows the valid flag's duty: the lane's ``point_valid`` is high in
44.9% of the window and the burst buffer's full-word write in 49.9%.

Lane
====

Sign-off power 24.62 mW (registers 16.52, clock network 5.71, logic 1.05,
SRAMs 1.34). The target of 20.9 mW needs 3.72 mW.

.. list-table::
   :header-rows: 1

   * - Unit or group
     - Registers
     - Power with clock (mW)
     - Bound of a gate (mW)
     - Decision
   * - histogram packet buffer ``packet``
     - 256
     - 1.99
     - 1.99
     - gated by its load condition (a dump fills it)
   * - estimator
     - 265
     - 1.96
     - 1.95
     - gated by its stages' load conditions (once a burst)
   * - lane MBIST engines and buffer
     - 201
     - 1.55
     - 1.24
     - gated by the run (idle in the workload)
   * - histogram requests ``request_din``, ``request_bm``, ``request_addr``
     - 144
     - 1.07
     - 0.12
     - valid-based enable (point, count, dump or clear); saves about 0.55 of it
   * - burst buffer writes ``write_data``, ``write_mask``
     - 64
     - 0.53
     - 0.01
     - valid-based enable (full-word write); saves about half
   * - histogram read words ``dout_word`` and forwarding
     - 96
     - 0.73
     - 0.42
     - gated where eight or more share a load condition
   * - histogram dump output ``dump_data`` and burst record outputs ``rec_*``
     - 149
     - 1.13
     - 1.13
     - left ungated: they drive lane ports
   * - correlator delay line
     - 768
     - 3.03
     - 0.00
     - gated already (sample valid, high in every cycle of the workload)
   * - acquisition sums, peak and stage registers
     - 543
     - 4.30
     - 0.15
     - left ungated: they load with every sample
   * - tracker (phase loop, interpolator, derotator)
     - 276
     - 2.12
     - 1.06
     - left ungated: sample path and the fixed four-cycle loop
   * - lane control and window registers
     - 126
     - 0.99
     - 0.77
     - left ungated: each group drives or captures lane ports

The gated and valid-based groups above bound the lane's saving at about
5.1 mW, which covers the target with the packet buffer, the estimator and the
MBIST registers alone.

Top
===

Sign-off power 136.02 mW, of which four lanes 98.49 and the top's own 37.53
(registers 26.80, clock network 10.56, logic 0.17). The top's own target of
28.1 mW needs 9.43 mW.

.. list-table::
   :header-rows: 1

   * - Unit or group
     - Registers
     - Power with clock (mW)
     - Bound of a gate (mW)
     - Decision
   * - record queue ``entry``
     - 816
     - 6.44
     - 6.42
     - gated by its load condition, one gate an entry
   * - statistics banks (sum pipeline, record holds, SRAM data, read data)
     - 1,282
     - 9.90
     - 9.87
     - gated by load conditions, and valid-based enables on the sum pipeline
   * - scheduler queue ``fifo_entry`` and plan words
     - 485
     - 3.87
     - 3.72
     - gated by its load condition, one gate an entry
   * - stream output buffer ``buffer_word`` and lane data
     - 436
     - 3.54
     - 3.54
     - gated by its load condition, one gate a word
   * - core registers
     - 84
     - 0.68
     - 0.68
     - gated by the APB write request or reset
   * - MBIST controller
     - 33
     - 0.27
     - 0.27
     - gated by its run
   * - lane ports ``u_port0`` to ``u_port3``
     - 968
     - 7.79
     - 7.78
     - left ungated: they capture and drive lane pins
   * - stream port
     - 136
     - 1.07
     - 1.06
     - left ungated: it drives the top's stream port
   * - sample input
     - 205
     - 1.86
     - 0.10
     - left ungated: sample path, loads in every cycle
   * - APB bridge and registers, TAP, reset synchronizers
     - 270
     - 1.38
     - 1.38
     - left ungated: slow clocks, synchronizers and the TAP's state
       register, which loads in every ``tck`` cycle in Test-Logic-Reset

The plan's candidate list is confirmed with two corrections. The lane's
output registers of the burst record and the histogram dump, and the top's
lane-port registers, stay ungated, as the design review requires, although
they hold most of the time (about 1.1 mW a lane and 7.8 mW at the top). The
statistics banks' whole pipeline is worth gating, not only the sum pipeline,
because its SRAM data and read data registers hold in over 99% of the window.
The correlator's delay line saves nothing in this workload, since the
workload drives a sample in every cycle.
