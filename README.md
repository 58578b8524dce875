# PFS scan engine

`pfs_engine` is the pre-filtered exact vector scan engine of a retrieval accelerator, built for ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C). A query narrows its scan range of up to 65,536 rows by four range-and-mask tests on 32-bit row attributes, the surviving rows' 128-dimension INT8 vectors are gathered, and the engine returns the 64 rows nearest to the query by exact squared L2 distance. Four hardened lane partitions (`pfs_lane`, `u_lane0` to `u_lane3`) scan and score their own 16K rows each, and the top level distributes the streams, merges the lanes' candidates in a bitonic network into per-query lists and streams the results out of the east edge. There are 23 SRAM macros, five per lane and three in the top.

![Routed top](runs/engine_route.png)

The picture is the routed top (run `engine_final_1`): four lanes along the north edge, the query buffer at the west end of the spine and the heaps under the lane 1 and 2 boundary. runs/engine_floorplan.png shows the global route's overflow on the raised spine (run `engine_grt_4`).

## Status

The design is **not signed off**. The RTL is frozen at commit 1d60ce3 with the outline, 616.356 x 315.9 um (194,707 um2), as the Specification, section Die, derives it. The testbench passes all twelve runs at both levels with 99% line and branch coverage at the top.

The lane was rebuilt from a clean build folder on a new machine (commit 8edda0f with the ECO limit of the working tree that followed it) and judged by a whole sign-off run with `--record` (lane_signoff_3): setup +1.2 ps at SS, hold +2.5 ps, clock slew, the scan outputs' port buffers, routing (0 violations), drc, lvs, the gate-level runs and power pass. The far clock pins and the scan output buffers now go in before the detailed route (runs/lane_route.rst, section New cells before the detailed route), and the ECO only swaps threshold-voltage flavours (789 swaps, 4.3% SLVT). What fails is signal slew at 41 pins at SS (worst 0.335 ns against 0.32 ns) and mutants at 24 of 30. Its verdict is SIGNOFF FAIL, since the pending list that it read still held the rows for setup and clocks, which nothing fails any more; the list is brought up to date in this landing and has not been read by a whole run since. A detailed route of an ECO over the kept wires left 1,506 violations after rewiring two clock pins (lane_eco_6), so the ECO routes nothing unless a clock pin is over 58 ps at SS. The top's fourth build, with the reworked grid, the core reset clocked early and its leaves balanced on the global route, reached its global route at −444.0 ps (engine_grt_16, and the same figures again in the rebuild engine_grt_17); its detailed route (engine_route_4) left 5 shorts at one lane pin's stack, and the final stage ran, but those databases were lost with the machine before their figures were read, so the last routed top is still engine_final_1 (commit 1f2042a), which misses setup by 1.295 ns, hold by 0.247 ns and the 2% drop limit by five times. `signoff/pending` lists each open item with its reason.

