# PFS scan engine

`pfs_engine` is the pre-filtered exact vector scan engine of a retrieval accelerator, built for ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C). A query narrows its scan range of up to 65,536 rows by four range-and-mask tests on 32-bit row attributes, the surviving rows' 128-dimension INT8 vectors are gathered, and the engine returns the 64 rows nearest to the query by exact squared L2 distance. Four hardened lane partitions (`pfs_lane`, `u_lane0` to `u_lane3`) scan and score their own 16K rows each, and the top level distributes the streams, merges the lanes' candidates in a bitonic network into per-query lists and streams the results out of the east edge. There are 23 SRAM macros, five per lane and three in the top.

![Routed top](runs/engine_route.png)

The picture is the routed top (run `engine_final_1`): four lanes along the north edge, the query buffer at the west end of the spine and the heaps under the lane 1 and 2 boundary. runs/engine_floorplan.png shows the global route's overflow on the raised spine (run `engine_grt_4`).

## Status

The design is **not signed off**. The RTL is frozen at commit 1d60ce3 with the outline, 616.356 x 315.9 um (194,707 um2), as the Specification, section Die, derives it. The testbench passes all twelve runs at both levels with 99% line and branch coverage at the top. The lane is routed, through its timing ECO, and has had its first whole sign-off run: timing, IR drop, DRC and LVS pass, and routing, gate-level simulation and mutants are open. The top is built again on the frozen RTL and the routed lane's views: it is routed with 5 detailed-route violations left, filled and written as GDS with the lane's GDS merged (run engine_final_1), but it misses setup by 1.295 ns and hold by 0.247 ns on extracted parasitics, and its timing ECO stage has not finished. `signoff/pending` lists each open item with its reason.

| target (specification) | measured | run | commit |
| --- | --- | --- | --- |
| one distance every 2 cycles at 16 difference-square lanes | 2.019 cycles per distance | bench `+test=workload` (`make test`) | 1085175 |
| 8 attribute rows per cycle | 8.0 | bench `+test=workload` | 1085175 |
| at most 20 cycles, last west beat to the merge unit's input | 20 by count of the RTL's stages and in the bench (`scripts/latency.py`) | Specification, section Latency; `attr_alone_1` | 1d60ce3 |
| heap update to every lane's compare within 4 cycles | 4 by count and in the bench | Specification, section Latency | 1d60ce3 |
| mutants, 85% of 30 over all modules | lane 24 of 30 (control 19 of 20), top 27 of 30 (control 18 of 20) | `make test` | 1085175 |
| lane about 26,000 cells (estimate) | 68,108 at synthesis | `lane_signoff_1`, `engine_final_1` | 2fa952f, 1f2042a |
| top about 16,000 cells of its own (estimate), size bar 48,000 | 64,059 at synthesis | `attr_alone_1` | 1d60ce3 |
| setup at SS, 943 ps | lane +10.4 ps in sign-off; top −1.295 ns in sign-off on the routed top (−17.7 ps after the tree on placement estimates, `engine_cts_6`) | `lane_signoff_1`, `engine_final_1` | 2fa952f, 1f2042a |
| hold at FF, 8 ps uncertainty | lane +6.4 ps in sign-off; top −0.247 ns at FF | `lane_signoff_1`, `engine_final_1` | 2fa952f, 1f2042a |
| static IR drop 1% lane, 2% top | lane VDD 0.51%, VSS 0.49% at 49.2 mW; top VDD 9.98%, VSS 9.16% at 250.2 mW | `lane_signoff_1`, `engine_final_1` | 2fa952f, 1f2042a |
| SLVT at most 28% of cells | lane 4.5% (placement); top not measured on this build | `lane_place_7` | ca33876 |
| lane starting utilization 54% | 54.0%, cell area 17,119 um2 after the ECO | `lane_place_5`, `lane_eco_1` | ca33876, 2fa952f |
| plain channels at most 12 um | 5.292 um | `engine_place_10` | 1f2042a |
| spine routes (review finding R8) | global-route overflow 22,372 on the 65 um spine, 254 on the 99.9 um spine after the tree | `engine_grt_2`, `engine_grt_12` | 1f2042a |
| detailed-route violations | lane 3 (M4 spacing at stacked SRAM edges); top 5 at the edge margin of `u_lane2`, one of them a short | `lane_signoff_1`, `engine_final_1` | 2fa952f, 1f2042a |

