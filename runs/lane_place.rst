Lane placement
==============

The lane is placed from its own floorplan (SRAM columns, south pins, soft keep-outs, M5/M6 grid) with the scan
flops swapped after the floorplan and two chains stitched by location after global placement. Timing is read after
detailed placement at the slow corner, with scan flops, clock gates, 5% OCV (10% on the SRAMs), 28 ps of
uncertainty and ideal clocks. Three runs decided the floorplan and the flow settings.

The first run stopped in detailed placement. The keep-outs along the SRAM pin edges were partial blockages at
50% density, and the detailed placer takes any placement blockage as hard, so the taps and endcaps inside them
failed its row check:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (1160).
    PHY_EDGE_ROW_100_2_Left_803
   [ERROR DPL-0033] detailed placement checks failed.

The keep-outs are now soft blockages, which keep the global placer's logic out of the 4 um strip and still let
repair put hold buffers there.

The second run placed, and the floorplan check then failed it on two buffers that repair had added after the grid
was built. Their supply pins were on no net:

.. code-block:: text

   FAIL supply pin wire9179/VDD is unconnected
   FAIL supply pin wire9179/VSS is unconnected

The flow now runs ``global_connect`` after detailed placement, and the stitching does so for the scan input
buffers it makes. The same run also showed the lane was sized from the area before the scan swap, so it started at
58%. The third run has the outline of the lane outline record (121.122 × 192.24 um core), and it drops the
floorplan's timing repair, which ran before any placement.

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
     - fourth run
   * - core
     - 113.4 × 190.08 um
     - 121.122 × 192.24 um
     - 127.332 × 207.36 um
   * - utilization after the scan swap, placed
     - 58%, 59%
     - 54%, 55%
     - 54%, 56%
   * - setup WNS, TNS
     - −8.5 ps, −14.4 ps
     - +9.2 ps, 0
     - −218.9 ps, −66.4 ns
   * - hold WNS, before the tree
     - −9.9 ps
     - −9.4 ps
     - −8.4 ps
   * - SLVT share of cells
     - 5.4%
     - 5.4%
     - 5.5%
   * - global placement, whole place stage
     - 5.3 min, 9 min (8 threads)
     - 6.5 min, 10.5 min (8 threads)
     - 8 min, 14 min (4 threads)

A fourth run placed the lane RTL after its tile-buffer change (68,465 cells, 14,800 flops) on the grown outline of
127.332 × 207.36 um, which starts at 54.0%. The floorplan check and the early sign-off run pass on it, and the check
fails the copy with the bitmap SRAM turned to MY, as it must. Its timing is much worse:

.. code-block:: text

   worst slack max -218.88
   tns max -66421.68
   u_tile_buffer.g_bank[0].u_sram.u_macro/wd_in[23] (fakeram_256x128)  865.00 1083.88 -218.88 (VIOLATED)

The failing paths all end on the tile-buffer banks' write data. They start at the landing FIFO's
``entry_valid``, pick the entry and the half in 10 levels, fan the pick out to 128 bits through a buffer tree
(103 loads on one buffer) and reach the macro's ``wd_in`` with no register in between, against its 50 ps setup. A
register on the write data and address ahead of each bank would take them off the cycle. A fifth run, after a
further lane change, read −219.6 ps and −124.5 ns, with the same landing logic now also driving the ready-slot
queue (``u_tile_buffer.written`` to ``u_tile_buffer.ready_slot``, 24 cells).

The third run's worst endpoints:

.. code-block:: text

   u_stats.stale_returns[30]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  886.48  877.27    9.21 (MET)
   u_predicate.passed_rows[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  892.46  881.06   11.39 (MET)
   u_predicate.passed_rows[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  891.18  878.51   12.67 (MET)
   u_threshold.entry[293]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  876.99  851.24   25.75 (MET)

The stale-return counter takes its increment straight from the slot lookup of the boundary register
``dist_slot_q`` (18 levels, the last nine the counter's carry). The predicate's paths start at ``p1_query``, which
selects one of the two query registers' bounds for all eight rows through a 172 ps buffer tree before the compare
tree. Both would gain from a register after the lookup and after the bound select. The hold misses are all SRAM
write-data pins (50 ps of hold), which repair after the tree will buffer.

.. image:: lane_place.png
   :width: 200

Not yet checked: the tree, routing, and timing with extracted parasitics. The picture is of the fourth run.

Closing the tile buffer's paths
-------------------------------

The tile-buffer changes for rate (an 8-beat landing FIFO with independent bank writes, reads from the FIFO and
early landing credits) took the lane from +9.2 ps to −277.9 ps. The failing endpoints fell into six groups, each
fixed in the RTL without a new pipeline stage:

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - worst slack
     - fix
   * - bank write data and address
     - 271
     - −278 ps
     - each bank's oldest-entry choice is a one-hot register chosen a cycle ahead, checked against the direct search by an assertion
   * - ready-slot queue
     - about 400
     - −202 ps
     - pushes staged in a register and written a cycle later, the queue head reading the stage meanwhile
   * - early landing credit
     - few
     - −216 ps
     - the serial bound chain unrolled into parallel tests of each entry's own bound
   * - statistics counters
     - few
     - −171 ps
     - events registered before the 32-bit adds
   * - predicate ``passed_rows``
     - few
     - −168 ps
     - 32-bit compares built as byte compares merged in a tree
   * - threshold candidate FIFO
     - 928
     - −99 ps
     - the FIFO item built from ``score_valid`` instead of the late pass result

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - setup TNS
     - hold WNS
     - cells
     - placed area
   * - lane_place_5 (before)
     - −219.6 ps
     - −124.5 ns
     - −8.5 ps
     - 68,465
     - 14,887 um\ :sup:`2`
   * - lane_place_7 (after)
     - −23.3 ps
     - −80 ps
     - −9.0 ps
     - 68,113
     - 14,711 um\ :sup:`2` (56%)

Only the predicate still fails, on six ``passed_rows`` endpoints (−23 to −2 ps), where the two-query bound select
fans out through about 315 ps of buffers before the compare tree. Registering the selected query's test fields when
the beat is taken would fix it for about 416 flip-flops. A run on nearly the same RTL (lane_place_6) read −0.7 ps,
so placement moves this figure by about 20 ps. SLVT is 4.5% of cells. The bench figures are unchanged
(2.016 cycles per distance), and the lane's counters now update one cycle after their events.