| target (specification) | measured | run | commit |
| --- | --- | --- | --- |
| one distance every 2 cycles at 16 difference-square lanes | 2.019 cycles per distance | bench `+test=workload` (`make test`) | 1085175, again at 37edfe1 |
| 8 attribute rows per cycle | 8.0 | bench `+test=workload` | 1085175 |
| at most 20 cycles, last west beat to the merge unit's input | 20 by count of the RTL's stages and in the bench (`scripts/latency.py`) | Specification, section Latency; `attr_alone_1` | 1d60ce3 |
| heap update to every lane's compare within 4 cycles | 4 by count and in the bench | Specification, section Latency | 1d60ce3 |
| mutants, 85% of 30 over all modules | lane 24 of 30 (control 19 of 20), top 27 of 30 (control 18 of 20) | `make test` | 1085175; lane again 24 of 30 at 37edfe1 |
| lane about 26,000 cells (estimate) | 68,108 at synthesis (63,334 logic cells, 14,860 registers) | `lane_signoff_2` | 4344d9f |
| top about 16,000 cells of its own (estimate), size bar 48,000 | 64,059 at synthesis | `attr_alone_1` | 1d60ce3 |
| setup at SS, 943 ps | lane +1.2 ps in sign-off; top −1.295 ns in sign-off on the last routed top; fourth top build −42.0 ps after the tree on placement estimates and −444.0 ps on its global route | `lane_signoff_3`, `engine_final_1`, `engine_cts_8`, `engine_grt_16` | 8edda0f, 1f2042a, 08d51cb, f162a4c |
| hold at FF, 8 ps uncertainty | lane +2.5 ps in sign-off; top −0.247 ns at FF | `lane_signoff_3`, `engine_final_1` | 8edda0f, 1f2042a |
| static IR drop 1% lane, 2% top | lane VDD 0.59%, VSS 0.47% at 48.9 mW; top VDD 9.98%, VSS 9.16% at 250.2 mW; reworked top grid 1.36% and 1.25% in a model, not judged by sign-off | `lane_signoff_2`, `engine_final_1`, runs/engine_route.rst | 4344d9f, 1f2042a, d6eb065 |
| SLVT at most 28% of cells | lane 4.4% after the ECO's swaps; top not measured on this build | `lane_eco_3` (flow count of the ECO) | 4344d9f |
| lane starting utilization 54% | 54.0% at the start; 63% of the core after routing (design area 16,503 um2 in the flow's final report) | `lane_place_5`, `lane_final_2` | ca33876, 08d51cb |
| plain channels at most 12 um | 5.292 um | `engine_place_10` | 1f2042a |
| spine routes (review finding R8) | global-route overflow 22,372 on the 65 um spine, 254 on the 99.9 um spine after the tree, 146 with the lanes' side margins obstructed, 258 with the reworked grid | `engine_grt_2`, `engine_grt_12`, `engine_grt_13`, `engine_grt_14` | 1f2042a, 80232bb, 08d51cb |
| detailed-route violations | lane 0 with the SRAMs stacked 0.96 um apart, and 0 in sign-off's routing and drc checks; top 5 at the edge margin of `u_lane2`, one of them a short, the margins now obstructed | `lane_route_3`, `lane_signoff_2`, `engine_final_1` | 08d51cb, 4344d9f, 1f2042a |

runs/runs.csv holds every recorded run, and each .rst in runs/ tells what a deciding run found and what followed: lane_route.rst for the lane's tree, routing, ECO and sign-off run, engine_floorplan.rst and engine_route.rst for the top's floorplan, tree and route, merge_alone.rst and attr_alone.rst for the merge unit's and the ingress's timing. runs/signoff.csv is written by the lane's whole sign-off run. The figures of runs before engine_place_11 and lane_cts_3 come from databases that were not kept.

## What is closed and what is open

Closed:
- In doc/: the Interface, the Specification with its derived sizes, rates, bank schedule, merge bound, latency table and outline, the Design review table with findings R1 to R12 and S1 to S19, the Verification test plan, the Integration notes and the Measurements across the levels.
- The reference model (model/pfs_model.py), whose self-test passes.
- The RTL of both levels at full size, frozen at 1d60ce3, with SRAMs, clock gates and synchronizers behind wrappers, and the 64x256 macro model that the kit does not ship.
- The testbench: twelve runs, all passing at both levels with the RTL's assertions evaluated, coverage above 90% of lines and branches at both levels, the top's mutant draw passed, and a unit test of the steering's drop limit with its failing case (`make steer-drops steer-drops-broken`).
- Constraints by mode and level, the flow of both levels with full scan, the floorplan check (seen to fail on a lane with a turned SRAM), and CI. A clean-clone CI run with an empty HOME passed at 08d51cb in 68 minutes, beside the lane's detailed route, the top's global route and a sign-off run, and again at 8f3fe8c in 59 minutes; the commits after it change records only. Each level's thread count is pinned in the Makefile (lane 6, top 7, and 10 for the lane's detailed route), since the detailed router's result follows it.
- The top is built while the lane routes: its floorplan, placement, tree and route read interim lane views written from the lane after its tree (`make lane-cts-views`), and its final stage and ECO read the finished lane's views.
- The lane's flow: tree, routing (no router violations), a timing ECO by threshold-voltage swaps that needs no new routing (`make lane-eco`), GDS, views from the ECO lane in slow, typical and fast, one corner a session (`make lane-views`), and a whole sign-off run with `--record` (run `lane_signoff_3`), in which setup, hold, clock slew, port buffers, routing, drc, lvs, gate-level simulation, IR drop and power pass. The lane's detailed route took 51 minutes on 10 threads on this machine (lane_route_4).
- The scan shift simulation and the four-state reset simulation (`make scan-shift reset-x`, tests/scan and tests/reset). On this build, the lane's two chains of 7,430 flops shift clean on its final netlist after the ECO, and `make scan-shift-broken` fails the copy with one scan enable tied low, as it must; the top's part needs the top's final netlist and has not run on this build. On the earlier build's final netlists (the lane's after its ECO, the top's after routing, before its ECO) all 11 chains shifted clean (eight chains of 7,430 flops through the lanes, 7,428, 7,428 and 258 in the top), and the 50 control outputs and 576 clock-gate outputs were known after reset on the RTL and those netlists. `make scan-shift-broken reset-x-broken` pass only when the checks fail on a lane with one scan enable tied low, a clock gate whose enable is not forced during reset and a count without its reset, and they do. The four-state check sees the R9 fault only at the clock-gate outputs, since an unknown gated clock still clocks the reset in.
- The top's spine congestion (R8) and its port registers held at their edges (R12), and the ingress and steering timing (S17).

