Verification
============

The engine is verified at its ports by one self-checking testbench, ``pfs_tb``, written from the interface document alone. It drives the west streams, plays the gather fabric and the host on the east side, talks to the control ring, and compares every result list with a reference computed inside the bench. It never looks inside ``dut``, so the same bench serves the gate-level netlists and the lane level, where ``dut.u_lane0`` is the instance under sign-off. Every run sends work through lane 0 for that reason.

Testbench
---------

The bench is made of two modules.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - contents
   * - ``tb/pfs_tb.sv``
     - clocks and resets, query generation, the reference, the vector stream driver with the gather fabric model, the attribute driver, the result checker, the runs
   * - ``tb/pfs_ring_agent.sv``
     - the control ring driver and checker, and the ring register model

``clk`` runs at the ``+period_ns`` that the sign-off command passes (0.943 ns), and ``ring_clk`` at 10 ns with a 3.3 ns offset, so the two clocks slide past each other. Each domain has one process that wakes a tenth of a period after the rising edge. It first settles the transfers of that edge from the values it sampled and drove one cycle earlier, then samples the outputs and drives the inputs for the next edge. Inputs therefore never change near an edge, which keeps the bench race-free on netlists whose clock trees have zero-delay buffers.

Row data
~~~~~~~~

No table is stored. A row's 32-bit attribute and its 128 INT8 dimensions are a fixed hash of its 32-bit row ID, so the reference can recompute any row at any time. Two window families replace the hash where a directed case needs structure. In both of them the attribute is the row ID itself, so a test on the attribute picks rows by their number.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - window
     - vector
   * - ``0x0000`` to ``0xEFFF``
     - hashed, 16 words of 64 bits per row
   * - ``0xF0xx`` (falling)
     - non-negative values whose squared norm is 1,500,000 − 16 (4k + n), for offset k = row[10:0] and lane n, so the distance to a zero query falls as a lane works up its rows
   * - ``0xF1xx`` (ties)
     - the hashed vector of the row with its two low bits cleared, so groups of four rows share one distance

Every query gets its own window among the queries in flight. A gather request therefore names its query through the upper half of the row ID, and the fabric model and the checks below can tell queries apart without seeing slot tags.

Reference
~~~~~~~~~

When a query is queued, the bench applies the scan range and the enabled range-and-mask tests to every row of the range, computes the exact squared L2 distance of each survivor, sorts the keys {distance, row ID} and keeps the first 64. A query with no survivor expects the single null entry ``0xFFFF_FFFF_FFFF_FFFF``. The same pass counts, for each lane, the rows in range, the rows in the attribute beats and the survivors, which the counter checks use.

Queries draw their tests from two 5-bit fields of the attribute, so a test passes a chosen number of values out of 32. Disabled tests and every ignored descriptor bit carry random data, and the lane and slot fields of query beats are random.

Gather fabric
~~~~~~~~~~~~~

The fabric model takes each request, holds it for a random latency and then offers it for return, in one of three orders: random among the due requests, oldest first, or bunched by lane (a run of *n* returns for one lane before moving to the next). A return is two beats with the request's lane and slot, optionally with ``s_vec_tvalid`` low between them. One ``m_gather_credit`` pulse is sent for each return after its second beat is taken, at most one per cycle. The fabric is emptied when ``rst_n`` falls, as the interface requires. Stale returns are the one exception: a directed case queues them as raw beats, and no credit is returned for them.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port or register
     - check, in every cycle where it applies
   * - ``m_res_*``
     - every entry equals the reference (distance, row ID, query id), ``m_res_tlast`` is on the last entry only, lists never interleave, a list is never offered before all of its query's returns were taken, no entry is offered for an id that is not outstanding, and the entry holds while ``m_res_tready`` is low
   * - ``m_gather_*``
     - a request needs a credit, names the lane that owns its row, asks for a survivor of an outstanding query that was not requested yet, and never reuses a slot whose return is still due
   * - ``s_vec_tready``, ``s_attr_ready``, ``m_gather_valid``, ``m_res_tvalid``
     - low at every edge at which the core logic is in reset, from edge 4 after ``rst_n`` is first sampled low to edge 3 after it is first sampled high
   * - ``ring_out_*``
     - every byte leaves exactly 12 ring cycles after it entered, with the hop count, opcode and data that the interface gives, nothing leaves when no byte is due, and nothing leaves while the ring is in reset
   * - ``ERR_QUERY``, ``ERR_KIND``, ``STATUS``
     - equal to the bench's count once the engine is idle
   * - lane counters
     - survivors, distances and ``STALE_RETURNS`` exact, candidates no more than distances, and the four lanes' candidates at least the sum of min(64, survivors) over the queries. The threshold case in ``+test=falling`` also bounds them from above.

