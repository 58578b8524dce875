# PFS scan engine

`pfs_engine` is the pre-filtered exact vector scan engine of a retrieval accelerator, built for ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C). A query narrows its scan range of up to 65,536 rows by four range-and-mask tests on 32-bit row attributes, the surviving rows' 128-dimension INT8 vectors are gathered, and the engine returns the 64 rows nearest to the query by exact squared L2 distance. Four hardened lane partitions (`pfs_lane`, `u_lane0` to `u_lane3`) scan and score their own 16K rows each, and the top level distributes the streams, merges the lanes' candidates in a bitonic network into per-query lists and streams the results out of the east edge. There are 23 SRAM macros, five per lane and three in the top.

![Routed top](runs/engine_route.png)

The picture is the routed top (run `engine_final_5`): four lanes along the north edge, the query buffer at the west end of the spine and the heaps under the lane 1 and 2 boundary. runs/engine_floorplan.png shows the global route's overflow on the raised spine (run `engine_grt_4`).

## Status

The design is **not signed off**. The RTL was frozen at commit 1d60ce3 with the outline, 616.356 x 315.9 um (194,707 um2), and the changes after freeze, each with its reason from a sign-off report, are listed in the Specification, section Die: the merge collector's compare (529858c), the core reset tree (49d9533), the re-pipelined merge collector and fold (71c0229), the attribute spine stages (68cfd8e), the candidate and gather request buffers' gates (e89cb6d, e4eb5ee) and the landing change for the rate (00349a4, f544a1b). The fifteenth top build below has the ingress that judges a duplicate id and sets its STATUS bit in the cycle after the descriptor's transfer (b659924) and lets 255 duplicates of one id wait for their attribute beats (83f08da). Three changes came after that build: a duplicate that finds 255 waiting retires its id until the next core reset instead of holding `s_vec_tready` (f46ab05), a lane takes a query that misses its rows against its places for such queries, so that all four lanes take a query's beats together (b418d5e), and the merge unit keeps four resident lists instead of two (dd3d68c). Each change has a bench run that failed on the RTL before it and passes after it (`+test=duplicate`, `+test=held_duplicate`, `+test=rate_rising+rate_random`; engine_ingress_1, engine_ingress_2, engine_rate_3, runs/ingress_rules.rst). Measured over 40,000 cycles at many seeds, the rate workloads still crossed 2.001 at some of them, so three more changes followed: the gather arbiter grants the lanes with the fewest committed beats first (58c15fd), the merge unit lets batches of resident lists go ahead of a list swap and evicts only lists without a batch (a1bc6b9), and it has six batch collectors instead of four (c4e06f8). With them, and the arbiter's grant from a registered ranking that its placement called for (0ce5be1), the rising and random workloads give 2.0000 to 2.0002 and 2.0000 to 2.0009 cycles per distance without the query beats at 110 seeds each, and the held-lane and together runs, which fail on the RTL before (2.0671 and 2.1078), give 2.0002 and 2.0004 (engine_rate_4, engine_rate_6; runs/ingress_rules.rst, section Rates across seeds; Design review, D1 to D4). None of these RTL changes is laid out yet. The sixteenth build below has the first three up to its global route, where the merge unit congested its region, and the seventeenth, with all six, is under way (Design review, L5, L6 and D3). The testbench passes all its runs at both levels with over 99% line and branch coverage, and the top's mutant draw passes (28 of 30, control 18 of 20, in a clean-clone run of `.ci/run` at 68da313, engine_ci_3, with the missed-lane and shared-credit cases that caught two survivors of the draw at 087014b), with four survivors that no legal input reaches (Verification test plan, section Mutants).

