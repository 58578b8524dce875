CI flow time
============

``make ci-flow`` places the lane and synthesizes the top side by side, then runs the floorplan check, its broken-input
case and the early sign-off runs of both levels side by side. The lane's placement sets the time. Stage times of the
lane's fourth placement run (68,465 cells, 4 threads, with other jobs on the machine):

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 3.2 min
   * - floorplan, macros, taps and grid
     - 1.7 min
   * - global placement
     - 9.1 min
   * - repair and detailed placement
     - 4.8 min
   * - floorplan check, broken-input case, early runs (side by side)
     - about 1.5 min

That is about 20 minutes, and with 8 threads global placement took 6.5 minutes of it in the third run, so the flow
is still at the edge of the 20 minutes that CI has together with the bench runs.

Global placement without its routability mode, from the same floorplan database, took 397 s against
478 s, since most of the time goes to the timing-driven passes, so the mode stays on.

.. code-block:: text

   Took 478 seconds: global_placement -density 0.62 ... -routability_driven -timing_driven ...
   Took 397 seconds: global_placement -density 0.62 ... -timing_driven ...

Not tried yet: stopping CI at global placement, and a lighter timing-driven setting for CI only, which would check a
database that the full flow does not build.
