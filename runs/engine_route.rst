Engine clock tree and route
===========================

The top's tree feeds the four lane clock pins and its own registers, and its registers must be clocked later
than the lane pins by the lanes' own insertion, so that a path between a top register and a lane register sees
little skew. The tree builder takes that insertion from the lane's Liberty view: ``write_timing_model`` gives
the lane's clock pin a ``max_clock_tree_path`` arc, the builder puts the lanes on a tree of their own, and after
the trees are built it inserts delay buffers ahead of the register tree until the registers arrive with the
lanes' internal flops. No setting is needed beyond leaving ``-no_insertion_delay`` off. The SRAMs are taken off
the clock before the tree and hung on register leaves after it (``flow/common/pre_cts.tcl`` and ``cts.tcl``).

Insertion delay
---------------

The views of the placed lane carry an unbuffered clock net, 1,053 fF on the clock pin and a clock tree path of
1,521 ps. Balanced to that (run engine_cts_1), the builder inserted 1,206 delay buffers and left the top's
registers 2 ns after the lane pins:

.. code-block:: text

   Clock core_clk
   3964.22 source latency u_cand_buffer.g_lane[3].u_fifo.free$_SDFF_PN0_/CLK ^
   -1936.68 target latency u_lane3/clk ^

Interim views were then written from the lane's globally routed database, with the tree built and its wires
estimated from the global route, one corner to a session: 21.7 fF on the clock pin and a clock tree path of 386
to 430 ps at the slow corner. The builder inserted 157 delay buffers. At the slow corner, on placement
parasitics, the lane pins are clocked at 318 to 344 ps, so the lanes' flops at about 740 ps, and the top's
registers at 755 ps on average (a sample of 726), 403 to 906 ps at the extremes:

.. code-block:: text

   all registers sampled 726, mean 754.6992355371897
   west port registers 1638: min 775.02 median 786.655 max 851.4749999999999 mean 784.6637606837614
   east port registers 66: min 572.6 median 776.595 max 778.7950000000001 mean 771.952878787879
   u_lane0/clk 336.99
   u_lane1/clk 318.1
   u_lane2/clk 335.16499999999996
   u_lane3/clk 344.415

Hold repair after the tree
--------------------------

The first tree on the final placement (engine_cts_2) repaired hold to the 10 ps margin of both levels. It found
14,730 failing endpoints, scan inputs among them, since the flow's constraints leave ``scan_en`` open so that
shift paths get repaired, and stopped at the resizer's buffer limit:

.. code-block:: text

       final |       0 |   15406 |            0 |    +0.9% | -141.954 | -71613.078 | u_attr_steer.u_buffer.in_valid_q$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 15406 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The tree stage now repairs only hold misses of over 100 ps (893 buffers in engine_cts_3), and the full repair
moves to the ECO on extracted parasitics, with a higher buffer limit. Setup repair after the tree ran 11 minutes
over 4,027 failing endpoints and stopped at −226.2 ps, the attribute steering's clock gate enable.

Global route
------------

The flow's global route of the final placement (engine_place_7, after the tree) did not clear its overflow: 692
after 5 passes and 487 after 10, a minute a pass (engine_grt_5), 251 of it along the west edge below y = 75 um
and most of the rest at the heap column (engine_floorplan.rst). The route was then allowed to end with congestion after 10
passes, leaving the rest to the detailed router, which took four more attempts:

- With ``-allow_congestion`` the router went on to drop the clock nets' spacing rule one net per round of passes
  (GRT-0273) and had not finished after five rounds and 40 minutes (engine_grt_6).
- With the rule taken off every net beforehand, the route ended after 10 passes with 364 overflow, but the slew
  and load repair on global-route wires had done 43,000 of 72,000 nets after 20 minutes and slowed to 1,000 nets
  in 5 (engine_grt_7).
- Without that repair, the incremental call after power recovery stopped with GRT-0116, because the router reads
  ``-allow_congestion`` afresh at every call and the flow passes it to the first one only (engine_grt_8).

- With that fixed, the antenna step's reroute dropped the allowance again and the parasitic estimate that follows
  stopped with EST-0005 (engine_grt_9). ASAP7 has no antenna rules, and the step is now left out.

``flow/pfs_engine/pre_route.tcl`` now takes the spacing rule off the clock nets and adds ``-allow_congestion`` to
every call of the router, and the route stage repairs nothing, leaving hold, setup and slews to the ECO on
extracted parasitics. The route of engine_grt_10, in 9 minutes 52 seconds of routing after 6 minutes of pin access:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2309858        736094           31.87%            10 /  1 / 169
   M3             2956365        729269           24.67%             3 /  4 / 17
   M4             2259921        592600           26.22%             7 /  0 / 124
   M5             2201093        341383           15.51%             1 /  2 /  8
   M6             1439884        184885           12.84%             3 /  1 / 68
   Total         12608880       2605544           20.66%            24 /  9 / 387

Detailed route
--------------

The detailed router took 35 minutes and 21 GB on 8 threads for its first pass over engine_grt_10 and left 53,816
violations, most of them on M2 and M3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 53816.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    837      0    223      0     86      0     12      0
   EOL                  0   2253      0    970      0    605      0     47      0      4      0      1
   Metal Spacing       73   1212      0   2636      0    845      0     48      0     38      0      1
   Recheck             24   6756      0   6735      0   2335      0    834      0    196      0     15
   Short                0   5386    294   2040     66   1378     48    168     44    233     11      8
   eolKeepOut           0  10629      0   3225      0   3235      0    240      0     18      0      3

