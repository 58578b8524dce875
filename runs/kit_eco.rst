Kit update ECO
==============

The kit update bans inverters and buffers below drive 2 and every four-input AOI and OAI cell, and raises the wire
capacitance of M1 to M7 by 10%. We took it as an ECO on the frozen lane of the rebuild, the ``timing_eco`` variant
that ``make lane-eco`` writes, copied with its stamps so that make saw it as current. ``make lane-kit-eco`` ran on
4 threads (run lane_kit_eco_1). The top's ECO did not run, because the frozen top was still being routed.

Frozen lane on the raised wires
-------------------------------

``make kit-update`` found 20 banned masters in each of the four threshold voltages (4 buffers, 3 inverters, 7
four-input AOI and 6 four-input OAI cells). The banned-cell check fails the frozen lane's database and netlist, as
it must:

.. code-block:: text

   FAIL build/pfs_lane/results/asap7/pfs_lane/timing_eco/6_final.v: 8414 banned of 92109 instances (203 AOI4, 400 OAI4, 7811 inverter)
      7717 INVx1_ASAP7_75t_R
       395 OAI22x1_ASAP7_75t_R
       115 AOI211x1_ASAP7_75t_R
        80 INVx1_ASAP7_75t_SL
        61 AOI22x1_ASAP7_75t_R

Extracted with the raised rules, the frozen lane loses about 10 ps at SS and its fast-corner hold falls to
1.27 ps (lane_kit_frozen_1):

.. code-block:: text

   [INFO FLW-0971] Frozen database, raised wires, slow corner: setup -8.14 ps, hold 15.02 ps.
   [INFO FLW-0971] Frozen database, raised wires, fast corner: setup 134.78 ps, hold 1.27 ps.
   [INFO FLW-0972] Frozen database, raised wires: setup TNS -34.16 ps, 8 setup and 0 hold endpoints, 3 slew and 0 load violations.

Replacement and repair
----------------------

Of the 7,811 ``INVx1`` cells, 3,795 had a free site on the side that keeps their pins and were swapped to ``INVx2``
in place with their wires, and 4,016 were left for the legalizer. The 603 four-input cells became 1,206 cells. The
repair on the raised parasitics then met every margin on the flow's estimates:

.. code-block:: text

   [INFO FLW-0971] Repaired, slow corner: setup 10.13 ps, hold 17.34 ps.
   [INFO FLW-0971] Repaired, fast corner: setup 134.80 ps, hold 10.00 ps.
   [INFO RSZ-0032] Inserted 910 hold buffers.
   [INFO FLW-0977] 6222 cells placed again, 3989 of them moved.
   [INFO FLW-0978] 4409 nets changed their pins; 40211 nets are routed again.

Most of the 910 hold buffers are there because the raised wires took the fast-corner hold below the lane's 10 ps
margin at 938 endpoints, not because of the new cells.

Detailed route
--------------

The nets of the moved cells and of every cell touching a changed one lost their wires, which came to 40,211 nets,
about half of the lane. The detailed route was therefore nearly a full one. Its first pass took 25.5 minutes and
left 38,917 violations, and its second took 30 minutes and left 3,021. The third stopped on a pin that the moved
cells had left without access:

.. code-block:: text

   [ERROR DRT-1231] Pin u_tile_buffer.g_entry\[0\].data\[83\]$_DFF_P_/SI does not have access point
   [WARNING FLW-0962] Detailed route stopped at a pin without access, attempt 1; its nets are routed again.

The ECO's route procedure unrouted that pin's net and started the detailed route again from its first pass. The
router held 28 GB throughout, and when the top's detailed route started beside it (27 GB) the kernel killed the
ECO's session 16 minutes into the rerun. No ECO database was written.

.. list-table::
   :header-rows: 1

   * - lane
     - setup at SS
     - hold at FF
     - banned instances
     - run
   * - frozen, kit's own rules
     - +2.8 ps (sign-off)
     - +3.1 ps (sign-off)
     - 8,414
     - lane_signoff_5 (previous build of the same lane)
   * - frozen, raised rules
     - −8.14 ps (TNS −34.16 ps)
     - +1.27 ps
     - 8,414
     - lane_kit_frozen_1
   * - ECO, repaired, before routing
     - +10.13 ps
     - +10.00 ps
     - 0
     - lane_kit_eco_1
   * - ECO, routed
     - not reached
     - not reached
     - not counted
     - lane_kit_eco_1