A run fails on the first watchdog: no transfer on any core port for 20,000 cycles while work is pending, or a run longer than 400,000 cycles. Nothing is judged before a reset has acted, because gate-level runs start from random register states.

Timing conventions
~~~~~~~~~~~~~~~~~~

Edges are counted as the Interface document's section "Resets" counts them. The first edge that samples a reset pin low is edge 1, and the logic is cleared at edge 4. The first edge that samples it high is edge 1, and the first transfer after the reset can happen at edge 4, which is where the reset runs put their first access. The bench asserts ``ring_rst_n`` for more than 5 ring cycles before it first releases ``rst_n``, and every ``rst_n`` pulse lasts at least 4 core cycles. A ring byte that the engine samples at edge *t* must be on ``ring_out_*`` at edge *t* + 12.

Runs
----

The sign-off command runs the bench once for each entry below, in ``design.json``. All twelve take about 10 seconds on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - plusargs
     - what it does and checks
     - covers
   * - ``+test=workload +seed=1``
     - three full-range scans of about 5,400 survivors each, returns in random order after 4 to 40 cycles with a return beat offered in every cycle and no gap inside a return, so the figure measures the engine and not the fabric, then a full-range scan at 1/128 selectivity with the attribute stream held valid. Prints the figures below and reads the lane counters.
     - R3, R4, R6, S1, S4, S5, rates
   * - ``+test=outstanding +seed=2``
     - eight queries kept outstanding with ``m_res_tready`` held low and returns pending when the eighth arrives, a ninth with a live id and its attribute beats, ``STATUS`` = ``0xFF`` and ``ERR_QUERY`` = 1, then an id reused in the cycle after its ``m_res_tlast``, then ``STATUS`` read twice while two null lists wait at the port
     - R1
   * - ``+test=overtake +seed=3``
     - two queries in one lane whose later returns are all sent while the earlier ones are held back, in lanes 0, 2 and 1, and once across the lane 0 and 1 boundary, each with a third query in the lane behind the held returns. Fails unless an overtaking return was seen.
     - R2
   * - ``+test=falling +seed=4``
     - a falling-family query over lanes 0 and 1 with 512 survivors returned in request order, so nearly every distance is a candidate, then one 88-row query in lane 0 for each query id whose farther rows are returned after its list is full
     - R3, S3
   * - ``+test=isolated +seed=5``
     - ten single-row queries across all lanes, each alone in the engine, then four rows of lane 0 returned back to back, then 64 queries of 1 to 64 rows in lane 0 at a gather depth of 64, each with its last return held
     - R5, R6
   * - ``+test=core_reset +seed=6``
     - the core reset while a list is part-way out and lane 0 has returns pending, ring reads of core and ring registers during the reset, a stale return and an attribute beat ready for the first cycle after release, a second reset that loads ``GATHER_DEPTH`` = 9 with a descriptor as the first access, then a return for a slot that was never allocated
     - R7, R9, S8, S9
   * - ``+test=ring_reset +seed=7``
     - the ring reset while the core runs at a gather depth of 12 and packets are in flight, a packet sent wholly inside the reset, a ``GATHER_DEPTH`` read in the first cycle after release, then a packet straddling a second release
     - R7
   * - ``+test=ranges +seed=8``
     - scan ranges at their edges, lists of every length, ties at the 64th place, each test alone, unsigned bounds, every attribute bit in every lane, reserved-kind beats and a stale return to an idle lane (cases below)
     - R10
   * - ``+test=gaps +seed=9``
     - ten or more idle cycles inside every return, gaps in query packets and on the attribute stream, ``m_res_tready`` high 30% of the time and then in bursts. Lane 0 queries of about 50 survivors, so slots are reused and every distance reaches a list.
     - R4, S2, return gaps
   * - ``+test=bunched +seed=10``
     - two pairs of 8,192-row queries over lanes 0 and 1 and lanes 2 and 3, returns bunched by lane in runs of 3 and then 8
     - R4, S4
   * - ``+test=back_to_back +seed=11``
     - eight queries of about 256 survivors, alternating between the two lane pairs, returns in random order
     - R3, S1, S3, S7
   * - ``+test=ring +seed=12``
     - every register read and written, 15 unmapped addresses, hop counts from 1 to 61 on all four opcodes, packets back to back, every core register during a core reset, and ``GATHER_DEPTH`` values 5 and 0 loaded at a core reset
     - ring, R7