The routed lane had 27,996 after its first pass. The second pass ran at about 50 minutes, so the run was stopped
five minutes into it (engine_route_1). The router had waited 7 minutes for memory before it started, since the
lane's own ECO router held 31 GB of the machine's 47.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS, TNS
     - hold WNS
     - overflow, violations
   * - engine_place_7
     - placement, ideal clocks
     - −330.6 ps, −312.0 ns
     - +1.8 ps
     -
   * - engine_cts_3
     - tree, placement parasitics
     - −226.8 ps (TNS −367.8 ns in engine_cts_2)
     - −100.1 ps
     -
   * - engine_grt_10
     - global route
     - not timed
     - not timed
     - 387
   * - engine_route_1
     - first detailed pass
     - not timed
     - not timed
     - 53,816

What failed and what is unchecked
---------------------------------

The top has no detailed route, so the ECO stage (``flow/pfs_engine/eco.tcl``), fill, the final report and the
GDS merge with the lane's GDS have never run, and no routed timing, IR drop, DRC or LVS figure exists for it. The
whole sign-off run was not made. An early run on the tree's database passed lock, placement (taps), exceptions,
constrained and sdc, and the crossings check passed 7 of 7 items on the same netlist; both read the lane's
routed views, with a typical view written from the lane's final database and parasitics, since the lane's
views come in the slow and fast corners only and sign-off also times a typical one.

The tree was balanced to interim lane views from the lane's globally routed database (386 to 430 ps of
insertion at the slow corner). The routed lane's view gives 344 to 387 ps, so the lanes' flops now sit about
40 ps earlier than the tree assumed, which the ECO was to take up. The worst setup paths are the attribute
steering's drop registers and clock gate enable (−226 ps after the tree) and the merge unit's list slots. The
worst hold miss is at a port register, ``u_attr_steer.u_buffer.in_valid_q`` (−142 ps), which the resizer did
not mend. The west port registers are clocked 32 ps after the mean arrival at the median and up to 97 ps after
it, so the sign-off check of the port registers' clock arrival is at risk too.

Second route: the tree, the west pins and the placement density
================================================================

Why the registers spread
------------------------

The 403 to 906 ps quoted above mixes corners: 403 ps is the fast corner's earliest register. At the slow
corner alone the registers of engine_cts_3 sat at 717 to 906 ps (770 to 845 ps for 98% of them), while the
lanes' own flops, at the pin arrival plus the view's shortest and longest clock path (269 and 344 ps), sat at
about 610 to 730 ps. Reading the tree and the failing hold endpoints showed four causes:

- The builder counts a clock gate as a macro. It put the 63 gates on one tree with the four lanes, balanced
  that tree to the lanes' insertion before it had built the gates' subtrees, and then delayed the register
  tree to match. The top's registers came out about 100 ps later than the lanes' flops, and 786 lane outputs
  failed hold at the top's registers by up to 104 ps.
- Below that, the leaves of the register tree and of the gated subtrees ended 62 ps apart at the slow corner
  (5th to 95th percentile, 889 leaves), with single leaves up to 95 ps late where one buffer drove a long wire.
- The scan chains were stitched by place before the tree, so nearly every link joined two leaves. A link has
  no logic in it, and 9,025 of the endpoints below the 10 ps margin were scan inputs.
- An input's hold check takes the reference register's clock early and the capturing register's clock late,
  with no common path between them to give back, so it loses a tenth of the latency. With 800 ps of latency
  every west input failed (1,601 endpoints).

A scan link between the two vector buffer entries, at the slow corner:

.. code-block:: text

   734.1 ^ u_ingress.u_buffer.g_entry[1].value_q[94]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   795.3 v u_ingress.u_buffer.g_entry[0].value_q[94]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   844.0 ^ u_ingress.u_buffer.g_entry[0].value_q[94]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -57.0  794.9   clock reconvergence pessimism
          -9.3   slack (VIOLATED)

Tree
----

Each change was tried on the placement of engine_place_7 with the tree alone (run engine_cts_4), counting
the registers' arrival and the hold endpoints after reading the constraints again against the built tree.
The changes now stand in ``flow/pfs_engine/pre_cts.tcl`` and ``cts.tcl``:

- The lanes come off the clock net before the tree, as the SRAMs already did, so the builder sees the top
  alone.
- Each leaf earlier than the 90th percentile gets delay stages ahead of its loads, until it is within half a
  stage. That took 861 stages and left the leaves within 25 ps (5th to 95th percentile).
- A trunk from the clock pin and a branch to each lane pin join the lanes, with a buffer every 80 um, and
  delay stages next to each lane pin bring its flops to the top's mean arrival. The branches reach the lane
  pins in about 300 ps at the slow corner, so the top's tree is delayed at its root by one to four stages.
- Each chain of the top is traced from its scan input and taken leaf by leaf, which leaves about 1,000 links
  between leaves instead of 14,800.
- The four gates of the vector and attribute input buffers are joined further up the tree, so that their
  1,592 input registers are clocked 45 to 75 ps ahead of the mean at the slow corner. Sign-off lists them
  under ``[[timing.offset]]`` with the reason; the 380 ps input budget still leaves them over 300 ps of setup.
