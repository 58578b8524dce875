Engine placement
================

The top is placed with the lanes as hardened blocks, from views written from the placed lane. The lanes stand in a
row along the north edge, the query buffer at the west end of the spine and the heaps back to back under the
boundary of lanes 1 and 2. Timing is read as for the lane, with the lanes' arcs from their slow view.

The first run used views of a 125.442 × 196.56 um lane (the lane RTL before its tile-buffer growth) on a die of
541.458 × 265.95 um. The flow's constraint check stopped it after detailed placement:

.. code-block:: text

   Warning: There are 2 input ports missing set_input_delay.
     ring_rst_n
     rst_n
   Warning: There are 2 unconstrained endpoints.
     u_core_reset.u_sync.meta$_DFF_P_/D
     u_ring_reset.u_sync.meta$_DFF_P_/D

The resets had only their ``set_max_delay``, and OpenSTA starts no path at a port without an input delay, so the
bound was never timed. The resets now get a zero input delay against their own clock, which only gives the bound a
start. The placement itself was finished with the check reported rather than fatal, to read its timing:

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - die
     - 541.458 × 265.95 um
     - 567.108 × 281.07 um
   * - setup WNS, TNS
     - −2,162 ps, −4,585 ns
     - −731 ps, −1,648 ns
   * - hold WNS, before the tree
     - +1.3 ps
     - +1.3 ps
   * - SLVT share of cells
     - 9.2%
     - 10.9%
   * - utilization of the core, lanes counted
     - 75%
     - 80%
   * - global placement (4 threads)
     - 9.3 min
     - 14.6 min
   * - scan chains 8, 9 and 10
     - 6,591, 6,590 and 258 flops
     - 6,593, 6,592 and 258 flops

The second run went through the make targets, with the grown lane's views, the resets' input delays and a newer
top RTL (57,244 cells). Its constraint check is clean, and the floorplan check passes on it: lane row and channels,
18 um beside the spine SRAMs, pin edges, supplies and the three chains, each on one clock. The check first failed
1,827 cells that sit 2 to 3 um under the lanes and the spine SRAMs. It had taken the 3 um side halo for the 2 um
halo above and below a macro, and it now holds each halo to its own direction.

In both runs every failing endpoint is in the merge unit, a ``middle_keys`` register of ``u_merge.u_fold.u_merge``:

.. code-block:: text

   u_merge.u_fold.u_merge.middle_keys[110]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  885.21 3047.61 -2162.40 (VIOLATED)
   u_merge.u_fold.u_merge.middle_keys[114]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  885.33 1616.19 -730.86 (VIOLATED)

In the second run the worst path starts at ``u_merge.u_collect.head_index`` and passes 39 cells, with long-wire
buffers among them, before it reaches the fold's middle register (1,616 ps). The collector's selection and the first
half of the fold share one cycle and need about two. The ring crossings and the reset bounds meet their 943 ps
with more than 500 ps to spare.

.. image:: engine_place.png
   :width: 400

The picture is of the second run. Not yet run: the top's tree, with the lanes' insertion delay, routing and the
early sign-off run with the lanes' views.

Placement after the merge unit's pipelining
-------------------------------------------

The top was placed again (run engine_place_3) with the lanes of run lane_place_7 and the merge unit after its
pipelining, on the same die and floorplan. Its own synthesis grew from 57,244 to 62,836 cells, because the merger
now has an input register and four-key compare blocks. Setup improved from −730.9 ps to −328.5 ps, and TNS from
−1,648 ns to −1,173 ns. Every failing endpoint is still in the merge unit, now at the chunk writes of the resident
list slots:

.. code-block:: text

   u_merge.u_slots.g_slot[0].chunk7_keys[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  885.89 1214.41 -328.52 (VIOLATED)
   u_merge.u_slots.g_slot[1].chunk5_keys[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  886.10 1213.39 -327.29 (VIOLATED)

The merge unit alone, placed in a small floorplan of its own, read −167 ps on the same paths, so about 160 ps of this
comes from placing it in the spine beside the heaps, whose column is also where the global route overflows
(engine_global_route.rst). The ring crossings and reset bounds keep over 500 ps of slack. The picture above is
still the first placement's; this run's layout differs only inside the spine.
