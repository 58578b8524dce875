Engine floorplan: spine height and port registers
=================================================

The trial floorplan had a 65 um spine, so the two 42 um heaps under the lane 1 and 2 boundary left 23 um of M2
and M4 above them, and the global route overflowed by 22,372, 19,988 of it at the heap column
(engine_global_route.rst). The same run found the placer pulling port registers into the spine: the
``s_vec_tready`` register sat at (105.0, 38.9) um and the ``m_gather_credit`` register at x = 138 um, and on the
routed wires ``m_gather_credit`` missed its 380 ps budget by 70 ps (design review findings R8 and R12).

Spine height
------------

The first step raised the lanes to 82.08 um (304 rows), the 42 um heap plus the 40 um that the plan gives the bus,
and widened the west column to 49.248 um to keep the die at 2 to 1 (run engine_place_4). The global route
(engine_grt_3, ``scripts/engine_global_route.tcl`` with 10 rip-up passes, 4 threads) still overflowed by 18,651,
17,364 of it at the heap column and 14,708 of that over the heaps themselves, where only M6 runs east-west:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1838177        783660           42.63%            11 /  1 / 6702
   M4             1800806        599147           33.27%            11 /  1 / 7072
   M6             1165787        256191           21.98%             9 /  0 / 4308
   Total         10060892       2864806           28.47%            37 / 21 / 18651

.. image:: engine_floorplan.png
   :width: 600

The picture is that route's overflow, in red over and above the heaps. A count found 1,608 nets with pins on both
sides of the heap column, 472 of them with every pin below the heaps' top edge, and the merge unit's own wiring
comes on top, since its list slots spread over x = 179 to 389 um on both sides of the heaps. The 40 um of the
plan covers the distribution and attribute buses alone. Summed over the column, the overflow was about 300 tracks
at every east-west cut, or 7 um of spine, and the spine has margin on top of that for the router to converge on.

The lanes now start 99.9 um (370 rows) up, 57.9 um clear of the heaps, and the west column is 69.552 um wide, so
the die is 616.356 x 315.9 um, 1.95 times as wide as it is tall. The channels stay at 5.292 um. The derivation
stands beside ``CORE_AREA`` in ``flow/pfs_engine/config.mk``. The placer's routability mode is also off
for the top: in engine_place_4 it ran 23 rounds with 60% of its tiles counted as overflowing, the lanes' blocked
layers among them, and gave up. That run's global placement took 28 minutes, the next one 19 without it.

Port registers
--------------

``flow/pfs_engine/ports.tcl`` finds the registers within two gates of a west or east input, or behind buffers of
a west or east output: 1,638 on the west edge (the input buffer entries, both ready registers, the gather request
and credit registers) and 66 on the east edge. After the grid, ``port_strips.tcl`` sets each one down level with
its port in a 4.32 um strip along its edge, 1.08 um in from the core edge so that the port buffers fit outside,
and fixes it for global placement. ``place.tcl`` then frees them inside a placement region of the same strip, so
that legalization, the tree and repair keep them there. A region alone does not serve: the global placer counts
every soft blockage into each region's area, and with the keep-outs under the lanes it gave the west strip a
utilization of −38.5% and diverged:

.. code-block:: text

   [INFO GPL-0019] Utilization:                   -38.532 %
   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

West pins level with the spine
------------------------------

With the merge unit's write-back register in place (run engine_place_6), the worst paths moved to the attribute
steering: from the input buffers' read index through the entry select to ``s_attr_ready``'s register and the
steering's drop registers, at −427.7 ps. The west pins then spread over the whole 312 um edge, so the attribute
registers in the strip sat 100 to 200 um above the steering logic in the spine, and 11 buffers carried the select
down. ``pins.tcl`` now spreads the west pins from 4 um to 4 um under the lanes (94 um for 854 pins, 0.22 um apart
on each of M4 and M6), and the strips stay in the spine. The west strip is 12.474 um wide for its 1,638
registers. In run engine_place_7 the worst path is still the steering's drop registers, at −330.6 ps, with six of
its buffers on wire.

Results
-------

The port slacks are at the slow corner with ideal clocks, on the global-route wires, with the worst endpoint.

.. list-table::
   :header-rows: 1

   * - figure
     - trial (engine_place_3, engine_grt_2)
     - 82.08 um spine (engine_place_4, engine_grt_3)
     - 99.9 um spine (engine_place_5, engine_grt_4)
   * - die
     - 567.108 x 281.07 um
     - 596.052 x 298.08 um
     - 616.356 x 315.9 um
   * - clear height over the heaps
     - 23.07 um
     - 40.08 um
     - 57.90 um
   * - global-route overflow (passes)
     - 22,372 (5)
     - 18,651 (10)
     - 84 (10)
   * - of it at the heap column
     - 19,988
     - 17,364
     - 84
   * - west outputs
     - +86.0 ps, ``s_attr_ready``
     - +346.7 ps, ``s_vec_tready``
     - +261.2 ps, ``s_vec_tready``
   * - west inputs
     - −70.4 ps, ``m_gather_credit``
     - +450.2 ps, ``m_gather_credit``
     - +451.4 ps, ``m_gather_credit``
   * - east outputs
     - +27.6 ps
     - +202.3 ps
     - +208.5 ps
   * - east input
     - +75.2 ps
     - +253.3 ps
     - +256.9 ps
   * - placed WNS, TNS
     - −328.5 ps, −1,173 ns
     - −1,255.5 ps, −3,763 ns
     - −638.4 ps, −1,882 ns
   * - core used, lanes counted
     - 80%
     - 72%
     - 66%

The placed WNS is the merge unit's list slots in every run, all three on the merge unit before its write-back
register.

What is still open
------------------

The flow's own global route of engine_place_7, after the tree and 893 hold buffers, was not clean either: 692
overflow after 5 passes and 487 after 10, a minute a pass. Of the 487, 251 lie along the west edge below y =
75 um, where the 854 west pins now arrive in 94 um, and 236 at the heap column and where lanes 1 and 2 meet the
spine. The flow now stops the global route after 10 passes and leaves that overflow to the detailed router
(engine_route.rst). A west pin span between the two tried here, about 150 um, would spread the edge's wires
with the attribute registers still near the steering logic, and was not tried for lack of time.

The engine_grt_4 figures were taken with 10 passes of the check, on the merge unit before its write-back
register. The port figures come before the tree, and the floorplan check does not hold the port registers to
their strips by itself.
