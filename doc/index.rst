PFS scan engine documents
=========================

.. list-table::
   :header-rows: 1

   * - document
     - contents
   * - Interface
     - ports, streams, registers, resets and the outcome where requests meet, as seen at the engine's pins
   * - Specification
     - units, rates, latency, clocks, resets, floorplan, power and test
   * - Design review
     - findings against the plan and the later design, their fixes and the runs that cover them
   * - Verification
     - the testbench, its runs, the figures they measure and the findings they cover
   * - Integration notes
     - clocks, reset sequencing, port budgets, test modes, power and hand-off for the chip integrator
   * - Measurements across the levels
     - the project's own scripts for flat timing, clock arrival by level, utilization, channels and latency
