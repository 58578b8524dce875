run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
lane_place_1,pfs_lane,detailed placement (DPL-0033),,,,,,
lane_place_2,pfs_lane,place,-8.52,-14.37,-9.85,,,12722
lane_place_3,pfs_lane,place,9.21,0.00,-9.35,,,12711
engine_synthesis_1,pfs_engine,synthesis (netlist refused by STA-0171),,,,,,
engine_synthesis_2,pfs_engine,synthesis,,,,,,10720
lane_place_4,pfs_lane,place,-218.88,-66421.68,-8.44,,,14875
engine_place_1,pfs_engine,place (constraint check failed on the resets),-2162.40,-4584942.50,1.34,,,105031
ci_global_place_test,pfs_lane,global placement without routability mode (397 s against 478 s),,,,,,
lane_place_5,pfs_lane,place,-219.63,-124542.27,-8.51,,,14887
engine_place_2,pfs_engine,place,-730.86,-1648037.62,1.31,,,124506
engine_grt_1,pfs_engine,global route on engine_place_2 (30 passes stopped at pass 20),,,,21859,,124506
engine_grt_2,pfs_engine,global route on engine_place_2 (5 passes),-1243.78,-2801030.00,1.67,22372,,124506
lane_place_6,pfs_lane,place (tile-buffer choices a cycle ahead; counters and predicate compares restructured),-0.70,-0.70,-9.20,,,14748
lane_place_7,pfs_lane,place (as lane_place_6 plus the candidate FIFO built from score_valid),-23.30,-80.00,-9.00,,,14711
merge_alone_1,pfs_merge,global placement of the merge unit alone before pipelining,-753.00,-2356000.00,,,,
merge_alone_2,pfs_merge,global placement of the merge unit alone after pipelining,-167.00,-314000.00,,,,
engine_synthesis_3,pfs_engine,synthesis after the merge unit's pipelining (62836 cells),,,,,,11400
engine_place_3,pfs_engine,place (lanes of lane_place_7; merge unit pipelined),-328.52,-1173260.62,,,,125019
engine_place_4,pfs_engine,place (spine 82.08 um; port registers held in edge strips),-1255.45,-3762873.25,0.15,,,125300
engine_grt_3,pfs_engine,global route on engine_place_4 (10 passes),-2018.04,-7191081.00,0.64,18651,,125300
engine_place_5,pfs_engine,place (spine 99.9 um; routability mode off),-638.44,-1881569.88,0.69,,,125200
engine_grt_4,pfs_engine,global route on engine_place_5 (10 passes),-1106.14,-3239341.00,0.99,84,,125200
engine_cts_1,pfs_engine,cts on engine_place_5 with the placed lane's views (1.3 ns insertion; stopped in repair),-2867.82,,-1769.86,,,
engine_place_6,pfs_engine,place (merge unit write-back register; west pins over the full edge),-427.73,-350012.44,0.50,,,124939
engine_place_7,pfs_engine,place (west pins level with the spine),-330.59,-312042.84,1.80,,,124864
engine_cts_2,pfs_engine,cts on engine_place_7 with interim lane views (hold repair stopped at 15406 buffers; RSZ-0060),-226.23,-367810.20,-141.95,,,
engine_cts_3,pfs_engine,cts on engine_place_7 with interim lane views (hold repaired below -100 ps only),-226.75,,-100.06,,,
lane_cts_1,pfs_lane,clock tree (SRAM clock pins on the nearest register leaf),0.22,0.00,-84.09,,,16482
lane_cts_2,pfs_lane,clock tree (each SRAM on its own clock buffer),0.23,0.00,-48.29,,,16452
lane_grt_1,pfs_lane,global route (hold repair of the stage skipped),-2.04,-5.35,-56.61,0,,16456
lane_grt_2,pfs_lane,global route (hold repaired on the placement estimate and routed again),-67.66,-376.57,-16.53,0,,17025
lane_grt_3,pfs_lane,global route (as lane_grt_2 then setup repair on the global-route wires),-9.86,-12.14,-16.96,0,,17025
engine_grt_5,pfs_engine,global route of engine_cts_3 in the flow (stock 30 passes; stopped at pass 10),,,,487,,
engine_grt_6,pfs_engine,global route of engine_cts_3 allowing congestion (clock spacing rules dropped one net a round; stopped after 5 rounds),,,,,,
engine_grt_7,pfs_engine,global route of engine_cts_3 without clock spacing rules (stopped in the slew repair on global-route wires),,,,364,,
engine_grt_8,pfs_engine,global route of engine_cts_3 without repair (GRT-0116 at the incremental call after power recovery),,,,364,,
lane_final_1,pfs_lane,detailed route and finish of lane_grt_3 (3 router violations left),-19.21,-86.35,-8.00,0,3,17025
merge_alone_3,pfs_merge,detailed placement of the merge unit alone after the write-back register,55.58,0.00,,,,
engine_synthesis_4,pfs_engine,synthesis after the merge unit's write-back register (61413 cells),,,,,,11346
engine_grt_9,pfs_engine,global route of engine_cts_3 allowing congestion at every call (EST-0005 after the antenna step),,,,387,,
engine_grt_10,pfs_engine,global route of engine_cts_3 (10 passes; no repair or antenna step; congestion left to the detailed router),,,,387,,
engine_route_1,pfs_engine,detailed route of engine_grt_10 (stopped in the second pass; 53816 violations after the first),,,,387,53816,
attr_alone_1,pfs_engine,place (top from synthesis at 4 threads; ingress head decoded per entry and its reports registered; -301.67 before),-81.95,-22371.12,-18.27,,,125182
engine_place_8,pfs_engine,place (west pins over the lowest 150 um; density 0.62; RTL before the steering fix),-388.89,-306166.38,-17.09,,,124877
engine_cts_4,pfs_engine,tree trials on engine_place_7 without repair (lanes joined after the tree; leaves balanced; chains in leaf order; input registers ahead),-391.35,,-103.50,,,
engine_place_9,pfs_engine,place (as engine_place_8 at density 0.40),-375.56,-457521.12,-17.12,,,124978
engine_cts_5,pfs_engine,cts on engine_place_9 (new tree; 7920 hold buffers),-172.40,,7.50,,,
engine_grt_11,pfs_engine,global route of engine_cts_5 (10 passes),,,,376,,
engine_place_10,pfs_engine,place (RTL 1d60ce3; west pins over 150 um; density 0.40),-181.21,-248379.56,-15.88,,,125270
engine_cts_6,pfs_engine,cts on engine_place_10 (new tree; 8883 hold buffers),-17.74,-1652.20,7.62,,,
engine_grt_12,pfs_engine,global route of engine_cts_6 (10 passes),,,,254,,
lane_eco_1,pfs_lane,timing ECO on lane_final_1 (repair and hold buffers; lane routed again; threshold-voltage swaps on the extracted result; 3 router violations at the stacked SRAM edges),12.20,0.00,3.92,0,3,17119
lane_signoff_1,pfs_lane,whole sign-off run on lane_eco_1 (slack and electrical pass; routing open on the 3 SRAM-edge violations; gatesim fails in the merge unit's assertion at time 0),10.40,0.00,6.40,,3,
engine_route_2,pfs_engine,detailed route of engine_grt_12 (11 passes; 100 minutes on 10 threads),,,,254,5,
engine_final_1,pfs_engine,fill and final of engine_route_2 with the lane's GDS merged (sign-off timing on extracted parasitics),-1295.00,-2110000.00,-246.52,,5,126970
engine_eco_1,pfs_engine,timing ECO on engine_final_1 (leaf balance 2601 stages; 13166 hold buffers; stopped in the incremental global route of 26216 nets),,,,,,
lane_cts_3,pfs_lane,cts (SRAMs stacked 1.08 um apart; bench of c20ef2d),0.00,,-56.77,,,
lane_grt_4,pfs_lane,global route of lane_cts_3,-4.05,,,0,,
lane_route_1,pfs_lane,detailed route of lane_grt_4 (DRT-0255: no path to the lower tile bank's M4 pins; which the 1.08 um gap put between tracks),,,,0,,
lane_cts_4,pfs_lane,cts (SRAMs stacked 0.96 um apart; 13778 hold buffers),-18.36,,-46.62,,,
lane_grt_5,pfs_lane,global route of lane_cts_4 (7913 more hold buffers; setup repair on global-route wires),-31.44,,-8.44,0,,17080
engine_place_11,pfs_engine,place (every net buffered to 100 um; lanes' side margins obstructed; interim lane views),-165.42,-231578.94,-33.03,,,126019
engine_cts_7,pfs_engine,cts on engine_place_11 (9090 hold buffers; 70 minutes of repair),-25.88,,8.28,,,
engine_grt_13,pfs_engine,global route of engine_cts_7 (10 passes; timed on its own parasitics),-416.82,-661432.56,-134.24,146,,
engine_route_3,pfs_engine,detailed route of engine_grt_13 (stopped in its first pass after 44 minutes for memory beside the lane's route),,,,146,,
engine_place_12,pfs_engine,place with the reworked grid (d6eb065; M7 at 7.2 um; wide M8 and M9),-184.55,-226042.30,-25.77,,,126025
lane_route_2,pfs_lane,detailed route of lane_grt_5 on 6 threads (first pass 26732 violations after 59 minutes; second pass at 60% with 14634 and 26.7 GB when stopped),,,,0,14634,
lane_grt_6,pfs_lane,global route of lane_cts_4 again on 10 threads (hold repair on placement estimates and setup repair on its wires),-19.38,-19.38,-7.65,0,,17107
lane_route_3,pfs_lane,detailed route of lane_grt_6 on 10 threads (0 violations after 8 passes; 2 h 31 min for the stage),,,,0,0,
lane_final_2,pfs_lane,fill and final of lane_route_3 (flow timing on extracted parasitics),-24.62,-487.82,-10.98,,0,16503
lane_eco_2,pfs_lane,timing ECO on lane_final_2 with new cells (1289 cells; routing over the old wires stopped with DRT-1231 and the whole reroute ran out of memory),,,,,,
lane_eco_3,pfs_lane,timing ECO on lane_final_2 by threshold-voltage swaps alone (1238 swaps; 4.4% SLVT),1.10,0.00,-4.05,,0,
engine_cts_8,pfs_engine,cts on engine_place_12 (core reset registers clocked 180 ps ahead of the mean; 102 minutes),-41.95,,-15.07,,,
engine_grt_14,pfs_engine,global route of engine_cts_8 before the leaf balance on its wires (the balance then crashed the router's callback),-550.34,-831404.38,-177.85,258,,
engine_grt_16,pfs_engine,global route of engine_cts_8 with the leaves balanced on its wires (2263 stages) and the lane pins delayed (25 stages),-444.04,-776801.44,-187.32,,,
lane_signoff_2,pfs_lane,whole sign-off run with --record on lane_eco_3 (routing; drc; lvs; gatesim; hold and slew pass; setup at one input port path; one clock pin's slew and the scan outputs' port buffers fail; two pending rows were stale),-11.94,,4.49,,0,
lane_eco_4,pfs_lane,timing ECO with new cells on lane_final_2 (their detailed route over the kept wires beside the top's detailed route; stopped by the memory watch at 23.7 GB),,,,,,
engine_route_4,pfs_engine,detailed route of engine_grt_16 on 7 threads (45052 violations after the first pass; 5 left from about the 21st pass on; 4 h 16 min; 25.5 GB),,,,,5,
lane_eco_5,pfs_lane,timing ECO with new cells on lane_final_2 (dry run to its global route: 4 clock pins moved; 2 port buffers; 304 nets to route again; the full run stopped by the memory watch beside the top's final stage),,,,,,
engine_final_2,pfs_engine,fill and final of engine_route_4 with the lane's GDS merged (ran to its end; figures not read and databases lost when the machine was replaced),,,,,,
lane_cts_5,pfs_lane,cts (rebuild on a new machine; the same figures as lane_cts_4),-18.36,,-46.62,,,
lane_grt_7,pfs_lane,global route of lane_cts_5 on 10 threads (hold and setup repair; then 4 far clock pins moved and 2 scan output port buffers before the detailed route),-31.44,,-8.44,0,,17080
lane_route_4,pfs_lane,detailed route of lane_grt_7 on 10 threads (0 violations; 51 minutes; 30.0 GB),,,,0,0,
lane_final_3,pfs_lane,fill and final of lane_route_4 (flow timing on extracted parasitics; 65% utilization),-23.91,-347.40,-11.35,,0,17080
lane_eco_6,pfs_lane,timing ECO on lane_final_3 (2 clock pins at 55.6 ps rewired; the detailed route over the kept wires stopped twice with DRT-1231 and left 1506 violations; not used),,,,,1506,
lane_eco_7,pfs_lane,timing ECO on lane_final_3 (no clock pin over 58 ps and the scan outputs buffered; so no new route; 789 threshold-voltage swaps; 4.3% SLVT),0.37,0.00,-0.45,,0,17080
lane_signoff_3,pfs_lane,whole sign-off run with --record on lane_eco_7 (setup; hold; clock slew; port buffers; routing; drc; lvs and gate-level runs pass; signal slew at 41 pins and mutants open; two pending rows stale),1.16,,2.46,,0,
engine_cts_9,pfs_engine,cts on the rebuilt top (the same build as engine_cts_8; 46 minutes),,,,,,
engine_grt_17,pfs_engine,global route of engine_cts_9 with the leaves balanced (the same figures as engine_grt_16),-444.04,-776801.44,-187.32,,,
lane_cts_6,pfs_lane,cts (rebuild on a fresh build folder; the same figures as lane_cts_5),-18.36,,-46.62,,,
lane_grt_8,pfs_lane,global route of lane_cts_6 on 10 threads (the flow's slew and load repair at a 20% margin: 15 buffers in 12 nets; then hold and setup repair and the cell edits before the detailed route),-31.32,,-8.77,0,,17083
lane_route_5,pfs_lane,detailed route of lane_grt_8 on 10 threads (0 violations; 51 minutes; 30.0 GB),,,,0,0,
lane_final_4,pfs_lane,fill and final of lane_route_5 (flow timing on extracted parasitics; 65% utilization; no slew miss in the flow's report),-28.12,-268.58,-8.71,,0,17084
lane_eco_8,pfs_lane,timing ECO on lane_final_4 (nothing to route; 907 threshold-voltage swaps; 4.3% SLVT),-0.05,-0.05,-1.49,,0,17084
lane_signoff_4,pfs_lane,whole sign-off run with --record on lane_eco_8 (every check passes but mutants; signal slew passes; electrical failed only on its stale pending row),2.79,,3.15,,0,
lane_signoff_5,pfs_lane,whole sign-off run with --record on lane_eco_8 with the pending list up to date (SIGNOFF OPEN: 26 checks pass; the mutant draw open at 24 of 30),2.79,,3.15,,0,
engine_place_13,pfs_engine,place (rebuild on a fresh build folder; the same figures as engine_place_12),-184.55,-226042.30,-25.77,,,
engine_cts_10,pfs_engine,cts on engine_place_13 (the same figures as engine_cts_8),-41.95,,-15.07,,,
engine_grt_18,pfs_engine,global route of engine_cts_10 with the leaves balanced (the same figures as engine_grt_16),-444.04,-776801.44,-187.32,258,,
engine_route_5,pfs_engine,detailed route of engine_grt_18 on 11 threads stopped after 30 passes (45052 violations after the first; 5 from the 17th pass on; about 70 minutes after 45 waiting for the lane's route; 27.9 GB),,,,258,5,
engine_final_3,pfs_engine,fill and final of engine_route_5 with the lane's GDS merged,,,,,5,184819
engine_signoff_1,pfs_engine,whole sign-off run with --record on engine_final_3 (SIGNOFF FAIL; 15 checks pass; IR drop; LVS; equivalence; crossings and gate-level runs pass; timing; slew; routing; drc; rtl; size; levels and goals open; six pending rows stale),-540.65,-1098000,-212.77,,5,
engine_eco_2,pfs_engine,timing ECO on engine_final_3 (leaf balance 1131 stages; setup -595.5 ps after repair; 120 slew buffers; 8904 hold buffers; hold +4.3 ps on the extracted wires before rerouting; stopped after 15 minutes in the incremental global route of 84645 nets),-595.54,-917829.5,4.32,,,
rtltrial_1,pfs_engine,rtl check alone on the floorplan netlist of the top synthesized with its register arrays mapped by element (passes 8 of 8 items; 6 of 49167 points on random cycles),,,,,,
engine_place_14,pfs_engine,place (merge collector compares in the grant cycle; register arrays mapped by element; M9 straps of 1.8 um; lane channels obstructed),-119.57,-77108.41,-25.22,,,125927
engine_cts_11,pfs_engine,cts on engine_place_14 (102 hold buffers; setup repair on the worst 5% of endpoints),-56.31,,-45.19,,,
engine_grt_19,pfs_engine,global route of engine_cts_11 with hold repair in the route hook inside the router's incremental mode (stopped with EST-0104 after the leaf balance; register leaves 784 to 836 ps between the 5th and 95th percentile),-449.59,-560277.75,-207.99,,,
engine_grt_20,pfs_engine,global route of engine_cts_11 with the hold repair after the router left its incremental mode as in the flow's own repair (EST-0104 again at the parasitics estimate before the repair; the step is left out),-449.59,-560277.75,-207.99,,,
engine_grt_21,pfs_engine,global route of engine_cts_11 with the leaves balanced (2409 and 255 delay stages; leaves 784 to 836 ps between the 5th and 95th percentile),-480.57,-628536.75,-115.06,101,,
engine_route_6,pfs_engine,detailed route of engine_grt_21 on 11 threads (45805 violations after the first pass; 0 after the 8th; 58 minutes; 26.7 GB),,,,101,0,
engine_final_4,pfs_engine,fill and final of engine_route_6 with the lane's GDS merged,,,,,0,
engine_signoff_2,pfs_engine,whole sign-off run with --record on engine_final_4 (SIGNOFF OPEN; 23 checks pass; rtl; routing; drc; IR drop 1.52%; LVS and equivalence pass; size; slack; clocks; electrical; levels and goals open on their pending rows),-584.94,-896800,-137.97,,0,
engine_size_1,pfs_engine,size check alone on the synthesized netlist of the sixth build against the corrected planned size of 128000 cells (63934 cells; passes),,,,,,
lane_mutants_1,pfs_lane,mutant draw alone with patience = 6 (24 of 30 and 19 of 20; every proof still limited to 20 CPU seconds; 5.4 minutes),,,,,,
lane_mutants_2,pfs_lane,bench; coverage and mutant draw (bench and coverage pass; 24 of 30 and 19 of 20 with the same six survivors; 7.0 minutes),,,,,,
engine_mutants_1,pfs_engine,bench; coverage and mutant draw (all pass; 27 of 30 and 18 of 20; 12.7 minutes),,,,,,
engine_mutants_2,pfs_engine,mutant draw alone with patience = 1 (27 of 30 and 18 of 20; proofs still limited to 74 CPU seconds; 11.9 minutes),,,,,,
engine_place_15,pfs_engine,place (attribute bus stages under lanes 1 and 3; credit and end pulse registers of lanes 2 and 3 under lane 2; candidate and request buffers gated from their own state; 3 threads),-68.80,-18641.41,-24.89,,,125978
engine_grt_22,pfs_engine,global route of engine_cts_11 with its clock trunk nets on M5 to M7 (no balance; -351.2 ps without the core reset's paths; 1874978 um of wire),-556.94,-544765.31,-189.14,513,,
engine_grt_23,pfs_engine,global route of engine_cts_11 as engine_grt_22 with resistance-aware routing of the worst 10% of nets (M6 overflow 365; -398.3 ps without the core reset's paths),-565.71,-507207.88,-129.04,426,,
engine_grt_24,pfs_engine,global route of engine_cts_11 as engine_grt_22 with 10% held back on M4 to M7 (no overflow; 1679219 um of wire; -233.1 ps without the core reset's paths against -80.9 ps on the new placement estimate),-399.23,-309571.41,-121.58,0,,
engine_grt_25,pfs_engine,global route of engine_cts_11 as engine_grt_24 with the worst 10% of nets routed first (identical to engine_grt_24),-399.23,-309571.41,-121.58,0,,
engine_grt_26,pfs_engine,slew and load repair at a 20% margin on engine_grt_21's global route (639 slews; 937 buffers on 606 nets; 112 resized; 189 s); its hold repair to 35 ps found 24529 endpoints and was stopped after 6 minutes,-382.13,,-115.06,,,
engine_place_16,pfs_engine,place with the seventh build's scripts on the sixth build's synthesis (measured signal wire estimate; scan output port buffers),-176.79,-82865.58,-25.39,,,126070
engine_cts_12,pfs_engine,cts on engine_place_16 (lane pins on a drawn tree at 257.0 to 258.2 ps; leaves 537.5 to 562.8 ps; no early reset; setup repair to -40.2 ps; hold repair to 35 ps on 24709 endpoints stopped after 22100 iterations and +1.6% area with -3.4 ns inside the margin; no database written),-40.18,,-27.34,,,
engine_grt_27,pfs_engine,global route of engine_cts_12's tree without its repair and the route hook up to its repair (no overflow; 1635818 um; -604.3 ps and TNS -839.0 ns before the hook; leaves 736.9 to 767.4 ps after 1962 and 195 stages; lane pins 399.5 to 417.0 ps),-657.86,-728267.75,-221.51,0,,
engine_grt_28,pfs_engine,global route of engine_cts_12's tree without repair to compare clock paths with the placement estimate (latest leaf driver at 689.4 ps against 560.6 ps; trunk nets on M5 to M7 about twice their estimated capacitance with no overflow),,,,0,,
engine_rate_1,pfs_engine,lock; design; bench and coverage at 00349a4 with returns passing in the input buffer of 8 (design; bench and coverage pass; lock had no locked copy beside the checkout to compare and the limits files equal it byte for byte; workload 2.001 cycles per distance; 99.1% of lines and 99.0% of branches),,,,,,
engine_rate_mutants_1,pfs_engine,mutant draw alone at 00349a4 (27 of 30 and 16 of 20; the same survivors as the draw on the RTL before the change; 13.1 minutes),,,,,,
lane_rate_1,pfs_lane,design and bench at 00349a4 through the engine's bench (both pass; workload 2.001 cycles per distance),,,,,,
engine_rate_2,pfs_engine,lock; design; bench and coverage at f544a1b with the ingress's paths shortened (design; bench and coverage pass with every figure as in engine_rate_1; lock had no locked copy beside the checkout and the limits files equal it; 99.1% of lines and 99.0% of branches),,,,,,
engine_rate_mutants_2,pfs_engine,mutant draw alone at f544a1b (27 of 30 and 16 of 20; the same survivors as before the change; 14.5 minutes),,,,,,
lane_rate_2,pfs_lane,design and bench at f544a1b through the engine's bench (both pass; workload 2.001 cycles per distance),,,,,,
ingress_alone_1,pfs_ingress,ingress alone at 439e267 (2-beat input buffer): synthesis; global placement in a 120 um square and repair at 943 ps with ideal clocks (3385 cells),41.2,,,,,
ingress_alone_2,pfs_ingress,ingress alone at 00349a4 (8 beats; returns passing); same steps (14121 cells),-1045.0,,,,,
ingress_alone_3,pfs_ingress,ingress alone at f544a1b (8 beats; selects from registers; pick without the query decision); same steps (13939 cells),-364.4,,,,,
engine_tests_1,pfs_engine,design; bench and coverage on the merged RTL of ae9884b (all pass; workload 2.015; back_to_back 2.575; bunched 2.285 and 2.949; falling 3.656; 14 of 14; 16 of 16; 3 of 3),,,,,,
engine_mutants_3,pfs_engine,lock and mutant draw on the merged RTL of ae9884b (pass; 27 of 30 and 16 of 20; survivors 4; 8 and 10; control 91; 96; 97 and 107; 14.2 minutes on 3 threads),,,,,,
engine_place_17,pfs_engine,place of the eighth build from synthesis at 439e267 (core reset tree; re-pipelined collector and fold; attribute spine stages; lane pins on a drawn tree; measured wire estimate; 7 threads; 10 minutes),1.70,0.00,-25.57,,,126973
engine_cts_13,pfs_engine,cts on engine_place_17 (909 delay stages; leaves 529.7 to 555.0 ps at the 5th to 95th percentile; lane pins 257.0 to 258.2 ps; -487.5 ps before repair; 8633 hold buffers to a 25 ps margin in 269 s; 7.5 minutes),1.99,,-31.11,,,
lane_build_6,pfs_lane,lane rebuilt from an empty build folder at ae9884b with its inputs unchanged since 08f5d19 (synthesis to views; detailed route 0 violations in 52.9 minutes on 10 threads; about 1.6 hours in all),,,-8.77,,0,
lane_signoff_6,pfs_lane,whole sign-off run with --record on lane_build_6 (SIGNOFF OPEN on the mutant draw alone; 27 checks pass; every figure equal to lane_signoff_5; 32 minutes on 4 threads),2.79,,3.15,,0,
engine_grt_29,pfs_engine,global route of engine_cts_13 with the route hook (1018 leaves 610.2 to 754.2 ps before and 705.0 to 753.9 ps after 2340 and 117 delay stages; lane pins 394.6 to 415.6 ps; -327.4 ps with budgets read again on the route; setup repair to -202.7 ps; hold repair on 6320 endpoints stopped after about two hours),-202.69,-21520.00,-174.34,902,,
engine_grt_30,pfs_engine,global route of engine_cts_13 as engine_grt_29 without the hold repair (slew and load repair 880 buffers; setup repair 1297 resized; 26 minutes for the hook; 1917928 um),-234.68,-21911.02,-179.12,902,,
engine_probe_1,pfs_engine,clock nets of engine_cts_13 on the placement estimate against a global route with the stage's settings (wire capacitance on the route 1.88 times the estimate on leaf nets; 2.09 times on the tree builder's trunk nets; 3.96 times on the drawn lane tree; leaf drivers 92.9 ps later on average and up to 226 ps),,,,902,,
lane_kit_frozen_1,pfs_lane,"the frozen lane (timing_eco of the rebuild) extracted with the kit update's raised rules before its kit ECO: 8414 banned instances (7811 INVx1, 203 four-input AOI, 400 four-input OAI); 8 setup endpoints at SS and 3 slews over the limit",-8.14,-34.16,1.27,,,
lane_kit_eco_1,pfs_lane,"kit ECO on lane_kit_frozen_1 (4 threads): 3795 inverters resized in place, 4016 placed again, 603 four-input cells split; repair on the raised parasitics (26 slew buffers, 61 resized, 910 hold buffers); 6222 cells placed again; 40211 nets routed again; detailed route stopped with DRT-1231 in its 2nd pass (3021 violations after the 1st) and its rerun was killed for memory beside the top's detailed route; no database written",10.13,0.00,10.00,,3021,
engine_route_7,pfs_engine,detailed route of engine_grt_30 on 11 threads (66936 violations after the first pass; 8123 after the 4th; 687 after the 14th; 448 after the 16th and 1237 after the 17th; ended unfinished when the work was handed in after about two hours),,,,902,1237,
engine_place_18,pfs_engine,place of the ninth build from synthesis at 24b304c (rate change's ingress and vector buffer: 80780 cells at synthesis; clock wire estimated at 1.9 times the M5 to M7 mean; finished lane views; 4776 west port registers in a strip 23 um wide; worst paths from the attribute steering's input buffer to its ready register; 7 threads; 12 minutes),-230.52,-8648.05,-18.08,,,129408
engine_cts_14,pfs_engine,cts on engine_place_18 (stopped: the tree's legalization found no room for 39 west port and placement buffers beside the west strip's region (DPL-0036); regions taken off before the tree from f28c2d7),,,,,,
engine_cts_15,pfs_engine,cts on engine_place_18 with the strip regions off (clock wire at the routed estimate: register leaves 741.6 to 767.5 ps at the 5th to 95th percentile after 2471 delay stages; lane pins 449.1 to 453.3 ps; -463.1 ps before repair; setup repair stopped at the west input buffer's entries (clocked 125 ps early behind their gates; hold buffers on the port nets); hold repair stopped with RSZ-0064 after 1691 buffers at the query buffer SRAM's write data (its clock 100 ps after the registers'); 14 minutes),-70.93,,-75.45,,,
engine_grt_31,pfs_engine,global route of engine_cts_15 (stopped in the hook's repair: 25710 overflow; 99% of it in the west 50 um below the lanes where the vector buffer's 4184 entry registers filled the west strip; 2290082 um; register leaves 656.3 to 798.2 ps on the route against 741.6 to 767.5 ps on the estimate; 3077 and 102 delay stages; -383.2 ps and hold -172.0 ps after the balance; 35 minutes),-398.12,-624322.25,-154.01,25710,,
engine_place_19,pfs_engine,place of the tenth build from the floorplan at ac6eff8 (inputs that reach more than two registers feed storage: 592 west port registers in a strip 4.3 um wide; worst paths the attribute and vector buffers' ready registers and the distribution's data; 7 threads; 13 minutes),-54.45,-1389.40,-16.20,,,129401
lane_kit_eco_2,pfs_lane,kit ECO on lane_eco (8 threads; all 8414 banned instances replaced; 40211 nets routed again; detailed route stopped with DRT-1231 at an untouched flop's SI pin after its 2nd pass and started again; then 2174 violations from its 7th to its 30th pass on M2 and M3 across the lane; setup -35.8 ps in the flow's report; 91 minutes; not kept),-35.78,-98.48,3.20,,2174,
engine_cts_16,pfs_engine,cts on engine_place_19 (register leaves 719.2 to 779.8 ps at the 5th to 95th percentile after 3938 delay stages; lane pins 425.4 to 428.1 ps; -440.7 ps before repair; hold repair stopped with RSZ-0064 after 3153 buffers on scan hops into the attribute steering and the query buffer; 18.5 minutes),-5.73,,-133.66,,,
engine_grt_32,pfs_engine,global route of engine_cts_16 (no overflow in the first route; 1964193 um; register leaves 599.1 to 799.4 ps on the route and 764.7 to 802.9 ps after 5280 and 49 delay stages; lane pins 424.7 to 441.3 ps; -236.5 ps before the hook; worst setup at clock-gate enables of the vector buffer's entries and the query buffer's write gate (clocked early for input hold); worst hold into the attribute steering's data registers from its input buffer; 534 slew buffers; 27 minutes),-132.43,-7974.38,-297.70,0,,
engine_route_8,pfs_engine,detailed route of engine_grt_32 (stopped after 10 minutes of its first pass: beside lane_kit_eco_3 the machine ran out of memory; timing was not near enough to be worth a route),,,,,,
lane_kit_eco_3,pfs_lane,kit ECO with every wire taken off (killed by the kernel for memory in its first detailed-route pass beside engine_route_8),,,,,,
engine_probe_2,pfs_engine,clock nets of engine_cts_16 on the placement estimate and on a global route with the route stage's settings (not kept): with the clock wire estimated at 1.9 times the M5 to M7 mean the routed wire capacitance is 0.84 of the estimate on 1790 leaf nets and 0.68 on 499 trunk nets and 1.10 on 4153 delay-stage nets; leaf drivers arrive 95.9 ps earlier on the route at the median and between 148.6 ps earlier and 7.4 ps later at the 5th and 95th percentiles,,,,,,
engine_cts_17,pfs_engine,cts on engine_place_19 with the leaf balance behind the registers' clock pins only (register leaves 719.5 to 779.1 ps at the 5th to 95th percentile and 799.4 ps at most against 876.5 ps; lane pins 425.4 to 429.6 ps; hold repair stopped with RSZ-0064 after 17153 buffers; 31 minutes),-29.35,,-102.24,,,
engine_grt_33,pfs_engine,global route of engine_cts_17 (no overflow; 1946982 um; register leaves 577.6 to 783.5 ps on the route and 748.1 to 786.3 ps after 5276 and 23 delay stages with 814.0 ps at most; lane pins 401.9 to 421.7 ps against a register mean of 708.2 ps; -225.8 ps before the hook; worst setup at the clock-gate enables of the vector buffer's entries and the query buffer's write gate (clocked 110 ps ahead for input hold); worst hold on scan hops from early input-register leaves; 32 minutes),-123.30,-8872.80,-252.36,0,,
engine_route_9,pfs_engine,detailed route of engine_grt_33 (stopped at its start: the build was judged at the global route and its timing is not near enough for a route),,,,,,
lane_kit_eco_4,pfs_lane,kit ECO on lane_eco with every wire taken off (12 threads alone; 8414 banned instances replaced by allowed cells of the same function; 910 hold buffers and 26 slew buffers on the raised parasitics; 6222 cells placed again; whole-lane detailed route 0 violations after 5 passes in 29 minutes at 33.2 GB; no banned instance left; 343 threshold-voltage swaps after extraction; 4.4% SLVT; ECO 34 minutes),6.57,0.00,,0,0,
lane_kit_views_1,pfs_lane,views of lane_kit_eco_4 (LEF and one Liberty a corner each in a session of its own; frozen exceptions 3828 banned cells resized and 3983 moved; banned-cell check 0 of 184235 instances in the database and 0 of 93651 in the netlist; hand-off views of the lane with their manifest by make handoff-lane; 3 minutes),,,,,,
lane_kit_signoff_1,pfs_lane,whole sign-off of signoff/pfs_lane_eco.toml on lane_kit_eco_4 with --record at 53c29bc (-j 12; 11 minutes): SIGNOFF FAIL; 26 checks pass among them slack (36 of 36 items; setup +9.3 ps and hold +6.0 ps with the raised capacitance) drc lvs routing ir power and the bench; failed mutants (24 of 30 as on the frozen lane) frozen (18825 exceptions that match no change: cells resized in place and fill) and faults (the banned-cell count printed 'banned of' on its passing line too),9.34,,6.03,,0,
lane_kit_signoff_2,pfs_lane,whole sign-off of signoff/pfs_lane_eco.toml on lane_kit_eco_4 with --record at 6a0f9e4 (-j 12; 12 minutes): SIGNOFF FAIL on the mutant draw alone (24 of 30 as on the frozen lane); 28 checks pass among them slack (setup +9.3 ps at SS and hold +6.0 ps at FF with the raised capacitance) frozen (pins pin order outline and placement with 4593 exceptions) faults (the banned-cell check fails on the frozen netlist) drc lvs routing ir power and the bench,9.34,,6.03,,0,
engine_cts_18,pfs_engine,cts on engine_place_19 with every register at the mean (no input register clocked ahead; built in a build folder of its own from d5ec216; register leaves 719.5 to 779.1 ps at the 5th to 95th percentile after 3938 delay stages; lane pins 428.1 to 446.0 ps; hold repair stopped with RSZ-0064 after 7451 buffers against 17153),-18.78,,-77.25,,,
engine_grt_34,pfs_engine,global route of engine_cts_18 (no overflow; 1942890 um; register leaves 597.0 to 787.1 ps on the route and 723.4 to 787.1 ps after 6013 and 18 delay stages; -281.9 ps before the hook; after repair setup TNS -2.3 ns and hold TNS -6.5 ns against -8.9 and -107.3 ns in engine_grt_33; worst setup at the result unit's and the query buffer's clock-gate enables; worst hold on scan hops into the merge collector; 24 minutes),-89.61,-2253.53,-100.33,0,,
engine_route_10,pfs_engine,detailed route of engine_grt_34 (stopped at its start by plan: judged at the global route),,,,,,
lane_build_7,pfs_lane,lane rebuilt from an empty build folder at 6cd1377 on a new machine with its inputs unchanged since 08f5d19 (synthesis to views; detailed route 0 violations in 64.2 minutes on 10 threads at 30.8 GB beside the top's tree; about 2.2 hours in all; abstract equal to that of its interim views),,,3.15,,0,
lane_cts_views_1,pfs_lane,interim views of lane_build_7 after its tree on placement estimates (make lane-cts-views; one corner to a session; 3 minutes),,,,,,
engine_place_20,pfs_engine,place of the thirteenth build on the interim lane views (lane_cts_views_1; the same abstract as the final views) in a build folder of its own from 6cd1377 (4 threads; 14.6 minutes of global placement),-44.60,-4519.10,-24.88,,,129367
engine_cts_19,pfs_engine,cts on engine_place_20 at 9c907c1 with the clock gates whose leaves are all early delayed ahead of the gate (35 gates; 55 stages; 1878 leaf stages; leaves 771.3 to 799.4 ps at the 5th to 95th percentile; -461.9 ps before repair; hold repair stopped with RSZ-0064 after 727 buffers; 4 threads),-9.31,,-82.19,,,
engine_probe_3,pfs_engine,clock-gate probe on engine_cts_19 (each gate's clock pin against its registers: the query buffer's write gate 330 ps ahead and the merge slots' gates about 320 ps; with the gating copied ahead of at most 16 branches and no repair: write gate enable -9.3 to +85.5 ps and slot gates +70 to +170 ps),,,,,,
engine_cts_20,pfs_engine,cts on engine_place_20 run again by a changed script's hash while the route was meant (stopped after 8 minutes; nothing kept),,,,,,
engine_cts_21,pfs_engine,cts on engine_place_20 at a0e8e43 in the same build folder (21 clock gates with under 100 ps of enable slack and 80 ps or more of subtree copied ahead of their subtrees' branches: 107 copies; 100 gates then delayed ahead of their leaves by 163 stages; 1493 leaf stages; leaves 789.5 to 814.8 ps at the 5th to 95th percentile; lane pins 490.8 to 495.1 ps; -291.9 ps before repair against -461.9 ps in engine_cts_19; hold repair stopped with RSZ-0064 after 1498 buffers; 5 threads; 34 minutes),-0.01,,-82.54,,,
lane_signoff_7,pfs_lane,whole sign-off run with --record on lane_build_7 at a0e8e43 (SIGNOFF OPEN on the mutant draw alone; 27 checks pass; setup +2.8 ps hold +3.1 ps and power 48.9 mW equal to lane_signoff_6; the bench's rate figures are those of the rate change; 43 minutes on 4 threads beside the top's tree),2.79,,3.15,,0,
engine_grt_35,pfs_engine,global route of engine_cts_21 on the final lane views at a0e8e43 (the first route left 502 overflow to the detailed router; 2002924 um; -241.8 ps before the hook; leaves 643.3 to 796.2 ps at the 5th to 95th percentile on the route and 766.0 to 803.4 ps after 412 stages ahead of 150 gates and 1460 and 51 leaf stages; lane pins 473.4 to 498.9 ps; 3657 hold stages at 1758 scan inputs; after repair setup TNS -0.3 ns against -2.3 ns in engine_grt_34 and no gate enable among the worst; hold TNS -26.4 ns on the candidate gather query attribute and vector buffers' entries; 5 threads; 38.7 minutes),-21.06,-322.23,-113.91,502,,
engine_probe_4,pfs_engine,hold probe on engine_grt_35's database with placement estimates (worst path's capture clock 619.7 ps against its launch clock's 437.6 ps at the fast corner through BUFx4 stages; 3049 endpoints below zero; hold stages on scan data and lane inputs in three rounds took hold from -118.3 ps and TNS -65.6 ns to -45.2 ps and -1.1 ns with 21745 stages and setup unchanged),,,,,,
engine_route_11,pfs_engine,detailed route of engine_grt_35 on 11 threads (64419 violations after the first pass of 23 minutes and 30040 at 70% of the second after 19 more; stopped: at that pace the route would not end within the session and the machine went to the top built by make from the floorplan on the final views),,,,502,30040,
engine_grt_36,pfs_engine,global route of engine_cts_21 at 0c9ceba with hold stages at register data and lane inputs as well as scan inputs (in a third build folder; 4 threads; stopped where the detailed route begins; first route and balance as in engine_grt_35; three rounds gave 3674 stages at 1773 scan inputs and 6901 stages at 3800 data and lane inputs; 401 inputs without setup room are left; worst hold on the core registers' ring read data and one gather buffer gate's enable; worst setup at lane 3's distribution inputs and the vector buffer's return pick; one slew over its limit; about 50 minutes),-30.12,-385.12,-23.70,502,,
engine_place_21,pfs_engine,place of the top built by make from its floorplan on the final lane views at bf470c3 (7 threads; every figure equal to engine_place_19 from the same floorplan inputs),-54.45,-1389.40,-16.20,,,129401
engine_cts_22,pfs_engine,cts on engine_place_21 at bf470c3 (16 clock gates copied ahead of their subtrees' branches with 98 copies; 130 stages ahead of 105 gates; 1567 leaf stages; leaves 719.1 to 779.1 ps at the 5th to 95th percentile; lane pins 426.9 to 444.5 ps; -304.1 ps before repair against -440.7 ps in engine_cts_16 on the same placement; hold repair stopped with RSZ-0064 after 3973 buffers; 7 threads; 30 minutes),-16.78,,-77.25,,,
engine_grt_37,pfs_engine,global route of engine_cts_22 by make at bf470c3 (no overflow; 1959841 um; -252.5 ps before the hook; leaves 593.1 to 797.2 ps at the 5th to 95th percentile on the route and 737.9 to 797.2 ps after 547 stages ahead of 150 gates and 1643 and 47 leaf stages; lane pins 454.4 to 487.6 ps; hold stages 3739 at 1753 scan inputs and 5876 at 4265 data and lane inputs with 680 inputs left without setup room; worst setup at the merge fold's carry keys; two slews over the limit (worst 392.5 ps); 33 minutes; stopped where its detailed route begins),-31.32,-1052.36,-10.75,0,,
engine_route_12,pfs_engine,detailed route of engine_grt_37 (stopped at its start by plan: it needs over two hours alone and would not have ended before the hand-in),,,,,,
engine_route_13,pfs_engine,"detailed route of engine_grt_37 on 11 threads alone (the route stage's steps after its global route, from its own global-route database at 2b3961f; 63958 violations after the first pass, 94 after the 28th: 64 Rect Only and spacing on M5 on the lanes' clock nets under their double-width rule and 30 in the full west port strip; 3 h 10 min; 31.5 GB)",,,,0,94,
engine_final_5,pfs_engine,fill and final of engine_route_13 with the lanes' GDS merged (12 minutes),,,,,94,184819
engine_verif_1,pfs_engine,scan shift on the final netlists of engine_final_5 and the lane's timing ECO (lane 2 chains; top 11 chains in 31995 cycles) and the four-state reset simulation on the RTL and the netlists (50 control outputs and 686 clock gates known); both broken copies failed as they must,,,,,,
engine_probe_5,pfs_engine,"setup endpoints below zero on engine_signoff_3's database and SS parasitics, by source and destination unit (877; merge collector and fold 441 at -100.6 ps; vector buffer to distribution 250 at -55.6 ps; lane 3 outputs to the gather arbiter's buffer 55 at -100.6 ps and to the core registers' read data 28 at -138.7 ps; ingress to query buffer 57 at -46.0 ps)",-138.71,-20259.21,,,,
lane_kit_eco_5,pfs_lane,"kit ECO on lane_eco beside engine_signoff_3 (stopped at the start of its detailed route when the machine had under 3 GB free, to keep the sign-off run; no database)",,,,,,
lane_kit_eco_6,pfs_lane,"kit ECO on lane_eco started again beside engine_signoff_3's drc and routing checks (stopped in the first pass of its detailed route at 22 GB, when the sign-off run held 12 GB and its routing check 11.5 GB and under 5 GB were free; no database)",,,,,,
engine_signoff_3,pfs_engine,"whole sign-off run with --record on engine_final_5 at bf052e6 (8 jobs; 84 minutes; SIGNOFF FAIL; 21 checks pass; routing drc and lvs fail on the router's 94 violations: 9 shorts and 59 drc markers of the lanes' clock rule and the west port strip; slack clocks electrical levels and goals open; 61 slews at SS; 3 clock slews at TT; port skew passes; IR drop 1.53%; 270.0 mW)",-138.71,-20050,-51.09,,94,
engine_measure_1,pfs_engine,"make measure on engine_final_5 and the lane of lane_build_7 with the parasitics of engine_signoff_3 and of the lane's sign-off extraction (flat setup -131.1 ps TNS -20.6 ns and hold -4.9 ps at SS, hold -63.1 ps at FF, both modes; lanes clocked 57.2 to 121.7 ps after the top's registers against 47.2 ps; utilization, SLVT 4.7% of the top's cells, channels and latency pass; about 70 minutes)",-131.1,-20640.1,-63.1,,,
engine_ingress_1,pfs_engine,bench with the new runs duplicate held_duplicate and rate_rising+rate_random on the RTL of b425a68 (duplicate fails on STATUS 0x02 against 0x06 and on case A for k = 1 to 8; held_duplicate stops on its watchdog) and on the mended RTL at ca8c794 (16 of 16 runs pass; rising workload 2.005 and random workload 2.104 cycles per distance at seed 15; workload 2.001 unchanged; the runs take 59 s in all),,,,,,
lane_ocv_1,pfs_lane,"lane OCV left out of the views' checks on lane_build_8 after its tree with placement estimates, first script (top margin 0: the check failed with FLW-0963; setup 90.0 ps at SS at scan_en left free by the flow constraints)",,,,,,
lane_ocv_2,pfs_lane,"lane OCV as lane_ocv_1 with scan_en held in the functional mode (setup 39.9 ps at SS at rst_n; hold 24.6 ps at FF; hold at SS and in shift mode read 0 with the derates of the pass before still set, which the script now clears)",,,,,,
lane_ocv_3,pfs_lane,lane OCV as lane_ocv_2 with the derates cleared between passes (setup 39.9 ps at SS; hold 39.0 ps at SS at gather_free and 25.4 ps at FF at dist_slot[0]; the top's margins first set to 42 and 41 ps),,,,,,
engine_frozen_check_1,pfs_engine,"tests/frozen_variant.sh on the Makefile of b425a68 with a print rule added (fails: the sign-off run, the simulations, the measurements and the kit sign-off do not follow ENGINE_FROZEN_VARIANT, and the ECO configuration's frozen table names base) and at 3198657 (passes)",,,,,,
lane_build_8,pfs_lane,lane rebuilt from an empty build folder on a new machine at ca8c794 with its inputs unchanged since 08f5d19 (synthesis to timing ECO; detailed route 0 violations on 10 threads beside the CI dry run and the lane OCV estimates; 907 threshold-voltage swaps and the timing ECO's report equal to lane_eco_8; about 2.9 hours in all),,,,,0,
lane_views_4,pfs_lane,"views of lane_build_8 with the lane OCV measured per input in the slow and fast sessions, run side by side (setup 41.0 ps at SS at thr_value[14]; hold 41.3 ps at SS at stat_sel[0] and 25.9 ps at FF; the check failed against the hold margin of 41 ps (FLW-0963), so the top's margins became 44 and 44 ps; 13 minutes)",,,,,,
lane_signoff_8,pfs_lane,whole sign-off run on lane_build_8 at b3bf6b6 with the bench's new runs (SIGNOFF OPEN on the mutant draw alone; 27 checks pass; setup +2.8 ps hold +3.1 ps power 48.9 mW and IR drop 0.59% equal to lane_signoff_7; 51 minutes on 4 threads beside the top's floorplan placement and tree),2.79,,3.15,,0,
engine_floorplan_15,pfs_engine,"floorplan of the fifteenth build at 1c7fb78 (stopped: the west port strip sized at half density ran out of rows once a row took port registers up to half its width, FLW-0937)",,,,,,
engine_place_22,pfs_engine,place of the fifteenth build at 9d0b76e (ingress mends; lane OCV margins of 44 ps at the lane clock pins; port strips sized at a quarter density with rows half filled: 592 west port registers in x 3.240 to 8.964 um; 7 threads),-59.98,,-18.78,,,129562
engine_cts_23,pfs_engine,"cts on engine_place_22 at 9d0b76e (lane trunk at the layers' own width: lane pins at 555.2 to 559.4 ps against 426.9 to 444.5 ps in engine_cts_22, and register leaves 848.7 to 908.5 ps after 1649 balance stages; 93 gates delayed ahead of their leaves by 139 stages; -242.5 ps before repair; setup repair stopped at the query buffer SRAM's write data at -102.6 ps, then -18.3 ps; hold repair stopped with RSZ-0064 after 9000 buffers at -96.4 ps with the lane OCV margin; 7 threads; 43 minutes)",-18.32,,-96.42,,,
engine_grt_38,pfs_engine,"global route of engine_cts_23 by make at 9d0b76e (first route no overflow, 1951335 um; -214.8 ps setup and -74.4 ps hold before the hook; lane pins 527.2 to 568.6 ps and register leaves 803.5 to 918.9 ps after 1519 and 71 route balance stages; the hook's setup repair reached -47.2 ps with lane inputs near -59 ps on the way; hold stages 3894 at 1990 scan inputs and 8290 at 4728 data and lane inputs with 577 inputs left without setup room; the reroute after them finished with congestion (GRT-0115) and read -219.2 ps setup and -67.7 ps hold; 49 minutes)",-219.21,-9183.82,-67.72,congested,,
engine_route_14,pfs_engine,detailed route of engine_grt_38 on 11 threads (stopped at the hand-in after its first minutes; nothing kept),,,,,,
engine_probe_6,pfs_engine,"timing ECO (flow/pfs_engine/eco.tcl) tried on engine_grt_38's database with placement estimates in place of extracted parasitics, stopped before its global route (at 41a9e46 it stopped with EST-0104 at repair_design after the leaf balance; with the edited nets estimated, at 0932687: -115.2 ps setup and -113.1 ps hold on the estimates before it; leaf balance 1944 leaves from 849.8 to 1033.8 ps to 981.4 ps with 3207 stages; setup repair 715 resized, 693 of them by threshold voltage; 1412 hold buffers (RSZ-0064); 7513 cells new or changed and 135311 nets without wires, nearly every net; 6 minutes on 4 threads)",-86.97,,1.61,,,
engine_route_15,pfs_engine,"detailed route of engine_grt_38 on 11 threads, alone, at 9d0b76e with the route stage's settings (stopped after 7 passes and 3 h 8 min, not converging: 83048, 36106, 34434, 18257, 16080, 15364 and 14948 violations, against 63958 to 934 over the same passes in engine_route_13; 15045 of the 15364 after pass 6 in three 25 um squares at y 75 to 100 um, x 75 to 125 under lane 0's distribution inputs and x 275 to 300 under lane 1's attribute inputs; peak 29.3 GB; nothing kept)",,,,,14948,
engine_probe_7,pfs_engine,"census of engine_grt_38's database in the route's crowded squares (x 75 to 125, y 75 to 100 um: 870 of 1250 um2 of cells, 2107 hook stages and 341 tree hold buffers into u_lane0/dist_data; x 275 to 300: 472 of 625 um2, 444 hook stages and 177 tree buffers into u_lane1/attr_data) and lane input hold on the tree's database with placement estimates (u_lane0/dist_data 363 of 512 below the hook's 25 ps margin, worst -22.0 ps after four tree buffers each, lane view hold arc 137.3 ps at FF, 52 ps uncertainty, 408.9 ps setup slack; lanes 1 to 3 dist_data none below it)",,,-22.0,,,
engine_grt_39,pfs_engine,"global route of engine_cts_23 with the route hook's hold stages at 13 ps a stage at FF (was 10) and a lane pin's chain strung about 2 um a stage from the pin towards its driver (trial, not kept in the flow; from the same tree database in a scratch folder, 11 threads): 3293 and 89 scan stages and 7029, 218 and 13 data stages against 3894 and 8290 in engine_grt_38; congested gcells after the hook 59 against 209, none left under lane 0's distribution inputs and 57 under lane 1's attribute inputs; worst setup u_lane3/dist_data[511]",-248.26,-18760.99,-67.72,98,,
engine_probe_8,pfs_engine,"driver chain of u_lane3/dist_data[511] and u_lane0/dist_data[511] on engine_grt_39's database: six tree hold buffers (hold60430 to hold57199, repair_timing after the tree) sit between u_distribution.dist_data[511] and the inverter that splits the bit to lane 0 and to lanes 1 to 3, since that register output also feeds the scan input of dist_data[249], so every lane waits for lane 0's and the scan hop's hold; lane 0's own branch then has one tree and two hook stages",,,,,,
engine_grt_40,pfs_engine,"global route of engine_cts_23 with the route hook of f797418 (the tree's 3769 hold buffers on the paths into the lanes taken out before the route, stages at 13 ps a stage and lane chains strung towards their drivers, as engine_grt_39; from the same tree database in a scratch folder, 11 threads; -211.4 ps setup and -80.0 ps hold before the hook; hold stages 3770, 79 and 1 at scan inputs and 8047, 204 and 7 at data and lane inputs, 553 inputs without setup room; worst setup the merge collector's keys, lane 3's dist_data at -78.7 ps; worst hold the query buffer SRAM's write data; 50 congested gcells after the hook (overflow 96), all under lane 1's attribute inputs at x 250 to 300 um; its database is the route stage's global route in the build folder, detailed route not run)",-89.92,-5969.48,-77.12,96,,
engine_route_16,pfs_engine,"detailed route of engine_grt_40 on 11 threads, alone, with the route stage of f797418 (started to judge its first passes; stopped at the hand-in: 67945 and 19843 violations after passes 1 and 2, against 83048 and 36106 in engine_route_15 and 63958 and 16947 in engine_route_13; nothing kept)",,,,,19843,
engine_ingress_2,pfs_engine,"bench with held_duplicate at 256 duplicates and the id's retirement and the rate runs bounded at 2.001 cycles per distance on a 16,000-cycle window, on the RTL of 39dc7ab (held_duplicate fails: s_vec_tready held 100 cycles behind the 256th duplicate, ERR_QUERY 255 against 256, no transfer for 5,000 cycles; rate fails: rising 2.0043 and random 2.1655 without the query beats)",,,,,,
engine_rate_3,pfs_engine,"lock; design; bench on the RTL with the retired ids (f46ab05), the query delivery to the lanes that a query misses (b418d5e) and four resident lists (dd3d68c), with the bench of engine_ingress_2 (16 of 16 bench items; workload 2.001, bunched 2.278, back_to_back 2.253, falling 3.715; rate_rising 2.0000 to 2.0003 and rate_random 2.0000 to 2.0008 without the query beats at seeds 15 to 22)",,,,,,