Directed cases
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - run
     - case
     - expected
   * - ranges
     - 192 even rows of a ties window set bits in lane 0 words 2 to 7, then a range from row 145 to 488 with 1/16 selectivity, then rows 130 to 133
     - no survivor from the earlier bits, including those outside the new range in the cut words
   * - ranges
     - rows 16,383 and 16,384 with no test
     - two entries, one from lane 0 and one from lane 1
   * - ranges
     - last row below first row
     - one null entry, no attribute beats sent
   * - ranges
     - a test with low above high, and row 0 alone
     - one null entry, and one entry
   * - ranges
     - ranges inside lane 3, one whole word of lane 2, the last 101 rows of the table, and 512 rows of lane 1
     - exact lists, other lanes end at once
   * - ranges
     - 64 rows and 65 rows of a ties window, then 96 survivors in groups of three equal distances
     - 64 entries in each, ties ordered by row ID at the 64th place
   * - ranges
     - each test alone on its own field, a test with high bit 31 bounds, and a test with a zero mask
     - bounds compared unsigned, a zero mask passes every row
   * - ranges, ring
     - reserved-kind beats (one single beat, one two-beat packet)
     - dropped and counted in ``ERR_KIND``
   * - ranges, core_reset
     - a return for a slot of a lane with no request due
     - dropped and counted once in that lane's ``STALE_RETURNS``
   * - outstanding
     - ninth query with a live id, sent with its attribute beats behind pending returns
     - dropped with its beats, ``ERR_QUERY`` = 1, the eight lists unchanged
   * - outstanding
     - descriptor for an id in the cycle after that id's ``m_res_tlast``
     - taken in that cycle
   * - outstanding
     - two null lists whose ids differ only in bit 2, held at the port with ``m_res_tready`` low, then ``m_res_tready`` high for one cycle
     - ``STATUS`` shows both ids while both are held and exactly the other id after the one transfer
   * - overtake
     - a third query in the lane while the first query's returns are held
     - the lists stay exact, because the lane starts the third query only after the first has finished
   * - falling
     - for each query id, 88 rows in lane 0 with no test, the 64 rows of the list returned first and the other 24 after a pause of 200 cycles
     - lane 0's candidates counter grows by at most 88 minus half the rows farther than the 64th
   * - isolated
     - for 1 to 64 rows in an idle lane 0, every return but the one for the highest slot in use, then two single-row queries, then the held return after 300 cycles
     - no list is offered while its return is held, and the lists stay exact
   * - ranges
     - 128 rows of a ties window in each lane, with an exact test on the attribute's upper half and a range test on its lower half
     - every row passes, so a flipped attribute bit from bit 7 upwards drops a row in any buffer entry
   * - core_reset
     - ring reads of ``ERR_QUERY`` and a counter while the core is in reset
     - opcode 3 with the data bytes unchanged, ``ID`` still answered
   * - core_reset, ring
     - ``GATHER_DEPTH`` of 9, 5 and 0 written, then a core reset, with fabric latencies long enough to use every credit
     - at most 9, 5 and 256 requests in flight, and exactly 9 and 5 reached, more than 32 with 0
   * - ring_reset
     - ``GATHER_DEPTH`` written to 12 and loaded, then a ring reset
     - the register reads 32 again, the core still stops at 12 requests in flight
   * - ring_reset
     - packet whose first four bytes enter during the reset
     - dropped whole, the next packet after one idle cycle handled normally
   * - ring
     - writes to ``ID`` and to every core register, and a ``GATHER_DEPTH`` write with a non-zero hop count
     - answered with opcode 2, registers unchanged