- Every gate of the top becomes an ICGx4, since the RTL's ICGx1 took 108 ps at the slow corner to drive the
  subtree of one vector buffer entry.
- The SRAM clock buffers of ``common/cts.tcl`` are fed from the register tree only. Its leaf search counts
  every register that the timer lists, the lanes among them, and put a heap on a lane's branch, 300 ps early.

.. list-table:: Tree trials on engine_place_7, placement parasitics, no repair
   :header-rows: 1

   * - tree
     - registers at the slow corner (1st to 99th percentile)
     - registers at the fast corner
     - hold endpoints below 0 ps (scan inputs, data)
   * - stock builder (engine_cts_3)
     - 717 to 906 (770 to 845) ps
     - 459 to 585 ps
     - 10,466
   * - top alone, lanes left off
     - 443 to 558 (450 to 546) ps
     - 273 to 362 ps
     - 7,233 (4,571, 2,662), lanes unclocked
   * - leaves balanced, lanes joined
     - 604 to 665 (608 to 643) ps
     - 385 to 435 ps
     - 7,695 (5,410, 2,283)
   * - and chains in leaf order
     - same
     - same
     - 2,458 (259, 2,170 of which 1,600 at inputs)
   * - and ICGx4, input registers ahead
     - 548 to 633 ps
     - 363 to 434 ps
     - 2,649 (265, 2,383), inputs at −28.6 ps median

West pins and density
---------------------

``pins.tcl`` now spreads the west pins over the lowest 150 um of the edge, and ``ports.tcl`` lets the west
strip, which has the west column to itself, run 2 um past the highest pin (7.9 um wide). The density map of
engine_place_7 showed the top's own cells, 13% of the core that the lanes leave, packed at 50 to 60% of each
10 um bin around the heaps while most of the spine stayed empty, so ``PLACE_DENSITY`` is 0.40 for the top.

Official run
------------

The official top was built from synthesis on the RTL of 1d60ce3 (64,059 cells), with NUM_CORES=8 up to the tree
and 10 threads from the global route on. The tree was balanced to the lane views from before the lane's ECO,
since the final views came after the tree; their insertion is 9 ps longer at the slow corner (269.5
to 363.2 ps against 269.0 to 344.1 ps), and the ECO stage reads them.

.. list-table:: Official run, slow corner unless marked
   :header-rows: 1

   * - run
     - stage
     - setup WNS, TNS
     - hold WNS
     - overflow, violations
   * - engine_place_10
     - placement, ideal clocks, placement parasitics
     - −181.2 ps, −248.4 ns
     - −15.9 ps
     -
   * - engine_cts_6
     - tree and repair (5% of setup endpoints, hold to 10 ps, 8,883 hold buffers), placement parasitics
     - −17.7 ps, −1.65 ns
     - +7.6 ps
     -
   * - engine_grt_12
     - global route, 10 passes, on its own parasitics
     - −1,239.4 ps, −1,893 ns
     - −235.7 ps
     - 254
   * - engine_route_2
     - detailed route, 11 passes, 100 minutes on 10 threads
     -
     -
     - 5
   * - engine_final_1
     - fill, final report, GDS with the lane's GDS, extracted parasitics
     - −1,295.0 ps, −2,107 ns
     - −246.5 ps
     - 5

The router went from 50,836 violations after its first pass to 9,088, 7,164, 364, 96, 39 and 5 after the
eleventh, with a peak of 24.8 GB. The five that remain lie in lane 2's west margin, where the lane's abstract
leaves its outer 2.16 um free of obstruction and the router ran top wires on M2, M4 and M6 beside it:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:u_lane2 net:net21896
   	bbox = (347.7470, 102.9060) - (347.7600, 102.9240) on Layer M2
   violation type: Short
   	srcs: net:clknet_0_u_cand_buffer.g_lane\[1\].u_fifo.g_entry\[1\].entry_clk net:net21977
   	bbox = (348.0790, 101.8980) - (348.2510, 101.9160) on Layer M2

Timing on the routed wires
--------------------------

The tree does not survive routing. On the global route's parasitics the registers of engine_grt_12 spread
over 623 to 870 ps at the slow corner (5th to 95th percentile), against 536 to 564 ps on the placement estimate
that the tree was balanced on, and the lane pins moved apart from 258 to 276 ps to 345 to 462 ps. The routed
clock nets run two to four times their half perimeter: ``clknet_3_0_1_clk_regs`` spans 118 um and was routed
over 478 um of guides, and the leaf behind it took 270 ps. Signal nets fared the same way, so that the reset's
path to a collector's clock gate, −17 ps after the tree, read −1,239 ps:

.. code-block:: text

   12.6   60.1  374.9 1469.9 ^ place26988/Y (BUFx12f_ASAP7_75t_SL)
   48.3  868.6  803.4 2395.6 ^ _105165_/Y (NAND2x1_ASAP7_75t_R)
         -1239.4   slack (VIOLATED)

