Measurements across the levels
==============================

The sign-off command judges one level at a time, with each lane as a hardened block under the top. A few targets need both levels at once, or are not judged by the command at all. Five scripts in ``scripts/`` measure them from the final databases of both levels, and ``make measure`` runs them all once ``make signoff`` has built the layouts and run the command. Each script prints a ``PASS`` or ``FAIL`` line and exits with an error on a miss, on a missing input, or on a report line that it cannot read.

.. list-table::
   :header-rows: 1

   * - script
     - measures
     - limit
   * - ``flat_timing.tcl``
     - setup and hold of the whole engine with the lanes' own netlists and parasitics, and the worst paths into and out of every lane, against the top's timing with the lane views
     - no negative slack, in both modes at both corners
   * - ``clock_levels.tcl``
     - clock arrival at every register and SRAM of both levels, flat
     - each lane's mean within 47 ps of the top's
   * - ``utilization.tcl``
     - utilization and SLVT share of each level and of the engine with its four lanes, and the lane's starting utilization
     - SLVT at most 28% of the cells, and the lane's start within 2 points of 54%
   * - ``channels.tcl``
     - plain channels between the lanes, spine height, clear height beside each spine macro
     - channels at most 12 um and empty, and at least 18 um clear
   * - ``latency.py``
     - vector latency to the merge unit and threshold latency to every lane, in the bench
     - 20 cycles and 4 cycles

Flat timing
-----------

The script reads the top's final netlist and links the lane's final netlist under ``u_lane0`` to ``u_lane3``, so that every path crosses the lane boundaries as it does in the chip. Each level's parasitics come from its own sign-off run (``build/signoff/NAME/parasitics``), and the lane's file is read once for each instance with ``read_spef -path``. The session then reads the mode's SDC exactly as sign-off does, with the tree built, clocks propagated and 5% OCV, and a second time for the parasitics. The script runs one corner and one mode in each session (slow with SS Liberty, fast with FF), because with several corners loaded OpenSTA mixes their clock latencies.

For every lane the script reports the worst setup and hold path in each direction. A path into a lane ends at a lane register behind the input pins, and a path out of a lane starts at a lane register in front of the outputs. The same session is first run with the lanes as their Liberty views (``PFS_LANE_LIB``), which is the top's own timing, and the flat run prints both side by side. A lane view that is optimistic shows up as a crossing path whose flat slack is well below its view slack. Port budgets count from the mean clock arrival at the top's own registers, as in the top's sign-off run, where the lanes and SRAMs are blocks. The script hides the lanes' registers and the SRAMs from the SDC's arrival query while it reads the SDC, so that the flat run times the ports against the same reference.

The flat run fails on any negative setup or hold slack, and on any loaded net that has no parasitics or has them for only some of its loads. The clock tree's dummy loads and the SRAMs' unused read bits drive nothing and are not counted.

Clock arrival by level
----------------------

The top delays its own sinks by the lanes' insertion delay, so that registers on either side of a lane boundary see about the same clock. ``clock_levels.tcl`` loads the flat engine in func mode and takes every clock pin's arrival as the port budgets count it, halfway between the early and late arrival. It reports the count, minimum, mean and maximum for the top's registers, each lane's registers and the SRAMs of each level, and also for the registers that sit on the two sides of each lane boundary. The check holds the mean of each lane's registers to within 5% of the period (47 ps) of the mean of the top's registers, which is the specification's rule for port registers, since every lane port is registered on both sides.

Utilization and SLVT
--------------------

Utilization is the area of the standard cells (logic, ties and taps, but no fill or decap) over the core area less the macros. The table also gives cells and macros over the whole core, which is the flow's own figure. The lane's starting utilization is measured the way its outline was sized: synthesized cells with their scan flops and the SRAMs over the core, in the lane's floorplan database, and it must lie within 2 points of 54%. The SLVT share counts cells whose master ends in ``_SL``, by number and by area, for each level and for the engine with the lane counted four times. The limit of 28% applies to the number of cells.

Channels and spine
------------------

``channels.tcl`` finds the four lane instances in the top's database and measures the gap between neighbours. A channel must be wider than zero and at most 12 um, and no instance may stand in it, so only the supply grid passes. The spine height is the distance from the core's south edge to the lanes, and every macro in the spine must leave at least 18 um of it clear for the spine's wires. The die's aspect ratio is printed for the record.

Latency
-------

The specification counts both latency targets stage by stage from the RTL, and the sign-off command does not measure them. ``latency.py`` measures them in the bench. It builds the bench with a probe (``scripts/latency_probe.sv``, bound into ``pfs_engine``) that prints the gather requests, the last beat of every return, each lane's scores and candidates, the merge unit's intake, every write of a list's 64th entry and every change of a lane's threshold entry. The script runs the bench's ``isolated`` and ``workload`` runs with their seeds from ``design.json``.