runs/runs.csv holds every recorded run, and each .rst in runs/ tells what a deciding run found and what followed: lane_route.rst for the lane's tree, routing, ECO and sign-off run, engine_floorplan.rst and engine_route.rst for the top's floorplan, tree and route, merge_alone.rst and attr_alone.rst for the merge unit's and the ingress's timing. runs/signoff.csv is written by the lane's whole sign-off run.

## What is closed and what is open

Closed:
- In doc/: the Interface, the Specification with its derived sizes, rates, bank schedule, merge bound, latency table and outline, the Design review table with findings R1 to R12 and S1 to S17, the Verification test plan, the Integration notes and the Measurements across the levels.
- The reference model (model/pfs_model.py), whose self-test passes.
- The RTL of both levels at full size, frozen at 1d60ce3, with SRAMs, clock gates and synchronizers behind wrappers, and the 64x256 macro model that the kit does not ship.
- The testbench: twelve runs, all passing at both levels with the RTL's assertions evaluated, coverage above 90% of lines and branches at both levels, the top's mutant draw passed, and a unit test of the steering's drop limit with its failing case (`make steer-drops steer-drops-broken`).
- Constraints by mode and level, the flow of both levels with full scan, the floorplan check (seen to fail on a lane with a turned SRAM), and CI.
- The lane: tree, routing, timing ECO (`make lane-eco`), GDS, views from the ECO lane in slow, typical and fast, one corner a session (`make lane-views`), and a whole sign-off run in which every check passes but routing, gatesim and mutants (run `lane_signoff_1`).
- The scan shift simulation and the four-state reset simulation (`make scan-shift reset-x`, tests/scan and tests/reset) on the final netlists, the lane's after its ECO and the top's after routing, before its ECO: all 11 chains shift clean (eight chains of 7,430 flops through the lanes, 7,428, 7,428 and 258 in the top), and the 50 control outputs and 576 clock-gate outputs are known after reset on the RTL and the netlists. `make scan-shift-broken reset-x-broken` pass only when the checks fail on a lane with one scan enable tied low, a clock gate whose enable is not forced during reset and a count without its reset, and they do. The four-state check sees the R9 fault only at the clock-gate outputs, since an unknown gated clock still clocks the reset in.
- The top's spine congestion (R8) and its port registers held at their edges (R12), and the ingress and steering timing (S17).

Open:
- The lane's sign-off: 3 M4 spacing violations where an SRAM's lowest read pin sits 48 nm from the macro stacked flush below it, which only a gap between the stacked macros in a new floorplan removes; gate-level simulation fails in every run from random starts because the merge unit's ordered-compare assertion fires at time 0, before reset has acted, which needs an RTL change; mutants 24 of 30 against 26, the six survivors argued unreachable in the Verification test plan.
- The top: setup −1.295 ns at SS and hold −0.247 ns at FF in sign-off on the routed top, 3,862 slew misses, port skew 238.6 ps, static IR drop of 10% against 2%, 5 router violations with one LVS short at lane 2's edge margin, and 252 global-route overflow left at the heap column (run engine_final_1, runs/engine_route.rst). The routed clock and signal nets in the spine run two to four times their placement estimates, so the tree and repair worked out on placement do not hold after routing. The ECO stage (`make engine-eco`) balances the leaves and repairs on extracted parasitics but was stopped in its incremental route and has not produced a database. The top's drc, function, crossing and equivalence checks have not run on the final database, and no whole sign-off run with `--record` exists yet. The merge unit's paths are the worst of the top's setup after the RTL change (−82 ps at placement, attr_alone.rst).
- Flow scripts with repeated code found by the duplicate check: the leaf-timing loop in flow/pfs_engine/cts.tcl and eco.tcl, the opening of flow/pfs_engine/eco.tcl and flow/pfs_lane/eco_vt.tcl, and a report block shared with scripts/check_floorplan.tcl.
- Rate: 2.019 cycles per distance against 2.0; back-to-back queries of 256 survivors give 2.331, returns bunched in runs of eight per lane 2.94, and a query whose distances fall steadily 3.57 (Design review, S3 to S5, S7 and S12). A candidate can wait in a merge collector with no time limit (S10).
- The top's cell count, 64,059 at synthesis against the size bar of 48,000.
- The measurement scripts (`make measure`: flat timing, clock arrival across the levels, utilization and SLVT share, channels, latency; Measurements across the levels) have run only on the routed lane before its ECO with the top after its first tree, on estimated parasitics for the top, and each was seen to fail on a bad input. Latency, utilization and channels passed there; flat timing failed (func slow: setup −422.9 ps, hold −133.1 ps) and the top's registers were clocked 101 to 131 ps after the lanes' at SS, on a tree balanced to the placed lane's views.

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