Open:
- The lane's sign-off (lane_signoff_3): signal slew over 0.32 ns at 41 pins at SS (worst 0.335 ns), which the ECO's swaps judge against 270 ps on the flow's parasitics and left alone; and mutants at 24 of 30 against 26, the six survivors argued unreachable in the Verification test plan. The ECO's detailed route over kept wires is not usable on this lane (1,506 violations from two rewired nets, lane_eco_6), so new cells must go in before the detailed route.
- The top's timing. The fourth build clocks the core reset's registers early and balances the leaves again on the global route, which took its global route from −550.3 to −444.0 ps (engine_grt_16); the reset paths left the worst list. The worst path is now the merge collector's, from an ungated register at 805 ps to a gated one clocked at 662 ps (early): a probe found every register leaf, those below the clock gates too, in the leaf balance's list, so the early capture is the spread inside a leaf, which the balance samples at three registers; the tree is about 800 ps deep so that the derates cost about 75 ps, and the path has 1,220 ps of logic and wire (runs/engine_route.rst). The tree stage's repair took 93 minutes.
- The top's layout. The last routed top (engine_final_1, 1f2042a) misses setup by 1.295 ns and hold by 0.247 ns in sign-off, with 3,862 slew misses, port skew 238.6 ps, a static drop of 10% and 5 router violations with one short at lane 2's margin. The margins are obstructed and the grid reworked since, and neither has been routed in detail; the fourth build's global route overflows by 258. The ECO stage (`make engine-eco`) has never produced a database, the top's drc, function, crossing and equivalence checks have not run on a final database, and no whole sign-off run with `--record` exists.
- Flow scripts with repeated code found by the duplicate check: the macro lookup of both floorplan scripts, whose change would rebuild the lane from its floorplan. The tree's, the global route's and the ECO's clock procedures share flow/pfs_engine/clock.tcl, and the ECO scripts' opening and their placement of changed cells share flow/common/eco.tcl. The top's ECO script has not run since.
- Rate: 2.019 cycles per distance against 2.0; back-to-back queries of 256 survivors give 2.331, returns bunched in runs of eight per lane 2.94, and a query whose distances fall steadily 3.57 (Design review, S3 to S5, S7 and S12). A candidate can wait in a merge collector with no time limit (S10).
- The top's cell count, 64,059 at synthesis against the size bar of 48,000, and 9,656 more buffers since nets are held to 100 um.
- The measurement scripts (`make measure`: flat timing, clock arrival across the levels, utilization and SLVT share, channels, latency; Measurements across the levels) need both levels' final databases and sign-off parasitics, and have not run on this build. They ran once, on the routed lane before its ECO with the top after its first tree, where latency, utilization and channels passed and flat timing failed (func slow: setup −422.9 ps, hold −133.1 ps).

## Tools

The project needs these installed tools, and names no other:
- `signoff`, the sign-off command, which judges every check (`signoff help`); only its SIGNOFF PASS is a sign-off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in `read_slang`), on the ASAP7 platform.
- Verilator (the sign-off command builds the bench with it) and Icarus Verilog for the four-state reset simulation, Python 3 for the reference model and the latency script, Tcl, and GNU make.

## Use

`make test` is the test command. It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, and the steering's unit test with its failing case. `.ci/run` calls it and then `make ci-flow`, which takes the lane through global placement, synthesizes the top, runs the floorplan check and its failing case, and the early sign-off runs of both levels.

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
| tests/ | inputs that the project writes (tests/cases); nothing is taken from elsewhere |