Two trials on the tree's database separate the causes. With the global route stopped after two passes, the
overflow rose to 1,193 and the setup WNS improved only to −682.9 ps, so the detours are mostly not those of the
overflow passes. With the clock nets kept to M6 and M7, which the route leaves nearly empty (2% of M7), the
hold TNS fell from −177.7 ns to −47.8 ns, but the registers still spread over 544 to 741 ps and the overflow
on M6 and M7 rose to 952. The placement estimate, on which both the tree and the repair worked, is therefore
not a guide to this top, whose traffic all crosses a spine 100 um tall.

The ECO stage (``flow/pfs_engine/eco.tcl``, ``make run-engine-eco``) balances the leaves again on the extracted
arrivals, moves a port register that sits more than 40 ps off the mean to a leaf near the mean, repairs setup
and hold, and routes the changed nets again, with the lanes' side margins obstructed.

On the extracted parasitics of engine_final_1 it found the leaves at 587 to 1,058 ps (target 873 ps) and added
2,601 delay stages, moved ``u_gather_arbiter.m_gather_valid`` (990 ps against a mean of 825 ps) to another
leaf, stopped setup repair at its iteration limit, and added 13,166 hold buffers for 5,442 endpoints.
With 17,366 new or changed cells it had 26,216 nets to route again, and it was stopped during that route
(engine_eco_1), so no ECO database exists.

Heap column
-----------

The west edge is clear: 2 of the 254 overflowing cells of engine_grt_12 lie there, against 251 in
engine_grt_10. The other 252 lie in the heap column, and the map shows three kinds. 105 sit in the lanes' pin
row where lanes 1 and 2 meet, 104 of them in cells that the lanes leave with no capacity; their nets are the
distribution bus, which feeds lanes 2 and 3 from one register each and runs along the lane edge (``net21357``
from (321.0, 97.5) to the ``dist_data[65]`` pins of both lanes). 77 sit at the outer top corners of the two
heaps, where their pin columns end. 70 lie between. The density did not relieve the column: engine_grt_11
had 227 there at 0.40 on the older RTL. What the map calls for is horizontal room between the heaps and the
lanes, either a partial placement blockage over that column or the heaps moved apart, and an obstruction of
the lanes' side margins from the floorplan on, so that the router can't use them as a channel. Neither has
been run.

Sign-off
--------

``signoff run`` was started on engine_final_1 without the function checks and without drc
(``--only`` over the layout, timing, decks and project checks, and separately power and ir). Its findings:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup −1.295 ns at SS (5,852 of 34,008 endpoints, 2,110 ns in all), −0.991 ns at TT, −0.796 ns at FF;
       hold −0.187 ns at SS (1,663 endpoints), −0.211 ns at TT (2,850), −0.247 ns at FF (4,583); output hold
       −7.8 ps at FF (46 of 132); output setup −191 ps at SS on ``scan_out[6]``
   * - electrical
     - slew over at 3,862 pins at SS, worst ``place20846/A`` 1.317 ns against 0.32 ns; capacitance over at 40
       pins, worst 104.6 fF against 92.16 fF
   * - ir
     - VDD 9.98% (62.9 mV at ``u_lane3``), VSS 9.16% (57.7 mV at the second heap), against 2%
   * - power
     - 250.15 mW, 217.8 mW of it in the lanes and SRAMs (49.22 mW a lane, from the lane's own run)
   * - lvs
     - one short, ``clknet_0_u_cand_buffer.g_lane[1].u_fifo.g_entry[1].entry_clk`` to ``net21977``, the
       router's remaining short at lane 2's margin
   * - size
     - 59,209 cells against 48,000, open as before
   * - clocks
     - port registers off the mean by up to 238.6 ps at SS (``u_gather_arbiter.m_gather_valid`` at 990 ps
       against a mean of 752 ps), 70 of the 112 held to the mean over 47 ps, at every corner; clock slew at TT
       241 ps against 60 ps at 390 of 15,114 pins; the 1,592 listed input registers are excused
   * - sdc, constrained, exceptions
     - pass, the ``[[timing.offset]]`` entry among them
   * - lock, structure, placement, grid, macros, parasitics, corners, antenna
     - pass, but for rows of the pending list under which nothing fails any more

What failed and what is unchecked
---------------------------------

The routed top misses setup by 1.3 ns and hold by 0.25 ns, since its tree and its repair were both worked out
on placement estimates that the routed wires don't bear out. The static drop is five times its limit. The ECO
stage did not finish, so the timing ECO, its final report and its GDS do not exist, and the GDS of
engine_final_1 (``build/pfs_engine/results/asap7/pfs_engine/base/6_final.gds``, with the lane's GDS of its own
ECO) is the best state. The drc check and the function checks (design, bench, coverage, mutants, gatesim),
equiv, rtl, crossings and record were not run on it, the routing and levels checks were stopped
before they ended, and the whole sign-off run with ``--record`` was not made.
The tree was balanced to the lane views from before the lane's ECO.

Third build: wire length, side margins and interim lane views
=============================================================

The top was built again from synthesis at 80232bb, on 7 threads from the floorplan on. Three changes came from
engine_final_1:

- Every net is buffered to at most 100 um after global placement (``place.tcl``), since a long routed wire on
  the kit's resistive layers took up to 375 ps behind a large buffer. That took 9,656 buffers.
- The lanes' side margins are obstructed on M1 to M6 from the floorplan on, where the router had left its last
  violations and the short.
- The top's floorplan, placement, tree and route read interim lane views, written from the lane after its tree
  on placement estimates (``make lane-cts-views``), so that the top is built while the lane routes. The final
  stage and the ECO read the finished lane's views.

.. list-table:: Third build, slow corner
   :header-rows: 1

   * - run
     - stage
     - setup WNS, TNS
     - hold WNS
     - overflow
   * - engine_place_11
     - placement, ideal clocks, placement parasitics
     - −165.4 ps, −231.6 ns
     - −33.0 ps
     -
   * - engine_cts_7
     - tree and repair (9,090 hold buffers), placement parasitics
     - −25.9 ps
     - +8.3 ps
     -
   * - engine_grt_13
     - global route, 10 passes, on its own parasitics
     - −416.8 ps, −661.4 ns
     - −134.2 ps
     - 146

The tree stage took 77 minutes, 70 of them in setup and hold repair. The global route overflowed by 146 (61 on
M2, 58 on M4, 22 on M6) against 254 in engine_grt_12, and its timing on the route's own parasitics is a third
of engine_grt_12's −1,239 ps. The guides run 1.28 times the half perimeter at the median (2.15 at the 90th
percentile, summed over layers), so the routed wires are not the long detours that engine_grt_12 suggested.
What costs the most is clock skew that the placement estimate hides. The worst path runs from the core reset's
last synchronizer stage to the enable of an input buffer's clock gate, launched at 791.9 ps and captured at
335.8 ps, because the gate sits high in the tree and the input gates are advanced on purpose:

.. code-block:: text

   791.9  u_core_reset.rst_n_out$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
  1604.1  u_ingress.u_buffer.g_entry[1].u_gate.u_icg/ENA (ICGx4_ASAP7_75t_L)
   335.8  clock network delay at the gate
          -416.8   slack (VIOLATED)

The next paths are the merge collector's, launched at 751.5 ps and captured at 647.8 ps with 1.2 ns of logic.
Balancing the leaves on the routed clock nets and a local copy of the reset for the input gates are the next
steps.

Power grid
----------

A model of the static drop in OpenROAD's analyzer, with the kit's layer resistances, each lane's 49.22 mW fed
through its M6 pins and the sign-off feed points, read 10.39% on VDD and 11.35% on VSS on this grid, near the
sign-off figures of engine_final_1 (9.98% and 9.16%), with the worst points in the same places. Most of the drop
(53.4 mV of 65.5 mV at ``u_lane3``) is the spread of each bump's current from a single point into a 1.6 um M9
strap. With M8 at its maximum width of 2 um on a 6 um pitch, M9 at 20 um under each column of bumps, M7 on a
7.2 um pitch (15% of the layer) and each bump fed over a 16 um pad, the model read 1.36% and 1.25%:

.. list-table:: Drop in the model (VDD, VSS)
   :header-rows: 1

   * - grid
     - one point a bump
     - 16 um pad
   * - current (M7 10.8 um, M8 and M9 1.6 um at 25 um)
     - 10.39%, 11.35%
     -
   * - M8 2 um at 6 um, M9 20 um at 50 um
     - 1.78%, 1.68%
     - 1.66%, 1.52%
   * - and M7 at 7.2 um
     - 1.48%, 1.38%
     - 1.36%, 1.25%

Fourth build: reset, and leaves balanced on the global route
============================================================

The top with the reworked grid (engine_place_12) was given its tree and routed globally at 08d51cb and f162a4c,
against the interim lane views. Two changes came from engine_grt_13:

- The core reset's two output registers are clocked 180 ps ahead of the register mean (``cts.tcl``, with
  ``pfs_join_early`` in ``clock.tcl``, which the input buffers' clock gates also use). The last stage moved from
  513.3 to 330.6 ps; the synchronizer's middle stage found no tree net early enough and moved only from 499.8 to
  480.8 ps.
- After the global route, ``global_route.tcl`` balances the register leaves again on the route's parasitics, to
  their 90th percentile, leaving out the branches that are early on purpose, and then delays the lanes' clock
  pins to keep their place against the new register mean. The router must be in its incremental mode before the
  delay stages are made: the first run (engine_grt_14) made them outside it, and the router's callback crashed
  (signal 11 in ``grt::GlobalRouter::addDirtyNet``) when detailed placement moved them.

.. list-table:: Fourth build, slow corner
   :header-rows: 1

   * - run
     - stage
     - setup WNS, TNS
     - hold WNS
     - overflow
   * - engine_place_12
     - placement, ideal clocks, placement parasitics
     - −184.6 ps, −226.0 ns
     - −25.8 ps
     -
   * - engine_cts_8
     - tree and repair, placement parasitics
     - −42.0 ps
     - −15.1 ps
     -
   * - engine_grt_14
     - global route, on its own parasitics, before the leaf balance
     - −550.3 ps, −831.4 ns
     - −177.9 ps
     - 258
   * - engine_grt_16
     - the same route after the leaf balance (2,263 stages) and 25 lane stages
     - −444.0 ps, −776.8 ns
     - −187.3 ps
     -

The tree stage took 102 minutes, 93 of them in repair. On the global route the register leaves spread from
673 to 856 ps (5th to 95th percentile 694 to 809 ps), against 501 to 528 ps on placement estimates; after the
balance they lie between 770 and 839 ps (783 to 815 ps). The reset paths are no longer among the worst. The
worst path now runs between the merge collector's ungated pick registers and its gated key registers:

.. code-block:: text

   805.2  u_merge.u_collect.pick_limit[35]$_DFFE_PP_/CLK, late; the last leaf stage alone takes 152.0 ps
  2025.3  u_merge.u_collect.collector_keys[254]$_DFF_P_/D
   661.6  clock at the capturing register, early: behind u_merge.u_collect.g_collector[0].u_gate on the tree
          that the builder makes for the clock gates
          -444.0   slack (VIOLATED)

Three causes show in it. The tree is about 800 ps deep at the slow corner, so the 5% early and late derates
alone take about 75 ps from every path whose registers share only the root. The capturing register is clocked
earlier than every leaf that the balance reports. An earlier reading of this path took that for gated branches
missing from the balance's list of leaves; a probe on 5_1_grt.odb (placement estimates) found every register leaf
in that list, 13,520 registers on leaves the balance may move and 1,594 behind the branches clocked early on
purpose, with a delay stage of the balance on a leaf of ``g_collector[3]``. The 661.6 ps is the capture's early
arrival, about 730 ps late, so what is left is the spread inside a leaf, which the balance samples at its first
three registers, and the derates. And the logic between the two, 1,220 ps with long wires at the slow corner, is
more than a cycle however the clock is placed.

The global route's overflow rose from 146 to 258 with the reworked grid (M2 86, M4 120, M6 42).

Detailed route of the fourth build
----------------------------------

The detailed route of engine_grt_16 (engine_route_4, 7 threads) took 4 hours 16 minutes at a peak of 25.5 GB.
It left 45,052 violations after its first pass, 9,129 after the second and 6,835 after the third, and was down
to 5 by about the 21st pass, where it stayed to the end. All 5 are shorts of one signal net against the
obstructions of a lane pin's stack at (339.1, 114.4) um, one on each layer from M2 to M6. The final stage
(engine_final_2) ran to its end with the lane's GDS merged, and a whole sign-off run was started on it, but the
machine was replaced before their figures were read, and the databases went with it. So the reworked grid and
the fourth build are still not judged by the sign-off command, and the last figures of a routed top remain those
of engine_final_1.

The passes after the count reached 5 changed nothing. The stack at the lane pin needs a look at the pin's obstruction in the lane's abstract before
the next detailed route.

Fifth build: route, final and a whole sign-off run
--------------------------------------------------

The top was built again from a clean build folder with the same scripts as the fourth build, and its tree and
global route came out with the same figures (engine_cts_10 and engine_grt_18: −444.0 ps, TNS −776.8 ns, hold
−187.3 ps, overflow 258). The detailed route now runs on 11 threads and stops after 30 passes. It waited 45
minutes for the lane's detailed route to finish, for memory, and then took 70 minutes:

.. code-block:: text

   pass      0      1     2    3   4   5 ... 29
   count 45052   9129  6835  342  88  34 ...  5 from pass 17 on

The 5 left are the same kind as in engine_route_4, and all on one net. ``net20879`` joins two repeaters in the
spine, ``place20888`` at (326.2, 96.9) um and ``wire27603`` at (353.3, 95.3) um, just below the mouth of the
channel between lanes 1 and 2, where the spine is most crowded. The router took it up into the channel and
dropped a stack from M6 to M2 at (339.1, 111.9) um, inside the 2.16 um side margin of ``u_lane1`` that the
floorplan obstructs on the lane's layers:

.. code-block:: text

   violation type: Short
     srcs: obstruction: ... net:net20879
     bbox = (339.1510, 111.9240) - (340.3080, 111.9420) on Layer M2

Nothing else shares the shapes, so LVS passes. The fix is a floorplan one: obstruct M2 to M6 over the whole
channel above the spine, so that no guide leads there. That needs a new floorplan and everything after it, and
was not made here.

The final stage (engine_final_3) merged the lane's GDS and ran to its end. The whole sign-off run with
``--record`` on it (engine_signoff_1, 11 jobs) is the first of the top:

.. code-block:: text

   fail setup/func/SS: -0.54065 ns (at least 0), u_merge.u_collect.pick_limit[35]$_DFFE_PP_/QN to
     u_merge.u_collect.collector_keys[254]$_DFF_P_/D; 5957 of 34008 endpoints miss, by 1098 ns in all
   fail hold/func/SS: -0.21277 ns (at least 0), u_core_reset.u_sync.q$_DFF_P_/QN to
     u_gather_arbiter.m_gather_data[0]$_DFF_P_/SI; 1396 of 33995 endpoints miss, by 70.72 ns in all
   fail slew/func/SS: 1246 pins over; worst place20604/A 0.9148 ns (at most 0.32)
   fail slew/func/TT: 240.74 ps (at most 60), u_core_reset.u_sync.q$_DFF_P_/CLK; 370 of 15114 pins over
   fail rule/M9.W.5: 24 of 'Max. width of M9 : 2000nm' at (337.50, 157.95) in pfs_engine ... and 21 more
   SIGNOFF FAIL pfs_engine (not signed off): 15 passed; failed: gatesim, equiv, crossings, ir, lvs, record;
     open: size, rtl, routing, drc, slack, clocks, electrical, levels, goals