The lane was rebuilt from an empty build folder on a new machine at 6cd1377, with the same inputs as at 08f5d19 (lane_build_7), and judged by a whole sign-off run with `--record` at a0e8e43 (lane_signoff_7). It gives **SIGNOFF OPEN**: 27 checks pass, among them setup (+2.8 ps at SS), hold (+3.1 ps at FF), slew, clocks, routing, drc, lvs, equivalence, the gate-level runs, IR drop and power (48.9 mW), and only its mutant draw stays open at 24 of 30. Its flow figures equal those of lane_signoff_6 and lane_signoff_5, so the build repeats exactly. It was built again on another new machine at ca8c794 (lane_build_8), and its timing ECO gave the same 907 swaps and report as before. The lane's route stage reads flow/common/eco.tcl, which gained the timing ECO's estimate of edited nets at 0932687, so `make` now redoes the lane from its route. `make lane-views` then redid the route, final, timing ECO and views stages in the main build folder at e35c106 (lane_build_10). Its views are byte for byte those of lane_build_8, and its GDS has the same size and differs only in the structures' date fields, so the lane repeats exactly and lane_signoff_7 stands for it.

The lane views now measure, in their slow and fast sessions, how much of the lane's 5% OCV their setup and hold checks leave out at each lane input, since the top's derates never reach the lane's side of a crossing. Each lane `clk` pin takes it as clock uncertainty in the top's constraints, 44 ps above the core clock's for setup and for hold, against 41.0 ps and 41.3 ps measured on the routed lane (lane_views_4; Specification, section Lane OCV margin). The session fails when the margin is short, as it did at 41 ps. The top's figures below come from builds before this margin, so they time the lanes' side of each crossing without the lanes' OCV; the flat timing of `make measure`, which includes it, is given with them. ENGINE_FROZEN_VARIANT now names the top's frozen database once, its timing ECO by default, and the top's sign-off run, the ECO configuration's frozen table, the simulations, the measurements, the kit ECO and the hand-off all read it (`tests/frozen_variant.sh`, in `make test`).

