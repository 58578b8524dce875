# PFS scan engine

`pfs_engine` is the pre-filtered exact vector scan engine of a retrieval accelerator, built for ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C). A query narrows its scan range of up to 65,536 rows by four range-and-mask tests on 32-bit row attributes, the surviving rows' 128-dimension INT8 vectors are gathered, and the engine returns the 64 rows nearest to the query by exact squared L2 distance. Four hardened lane partitions (`pfs_lane`, `u_lane0` to `u_lane3`) scan and score their own 16K rows each, and the top level distributes the streams, merges the lanes' candidates in a bitonic network into per-query lists and streams the results out of the east edge. There are 23 SRAM macros, five per lane and three in the top.

![Placed top level: four lanes along the north edge over the spine, query buffer and heaps in the spine](runs/engine_place.png)

The picture is the top's first placement (run `engine_place_2`), with the lanes as hardened blocks; the later run `engine_place_3` differs only inside the spine.

## Status

The design is **not signed off**. This is the trial netlist: the RTL of both levels is complete at full size, the testbench passes all twelve runs at both levels with 90% coverage, and both levels have been placed at 943 ps. The lane meets the placement goal (−23.3 ps), the top does not yet, and clock tree, routing and every check after placement are still to come. `signoff/pending` lists each open item with its reason.

| target (specification) | measured | run | commit |
| --- | --- | --- | --- |
| one distance every 2 cycles at 16 difference-square lanes | 2.016 cycles per distance | bench `+test=workload` (`make test`) | ca33876 |
| 8 attribute rows per cycle | 8.0 | bench `+test=workload` | ca33876 |
| at most 20 cycles, last west beat to the merge unit's input | 20 by count of the RTL's stages; the lane's share (15) is held by an assertion in every run | Specification, section Latency; bench | ca33876 |
| heap update to every lane's compare within 4 cycles | 4 by count of the RTL's stages | Specification, section Latency | ca33876 |
| lane about 26,000 cells (estimate) | 53,231 at the first synthesis, 68,113 now | `lane_outline`, `lane_place_7` | ca33876 for `lane_place_7` |
| top about 16,000 cells of its own (estimate) | 57,244 at the first synthesis, 62,836 now | `engine_synthesis_2`, `engine_synthesis_3` | before cfbd4ee, f36e2c8 |
| setup at SS, placed, within about 5% of 943 ps | lane −23.3 ps (TNS −0.08 ns); top −328.5 ps (TNS −1,173 ns), all in the merge unit's list slots | `lane_place_7`, `engine_place_3` | ca33876, f36e2c8 |
| SLVT at most 28% of cells | lane 4.5%, top 10.9% | `lane_place_7`, `engine_place_2` | ca33876, before cfbd4ee |
| lane starting utilization 54% | 54.0%, 56% after placement | `lane_place_5`, `lane_place_7` | ca33876 |
| plain channels at most 12 um | 5.3 um | `engine_place_2` | before cfbd4ee |
| outline about twice as wide as tall | 567.108 x 281.07 um trial outline (2.02 to 1), 80% of the core used with the lanes counted | `engine_place_3` | f36e2c8 |
| spine routes (review finding R8) | global route overflows by 22,372, 19,988 of it at the heap column | `engine_grt_2` | before cfbd4ee |
| west ports 380 ps, east 470 ps | every port meets its budget at placement; on routed wires `m_gather_credit` misses by 70 ps | `engine_grt_2` | before cfbd4ee |
| static IR drop 1% lane, 2% top | not run yet | | |
| hold at FF, 8 ps uncertainty | not run yet (no clock tree) | | |

Runs marked "before cfbd4ee" were made on the top's RTL as it stood before the merge unit's pipelining and are recorded in runs/ with the database they read. They are the figures of the trial netlist and will be run again on the current RTL.

runs/runs.csv holds every recorded run, and each .rst in runs/ tells what a deciding run found and what followed.

## What is closed and what is open

Closed:
- In doc/: the Interface, the Specification with its derived sizes, rates, bank schedule, merge bound and latency table, the Design review table with findings R1 to R12 and S1 to S11, the Verification test plan and the Integration notes.
- The reference model (model/pfs_model.py), whose self-test passes.
- The RTL of both levels at full size, with SRAMs, clock gates and synchronizers behind wrappers, and the 64x256 macro model that the kit does not ship.
- The testbench: twelve runs, all passing at both levels, coverage above 90% of lines and branches at both levels.
- Constraints by mode and level, the flow library of both levels through placement, the floorplan check (seen to fail on a lane with a turned SRAM), and CI.

Open:
- Mutants: the last full runs caught 23 of 30 at the lane and 25 of 30 at the top, against 26 needed; the Verification test plan lists each survivor and why it survives.
- Rate: 2.016 cycles per distance against 2.0; back-to-back queries of 256 survivors give 2.319, returns bunched in runs of eight per lane 2.94, and a query whose distances fall steadily 3.57 (Design review, S3 to S5 and S7). A candidate can wait in a merge collector with no time limit (S10).
- The top's placed timing (−328.5 ps, the merge unit's list slots, S11), its cell count against the sign-off size bar (62,836 against 48,000), the spine's congestion at the heap column (R8), the placement of the ready registers in the west column (R12), and the outline, which is still the trial floorplan's.
- Clock tree, routing, GDS, views for the chip top, and every sign-off check after placement.

## Tools

The project needs these installed tools, and names no other:
- `signoff`, the sign-off command, which judges every check (`signoff help`); only its SIGNOFF PASS is a sign-off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in `read_slang`), on the ASAP7 platform.
- Verilator (the sign-off command builds the bench with it), Python 3 for the reference model, and GNU make.

## Use

`make test` is the test command. It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels. `.ci/run` calls it and then `make ci-flow`, which takes the lane through global placement, synthesizes the top, runs the floorplan check and its failing case, and the early sign-off runs of both levels.

Each stage of each level has its own target (`make lane-synth`, `lane-floorplan`, `lane-global-place`, `lane-place`, `lane-views`, `engine-synth`, `engine-floorplan`, `engine-place`, and the later stages), and a stage is redone when the content of its inputs changes. `make signoff` rebuilds every level and runs the whole sign-off, which does not pass yet. `python3 model/pfs_model.py --self-test` checks the reference model. The build goes to `build/`.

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