.. list-table:: Top, last routed build against the one before
   :header-rows: 1

   * - figure
     - engine_final_1 (1f2042a)
     - engine_signoff_1 (08f5d19)
   * - setup WNS at SS
     - −1.295 ns (5,852 endpoints)
     - −540.6 ps (5,957 endpoints)
   * - hold WNS, SS and FF
     - −0.187 ns, −0.247 ns
     - −212.8 ps, −162.5 ps
   * - signal slew misses at SS
     - 3,862 (worst 1.317 ns)
     - 1,246 (worst 0.915 ns)
   * - port skew
     - 238.6 ps
     - passes (42.1 ps)
   * - static drop, VDD and VSS
     - 9.98%, 9.16%
     - 0.98%, 0.90%
   * - router violations
     - 5 (one short at lane 2's margin)
     - 5 (shorts of one net at lane 1's margin)

The gate-level runs, equivalence, crossings, LVS and IR drop pass, and failed only because their pending rows
still stood. The reworked grid brought the drop under the 2% limit, but its M9 straps are 20 um wide, and the
deck holds M9 to 2 um (M9.W.5), which the earlier runs did not check. Each strap must become a row of straps of
at most 2 um under its bump column. The rtl check could not match 6,540 of the 14,980 registers to the RTL and
found 17 that differ, in the ingress and the attribute steering. The unpacked array ``drops_before_q`` there is
named by element and bit in the synthesized netlist, and some of its elements appear only in the final netlist.
Equivalence with the synthesized netlist and the gate-level runs pass, so the mismatch is between the RTL as the
check reads it and the netlist's names, but its cause was not settled in this run.

The power figure (58.0 mW) counts the lanes only as their views state it, with no switching inside them; the
lane's own run gives 48.8 mW for each lane.

Flat timing on the same databases (``make measure``) gives the same worst setup and hold as the top's own run.
Of the paths across the lane boundaries, the attribute bus into lanes 2 and 3 misses setup by 356 and 446 ps,
and the lanes' candidate outputs miss hold by 35 to 108 ps at SS. The lanes' registers are clocked 12 to 44 ps
ahead of the top's at SS and up to 49.3 ps ahead at FF (``u_lane1``), just over the 47.2 ps limit. Utilization,
channels and latency pass, and the scan shift and reset checks pass on these netlists.

Sixth build: collector compare, register names, grid and channels
-----------------------------------------------------------------

engine_signoff_1 left four causes that a new build could remove, and this build takes all four from synthesis on.

- The worst setup path (−540.6 ps at SS) ran from the collector's registered copy of the 64th key through the
  39-bit compare and the drop gate into every insertion select of the collectors' key registers. On that run's
  parasitics, 804 of the failing endpoints start at that register. The compare now works in
  the grant cycle on the values that the pick register takes, and the register keeps its one result bit
  (Specification, section Die, changes after freeze). The bench, coverage and the mutant draw pass unchanged.
- The rtl check left 6,557 of 14,980 registers unmatched. The synthesis memory passes had widened some unpacked
  register arrays, for example the steering's ``drops_after_q`` (eight words of 4 bits) into two words of 16
  bits, so the flip-flops lost the element names that the check pairs with its own reading of the RTL. The
  ingress registers that depend on the drop counts then showed as differing. A random simulation of the
  steering unit alone, the RTL against both netlists, showed no difference in function, and one swapped bit in
  the netlist was caught. The synthesis hook now maps the register arrays to flip-flops by element before the
  memory passes. The rtl check alone on the new floorplan netlist (rtltrial_1) passes, with 6 of 49,167 points
  left to random cycles.
- The grid's M9 straps were 20 um wide against the 2 um width rule. Each bump column now has four straps of
  1.8 um, 4.4 um apart, under its 16 um pad. pdngen connected only every other strap to M8, and dropped the
  rest, when they stood 2.8 or 3 um apart. The bump list feeds every strap under a pad (2,352 feed points).
- The router took one net up the channel between lanes 1 and 2 into ``u_lane1``'s margin. Each channel is now
  obstructed on M1 to M6 together with the margins on either side.

.. list-table:: Sixth build against the fifth, slow corner
   :header-rows: 1

   * - stage
     - fifth build
     - sixth build
   * - placement, setup WNS and TNS
     - −184.6 ps, −226.0 ns (engine_place_13)
     - −119.6 ps, −77.1 ns (engine_place_14)
   * - tree, setup and hold WNS
     - −42.0 ps, −15.1 ps (engine_cts_10)
     - −56.3 ps, −45.2 ps (engine_cts_11)
   * - global route, setup WNS, TNS and hold WNS
     - −444.0 ps, −776.8 ns, −187.3 ps (engine_grt_18)
     - −480.6 ps, −628.5 ns, −115.1 ps (engine_grt_21)
   * - global route overflow
     - 258
     - 101
   * - detailed route
     - 5 violations after 30 passes, about 70 minutes
     - 0 after the 8th pass, 58 minutes, 26.7 GB (engine_route_6)

The tree's hold repair added only 102 buffers and stopped at −45.2 ps, because the remaining endpoints had no
setup room at the 0 ps margin. On the global route, 912 register leaves spread from 701 to 830 ps (5th to 95th
percentile), and two rounds of delay stages (2,409 and 255) brought them to 784 to 836 ps.

Hold is mostly lost on the routed wires, so a repair on the global route's parasitics, before the detailed
route, would route its buffers with everything else. Two tries in the route hook stopped with EST-0104
(inconsistent parasitics state): one inside the router's incremental mode (engine_grt_19), and one with the
estimate taken after that mode, as the flow's own repair does it (engine_grt_20). The step was taken out
again, and the hook is as in the fifth build.

The timing ECO (``flow/pfs_engine/eco.tcl``) was tried on the fifth build's final database (engine_eco_2). It
added 1,131 delay stages to the early leaves, which took setup from −540.6 to −595.5 ps, and 120 buffers for
slew and load. Its hold repair added 8,904 buffers and reached +4.3 ps on the extracted wires. With 10,930 new or
changed cells, the nets within 2 um of them came to 84,645, most of the top, and the incremental global route of
those had not finished after 15 minutes when it was stopped. An ECO that changes this much must route the whole
top again, from a full global route.

The final stage (engine_final_4) merged the lanes' GDS, and the whole sign-off run with ``--record`` on it
(engine_signoff_2, 11 jobs) gives these figures against the fifth build:

.. list-table:: Sign-off of the fifth and sixth builds
   :header-rows: 1

   * - figure
     - engine_signoff_1 (08f5d19)
     - engine_signoff_2 (eb6a4fe)
   * - setup WNS at SS, TT and FF
     - −540.6, −318.2, −200.3 ps
     - −584.9, −279.7, −100.8 ps
   * - setup endpoints and TNS at SS
     - 5,957, −1,098 ns
     - 5,124, −896.8 ns
   * - hold WNS at SS and FF
     - −212.8, −162.5 ps
     - −129.7, −138.0 ps
   * - signal slew misses at SS
     - 1,246 (worst 0.915 ns)
     - 1,450 (worst 0.747 ns)
   * - clock slew misses at TT
     - 370 (worst 240.7 ps)
     - 215 (worst 540.1 ps)
   * - port skew
     - passes
     - 112.2 ps at ``m_gather_valid``
   * - router violations
     - 5
     - 0 (routing passes)
   * - DRC
     - 24 markers of M9.W.5
     - passes (397 of 1,984 windows)
   * - IR drop
     - passes (VDD 0.98%, VSS 0.90%)
     - passes (VDD 1.52%, VSS 1.40%)
   * - rtl check
     - 6,557 registers unmatched, 17 differing
     - passes
   * - cells in the final netlist
     - 59,209
     - 59,082

The collector's insertion paths now miss by at most about 396 ps (OpenSTA on the run's parasitics), against
540.6 ps, and the worst setup path is now the core reset's. Its output register, clocked early on purpose,
drives 1.3 ns of buffered wire across the spine into clock-gate enables such as the query buffer's write gate,
whose clock arrives at 458 ps, 283 ps before the registers' mean:

.. code-block:: text

   u_core_reset.rst_n_out$_DFF_P_/CLK                      0.514
   ... a dozen repeaters and gates ...
   u_query_buffer.u_write_gate.u_icg/ENA                   1.910 arrival
   u_query_buffer.u_write_gate.u_icg/CLK                   1.401 (next edge)
   slack                                                  -0.585

A reset that reaches every clock gate in one cycle cannot meet this on a 600 um die. The reset needs a
register stage near each group of gates, which is an RTL change for a later build. The top's hold misses are
now those behind the lanes' outputs and the early input registers (1,090 endpoints at SS, 3,633 at FF), and the
ECO that would repair them has not run on this build.

The clock slew miss at ``u_core_reset.u_sync.q`` (540.1 ps at TT) is also the run's minimum-pulse-width miss.
That register and the core reset's output register are joined high in the tree to clock them early, on a net
that the route left long. ``m_gather_valid`` is 112 ps off the registers' mean at the west port, which the ECO's
port-register move was written for.

``make measure`` on engine_final_4 and lane_eco_8 gives flat setup −584.9 ps and hold −129.7 ps at SS, and
−100.7 ps and −153.5 ps at FF. At the lane boundaries the attribute bus into lanes 2 and 3 misses setup by 327
and 446 ps, the lanes' candidate outputs now miss setup by 33 to 167 ps into the candidate buffers' clock-gate
enables, and their gather and candidate outputs miss hold by 30 to 102 ps at SS. ``u_lane1``'s registers are
clocked 55.5 ps ahead of the top's at SS and 62.1 ps at FF against 47.2 ps: the route stage put its clock pin
at 418.4 ps against 438.5 to 455.9 ps for the other lanes, with the same 21 delay stages each. Utilization
(lane 58.0% of its free core, 53.9% at its start), SLVT (6.5% of the top's cells, 4.5% of the engine's),
channels (5.292 um, no instance in them) and latency (20 and 4 cycles) pass.

The run gives **SIGNOFF OPEN**: 23 checks pass, among them rtl, routing, drc, IR drop, LVS, equivalence,
crossings, the gate-level runs, bench, coverage, mutants and power, and only size, slack, clocks, electrical,
levels and goals stay open, each on its pending row. The power check now counts each lane with the 48.83 mW of
its own run, so the top's figure is 253.8 mW where engine_signoff_1 gave 58.0 mW with the lanes as their views
state it, and the drop of 1.52% on VDD (against 2%) includes that current on the new straps.

What is not done: the top's ECO, the reset stage near the clock gates, the lanes' clock pin balance and the
slew repair on the routed top. The mutant draw at the top was run again in this run and passes.