A fifteenth top build, with the ingress mends, the lane OCV margin and both routing fixes (the lanes' clock rule at the layers' own width with double spacing, and port strips whose rows are at most half filled by port registers), ran by `make` from an empty build folder at 9d0b76e up to its global route (runs/engine_route.rst, section Fifteenth build). Placement read −60.0 ps (engine_place_22). At the layers' own width the lane trunk is slower, and the lane pins came 555 to 559 ps after the clock port against 427 to 445 ps, which the tree followed with its register leaves at 849 to 909 ps. After the tree, setup read −18.3 ps and hold −96.4 ps after 9,000 hold buffers (engine_cts_23). The global route's first pass had no overflow over 1,951,335 um, and read −214.8 ps of setup and −74.4 ps of hold before its hook. Its hook then repaired setup to −47.2 ps and put 8,290 hold stages at 4,728 data and lane inputs and 3,894 at scan inputs, and the reroute after them finished with congestion (GRT-0115) at −219.2 ps of setup and −67.7 ps of hold (engine_grt_38), far from the −31.3 ps of engine_grt_37. Its detailed route did not converge. After 7 passes and 3 hours 8 minutes it still had 14,948 violations, against 934 after as many passes of engine_route_13, and it was stopped (engine_route_15). Almost all of them lie in two squares along the lanes' south edge, under lane 0's distribution inputs and lane 1's attribute inputs. There the tree's hold repair and the route hook put about seven BUFx2 stages ahead of each input whose bus is short, all at the pin edge (engine_probe_7). Lane 0's inputs carry a hold arc of 137 ps at FF and 52 ps of uncertainty, and the hook counted 10 ps a stage where a stage gives 12 to 14 ps. The driver chain of the worst setup path also showed six of the tree's hold buffers on a distribution register's own output, ahead of the inverter that splits the bit to all four lanes, so lane 3 waited for lane 0's hold (engine_probe_8). Since f797418 the route stage takes the tree's hold buffers off the paths into the lanes before the global route, counts 13 ps for a hook stage at FF and strings a lane pin's chain from the pin towards its driver. From the same tree its global route reads **−89.9 ps** of setup (TNS −6.0 ns) and −77.1 ps of hold after the hook, against −219.2 ps and −67.7 ps, and the congested gcells fall from 209 to 50, all under lane 1's attribute inputs (engine_grt_40; runs/engine_route.rst, section Hold at the lane inputs). Its detailed route (engine_route_17, 11 threads) converged to 754 violations after 12 passes, against 420 after 12 and 94 after 28 for the top built at bf470c3, and was stopped in its thirteenth pass by the run's memory guard when a stage of the lane started beside it (runs/engine_route.rst, section Detailed route of engine_grt_40). So the fifteenth build has no routed database, and the figures of the top built at bf470c3 below are still the latest routed ones. The top's timing ECO had never produced a database. Tried on this build's global route with placement estimates, it stopped with EST-0104 after its clock edits. Since 0932687 it estimates the nets that it edits and reads the extracted parasitics over the rest, and on the estimates it then reached −87.0 ps of setup and +1.6 ps of hold. It put 3,207 clock stages and 1,412 hold buffers over the whole die, so it routes nearly every net again (engine_probe_6; runs/engine_route.rst, section Timing ECO trial on the fifteenth build's global route).

A sixteenth top build, with the RTL of c6b4743 (the three changes above) and the route hook's stages at SRAM inputs, ran in a build folder of its own up to its global route (runs/engine_route.rst, section Sixteenth build). Synthesis gave 97,414 cells against 81,940 (engine_synthesis_5). Placement read −96.8 ps, at the attribute steering's send decision, which the retired ids had lengthened (engine_place_23); since f059a64 that decision reads flags formed from registers alone, about 290 ps shorter as synthesized alone, and no build has it yet. After the tree, setup read −38.5 ps and hold −84.7 ps with 2,705 hold buffers (engine_cts_24). The global route's first pass ended with congestion, 1,036 overflow mostly on M6, in the merge unit's region in the middle of the spine, where the four resident lists add about 5,000 flip-flops, and read −321.8 ps of setup and −125.6 ps of hold before the hook. After its hook, which now also gave stages to SRAM inputs, it reads −136.0 ps of setup (TNS −33.6 ns; lane 3's distribution inputs and the merge collector) and −41.4 ps of hold (TNS −1.2 ns; the core registers' read data, without setup room), against −89.9 ps and −77.1 ps for the fifteenth build's tree (engine_grt_40), with 37 congested gcells, 31 of them in the merge unit's region (engine_grt_41). No SRAM input is among the worst hold endpoints any more.

The overflow came from layer assignment, not from full gcells. On M5 to M7 the clock had only M6 to run east-west, and over the heaps, where M1 to M4 are blocked, so did every other net. Routed again alone on the sixteenth build's tree, the global route overflows by 1,122 (1,107 on M6) with the old settings and by 90, in 11 gcells of overflow 1, with M4 open to the clock (engine_grt_43, engine_grt_46; runs/engine_route.rst, section Room for the four resident lists). The route stage now lets the clock use M4 to M7 (087014b). The placement of e35c106 read −32.7 ps (engine_place_24), but its trees stopped in hold repair at the default limit of 20% of the instances after about 24,100 buffers, one buffer an input, where the sixteenth build's placement needs 2,705, and we have not found why (engine_cts_25 to engine_cts_28). The top's tree may now add hold buffers up to 40% of the instances (10b7fe8).

A seventeenth top build with all six RTL changes runs by `make` in the main build folder. Synthesis gave 104,014 cells and 17,892 um² (engine_synthesis_7). Its placement missed setup by 298 ps in the gather arbiter, whose grant compared the committed counts with the requests of the same cycle across the spine (engine_place_26), so the arbiter now grants from a registered ranking (0ce5be1), with every bench run and the sweep over 110 seeds passing. The placement of that RTL still read −241.4 ps there, since finding the first requesting lane of the ranking took six levels of logic between wires that cross the spine (engine_place_27). A lane now wins when it requests and none of the lanes registered as ranked ahead of it does (1ee0ea2), with the same function and every bench figure unchanged. From that RTL synthesis gave 103,633 cells (engine_synthesis_9), and placement reads **−62.0 ps** (TNS −2.5 ns) at the merge collector's counts, 34 ps worse than with four collectors, with 133,040 um² at 70% (engine_place_28; runs/engine_route.rst, section Seventeenth build). Its tree reads −54.6 ps of setup and −121.9 ps of hold after 827 hold buffers, far from the raised limit (engine_cts_30), and a global route alone on it, with the clock on M4 to M7 but without the route stage's hook, overflows by 32 in three gcells of the merge unit's region (engine_grt_47). The route stage's own first pass overflowed by 56 and read −328.0 ps of setup before its hook, whose setup repair stood at −173.7 ps at the merge collector's counts when the run was stopped, without a database (engine_grt_48). The route stage must run again from the tree, and nothing after it has run.

The top built by `make` from an empty build folder at bf470c3 (placement equal to the twelfth build's; the tree copies clock gates ahead of their subtrees' branches, and the route hook gives hold stages to scan, data and lane inputs; runs/engine_route.rst, sections Thirteenth build and Detailed route of the top built by make) is the first top since the sixth build that has been routed in detail. The detailed route (engine_route_13, 3 hours 10 minutes on 11 threads) left **94 violations**: 64 are `Rect Only` on M5 on the lanes' clock nets, whose double-width rule the kit's rectangle-only M5 does not take, and 30 lie in the west port strip, which hold buffers fill to 93%. Its whole sign-off run with `--record` (engine_signoff_3 at bf052e6, on engine_final_5) gives **SIGNOFF FAIL**, with 21 checks passing (among them size, rtl, equivalence, the gate-level runs, crossings, IR drop at 1.53% and power at 270.0 mW): setup **−138.7 ps** at SS over 875 endpoints (TNS −20.1 ns) and hold **−51.1 ps** at FF over 269 endpoints (TNS −2.5 ns), against −584.9 ps and −138.0 ps on the sixth build (engine_signoff_2); 61 slews over the limit at SS against 1,450; 3 clock pins over the clock-slew limit at TT against 215; port skew passes; routing, drc (59 markers of the same two causes) and LVS (6 shorts, the router's) fail on the 94 violations. The setup misses lie in the merge collector and fold, the vector buffer's path into the distribution, lane 3's outputs across the die and the ingress into the query buffer (engine_probe_5). The timing ECO (class 9) has not run on it. The scan shift (11 chains) and the four-state reset simulations pass on its netlist, and their broken copies fail (engine_verif_1).

The kit update's ECO has a routed lane (lane_kit_eco_4 at 53c29bc: 0 banned instances, 0 route violations) with its views and hand-off (lane_kit_views_1). Its whole sign-off run with `--record` (lane_kit_signoff_2 at 6a0f9e4) gives **SIGNOFF FAIL on the mutant draw alone**, the same draw as the frozen lane's: 28 checks pass, among them slack with the raised capacitance (setup +9.3 ps, hold +6.0 ps), the frozen table (pins, pin order, outline, placement) and the banned-cell fault. The top's ECO has not run: it reads the lane ECO's views, which are not in the current build folder (lane_kit_eco_5 and 6 were stopped for memory beside the top's sign-off run), and routes the whole top again.

| target (specification) | measured | run | commit |
| --- | --- | --- | --- |
| one distance every 2 cycles at 16 difference-square lanes | 2.001 cycles per distance in the workload run (2.015 before the landing change); with eight queries outstanding, 2.0000 to 2.0002 (rising) and 2.0000 to 2.0009 (random) without the query beats over a 40,000-cycle window at 110 seeds each, 2.0002 with one lane's rows held in turn and 2.0004 with all lanes changing queries together | bench `+test=workload`, `engine_rate_2` (`engine_tests_1`); `make rate-seeds` over seeds 1 to 110, `engine_rate_6` | f544a1b (ae9884b); 0ce5be1 |
| 8 attribute rows per cycle | 8.0 | bench `+test=workload`, `engine_rate_2` | f544a1b |
| at most 20 cycles, last west beat to the merge unit's input | 20 by count of the RTL's stages, in the bench and by the RTL's assertion (`scripts/latency.py`) | Specification, section Latency; `engine_rate_2` | f544a1b |
| heap update to every lane's compare within 4 cycles | 4 by count and in the bench (948 updates) | Specification, section Latency; `engine_rate_2` | f544a1b |
| mutants, 85% of 30 over all modules | lane 24 of 30 (control 17 of 20); top 28 of 30 (control 18 of 20) | `lane_mutants_4`, `engine_ci_3` | 8ee7215, 68da313 |
| planned size, 136,000 cells for the lane and 128,000 for the top | lane 68,108 at synthesis; top 80,780 at synthesis with the rate change's vector buffer (63,934 on the sixth build), 97,414 with the four resident lists, 104,014 with six collectors | `lane_signoff_6`, `engine_place_18`, `engine_size_1`, `engine_synthesis_5`, `engine_synthesis_7` | ae9884b, 24b304c, eb6a4fe, c6b4743, 087014b |
| setup at SS, 943 ps | lane +2.8 ps, kit ECO lane +9.3 ps; top built by `make`, **−138.7 ps** routed (TNS −20.1 ns over 875 endpoints), −31.3 ps on its global route; sixth build −584.9 ps; fifteenth build's tree with the route hook of f797418, −89.9 ps on its global route; sixteenth build, −136.0 ps on its global route | `lane_signoff_7`, `lane_kit_signoff_2`, `engine_signoff_3`, `engine_grt_37`, `engine_signoff_2`, `engine_grt_40`, `engine_grt_41` | a0e8e43, 6a0f9e4, bf052e6, bf470c3, eb6a4fe, f797418, c6b4743 |
| hold at FF, 8 ps uncertainty | lane +3.1 ps, kit ECO lane +6.0 ps; top built by `make`, **−51.1 ps** routed (TNS −2.5 ns over 269 endpoints), −10.8 ps on its global route; sixth build −138.0 ps; fifteenth build's tree with the route hook of f797418, −77.1 ps on its global route; sixteenth build, −41.4 ps on its global route | `lane_signoff_7`, `lane_kit_signoff_2`, `engine_signoff_3`, `engine_grt_37`, `engine_signoff_2`, `engine_grt_40`, `engine_grt_41` | a0e8e43, 6a0f9e4, bf052e6, bf470c3, eb6a4fe, f797418, c6b4743 |
| static IR drop 1% lane, 2% top | lane 0.59% at 48.9 mW; top 1.53% at 270.0 mW | `lane_signoff_7`, `engine_signoff_3` | a0e8e43, bf052e6 |
| SLVT at most 28% of cells | lane 4.0%, top 4.7% of its own cells, 4.2% of the engine's | `make measure` on engine_final_5 and the lane of `lane_build_7` | bf052e6 |
| lane starting utilization 54% | 54.0% at the start | `lane_place_5`, `lane_build_6` | ca33876, ae9884b |
| plain channels at most 12 um | 5.292 um, no instance in them | `make measure` on engine_final_5 | bf052e6 |
| detailed-route violations | lane 0, kit ECO lane 0; top 94 (64 on the lanes' clock rule, 30 in the west port strip), 0 on the sixth build; fifteenth build 14,948 after 7 passes, stopped | `lane_build_6`, `lane_kit_eco_4`, `engine_route_13`, `engine_route_6`, `engine_route_15` | ae9884b, 53c29bc, 2b3961f, eb6a4fe, 9d0b76e |
| global-route overflow | top 0 on the eleventh and twelfth builds and on the top built by `make` at bf470c3 (`engine_grt_37`) (25,710 with the vector buffer in the west strip), 502 on the thirteenth's first route, left to the detailed router; 1,036 on the sixteenth build's first route, in the merge unit's region, and 90 when that tree is routed again with the clock on M4 to M7; 32 on the seventeenth build's tree, by a global route alone | `engine_grt_33`, `engine_grt_34`, `engine_grt_31`, `engine_grt_35`, `engine_grt_41`, `engine_grt_46`, `engine_grt_47` | e015806, d5ec216, 24b304c, a0e8e43, c6b4743, 087014b, 1ee0ea2 |
| kit update: banned instances after the ECO | lane 0 of 184,235 instances (8,414 before); top ECO not run | `lane_kit_views_1`, `lane_kit_frozen_1` | 53c29bc |

runs/runs.csv holds every recorded run, and each .rst in runs/ tells what a deciding run found and what followed. runs/signoff.csv is written by the whole sign-off runs with `--record`. The figures of runs before engine_place_11 and lane_cts_3 come from databases that were not kept. doc/design_review.rst, section Closure classes, gives each of the eleven classes of violation of the first whole runs with its change, its covering run or test and its status.

## What is closed and what is open

Closed:
- In doc/: the Interface, the Specification with its derived sizes, rates, bank schedule, merge bound, latency table, core reset tree, spine stages and outline, the Design review table (R1 to R12, S1 to S41, M1 to M10, V1 to V5 and the closure classes), the Verification test plan, the Integration notes and the Measurements across the levels.
- The reference model (model/pfs_model.py), whose self-test passes, with the input buffer's options for the rate.
- The RTL of both levels at full size with the changes after freeze listed above, SRAMs, clock gates and synchronizers behind wrappers, and the 64x256 macro model that the kit does not ship.
- The testbench: all runs pass at both levels with the RTL's assertions evaluated, coverage above 99% of lines and branches, the top's mutant draw passed, and a unit test of the steering's drop limit with its failing case (`make steer-drops steer-drops-broken`).
- Constraints by mode and level, the flow of both levels with full scan, the floorplan check (seen to fail on a lane with a turned SRAM), and CI. Each level's thread count is pinned in the Makefile (lane 6, top 7, 10 for the lane's detailed route, 11 for the top's and its kit ECO, and 12 for the lane's kit ECO), since the detailed router's result follows it. A clean-clone dry run of `.ci/run` with an empty HOME passed at 4f9a338 in 25 minutes, and at a0e8e43, bf470c3 and bf052e6 in 37.5, 35.4 and 40.8 minutes with the top's runs beside them. At ca8c794, with the bench's new runs (56 s of simulation against 40 s, which the mutant draws repeat), it passed in 56.2 minutes, niced beside the lane's detailed route, and at 0932687 and e9fdce6 in 41.8 and 37.4 minutes, niced beside the top's detailed route, at fdaee1c in 35.6 minutes beside the sixteenth build's global route, and at 68da313, with `make rate-seeds` in `make test`, in 35.4 minutes beside the seventeenth build's placement (engine_ci_3).
- The lane's flow and sign-off, repeated exactly from an empty build folder on a new machine (lane_build_7, lane_signoff_7, as lane_build_6 and lane_signoff_6): only the mutant draw is open.
- The core reset tree, the re-pipelined merge collector and fold, the attribute spine stages and the buffers' gates, each reviewed where it changed the architecture and each with its bench runs.
- The top's flow up to the global route on the eleventh build, with no overflow, the clock wire estimated at its routed RC, the route's leaf balance behind the registers alone, no EST-0104 in the route hook, slews and loads repaired on the route's wires at a 20% margin, a port buffer on every top scan output, and the lane pins on a tree drawn from the floorplan (428.1 to 446.0 ps after the tree, engine_cts_18).
- The kit update's lane ECO: banned masters and raised capacitance derived from the kit, every banned instance replaced, the whole lane routed again with no violation, views written one corner to a session, frozen exceptions generated, the banned-cell check passing on its database and netlist and failing on the frozen ones, and the lane's hand-off views with their manifest (`make handoff-lane`).
- ENGINE_FROZEN_VARIANT names the top's frozen database once (`tests/frozen_variant.sh`, seen to fail on the Makefile before it), and the lane views check the lane OCV margin at every lane input (seen to fail at 41 ps, lane_views_4).
- The rate workloads across seeds in the RTL: the gather arbiter's committed-beat ranking, the merge unit's fold order and eviction rule and six collectors, each with a bench run that fails on the RTL before it (`+test=rate_bunched_lane`, `+test=rate_together`, `make rate-seeds`; engine_rate_4, engine_rate_6), and the missed-lane and shared-credit cases that catch two survivors of the draw at 087014b. The layout of these changes is open (below).
- The scan shift simulation and the four-state reset simulation (`make scan-shift reset-x`, tests/scan and tests/reset) and their failing cases, run on the final netlists of the top built by `make` (engine_final_5) and the lane's timing ECO (engine_verif_1).

Open:
- The seventeenth build, with all six RTL changes of the Status, the clock on M4 to M7 and the raised hold repair limit, stands at its tree in the main build folder (placement −62.0 ps at the merge collector's counts, engine_place_28; tree −54.6 ps and −121.9 ps, engine_cts_30; a global route alone overflows by 32, engine_grt_47; the route stage's hook was ended in its setup repair at −173.7 ps, engine_grt_48). The merge collector's counts, whose lane match now compares six collectors, are the worst setup paths from placement on. Its detailed route (about 3 hours alone on 11 threads), final stage, timing ECO, sign-off, `make measure` and the scan-shift and reset simulations are still to run, and none of the six changes has been timed on routed wires. Why the placement of e35c106 needed ten times the sixteenth build's hold buffers after the tree is not known (engine_cts_25 to engine_cts_28).
- The top is not laid out with the RTL of the Status above. The fifteenth build, with the ingress mends, the lane OCV margin and both routing fixes, has no routed database. Its global route read −219.2 ps of setup and −67.7 ps of hold after the route hook (engine_grt_38), and its detailed route stopped unconverged at 14,948 violations where hold stages crowd the pin edges of lane 0's distribution inputs and lane 1's attribute inputs (engine_route_15; runs/engine_route.rst, section Detailed route of the fifteenth build). With the route hook of f797418 the same tree reaches its global route at −89.9 ps of setup and −77.1 ps of hold, with 50 congested gcells under lane 1's attribute inputs (engine_grt_40). Its detailed route converged to 754 violations after 12 passes and was stopped (engine_route_17). The final stage, the timing ECO (`make engine-eco`, which has run only as a trial on a global route), sign-off, `make measure` and the simulations have not run on it. The worst hold endpoints there, the query buffer SRAM's write data, got no hook stages; since c6b4743 the hook gives SRAM inputs stages too.
- The lane's mutant draw, 24 of 30 against 26. No legal input reaches the six survivors (Verification test plan, section Mutants), so this draw cannot reach 26 while the RTL is frozen, and no lane run can pass; the top's levels check, which reads it, stays open with it.
- The top's timing (classes 5 to 7 and 9). The top built by `make` reads setup −138.7 ps at SS over 875 endpoints and hold −51.1 ps at FF over 269 endpoints on its routed wires (engine_signoff_3), 61 signal slews and 3 clock slews over their limits. Setup misses: the merge collector and fold (441 endpoints, −100.6 ps at worst), the vector buffer into the distribution (250, −55.6 ps), lane 3's outputs across the die into the gather arbiter's buffer and the core registers' read data (83, −138.7 ps), and the ingress into the query buffer (57, −46.0 ps) (engine_probe_5). Hold misses: the top's registers into lane 2's inputs. The timing ECO (`make engine-eco`, class 9) has not run on this database. Known weaknesses of the tree and hook: the BUFx4 balance stages balance at the slow corner and shrink more at the fast one, the hook assumes 35 ps for a hold stage at the slow corner instead of reading it from the timer, and a copied gate's `_root` buffer drives a long wire.
- The top's detailed route leaves 94 violations (engine_route_13), so its routing, drc and LVS checks fail: 64 `Rect Only` on M5 on the lanes' clock nets under their double-width rule (flow/pfs_engine/cts.tcl since e876979; the kit's M5 takes rectangles only), and 30 in the west port strip, where 1,359 hold buffers, 83 hook stages and 184 input buffers beside 348 port registers fill 93% of the rows between y 86 and 115 um. The fixes (the rule's double spacing without its width, since its widths are also twice the minimum, which the kit's W.3 rules forbid; and room for the strip's hold buffers) change the tree and the placement, so they need a new top build and a detailed route of over three hours. `make measure` ran on this database: flat setup −131.1 ps and hold −4.9 ps at SS and hold −63.1 ps at FF, and the lanes' registers are clocked 57 to 122 ps later than the top's against 47.2 ps, so the flat timing and clock-level rows stay open; utilization, SLVT, channels and latency pass.
- Rate: 2.001 cycles per distance against 2.0 in the workload run, where the queries' own beats on the return bus keep it above 2.0011. With eight queries outstanding, two a lane, the rising and random workloads give 2.0000 to 2.0002 and 2.0000 to 2.0009 without the query beats over a 40,000-cycle window at 110 seeds each, and the bench and `make rate-seeds` fail any run above 2.001 (engine_rate_6; runs/ingress_rules.rst, section Rates across seeds). The random workload at seed 34, inside the sweep, gives 2.0009, so the margin there is one part in 20,000. A fabric that holds one lane's rows for 256 cycles still overruns that lane (2.0144 at seed 29, Design review, D4), the merge unit's later-batch rule has no run among the twelve that fails without it (D2), and the six collectors' wait for an eviction is argued, not proven (D3). The falling run gives 3.789 at seed 4 against the Specification's 3.57, as it has been above it since the west input buffer grew (Design review, V3).
- Duplicates and the rate changes: a duplicate that finds 255 dropped queries of its id waiting retires the id until the next core reset, so nothing waits on a duplicate (f46ab05). What the bench does not reach: the count of 255 while dropped queries are taking their beats, two missed queries waiting in one lane, a core reset while the merge unit's mover works, and the rule for which lanes a query misses, which has no check of its own (Design review, Q1, Q3, L1 and L3). The bench's check that a STATUS read only returns a set of ids that was outstanding during the read caught the old lag in one of 27 reads; case B is the firm check.
- The bench passes lane counter 0 when it equals either the rows of the scan range or the rows of the attribute beats, where the Interface now allows only the first (Verification test plan, section Readings of the interface).
- The kit update's ECO (Specification, section Kit update; runs/kit_eco.rst). The lane's ECO is routed with no violation and no banned instance (lane_kit_eco_4), has its views and hand-off (lane_kit_views_1), and fails its sign-off on the mutant draw alone (lane_kit_signoff_2), as the frozen lane does. The scan shift and reset simulations have not been run on its netlist. In the current build folder the lane's ECO was started again beside the top's sign-off run and stopped at the start of its detailed route to keep the machine's memory for that run (lane_kit_eco_5), so its database is not in the current build folder. The top now has a routed frozen database with listed misses (engine_final_5), from which the top's ECO can start, but it has not run: it routes the whole top again (over three hours alone), after the lane's ECO. So the top's hand-off views, `make kit-signoff` and the release run do not exist.
- Flow scripts with repeated code found by the duplicate check: the macro lookup of both floorplan scripts, whose change would rebuild the lane from its floorplan. In the RTL, the rate change's vector buffer (rtl/top/pfs_vector_buffer.sv) repeats the entry storage of the input buffer (rtl/top/pfs_input_buffer.sv).

## Tools

The project needs these installed tools, and names no other:
- `signoff`, the sign-off command, which judges every check (`signoff help`); only its SIGNOFF PASS is a sign-off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in `read_slang`), on the ASAP7 platform.
- Verilator (the sign-off command builds the bench with it) and Icarus Verilog for the four-state reset simulation, Python 3 for the reference model and the latency script, Tcl, and GNU make.

## Use

`make test` is the test command. It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the rate workloads at 24 seeds on the bench that the sign-off run built (`make rate-seeds`, which fails any rate above 2.001), the steering's unit test with its failing case and the frozen-variant check. `.ci/run` calls it and then `make ci-flow`, which takes the lane through global placement, synthesizes the top, runs the floorplan check and its failing case, and the early sign-off runs of both levels.

Each stage of each level has its own target (`make lane-synth`, `lane-floorplan`, `lane-global-place`, `lane-place`, `lane-views`, `engine-synth`, `engine-floorplan`, `engine-place`, and the later stages), and a stage is redone when the content of its inputs changes. `make signoff` rebuilds every level, runs the whole sign-off, which does not pass yet, and then the scan shift and four-state reset simulations and their failing cases (`make scan-shift scan-shift-broken reset-x reset-x-broken`; `NETLIST_STAGE=place` runs them on netlists written from the placed databases). `python3 model/pfs_model.py --self-test` checks the reference model. The build goes to `build/`.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog: `pfs_pkg`, `pfs_engine` and rtl/top, `pfs_lane` and rtl/lane, the merge unit in rtl/merge, wrappers in rtl/common |
| macros/ | model of the 64x256 SRAM macro |
| tb/ | the self-checking testbench |
| constraints/ | SDC by level and mode |
| flow/ | the flow library of each level and the shared settings |
| scripts/ | the floorplan and scan check |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, review table, test plan, integration notes |
| model/ | reference model |
| runs/ | run records, the runs table and layout pictures |
| tests/ | inputs that the project writes (tests/cases), the unit test of the steering (tests/steer), the scan shift and reset simulations (tests/scan, tests/reset), the rate sweep (tests/rate) and the frozen-variant check; nothing is taken from elsewhere |
