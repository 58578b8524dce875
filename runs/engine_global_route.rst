Engine global route and west port timing
=========================================

The placed top of run engine_place_2 was routed globally, without placing it again. The database is
``build/pfs_engine/results/asap7/pfs_engine/base/3_place.odb`` (sha256 ``da6f3ef3c8db47e4``), copied with the lane
views it was placed with into ``build/pfs_engine-grt``. The run is ``scripts/engine_global_route.tcl`` through the ORFS
``run`` target with the engine's config, 4 threads, M2 to M7 and the platform's 25% layer adjustment. The picture
was drawn from the router's congestion report by ``scripts/engine_congestion_map.py``.

Spine congestion
----------------

The spine does not route. The first run, with 30 rip-up passes, took one to four minutes a pass and was stopped
after pass 20 with its overflow flat (21,689 at pass 10, 21,859 at pass 20). The recorded run uses 5 passes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1341857        558323           41.61%            11 /  1 / 5947
   M3             1719781        706576           41.09%             2 / 11 / 496
   M4             1312594        537385           40.94%             9 /  0 / 12259
   M5             1294510        327721           25.32%             1 /  7 / 162
   M6              860801        259361           30.13%             7 /  0 / 3497
   M7              856317         19122            2.23%             1 /  2 / 11
   Total          7385860       2408488           32.61%            31 / 21 / 22372

Of the 22,372 overflow, 21,034 lies in the spine (below y = 67.23 um, the lanes' south edge), 20,783 of it
horizontal. Nearly all of it (19,988) lies between x = 240 and 320 um, over and above the two heaps at x = 277.0 to
310.4 um, y = 2.2 to 44.2 um, and in the corners of the channel between lanes 1 and 2. The query buffer at the west
end shows 436. The worst GCells (0.57 um) are:

.. code-block:: text

   overflow 20 Horizontal at (298.11, 67.26) usage 20 capacity 0
   overflow 17 Horizontal at (287.85, 67.26) usage 17 capacity 0
   overflow 16 Horizontal at (309.51, 43.89) usage 28 capacity 12
   overflow 16 Horizontal at (298.11, 66.69) usage 27 capacity 11

.. image:: engine_global_route.png
   :width: 600

The cause is the heap column. The heaps obstruct M1 to M4 and are 42 um tall, so at x = 290 um the spine keeps
23 um of M2 and M4 above them and M6 across its full height. A count found 1,484 nets whose pins lie on both sides of
the column, 802 of them to or from lanes 2 and 3 (the distribution and attribute buses) and most of the rest inside
the merge unit, whose logic stands on both sides of the back-to-back heaps. At about 26 usable horizontal tracks
per micron on M4 and M6, the 23 um carry about 600 and M6 over the heaps about 440, short of the demand before the
merge unit's own wiring. The 18 um clearance rule of the floorplan is too small here, since the plan's own
estimate for the full bus is about 40 um.

Either of two floorplan changes would fix it. The heaps can move to the east end of the spine under lane 3, with
the merge logic west of them, so that only lane 3's eastern pins and the result egress pass them. Or the spine can
grow by about 17 um so that 40 um stay clear above the heaps, which costs 6% of die height. Both change the plan
and the outline, so no floorplan script changed here.

West and east port paths
------------------------

Timing is at the slow corner in func mode with the flow's SDC (5% derate, 28 ps setup uncertainty, ideal clocks),
on the placement estimate and again on the global-route wires. Budgets are 380 ps west and 470 ps east.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - worst slack, placed
     - worst slack, global route
     - worst endpoint
   * - west outputs
     - 43
     - 93.3 ps
     - 86.0 ps
     - ``s_attr_ready``
   * - west inputs
     - 799
     - 112.1 ps
     - −70.4 ps
     - ``u_gather_arbiter.credit_port_q`` from ``m_gather_credit``
   * - east outputs
     - 69
     - 120.0 ps
     - 27.6 ps
     - ``m_res_tvalid``
   * - east input
     - 1
     - 166.7 ps
     - 75.2 ps
     - ``u_result.u_skid_gate.u_icg`` enable

``s_vec_tready`` comes from a register, but the placer put that register at (105.0, 38.9) um in the spine, not in
the west column, and three buffers carry it 170 um to the port:

.. code-block:: text

   0.0    0.0 ^ u_ingress.u_buffer.in_ready$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
  81.8   81.8 v u_ingress.u_buffer.in_ready$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
  23.2  105.5 ^ _49978_/Y (INVx1_ASAP7_75t_R)
  53.3  158.8 ^ place32160/Y (BUFx2_ASAP7_75t_L)
  61.0  234.1 ^ place32159/Y (BUFx3_ASAP7_75t_L)
  67.0  346.4 ^ wire4776/Y (BUFx16f_ASAP7_75t_R)
         356.0   data arrival time
         535.0   data required time
         179.0   slack (MET)

The worst ``s_vec_tdata`` input goes through one input buffer into an ingress register in the west column:

.. code-block:: text

 380.0  380.0 ^ input external delay
  73.3  453.3 ^ s_vec_tdata[0] (in)
  55.4  508.7 ^ input299/Y (BUFx2_ASAP7_75t_L)
         512.2 ^ u_ingress.u_buffer.g_entry[1].value_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
         878.3   data required time
         366.1   slack (MET)

Every port meets its budget at placement. On the global-route wires ``m_gather_credit`` fails, because its
register sits at x = 138 um and the wire from the port at the north-west corner runs about 360 um through the
congested spine. ``s_attr_ready`` and ``s_vec_tready`` are in the same position as ``s_vec_tready`` above. Holding
every port register in the west column with a placement region or a fixed location, which is a floorplan
script change.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` passes on the same database ("All floorplan and scan checks passed", chains 8, 9
and 10 with 6,593, 6,592 and 258 flops). It does not check where the port registers are placed.

Not checked
-----------

The 30-pass route did not finish, so the overflow figures are after 5 passes. The spine's overflow is given with
both directions together, not per layer. The design's WNS on the global-route wires (−1,243.8 ps, TNS −2,801 ns)
is dominated by the merge unit, which is being pipelined, and nothing was repaired after the route. Clocks are
ideal, hold is not meaningful before the tree, and no detailed route or DRC count exists yet.