Figures
-------

The runs print these ``FIGURE`` lines. The sign-off goals take the first three from the workload run.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - figure
     - definition
   * - ``cycles_per_distance``
     - cycles between the returns at one quarter and three quarters of the distance-bound stream, divided by the returns between them. Every return is one distance, and this window lies where all four lanes have survivors to work on.
   * - ``dsq_lanes``
     - 16, the planned and default ``DSQ_LANES``, which the bench cannot see
   * - ``attr_rows_per_cycle``
     - 8 rows per beat times the beats of the 1/128 scan between its 64th beat and its 64th-last beat, divided by the cycles between them. The stream is held valid throughout, so any wait shows.
   * - ``candidate_pass_fraction``
     - the lanes' candidate counters over their distance counters at the end of the workload run
   * - ``loaded_latency_cycles``
     - the largest time, over the stream's queries, from the last return beat taken to the first ``m_res_tvalid`` of the query's list
   * - ``isolated_latency_cycles``, ``queued_latency_cycles``
     - the same time for a single-survivor query alone in the engine, and for four lane 0 rows returned back to back
   * - ``falling_cycles_per_distance``, ``falling_pass_fraction``
     - the middle-half rate and the candidate fraction of the falling query
   * - ``bunched_cycles_per_distance``, ``bunched_long_cycles_per_distance``, ``back_to_back_cycles_per_distance``
     - the middle-half rate of those runs
   * - ``reset_to_ready_cycles``
     - edges from the first edge with ``rst_n`` high to the first edge with a ready high
   * - ``cycles``, ``queries``
     - length of the run and the number of lists checked

Results
~~~~~~~

These figures come from ``signoff run signoff/pfs_engine.toml --only lock,design,bench`` at commit 5567624, in which every run passes at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - target
   * - ``cycles_per_distance``
     - 2.016
     - at most 2.0, not met
   * - ``attr_rows_per_cycle``
     - 8.0
     - 8
   * - ``candidate_pass_fraction``
     - 0.077
     -
   * - ``loaded_latency_cycles``
     - 637
     -
   * - ``isolated_latency_cycles``
     - 111
     -
   * - ``queued_latency_cycles``
     - 132
     -
   * - ``back_to_back_cycles_per_distance``
     - 2.34
     -
   * - ``bunched_cycles_per_distance``
     - 2.28
     -
   * - ``bunched_long_cycles_per_distance``
     - 2.94
     -
   * - ``falling_cycles_per_distance``
     - 3.57
     - none, since two lanes give at best 4.0 in its window and the figure includes the filling of the list slot
   * - ``falling_pass_fraction``
     - 1.0
     -

The workload gave 2.695 cycles per distance with the first tile buffer, 2.067 with the 8-beat landing FIFO and its bank rules, and 2.016 with the early landing credits. The latency figures run from the last return beat to the first result entry at the ports, so they include the merge and are not the specification's 20-cycle figure.

The ports show the end of a query, not a candidate entering the merge unit, so the bench cannot measure the specification's 20-cycle vector latency. The lane's own assertion holds that bound. The bench's latency figures run to the first result entry and include the merge and the list output.

Readings of the interface
-------------------------

A few points are not fixed by the interface, and the bench takes them as follows.

