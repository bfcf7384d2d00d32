=============
Cocklebur-BDM
=============

Cocklebur-BDM is a four-lane burst-mode TDMA demodulator and constellation
analyzer for IHP SG13G2 at 140 MHz. Its documents are the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Content
   * - `Specification <specification.rst>`_
     - Architecture, pipeline, memories, clocks, resets, test, floorplan,
       clocking, power grid, and the derivation of sizes and margins
   * - `Interface <interface.rst>`_
     - Ports, registers, packet formats, protocols, reset behaviour and the
       outcome of concurrent requests
   * - `Acquisition <acquisition.rst>`_
     - Preamble, correlator, detection and estimator
   * - `Tracking <tracking.rst>`_
     - Burst buffer, tracker, histogram and burst record of the lane
   * - `Top Units <top_units.rst>`_
     - Sample input, scheduler, statistics, stream output, APB, MBIST and TAP
   * - `Integration <integration.rst>`_
     - Notes for chip integration and the hand-off views
   * - `Verification <verification.rst>`_
     - Test plan
   * - `Scan <scan.rst>`_
     - Scan chains, lockup latches and the shift test
   * - `Gate-Level Simulation <gate_level.rst>`_
     - MBIST and TAP runs on the netlists
   * - `Sign-off <signoff.rst>`_
     - What the sign-off command measures, the project's own checks and how to run them
   * - `Design Review <design_review.rst>`_
     - Findings of the plan review, their fixes as built and what covers them