A vector's latency runs from the cycle in which its last west beat is taken to the cycle in which the merge unit takes its candidate. It is judged on unloaded vectors, that is, vectors whose lane is scoring no earlier vector, for which no candidate of any lane waits at the merge input, and whose lane receives no other return before it is scored. Loaded vectors are reported without a limit. A threshold's latency runs from the cycle in which the fold writes a changed 64th entry to the first cycle in which every lane's threshold entry holds it, which is the first cycle whose compare uses it. The script also reads ``DSQ_LANES`` from the RTL, because the latency target holds only at 16, and checks that the bench reports the same count for the throughput goal.

The SRAM models of the kit OR each write into the old word, so the script writes mended copies into its build folder, as the sign-off bench does.

Results
-------

The scripts ran on the lane after its timing ECO (lane_eco_8) and the routed top (engine_final_4), with the
parasitics of their whole sign-off runs (lane_signoff_5 and engine_signoff_2), at commit eb6a4fe.

.. list-table::
   :header-rows: 1

   * - measurement
     - result
     - verdict
   * - flat timing, func mode
     - setup −584.9 ps and hold −129.7 ps at SS, setup −100.7 ps and hold −153.5 ps at FF
     - fails
   * - flat timing, shift mode
     - setup −88.5 ps at SS into the ring node's reset synchronizer, hold −129.7 ps at SS and −153.5 ps at FF
     - fails
   * - worst lane crossings at SS
     - attribute bus into ``u_lane3`` −446.0 ps of setup, candidate valid of ``u_lane3`` −167.2 ps of setup into a candidate buffer's clock gate, gather outputs of ``u_lane1`` −102.3 ps of hold
     - fails
   * - lane registers against the top's
     - 17.0 to 55.5 ps ahead at SS and up to 62.1 ps ahead at FF (``u_lane1`` both), against 47.2 ps
     - fails
   * - utilization
     - lane 58.0% of the free core and 53.9% at its start, top 18.1%
     - passes
   * - SLVT share of cells
     - lane 4.0%, top 6.5%, engine 4.5%
     - passes
   * - channels
     - 5.292 um, no instance in them, spine 99.9 um with at least 53.1 um clear over its macros
     - passes
   * - latency
     - 20 cycles for all 150 unloaded vectors, 4 cycles for all 862 threshold updates
     - passes

Flat timing and the top's own run agree on the worst paths, since these lie inside the top. On the crossings the
flat run reads up to 51 ps worse than the run with the lane views at SS, most on the lanes' inputs and on the
hold of their outputs, so the lane views are optimistic at the boundary by about that much.

How the scripts were seen to fail
---------------------------------

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - result
   * - ``utilization.tcl``
     - no lane database
     - ``FAIL PFS_LANE_ODB names no readable database``
   * - ``utilization.tcl``
     - a copy with the SLVT limit at 4%
     - ``FAIL pfs_lane: SLVT cells are 4.5% of the cells, over 4%``
   * - ``channels.tcl``
     - a copy with a channel limit of 5 um
     - ``FAIL channel u_lane0-u_lane1 is 5.292 um wide, not between 0 and 5 um``
   * - ``channels.tcl``
     - a top database with one cell moved into a channel
     - ``FAIL channel u_lane1-u_lane2 is not plain: _055228_``
   * - ``channels.tcl``
     - the lane's database in place of the top's
     - ``FAIL u_lane0 is not a pfs_lane instance``
   * - ``flat_timing.tcl``
     - no lane parasitics
     - ``FAIL PFS_LANE_SPEF names no readable file``
   * - ``flat_timing.tcl``
     - a flat run without the view run before it
     - ``FAIL flat_func_slow: .../view_func_slow.figures is missing, so the top's own timing was not run first``
   * - ``flat_timing.tcl``
     - a view figures file with an unreadable line
     - ``FAIL flat_func_fast: cannot read the line 'u_lane0_in_setup n/a' of .../view_func_fast.figures``
   * - ``flat_timing.tcl``
     - the top and lanes after clock-tree synthesis
     - ``FAIL flat_func_slow: setup WNS -422.9 ps, TNS -495752.4 ps``
   * - ``clock_levels.tcl``
     - the same databases
     - ``FAIL clocks_func_slow: u_lane1 registers are clocked -130.7 ps from the top's, beyond 47.2 ps``
   * - ``latency.py``
     - a copy of the RTL with a second threshold register in the spine
     - ``FAIL a threshold took 5 cycles to reach every lane, over 4``
   * - ``latency.py``
     - a copy of the script with limits of 19 and 3 cycles
     - ``FAIL an unloaded vector took 20 cycles to the merge unit, over 19``