- The rows-tested counter may count the rows in range or every row of the lane's attribute beats. Both are accepted.
- A write is answered with the data it carried, for read-only registers too. ``GATHER_DEPTH`` is only written with values below 256, so its unused upper bits are never read back.
- The null entry is all ones in both fields, the distance field's bits 63 to 55 included.
- A stale return is one packet, so it adds one to ``STALE_RETURNS``, on its second beat, not one per beat.
- Packets that straddle a ring reset release are followed by an idle cycle before the next packet. With no gap the engine could not tell where the next packet starts.
- The interface gives no time by which a full list's 64th distance reaches the lanes. The merge unit can hold a few candidates until more arrive, so the threshold case allows up to half of the farther rows through instead of none.
- Slots are not assigned in a fixed order, so the slot case holds whichever slot is the highest in use. It reaches every slot only while an idle lane hands out its lowest free slot first.

Mutants
-------

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control logic at each level, and runs all twelve runs on each. These checks were written for mutants that the rest of the bench misses:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - caught by
   * - ``STATUS`` bit cleared for the wrong id when a list ends
     - ``STATUS`` read in ``+test=outstanding`` while two lists whose ids differ in bit 2 are held, and again after one of them leaves
   * - a list ended before its ``m_res_tlast`` transfer
     - the same reads, because the id must stay outstanding while its last entry is held
   * - a threshold entry that is never updated, or updated by other ids
     - the threshold case of ``+test=falling``, run once for every query id
   * - a flipped bit of an attribute buffer entry
     - the ties-window queries of ``+test=ranges``, which pass every row through an exact test of the attribute

These mutants still survive, and no run shows them at the ports. With them the bench catches 23 of the 30 lane mutants and 25 of the 30 engine mutants over all modules, short of the 26 that the check needs at each level. The control-logic draws pass at both levels.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - reason
   * - clock of one candidate FIFO entry's gate inverted (lane threshold unit)
     - the entry is written half a cycle early, but it is never read in the cycle it is written, so nothing changes at the ports
   * - skipped-query end takes the first skip entry's id (lane query unit)
     - the second skip entry is only used while the first waits, which needs both query registers free and the candidate FIFO blocked. Every item in that FIFO belongs to a query that holds a register, so this cannot happen.
   * - one slot left out of the lane's busy-slot test
     - the slot case of ``+test=isolated`` holds the last return in every slot with two queries behind it, and the lists stay exact. Something else holds the query's end as well, which we have not traced.
   * - tile buffer bank choice, second-beat flag, ready-slot write address, whole-slot search and early landing credits
     - not analysed yet
   * - distance compare with bit 10 of the partial sum forced
     - drops a row only when its distance lies less than 1,024 below a threshold that has already settled. The merge unit can hold candidates back, so no run places a list row that close yet.
   * - ring response to a read that is in the core handshake when the core reset starts
     - the interface does not fix the opcode for a read that starts before the reset and ends inside it, so the bench accepts both
   * - reset of the lane's predicate-done flags inverted
     - the flag is read only for the register that the predicate works on, and the predicate leaves a register once it has finished it
   * - merge unit's early close for a chained batch
     - changes only when a batch closes, so it shows in the rate figures and not in any list
   * - merge collector's blocked test that ignores a granted candidate
     - not analysed yet
   * - id list pending test that ignores the half's query
     - a query can end early only when its row IDs wait for credits while none of its slots is busy. A run with credits returned at 3% per cycle did not reach that state.
   * - bit 27 of a lane's candidates counter
     - needs 2^27 candidates, far beyond any run

Running
-------

From the repository root:

.. code-block:: sh

   signoff run signoff/pfs_engine.toml --only design,bench --out build/bench

A run repeats with another seed by changing ``+seed``. The data and the reference do not depend on the seed, only the queries, latencies, gaps and backpressure do.

Coverage of the review
----------------------

Findings R8, R11 and R12 are covered by the placement runs and the floorplan check, and R9 also by the four-state reset simulation, not by the bench. S6 is not tested. S7 is measured by the merge unit's own bench, and the top-level bench sees it only through ``+test=back_to_back``. Every other finding is covered by the runs named in the table above.