The routed ECO lane
-------------------

The first two runs did not give a database. In lane_kit_eco_2 (8 threads, alone for its first pass) the
replacement and repair went as in lane_kit_eco_1 and 40,211 nets were routed again; the detailed route stopped once
with DRT-1231 at the SI pin of a flop that the ECO had not touched, started again with that net unrouted too, and
then stayed at 2,174 violations from its 7th pass to its 30th, on M2 and M3 all over the lane:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2174.      (passes 7 to 30)
   [('Lef58EolKeepOut', 825), ('Metal Spacing', 770), ('Short', 207), ('Recheck', 194), ...]

The violations lie between new wires and kept ones, which the router of a partly routed block does not take up.
The ECO now takes every wire off after the replacement and placement, and routes the whole lane again
(flow/common/kit_eco.tcl), as a routed block's ECO is done when its kept wires block the new pins. The third run
was killed by the kernel for memory beside the top's detailed route (lane_kit_eco_3); the fourth ran alone:

.. list-table:: lane_kit_eco_4 at 53c29bc, 12 threads
   :header-rows: 1

   * - step
     - result
   * - replacement
     - 7,811 inverters and buffers made drive 2 (3,828 in place, 3,983 placed again), 603 AOI4 and OAI4 cells each
       split into a two-input gate and a three-input cell
   * - repair on the raised parasitics
     - 26 slew buffers, 910 hold buffers; setup +10.1 ps, hold +10.0 ps at the fast corner before routing
   * - global and detailed route of the whole lane
     - 92,402 nets; 26,535, 3,398, 2,424, 40 and 0 violations after passes 1 to 5; 29 minutes, 33.2 GB
   * - threshold-voltage swaps on the extracted lane
     - 343 swaps; 4.4% SLVT
   * - ECO stage
     - 34 minutes; 0 banned instances in the database
   * - views and hand-off (lane_kit_views_1)
     - LEF and one Liberty a corner, each in a session of its own; the banned-cell check passes on the database
       (0 of 184,235 instances) and the netlist (0 of 93,651); ``make handoff-lane`` builds the lane's views with
       their manifest

The first whole sign-off of signoff/pfs_lane_eco.toml (lane_kit_signoff_1, --record, 11 minutes at -j 12) failed
three checks. Its slack passes with the raised capacitance (setup +9.3 ps at SS, hold +6.0 ps at FF), and so do
drc, lvs, routing, ir, power and the bench. The mutant draw fails as on the frozen lane (24 of 30). The frozen
table failed 18,825 exceptions that match no change: with ``keep`` on placement, a cell resized in place and the
fill are no change to that check, so scripts/kit_frozen.py now lists only the cells that the ECO removed or moved
(4,593) and counts the others in the reason. The fault failed because the banned-cell count printed ``banned of``
on its passing line too; the words now stand on its failing line only.

The second whole run (lane_kit_signoff_2, --record, 12 minutes at -j 12, at 6a0f9e4; its verdict lines are in
runs/lane_kit_signoff_2.txt) gives SIGNOFF FAIL on the mutant draw alone, as the frozen lane does: 28 checks pass,
among them slack (setup +9.3 ps at SS, hold +6.0 ps at FF with the raised capacitance), frozen (pins, pin order,
outline and placement, with 4,593 exceptions), faults (the banned-cell check fails on the frozen netlist), drc,
lvs, routing, ir and power (49.2 mW).

What follows
------------

The top's ECO needs a routed frozen top, and none of the builds with the closure changes has been routed in
detail, so the top's ECO, its views, sign-off and hand-off have not run. The ECO's route must run alone, since
beside the top's detailed route it needs about 60 GB of the machine's 47; in ``make signoff`` it does, because the
kit ECO starts after both frozen levels are built.

Not run: the scan shift and four-state reset simulations on the ECO lane's netlist (``make kit-verif`` takes both
levels), the top's ECO and everything after it, ``make kit-signoff`` as a whole, and the release run.
