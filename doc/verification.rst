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
     - the control ring driver and checker, the ring register model, and a wait for the edge that takes a given byte of a packet

``clk`` runs at the ``+period_ns`` that the sign-off command passes (0.943 ns), and ``ring_clk`` at 10 ns with a 3.3 ns offset, so the two clocks slide past each other. Each domain has one process that wakes a tenth of a period after the rising edge. It first settles the transfers of that edge from the values it sampled and drove one cycle earlier, then samples the outputs and drives the inputs for the next edge. Inputs therefore never change near an edge, which keeps the bench race-free on netlists whose clock trees have zero-delay buffers.

Row data
~~~~~~~~

No table is stored. A row's 32-bit attribute and its 128 INT8 dimensions are a fixed hash of its 32-bit row ID, so the reference can recompute any row at any time. Four window families replace the hash where a directed case needs structure. In all of them the attribute is the row ID itself, so a test on the attribute picks rows by their number.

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
   * - ``0xF2xx`` (rising)
     - non-negative values whose squared norm is 200,000 + 25 *r* for row offset *r* = row[15:0], so the distance to a zero query grows with the row
   * - ``0xF3xx`` (straddle)
     - the hashed vector of row[15:0] + 4 with its three low bits cleared, so the eight rows from 8 *m* − 4 to 8 *m* + 3 share one distance, and a group can straddle a carry of the row ID (rows ``0xFC`` to ``0x103``)

Every query gets its own window among the queries in flight. A gather request therefore names its query through the upper half of the row ID, and the fabric model and the checks below can tell queries apart without seeing slot tags.

Reference
~~~~~~~~~

When a query is queued, the bench applies the scan range and the enabled range-and-mask tests to every row of the range, computes the exact squared L2 distance of each survivor, sorts the keys {distance, row ID} and keeps the first 64. A query with no survivor expects the single null entry ``0xFFFF_FFFF_FFFF_FFFF``. The same pass counts, for each lane, the rows in range, the rows in the attribute beats and the survivors, which the counter checks use. The rows-tested check still accepts either of the first two counts, although the Interface (section "Registers") gives only the rows of the scan range.

Queries draw their tests from two 5-bit fields of the attribute, so a test passes a chosen number of values out of 32. Disabled tests and every ignored descriptor bit carry random data, and the lane and slot fields of query beats are random.

Gather fabric
~~~~~~~~~~~~~

The fabric model takes each request, holds it for a random latency and then offers it for return, in one of four orders: random among the due requests, oldest first, bunched by lane (a run of *n* returns for one lane before moving to the next), or one lane after another with each lane's oldest return first. A return is two beats with the request's lane and slot, optionally with ``s_vec_tvalid`` low between them. One ``m_gather_credit`` pulse is sent for each return after its second beat is taken, at most one per cycle. The fabric is emptied when ``rst_n`` falls, as the interface requires. Stale returns are the one exception: a directed case queues them as raw beats, and no credit is returned for them.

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
     - low at every edge from edge 5 after ``rst_n`` is first sampled low to edge 4 after it is first sampled high, and a held result entry unchanged through edge 4 of a reset
   * - ``ring_out_*``
     - every byte leaves exactly 12 ring cycles after it entered, with the hop count, opcode and data that the interface gives, nothing leaves when no byte is due, and nothing leaves while the ring is in reset
   * - ``ERR_QUERY``, ``ERR_KIND``, ``STATUS``
     - equal to the bench's count once the engine is idle
   * - lane counters
     - survivors, distances and ``STALE_RETURNS`` exact, candidates no more than distances, and the four lanes' candidates at least the sum of min(64, survivors) over the queries. The threshold case in ``+test=falling`` also bounds them from above.

A run fails on the first watchdog: no transfer on any core port for 20,000 cycles while work is pending, or a run longer than 400,000 cycles. Nothing is judged before a reset has acted, because gate-level runs start from random register states.

Timing conventions
~~~~~~~~~~~~~~~~~~

Edges are counted as the Interface document's section "Resets" counts them. The first edge that samples ``rst_n`` low is edge 1, and the core logic is cleared at edge 5. The first edge that samples it high is edge 1, and the first transfer after the reset can happen at edge 5, which is where the reset runs put their first access and check that it is taken. The bench asserts ``ring_rst_n`` for more than 5 ring cycles before it first releases ``rst_n``, and every ``rst_n`` pulse lasts at least 4 core cycles. A ring byte that the engine samples at edge *t* must be on ``ring_out_*`` at edge *t* + 12.

A read that a core reset meets is placed from the ring edge that samples its byte 5. The ring agent gives the time of the edge that took byte 0, byte 5 follows five ring periods later, and the bench asks for the reset after the core edge that puts edge 5 the chosen number of core edges before or after byte 5. Edge 5 is the sixth core edge after that request, because the pin changes only for the next edge. The interface leaves two core periods before byte 5 and one after it open, so the bench places edge 5 three core edges before or two after.

Runs
----

The sign-off command runs the bench once for each entry below, in ``design.json``, and it takes twelve runs at most. A run can therefore hold several tests joined by ``+``, which run one after another with the settings restored and the seed raised by one for each, so a joined test sends the same queries as it does alone at that seed. Each test still runs alone by its own name. The twelve runs take 671,979 cycles. The sign-off command gave 51 seconds for them together on the RTL of f6bca86, and 53 seconds for the 657,992 cycles before ``+test=missed_lane``, ``+test=lone_lane`` and ``+test=shared_credits`` joined the ring reset run, where it advises at most 40. Alone, the ring reset run went from 0.7 to 1.9 seconds. Most of it goes to the four rate workloads (21 seconds on the RTL of e35c106), ``+test=falling+isolated`` and ``+test=held_duplicate``.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - plusargs
     - what it does and checks
     - covers
   * - ``+test=workload +seed=1``
     - three full-range scans of about 5,400 survivors each, returns in random order after 4 to 40 cycles with a return beat offered in every cycle and no gap inside a return, so the figure measures the engine and not the fabric, then a full-range scan at 1/128 selectivity with the attribute stream held valid. Prints the figures below and reads the lane counters.
     - R3, R4, R6, S1, S4, S5, rates
   * - ``+test=outstanding+overtake +seed=2``
     - eight queries kept outstanding with ``m_res_tready`` held low and returns pending when the eighth arrives, a ninth with a live id and its attribute beats, ``STATUS`` = ``0xFF`` and ``ERR_QUERY`` = 1, then an id reused in the cycle after its ``m_res_tlast``, then ``STATUS`` read twice while two null lists wait at the port
     - R1
   * - then ``+test=overtake``, seed 3
     - two queries in one lane whose later returns are all sent while the earlier ones are held back, in lanes 0, 2 and 1, and once across the lane 0 and 1 boundary, each with a third query in the lane behind the held returns. Fails unless an overtaking return was seen. Then two held-later rounds, the reverse in every lane at once: an earlier query finishes while every return of a later one is held (cases below).
     - R2
   * - ``+test=falling+isolated +seed=4``
     - a falling-family query over lanes 0 and 1 with 512 survivors returned in request order, so nearly every distance is a candidate, then one 88-row query in lane 0 for each query id whose farther rows are returned after its list is full, then four tie rounds and two last-fold rounds in lane 0 with rows held back, then one id reused twice, each time in the cycle after its ``m_res_tlast`` (cases below)
     - R3, S3, M2
   * - then ``+test=isolated``, seed 5
     - ten single-row queries across all lanes, each alone in the engine, then four rows of lane 0 returned back to back, then 64 queries of 1 to 64 rows in lane 0 at a gather depth of 64, each with its last return held
     - R5, R6
   * - ``+test=core_reset +seed=6``
     - the core reset while a list is part-way out and lane 0 has returns pending, ring reads of core and ring registers during the reset, a stale return and an attribute beat ready for the first cycle after release, a second reset that meets a ring read after its byte 5 and loads ``GATHER_DEPTH`` = 9 with a descriptor as the first access, then a third that meets a ring read before its byte 5, and a return for a slot that was never allocated. Then a reset while a list waits on ``m_res_tready`` with the west ports idle, with the ports checked at edges 1 to 5, and a pulse of 4 core cycles with gathers in flight in every lane, each followed by an access in the first cycle after release
     - R7, R9, S8, S9
   * - ``+test=ring_reset+missed_lane+lone_lane+shared_credits +seed=7``
     - the ring reset while the core runs at a gather depth of 12 and packets are in flight, a packet sent wholly inside the reset, a ``GATHER_DEPTH`` read in the first cycle after release, then a packet straddling a second release
     - R7
   * - then ``+test=missed_lane``, seed 8
     - two queries in lane 3 with every return held, so that both of its query registers are busy, then three queries in lanes 0, 1 and 2 that miss lane 3 and a third query in lane 3 behind them. Prints ``missed_lane_list_cycles`` (case below).
     - R10
   * - then ``+test=lone_lane``, seed 9
     - one query over 4,096 rows of lane 0 with about 512 survivors, alone in the engine, on a fabric that returns every row 96 cycles after its request, in request order. Prints ``lone_lane_cycles_per_distance`` over the middle half of the returns and fails above 8.1.
     - rates
   * - then ``+test=shared_credits``, seed 10
     - lane 0 takes every fabric credit with its returns held, queries in lanes 2 and 3 wait behind it with their returns held too, and then lane 0's returns go back one at a time (case below)
     - D1
   * - ``+test=ranges +seed=8``
     - scan ranges at their edges, lists of every length, ties at the 64th place, each test alone, unsigned bounds, every attribute bit in every lane, reserved-kind beats, a stale return to an idle lane, and tie groups across carries of the row ID (cases below)
     - R10
   * - ``+test=gaps +seed=9``
     - ten or more idle cycles inside every return, gaps in query packets and on the attribute stream, ``m_res_tready`` high 30% of the time and then in bursts. Lane 0 queries of about 50 survivors, so slots are reused and every distance reaches a list. Then two queries over all four lanes whose returns are held and released one lane after another, without and with gaps inside the returns (cases below).
     - R4, S2, return gaps, M1
   * - ``+test=bunched+back_to_back+lists +seed=10``
     - two pairs of 8,192-row queries over lanes 0 and 1 and lanes 2 and 3, returns bunched by lane in runs of 3 and then 8
     - R4, S4
   * - then ``+test=back_to_back``, seed 11
     - eight queries of about 256 survivors, alternating between the two lane pairs, returns in random order
     - R3, S1, S3, S7
   * - then ``+test=lists``, seed 12
     - a lone single-row query, whose latency from its last return to its first entry bounds the rest, then four eviction rounds in which each of four resident lists in turn must be the one evicted, then a falling query over all four lanes whose list must keep up with a candidate every other cycle after a swap (cases below). Prints ``one_list_cycles_per_distance``.
     - S7, M5, eviction order
   * - ``+test=ring +seed=12``
     - every register read and written, 15 unmapped addresses, hop counts from 1 to 61 on all four opcodes, packets back to back, every core register during a core reset, three ring reads that a core reset meets, and ``GATHER_DEPTH`` values 5 and 0 loaded at a core reset
     - ring, R7
   * - ``+test=duplicate +seed=13``
     - 16 duplicates of id 1 waiting for their attribute beats with a legal query of id 2 sent behind them, then ``STATUS`` = ``0x06`` 200 cycles later. Then a live query of id 0 and a duplicate of it waiting, with a legal query of id 1 behind them and a second one after its ``m_res_tlast``. Then 24 rounds in which the ``m_res_tlast`` of id 1 and the descriptor of id 2 are taken at one edge behind three null queries, while ``STATUS`` is read over and over and each value must be a set of ids that was outstanding at some edge of its read. Then a duplicate of id 3 taken 1 to 10, 12, 16 and 24 cycles before the ``m_res_tlast`` of the earlier id 3, with a later query of id 3 right after it (cases below).
     - R1
   * - ``+test=held_duplicate +seed=14``
     - queries 1 and 6 over all of lane 0 with about 4,000 survivors each, then 256 duplicates of id 1 over 21 to 601 rows and legal queries 2, 3 and 4, all sent back to back with the attribute stream held, which starts 200 cycles after the last descriptor. The 256th duplicate retires id 1. After the ``m_res_tlast`` of query 1 a query with id 1 is sent with its attribute beats, and a query with id 0 behind it. Then a core reset and a query with id 1 again. The fabric answers every request after 4 to 40 cycles, and the watchdog is cut to 5,000 cycles (cases below).
     - R1
   * - ``+test=rate_rising+rate_random+rate_bunched_lane+rate_together +seed=15``
     - eight queries kept outstanding, two in every lane, each over 8,192 rows of its lane with one test passing a quarter of them, on the workload's fabric with ``m_res_tready`` high and no gaps. A query that ends is replaced in its own lane, which then has the fewest. The rising workload scans rows whose squared norm is 200,000 + 25 *r* with a zero query vector, so the lanes drop nearly every distance once a list is full. Each workload prints its rate over 40,000 cycles after the first 6,000 (``+rate_window`` sets another length) in ``RATE`` lines and as a figure, and fails when the rate with the window's query beats left out is above 2.001 cycles per distance.
     - R3, R4, rates
   * - then ``+test=rate_random``, seed 16
     - the same with random vectors
     - R3, S7, rates
   * - then ``+test=rate_bunched_lane``, seed 17
     - the rising workload on a fabric that holds one lane's due rows at a time. Each lane in turn has its due rows held for 128 cycles, after which they come back at random with the others' (``+rate_hold`` sets another length, and ``+rate_release`` makes the held rows go first for that many cycles). The held lane's requests pile up in the fabric while its landing FIFO drains, so the run shows whether the engine keeps requesting rows for a lane that already has many on the way. Fails when the rate is above 2.001 with the query beats and the cycles in which the fabric offers nothing while holding due rows left out. Ends with a core reset in place of the last queries.
     - R4, rates
   * - then ``+test=rate_together``, seed 18
     - eight queries of random vectors with no test, so every row of a query survives and its empty list takes every distance until it holds 64 keys. The first two queries of a lane have 256 rows, and each later one is sized from the rows still due to its lane's other query, so that all four lanes end a query and start the next at about the same time, once every 8,192 cycles. Fails when the rate is above 2.001, and prints how far apart the lanes' last returns of each round were. Ends with a core reset in place of the last queries.
     - S7, rates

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
   * - overtake
     - after a core reset, a 9-row query in each lane with its last row held, then a query of 300 or more survivors behind it in the lane with every return held, so that its row IDs fill both halves of the lane's ID list behind the requests that the 32 credits allow, then the held last rows. The round runs again with a single-row query ahead in every lane, so that the short query takes each of the lane's two registers.
     - each short query's list within 2,000 cycles of its last row, with no return of the later query sent, because a lane finishes its queries in order and the earlier one needs nothing of the later one. A core reset then drops the long queries.
   * - falling
     - for each query id, 88 rows in lane 0 with no test, the 64 rows of the list returned first and the other 24 after a pause of 200 cycles
     - lane 0's candidates counter grows by at most 88 minus half the rows farther than the 64th
   * - falling
     - an 88-row query in lane 0 and the same query again with its id in the cycle after the first list's ``m_res_tlast``, the second one's 24 farther rows held until its list is full
     - the second list's 64th distance equals the first one's and must still reach the lanes, so lane 0's candidates counter grows by at most 88 minus half the farther rows
   * - falling
     - a third query with the id in the cycle after the second list's ``m_res_tlast``, 40 rows of lane 1 against a query vector of all −128, so every distance is above the earlier 64th
     - all 40 rows listed, none dropped against the earlier query's 64th key
   * - gaps
     - a query over lanes 0 to 3 with 16 to 30 survivors, two or more in each lane, every return held until the last is requested and then sent one lane after another in back-to-back returns
     - the merge unit takes a candidate of the query's one collector every other cycle with an empty cycle between, and the list is exact
   * - gaps
     - the same with a gap of 1 or 2 cycles inside 60% of the returns
     - candidates of the collector 2 to 6 cycles apart, and the list is exact
   * - isolated
     - for 1 to 64 rows in an idle lane 0, every return but the one for the highest slot in use, then two single-row queries, then the held return once the lane has scored every other row (at least 300 cycles later)
     - no list is offered while its return is held, and the lists stay exact
   * - lists
     - a 10-row query in each lane, with 8 rows returned one lane after another so that the four lists take the four slots in that order, then one more row of three of them, then a fifth query whose 8 rows need a slot while nothing is in flight, then the last row of the first of the three. The round runs four times, leaving out each list in turn.
     - the mover evicts the list launched longest ago (Specification, section Merge unit), so the last row's list is still resident and is offered sooner after that row's return than the lone query's list, which waits for a slot to be cleared (32 cycles). A wrong eviction puts a store and a load (67 cycles) ahead of it. The design gives 81 cycles against 115.
   * - lists
     - with ``GATHER_DEPTH`` = 0 (256 credits), a falling query with 63 rows at the same offsets in each lane, held until every request is made, while four 9-row queries behind it fill the four slots with a row held each, then returned one lane after another, oldest first, 4 cycles after each request
     - the four lanes score together and every distance is the nearest yet, so one list takes a candidate every other cycle, and its first batch waits for a swap. The mergers work that backlog off only by chaining the list's sweeps, one every 8 cycles, so its list is offered sooner after its last return than the lone query's. The design gives 81 cycles against 115, and 2.000 cycles per distance.
   * - ranges
     - 128 rows of a ties window in each lane, with an exact test on the attribute's upper half and a range test on its lower half
     - every row passes, so a flipped attribute bit from bit 7 upwards drops a row in any buffer entry
   * - ranges
     - one straddle group in lane 0 around each of the rows ``0x100``, ``0x400`` and ``0x2000``, every return held and then sent one at a time in ascending row order, 16 cycles after the one before has been taken
     - one batch of 8 equal distances filled in row order, so each of the four rows above the carry is compared with each of the four below it in the collector, and the list is exact
   * - core_reset
     - ring reads of ``ERR_QUERY`` and a counter while the core is in reset
     - opcode 3 with the data bytes unchanged, ``ID`` still answered
   * - core_reset, ring
     - ring reads of ``ERR_KIND``, ``ERR_QUERY``, ``STATUS`` and lane 0's survivors counter, each met by a core reset whose edge 5 lands three core edges before or two after the ring edge that samples byte 5, and once in ``ring`` 30 core edges before it, just after the request reaches the core
     - opcode 3 with the data bytes unchanged before that edge, and opcode 2 with the value from before the reset after it. Both reads after it see non-zero values (``ERR_KIND`` = 1, and 66 survivors at seed 6), so a value from after the reset would show.
   * - core_reset, ring
     - ``GATHER_DEPTH`` of 9, 5 and 0 written, then a core reset, with fabric latencies long enough to use every credit
     - at most 9, 5 and 256 requests in flight, and exactly 9 and 5 reached, more than 32 with 0
   * - core_reset
     - a list held with ``m_res_tready`` low and both input buffers empty when ``rst_n`` falls, ``m_res_tready`` low at edges 1 to 4 and high at edge 5
     - ``s_vec_tready``, ``s_attr_ready`` and ``m_res_tvalid`` high at edges 1 to 4 and low at edge 5, ``m_gather_valid`` low, no entry transferred at edge 5
   * - core_reset
     - the first access after each core reset, a descriptor or an attribute beat offered from the release on
     - the first ready and the first transfer both at edge 5 after release
   * - core_reset
     - a pulse of 4 core cycles while every lane has gathers and candidates in flight
     - the queries are lost, the next query's list exact and every core register as the bench counts it
   * - duplicate
     - a null list of id 3 held at the port, three null queries and a duplicate of id 3 over 8 rows with no test sent back to back, and ``m_res_tready`` raised so that the earlier ``m_res_tlast`` is taken *k* edges after the duplicate's descriptor (*k* = 1 to 10, 12, 16, 24). A legal query of id 3 follows the ``m_res_tlast``.
     - the duplicate is dropped with its beats: no gather request and no list for it, ``ERR_QUERY`` up by one, and the later query's own list. A round still busy after 5,000 cycles fails and ends with a core reset, so the next round runs.
   * - duplicate
     - 16 dropped queries of id 1 waiting for their attribute beats and a legal query of id 2 sent behind them
     - ``STATUS`` 200 cycles later is the set of ids whose descriptors were taken (``0x06`` when id 2 was taken), and ``ERR_QUERY`` rises by 16 once the attribute stream runs
   * - duplicate
     - a live query of id 0 in lane 0 and a duplicate of id 0 in lane 1, then a legal query of id 1 in lane 2, with the attribute stream held until 40 cycles after the id 1 descriptor. A second query of id 1 in lane 3 is sent after the first one's ``m_res_tlast``.
     - both id 1 lists exact and ``ERR_QUERY`` up by one. The count of dropped groups of id 0 must not be taken for id 1, or the second query's attribute beats are discarded and its list never comes.
   * - duplicate
     - ``STATUS`` read back to back while the ``m_res_tlast`` of id 1 and the descriptor of id 2 are taken at one edge
     - each read is a set of ids outstanding at some edge between posting the read and its answer
   * - held_duplicate
     - 255 dropped queries of id 1 waiting for their attribute beats, a 256th duplicate and queries 2, 3 and 4 behind it, while the live queries 1 and 6 still need all of their gather returns
     - with the attribute stream held no gather request is made, so ``s_vec_tready`` may be low only while the query path drains. It is never low for more than 100 cycles with a beat offered, and query 4 is taken. ``ERR_QUERY`` reads 256 and the lists of 1, 6, 2, 3 and 4 are exact, with no 5,000 cycles without a transfer.
   * - held_duplicate
     - a query with id 1 over 512 rows of lane 1, sent with its attribute beats in the cycle after the ``m_res_tlast`` of query 1, and a query with id 0 behind it
     - the id 1 query is dropped with its beats: no gather request and no list, ``ERR_QUERY`` = 257, and a ``STATUS`` read after its descriptor shows no id 1. The id 0 list is exact.
   * - held_duplicate
     - a core reset, then a query with id 1 over 512 rows of lane 0
     - its list, exact, within 4,000 cycles
   * - ring_reset
     - ``GATHER_DEPTH`` written to 12 and loaded, then a ring reset
     - the register reads 32 again, the core still stops at 12 requests in flight
   * - ring_reset
     - packet whose first four bytes enter during the reset
     - dropped whole, the next packet after one idle cycle handled normally
   * - ring
     - writes to ``ID`` and to every core register, and a ``GATHER_DEPTH`` write with a non-zero hop count
     - answered with opcode 2, registers unchanged
   * - missed_lane
     - two queries over 256 rows of lane 3 with 2 to 14 survivors each and every return held, then queries over 128 rows of lanes 0, 1 and 2, and one more query over 128 rows of lane 3
     - the three lists of lanes 0 to 2 within 2,000 cycles of being queued, with no return of lane 3 sent, because lane 3 takes a query that misses it into one of its two places beside its busy registers (Interface, section Lane partition ports). The design gives 662 to 817 cycles at seeds 1 to 16. The last lane 3 query lists only after the held returns.
   * - shared_credits
     - a query over 512 rows of lane 0 with 40 or more survivors and every return held, until it holds every fabric credit, then queries over 256 rows of lanes 2 and 3 with 4 to 14 survivors each and every return held. 200 cycles after their attribute beats lane 0's returns are sent.
     - every request of the lane 2 and lane 3 queries made within 3,000 cycles, although none of their returns comes, because the arbiter grants a requesting lane in every cycle with a fabric credit (Specification, section Return order and the landing FIFO)

Figures
-------

The runs print these ``FIGURE`` lines. The sign-off goals take the first three from the workload run.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - figure
     - definition
   * - ``cycles_per_distance``
     - 2.019
   * - ``dsq_lanes``
     - 16, the planned and default ``DSQ_LANES``, which the bench cannot see
   * - ``attr_rows_per_cycle``
     - 8 rows per beat times the beats of the 1/128 scan between its 64th beat and its 64th-last beat, divided by the cycles between them. The stream is held valid throughout, so any wait shows.
   * - ``candidate_pass_fraction``
     - 0.078
   * - ``loaded_latency_cycles``
     - 614
   * - ``isolated_latency_cycles``, ``queued_latency_cycles``
     - the same time for a single-survivor query alone in the engine, and for four lane 0 rows returned back to back
   * - ``falling_cycles_per_distance``, ``falling_pass_fraction``
     - the middle-half rate and the candidate fraction of the falling query
   * - ``one_list_cycles_per_distance``, ``one_list_pass_fraction``
     - the middle-half rate of the falling query over four lanes in ``+test=lists``, and the candidate fraction from its core reset on
   * - ``bunched_cycles_per_distance``, ``bunched_long_cycles_per_distance``, ``back_to_back_cycles_per_distance``
     - the middle-half rate of those runs
   * - ``reset_to_ready_cycles``
     - edges from the first edge with ``rst_n`` high to the first edge with a ready high, 4 by the Interface
   * - ``rising_cycles_per_distance``, ``random_cycles_per_distance``, ``bunched_lane_cycles_per_distance``, ``together_cycles_per_distance``
     - cycles of the 40,000-cycle window over the returns taken in it. The ``RATE`` lines also give the rate with the window's query beats (and the held-lane fabric's own idle cycles) left out, the cycles in which a return was offered and refused, those of them in which the fabric held a due row of another lane, and the cycles with no return due.
   * - ``rising_pass_fraction``, ``random_pass_fraction``
     - candidates over distances of that test alone
   * - ``missed_lane_list_cycles``
     - cycles from queuing the three queries that miss lane 3 to the end of their lists, or 2,000 when they did not all come
   * - ``lone_lane_cycles_per_distance``
     - the middle-half rate of the lone lane 0 query, on the fabric of 96 cycles
   * - ``cycles``, ``queries``
     - length of the run and the number of lists checked, once for each run

Results
~~~~~~~

These figures come from ``make test`` at commit 1085175, the frozen RTL, in which every run passes at both levels.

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
     - 113
     -
   * - ``queued_latency_cycles``
     - 134
     -
   * - ``back_to_back_cycles_per_distance``
     - 2.331
     -
   * - ``bunched_cycles_per_distance``
     - 2.28
     -
   * - ``bunched_long_cycles_per_distance``
     - 2.942
     -
   * - ``falling_cycles_per_distance``
     - 3.57
     - none, since two lanes give at best 4.0 in its window and the figure includes the filling of the list slot
   * - ``falling_pass_fraction``
     - 1.0
     -

The workload gave 2.695 cycles per distance with the first tile buffer, 2.067 with the 8-beat landing FIFO and its bank rules, and 2.016 with the early landing credits. The ingress and steering registers added for timing at the top (Design review, S17) moved it to 2.019. The attribute spine stages (Specification, section Spine stages) move the attribute beats of lanes 1 to 3 one or two cycles later, which gave 2.015 in the workload, 3.656 for the falling query, 2.354 for back-to-back queries, 2.285 and 2.949 for bunched returns and 634 cycles of loaded latency, with the attribute rate still at 8.0 (``signoff run --only bench,coverage,mutants`` at e95869c, which also gave 99.2% of lines, 99.1% of branches and 27 of 30 and 18 of 20 mutants caught). ``scripts/latency.py`` at e89cb6d read 20 cycles for all 150 unloaded vectors and 4 cycles for all 844 threshold updates. With returns passing each other in the input buffer of 8 beats (Specification, section "Return order and the landing FIFO") the workload gave 2.001, 3.715 for the falling query, 2.288 for back-to-back queries, 2.278 and 2.224 for bunched returns and 518 cycles of loaded latency, with the attribute rate at 8.0, 99.1% of lines and 99.0% of branches (engine_rate_1 and engine_rate_2 at f544a1b), and ``scripts/latency.py`` read 20 cycles for all 146 unloaded vectors and 4 cycles for all 948 threshold updates. The latency figures run from the last return beat to the first result entry at the ports, so they include the merge and are not the specification's 20-cycle figure.

The ports show the end of a query, not a candidate entering the merge unit, so the bench cannot measure the specification's 20-cycle vector latency. The lane's own assertion holds that bound. The bench's latency figures run to the first result entry and include the merge and the list output.

Readings of the interface
-------------------------

A few points are not fixed by the interface, and the bench takes them as follows.

- A write is answered with the data it carried, for read-only registers too. ``GATHER_DEPTH`` is only written with values below 256, so its unused upper bits are never read back.
- A stale return is one packet, so it adds one to ``STALE_RETURNS``, on its second beat, not one per beat.
- Packets that straddle a ring reset release are followed by an idle cycle before the next packet. With no gap the engine could not tell where the next packet starts.
- The interface gives no time by which a full list's 64th distance reaches the lanes. The merge unit can hold a few candidates until more arrive, so the threshold case allows up to half of the farther rows through instead of none.
- Slots are not assigned in a fixed order, so the slot case holds whichever slot is the highest in use. It reaches every slot only while an idle lane hands out its lowest free slot first.

Mutants
-------

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control logic at each level, and runs all twelve runs on each. A mutant is caught when a run fails or hangs. Some mutants only slow a lane down, so the runs below also hold rate figures to a bound. The workload and bunched bounds lie between the design's rate with returns passing each other in the input buffer and its rate in stream order (Specification, section "Return order and the landing FIFO"), and the workload's goal of 2.0 cycles per distance is judged by the sign-off goal. The rate workloads are held to the specification's 2.000 at the west port itself, with 0.001 for the returns cut at the window's edges. At commit 39dc7ab the RTL missed that bound in both workloads (2.004 and 2.166), for the reasons given in the Design review (S7) and the Specification (section Merge unit). The design column gives the figures of the RTL with four resident lists at the run's seed (engine_mutants_4), and for the held-lane and together workloads those of the RTL with six collectors and the arbiter's registered ranking over the 40,000-cycle window (engine_rate_6), which on the RTL of e35c106 gave 2.0671 and 2.1078.

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 10 28

   * - run
     - figure
     - bound
     - design
     - specification
   * - ``+test=workload``
     - ``cycles_per_distance``
     - 2.008
     - 2.001
     - 2.000 at the west port with returns passing, 2.015 in stream order, 2.030 with each bank writing only the landing FIFO's head
   * - ``+test=bunched``
     - ``bunched_long_cycles_per_distance``
     - 2.5
     - 2.224
     - 2.027 with returns passing, 2.940 in stream order (runs of eight in the model, whose fabric differs from the bench's)
   * - ``+test=rate_rising``
     - ``RATE`` line, without the window's query beats
     - 2.001
     - 2.0002
     - 2.000 at the west port
   * - ``+test=rate_random``
     - ``RATE`` line, without the window's query beats
     - 2.001
     - 2.0008
     - 2.000 at the west port
   * - ``+test=rate_bunched_lane``
     - ``RATE`` line, without the query beats and the held cycles
     - 2.001
     - 2.0002
     - 2.000 at the west port
   * - ``+test=rate_together``
     - ``RATE`` line, without the window's query beats
     - 2.001
     - 2.0004
     - 2.000 at the west port
   * - ``+test=lone_lane``
     - ``lone_lane_cycles_per_distance``
     - 8.1
     - 8.000
     - 8 for one lane, with a request granted in every cycle with a fabric credit

Other mutants leave every rate as it is and only delay a list. ``+test=lists`` holds the time from a resident list's last return to its first entry below that of a lone single-row query in the same run, which waits for a slot to be cleared (32 cycles, Specification, section Merge unit), while a list that must first be stored and loaded again waits 67. ``+test=overtake`` requires an earlier query's list within 2,000 cycles of its last row while every return of a later query in its lane is held.

These checks were written for mutants that the rest of the bench misses:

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
   * - one slot left out of the lane's busy-slot test
     - the slot case of ``+test=isolated``. The held return now lands only after every other return of the query has been taken and the lane has had 8 cycles a row to score them (at least 300 cycles). Before, the lane was still scoring the others when the held return landed, so a query that ended early still had its last candidate merged in time.
   * - distance compare with bit 10 of the partial sum forced (lane 0)
     - four tie rounds in ``+test=falling``. Each uses a ties window in lane 0 whose 64th and 65th keys share one distance, and holds back the group's smallest row that belongs in the list. The list fills without it, so the threshold that reaches the lanes equals the held row's distance, and the lane must still pass the row when it lands after every other row has been scored and merged.
   * - one compare of the fold's merger at distance bit 2 (merge unit)
     - two last-fold rounds in ``+test=falling``. The compare errs only when the batch key and the list key that meet there share their distance down to bit 3, both have bit 2 set, and the list key is the larger. In a ties window whose 8th and 9th keys share such a distance, the run holds back eight rows (the 3rd to 8th keys and the 10th and 11th) until two long queries in lanes 2 and 3 hold both resident lists. The held rows then gather into one full batch in the query's last fold, where the 8th key meets its tie-mate. Earlier folds of a query hide the error, because the next batch sweeps the list again and restores the order.
   * - key compare against collector entry 2 that takes row ID bits 8 and 9 as equal (merge unit)
     - the straddle groups of ``+test=ranges``. The compare errs only for two keys of one distance whose row IDs agree from bit 10 up, where the new key is the larger in bits 8 and 9 and the smaller in bits 0 to 7. Row ``0x100`` is then placed below ``0xFE``, and the insertion, whose position is no longer a step, loses row ``0xFF`` and writes ``0x100`` twice.
   * - eviction that takes slot 3's list for one in use when its query has nothing in flight (merge unit)
     - the eviction rounds of ``+test=lists``. In the round whose oldest list sits in slot 3, the mover evicts the next oldest instead, which is then stored and loaded again before its last row is merged: 150 cycles from that row's return to the first entry, against 81 and the lone query's 115.
   * - no chained launch (merge unit, control draw)
     - the one-list case of ``+test=lists``. Every sweep of the list then waits 16 cycles for its slot, so the mergers take at most 8 keys in 16 cycles, no more than the lanes send, and the backlog that the swap left is still queued at the last return: 153 cycles to the first entry, against 81 and 115. No rate figure of the bench changes.
   * - pending test of query register 1 that counts half 0 of the ID list whatever query it holds (lane 2, control draw)
     - the held-later rounds of ``+test=overtake``. The earlier query can end only once half 0 has drained, and half 0 holds row IDs of the later query, whose returns are held, so the earlier list never comes. It had been taken for a test that lets a query end early, which no run reached, but it only delays an end, and a probe beside the unmutated engine saw it reorder the lists of ``+test=rate_rising+rate_random``.
   * - ingress's mark of a query that misses lane 3 stuck on (``query_miss_q[3]`` stuck at 1)
     - ``+test=missed_lane``. The mark goes only to the distribution, which then sends every query to lane 3 against one of its two places for missed queries, while lane 3 itself puts a query that hits it in a register and returns the same credit when it ends. Lane 3 so holds at most two queries of either kind, and a query that misses it waits until one of the two held queries ends. The three lists never come while lane 3's returns are held, and the run fails at 2,000 cycles. Every list stays exact, and no earlier run kept lane 3 busy with two queries while later ones missed it.
   * - bit 2 of lane 2's count stuck at 0 in the gather arbiter's compare of lane 2 with lane 3 (``committed_q[m] < committed_q[n]`` for *n* = 3, *m* = 2)
     - ``+test=shared_credits``. Lane 3 then counts as heavier than lane 2 while lane 2's count with bit 2 cleared is below lane 3's, and lane 2 is heavier whenever lane 3's count is below its own. With counts of 4 and 2, or 6 and 4, both lanes are refused while they are the only ones requesting, although a fabric credit is free. As long as returns land, the counts soon change and only the order of grants moves, so no rate bound of the other runs saw it. With lane 2 and lane 3 returns held the counts never change, and the two queries stop after a few requests. A copy in which all sixteen compares drop bit 2 of the left count also refuses a lone lane whose count has bit 2 set, and ``+test=lone_lane`` gives 54.5 cycles per distance on it. This compare was in the RTL of f6bca86. Since 0ce5be1 the grant reads a registered ranking of the lanes, which leaves no pair of lanes refused while a credit is free, and the same runs check the ranking.
   * - whole-slot search stuck off, and early landing credits lost or delayed (control draw)
     - the rate bounds above. In stream order the workload gave 2.101 without the whole-slot search, and runs of eight gave 3.02 to 3.10 with the early credit choice changed. With returns passing each other in the input buffer the workload gives 2.078 without the whole-slot search, which the bound still fails, but the early credits no longer show in any rate (Design review, V2).

The missed-lane and shared-credit rows answer two survivors of the engine's draw over all modules on the RTL of f6bca86, which caught 26 of 30 and 18 of 20 in control logic. We built the bench with that draw's mutated netlist and ran ``+test=ring_reset+missed_lane+lone_lane+shared_credits`` at seed 7 with each mutant on. The ``query_miss_q[3]`` mutant failed the three lists of ``+test=missed_lane`` at 2,000 cycles, the compare mutant failed ``+test=shared_credits`` (lane 2 made 2 of 5 requests and lane 3 1 of 8, with 29 credits free), and with no mutant on the run passed. ``+test=shared_credits`` alone at seeds 1 to 16 failed at every seed with the compare mutant and passed at every seed without it. The new tests only lengthen one run, so the draw's other mutants should keep their verdicts, which makes 28 of 30, but the draw itself was not run again. Its two other survivors are the ring node's flag and the predicate-done flags, for the reasons below. ``+test=lone_lane`` catches no mutant of the draw. It holds a lone lane to its rate, which no other run measures.

The interface now fixes the answer to a ring read that a core reset meets (Interface, section "Resets"), and ``+test=core_reset`` and ``+test=ring`` check the exact opcode and data three core edges before and two after the ring edge that samples byte 5 (directed cases above). We also placed the reads in copies of the RTL where the core's reset leaves its error flag clear, where the ring's context drops the core's error flag, and where it takes no error at all. All three copies failed both runs at the read two core edges before byte 5. The draw's survivor in the ring node is still not caught, for the reason given below.

The figures of every run are unchanged by these cases. The slot case makes ``+test=isolated`` about 7,000 cycles longer, the tie and last-fold rounds add about 17,000 cycles to ``+test=falling``, and ``+test=lists``, the held-later rounds and the straddle groups add 19,374, 6,267 and 827 cycles to their runs, about 2 seconds in all.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - bench of 3dcc536
     - with these cases
     - needed
   * - lane
     - all modules
     - 24 of 30
     - 24 of 30
     - 26
   * - lane
     - control logic
     - 17 of 20
     - 17 of 20
     - 14
   * - engine
     - all modules
     - 26 of 30
     - 28 of 30
     - 26
   * - engine
     - control logic
     - 16 of 20
     - 18 of 20
     - 14

The held round of id 0 and id 1 in ``+test=duplicate`` then caught the steering's survivor, which loads the count of dropped groups of id 1 from id 0, and the engine's draw over all modules rose to 29 of 30 with the control draw at 18 of 20.

All the draws are on the RTL of 3dcc536, with the four resident lists, the lane's before and with these cases in lane_mutants_3 and lane_mutants_4 and the engine's with them in engine_mutants_4. The ring-read cases had earlier raised the lane's draw from 23 to 24 of 30 and the engine's from 25 to 27 (lane_mutants_2, engine_mutants_1). The lane's control draw has lost two since then, to compares of the early landing credits (``head_credit`` inverted in the early test, and ``read_ptr[0]`` inverted in the untouched test of ``early_safe``), which no rate shows since returns pass each other (Design review, V2). The engine's four survivors are the ring node's flag, the predicate-done flags, the relay test and the counter bit, for the reasons below. A probe beside the unmutated engine, in a copy of the bench that the repository does not keep, compared the port outputs in every cycle of the twelve runs, payloads while valid, under each of these survivors and under the id list's pending test, before the held-later rounds were added. No output of the four differed, and the pending test reordered the lists of ``+test=rate_rising+rate_random``, which led to the held-later rounds.

The lane's draw over all modules stays below the bar, and no legal input reaches any of its six survivors or the control draw's bound compare. We checked this on the compiled bench of the lane_signoff_5 draw in two ways. Each survivor ran all twelve runs at 30 more seeds (301 to 330), and in all 360 runs its printed output, cycle counts included, was the same as the unmutated lane's. In 72 further runs (every run at its own seed and at seeds 401 to 405) a probe compared every output of all four lanes in every cycle with the unmutated lanes, and no output of any survivor differed. The same probe did see the outputs of a caught mutant change.

The command replaces a mutant only when its proof shows that no input at the lane's own ports changes an output. Four of the six survivors, and the control draw's, change the lane's outputs for inputs that the top never sends, so no proof can replace them, however long it runs. The other two change no output for any input. The proof's model of one of them shows a change at once, and the proof of the other is cut at the command's limit.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - mutant (lane)
     - why no legal input shows it
     - lane inputs that show it, or why the proof fails
   * - clock of candidate FIFO entry 13's gate inverted (threshold unit)
     - the entry takes its value half a cycle early. The head is read only while the FIFO holds an item, and the entry at the head is written only when the FIFO is empty, because a full FIFO leaves no reservation for a score and no room for an end.
     - none, but the proof's model of the inverted gate clock shows a change in the first frame, so the proof ends at once
   * - skipped-query end takes the first skip entry's id (query unit)
     - needs two skipped queries waiting at once. The second can arrive only after a query credit comes back, that is after an end has left the candidate FIFO, and by then the first skipped end has been taken into the FIFO.
     - two descriptors that miss the lane, sent without credits while the candidate FIFO is full
   * - ``item_bank`` toggled in cycles without a read (tile buffer)
     - the distance unit samples it only in the cycle after a read, when it holds that read's bank. A sample taken during a reset lands in pipeline registers that every valid item overwrites before it uses them.
     - none. The proof printed nothing within its 20 CPU seconds.
   * - early credit bound forced for a beat read straight from the landing FIFO, at the head (tile buffer)
     - the forced compare changes a credit only while the head beat has two or more items left and the entry three places behind it is credited. The head's own credit needed at most four items left, credits go out one per cycle and the beat loses an item per cycle, so by then it has at most one.
     - a beat sent without a landing credit, which overwrites an entry already credited
   * - second push port of the ready-slot queue writes entry 63 in place of 55 (tile buffer)
     - a second push needs a whole slot touched by a write in the cycle a later slot's second beat lands with its first beat touched. Each bank writes the oldest beat it still needs, so the later slot's first beat is never touched before the whole slot's. Coverage shows that the port never writes.
     - a second beat whose slot differs from that of the first beat before it
   * - second-beat flag of landing entry 1 forced (tile buffer)
     - every return is two beats and the landing FIFO has 8 entries, so entry 1 only ever holds second beats
     - a return of one beat
   * - another bound of the same compare stuck at 0 (tile buffer, control draw)
     - it holds back a credit only while two finished entries still wait ahead of a slot read straight from the FIFO, five or more items into its read. The banks finish at most one entry every two cycles, so the finished entries are refused beats, and an older return must still hold three words for one bank when that read starts. That return landed at least seven cycles earlier, and each bank writes at least every other cycle, so it holds at most one.
     - as for the forced bound above

The command gives each proof 20 CPU seconds at the lane. The draw lane_mutants_1 ran with ``patience = 6`` in the lane's configuration, and its proofs ran under the same 20-second limit with the same outcome, so ``patience`` does not reach them and the lane's configuration leaves it unset. The engine's proofs get 74 CPU seconds, and a draw with ``patience = 1`` in place of the configuration's 3 (engine_mutants_2) gave them the same 74 seconds and the same counts, so ``patience`` does not set that limit either. Within it the proofs of the engine's predicate-done, blocked-test and id-list survivors printed nothing, that of the counter bit was cut about 60 seconds into its search, and that of the ring node's flag found a counterexample in frame 38.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant (engine)
     - reason
   * - ring context's error flag that ignores the core reset as the ring sees it (ring node)
     - the ring sees the core's synchronized reset two ring edges late, and the core sets its own error flag one core edge after that reset, so the flag is always set by the time the ring's copy is. Clearing the flag again needs a request taken after the release, and the ring sends none until the read has completed. We added a probe to a copy of the RTL and swept edge 4 of long and four-cycle resets from 46 core edges before byte 5 of a read to 8 edges after it. Each of two sweeps completed 30 reads with the core in reset as the ring saw it, and the twelve runs one more. The core's error flag was set at every one of them.
   * - reset of the lane's predicate-done flags inverted
     - the flag is read only for the register that the predicate works on, and the predicate leaves a register once it has finished it
   * - merge collector's blocked test that ignores a granted candidate
     - a full batch can close one cycle earlier, but the granted key is still inserted before the fold reads the batch, so every list stays exact. Only the timing moves, by less than any bound the specification supports (``+test=back_to_back`` gives 2.349 cycles per distance in place of 2.329).
   * - write-back's relay test stuck off (``read_chained`` stuck at 0 in ``write_valid``, merge unit, control draw)
     - a relayed sweep then also writes its 8 chunks into the slot, and the chained sweep's 8 writes that follow push them out of the ring again. The slot stays busy from the first launch of the chain to its last write, so neither the fold nor the mover reads it in between, and the list is the same. Only the ring's hole assertion sees it, and the mutant runs leave assertions out.
   * - bit 27 of a lane's candidates counter (control draw)
     - needs 2^27 candidates, far beyond any run

Running
-------

From the repository root:

.. code-block:: sh

   signoff run signoff/pfs_engine.toml --only design,bench --out build/bench

A run repeats with another seed by changing ``+seed``. The data and the reference do not depend on the seed, only the queries, latencies, gaps and backpressure do.

Assertions
~~~~~~~~~~

The RTL carries concurrent assertions: the gather credits never exceed ``GATHER_DEPTH``, the attribute buffer and the landing FIFO are never written when full, every beat reaches an attribute spine stage with the stage's gate open, a candidate or request written into an empty buffer of the top is at its head in the next cycle and no beat reaches a full ring of such a buffer, each tile bank writes the oldest beat it needs, a scored distance reaches the compare within its cycle count, and the merge unit holds its order rules: every corrected insertion position is a step, ``placed_two`` equals the select result of two cycles earlier, each collector's valid keys are ascending after every write, no collector is freed while one of its candidates is in the take, compare or select stage, a sweep never reads a hole of its ring, a chained sweep reads exactly the chunk of the sweep ahead, and each new chunk is ascending and starts at or above the last key of the chunk before it in its sweep. Verilator builds them by default, so every bench run evaluates them and the sign-off bench fails a run on any failed assertion. The bench switches them off at time 0 and on again as it releases the power-on reset. The resets reach the logic through synchronizers, so from the random starts of the gate-level runs the state and its own reset are unknown for the first few edges, and the merge unit's ordered-compare assertion sampled that unreset state in every lane gate-level run (lane_signoff_1). Resets later in a run are covered by each assertion's own reset condition. A copy of the RTL whose credit bound was one too low failed all twelve runs on the issue unit's assertion. The ingress asserts that a return leaves the input buffer only as the oldest return of its lane, and that a return whose lane holds no other return and has half its landing credits or more goes to the bus in the cycle after it is taken, which is the first row of the vector latency. A copy of the ingress that never let a captured return go first failed 9 of the 12 runs on the second assertion, and one that picked the lowest held return instead of the oldest failed 11 on the first. A copy of the merge collector whose ``placed_one`` and ``placed_two`` shift only on a valid select (the Design review's finding M1) failed five runs (falling, back_to_back, overtake, gaps, bunched) on the step assertion, and with the assertions left out of the build it still failed back_to_back, overtake and gaps on the reference's list compare. Both copies were built with the bench before the gaps run had its spacing rounds, and neither is kept in the repository.

Steering limit
~~~~~~~~~~~~~~

The attribute steering counts the dropped groups that wait for their attribute beats per query id, up to the limit in the Interface (section Outstanding queries), and since the ingress reports a drop through a register, the limit must count a drop still in that register. In ``+test=held_duplicate`` 255 dropped queries of id 1 wait when the 256th duplicate arrives. ``make steer-drops`` tests the steering with the input buffer alone (tests/steer). It takes the limit from the width of the steering's counts, fills one id to it with the last drop in the report register and checks that the id turns full at that drop and not before. It also checks the order of kept and dropped groups and that every beat's lane was in the early mask a cycle before it was sent. With the early mask held at zero the test fails on the first beat. ``make steer-drops-broken`` plants a limit that ignores the register and passes only if the test fails. Both are part of ``make test``.

Rate seeds
~~~~~~~~~~

One seed says little about a bound that allows about 20 lost cycles in a window, so ``make rate-seeds`` runs ``+test=rate_rising+rate_random`` at the seeds 15 to 38, four runs at a time, on the bench binary that the sign-off run of ``make test`` builds (``build/signoff/pfs_engine.test/bench/obj/bench``). The random workload of a joined run takes the next seed, so it runs at seeds 16 to 39. The script (``tests/rate/seeds.sh``) prints one line for each seed and workload and fails when the binary is missing, a run fails, crashes or runs past 300 seconds, a ``RATE`` line is missing, or a rate without the query beats is above 2.001. It is part of ``make test``, where it adds about 75 seconds (eight jobs took 62 seconds beside other work on the same machine, so four are kept).

On the RTL of e35c106 the sweep fails:

.. list-table::
   :header-rows: 1

   * - workload
     - cycles per distance without the query beats
     - cycles refused in the window
     - above 2.001
   * - rising, seeds 15 to 38
     - 2.0000 to 2.0006
     - 0 to 11
     - none
   * - random, seeds 16 to 39
     - 2.0000 to 2.0011
     - 0 to 23, with up to 8 cycles with no return due
     - seed 34 (2.0011, 23 cycles refused)

Every refused cycle of the sweep came while the fabric held a due row of another lane. The held-lane run shows the same loss in every window (2.0671 at seed 17, with 1,287 returns refused while another lane's row was due), and the together run the second cause, the lanes running out of returns to take while the merge unit swaps lists (2.1078 at seed 18, with 2,041 cycles with no return due).

With the gather arbiter's committed-beat rule, the merge unit's fold order and eviction rule and six collectors (Design review, D1 to D3), the sweep passes. Run over seeds 1 to 110 with the same script on the RTL with the arbiter's registered ranking (engine_rate_6), the rising workload gives 2.0000 to 2.0002 with at most four refused cycles, and the random one 2.0000 to 2.0009 at seeds 2 to 111, with at most 17 refused cycles and at most 14 cycles with no return due. The random workload at seed 34, which the sweep runs, gives 2.0009, so its margin is small. The held-lane run gives 2.0002 at seed 17 and the together run 2.0004 at seed 18 in the joined run, and the together run alone gives 1.9999 to 2.0010 at 18 seeds from 15 to 45.

Known weaknesses
~~~~~~~~~~~~~~~~

- The kit's SRAM models OR each write into the old word. The sign-off bench and ``scripts/latency.py`` use copies that write the word, and the scan shift and reset simulations use models of their own, so no run here uses the kit's models as shipped.
- The bench prints the ``dsq_lanes`` figure as a constant of 16. ``scripts/latency.py`` reads ``DSQ_LANES`` from the RTL and fails if the two differ, but the bench itself would not notice a change of the parameter.
- ``GATHER_DEPTH`` crosses from the ring clock to the core clock as a static value (Design review, S6). No simulation writes it within a ring cycle of the core's reset release.
- Only id 1 is retired, once, and with all 255 dropped queries still waiting when the 256th duplicate arrives. A duplicate that meets the limit while waiting queries are taking their attribute beats is not tested.
- ``s_vec_tready`` is checked against a duplicate's hold only while the attribute stream is held and no return is due. After that a hold would show only through the watchdog.
- The held-lane run holds each lane's rows for 128 cycles. With 256 cycles the design fails it at seed 29 (2.0144, against 2.0005 at seeds 21 and 25; Design review, D4), so a fabric that holds one lane's rows far beyond its latency is not covered by the bound.
- The merge unit's later-batch rule (Design review, D2) has no run of its own among the twelve that fails without it. ``+test=rate_random`` at seed 43 shows it (2.0077 without, 2.0004 with), outside the seeds of ``make rate-seeds``.
- The twelve runs now take about 52 seconds, over the sign-off command's advice of 40, which slows the mutant draws and the gate-level runs.
- The sign-off bench judges each rate workload at one seed over a window of 40,000 cycles, and only ``make rate-seeds`` looks at others. The bound allows about 20 cycles in the window in which the port refuses a return or has none due, so a design that meets 2.000 but refuses a return now and then passes with little margin.
- The together run aligns the lanes by sizing each new query from the returns still due at the port. On the RTL of e35c106 the stalls delay the lanes unevenly, and the lanes' last returns of a round were 76 to 456 cycles apart at seed 18 after the first round (356 in the first). Its first two rounds are short and come before the window.
- The rate bounds hold across seeds with little margin for the workload. With the compiled bench of engine_rate_1, seeds 301 to 330 gave 2.001 to 2.003 cycles per distance in the workload against its bound of 2.008, and 2.209 to 2.321 in runs of eight against 2.5. In stream order, with the compiled bench of the lane_signoff_5 draw, 4 of the same 30 seeds had failed the earlier bound of 3.0 in runs of eight.
- Shift-mode hold repair at the top is large, because the flow leaves ``scan_en`` free so that shift paths are repaired too (Design review, S15).
- The bench ends its west streams at entry edge 1 of a core reset, so no run has a beat taken at entry edges 1 to 4 and then discarded.
- Every run is zero-delay, so no read is placed inside the window in which a ring read that a core reset meets may get either answer, and no run uses a reset pulse shorter than the Interface allows.
- The latency bounds of ``+test=lists`` compare with a lone query of the same run, so a change that delays every list alike passes them, and they see a wrong eviction only where it costs a store and a load. The held-later rounds of ``+test=overtake`` allow 2,000 cycles, so they catch a list that waits for a later query's returns but not a shorter delay.
- The falling query over four lanes gives 2.000 cycles per distance with and without chained sweeps, since a list that is not chained still takes 8 keys in 16 cycles. No rate figure tells the two apart, only the backlog left at the end.
- No run sees a batch's size, so the rule that a dropped candidate keeps its place in the collector's count (Design review, M4) is not tested.

Four-state reset simulation
---------------------------

``make reset-x`` runs ``tests/reset`` in Icarus on the RTL and on the final netlists, with every register and memory starting unknown. Both resets are asserted from time zero, and the run then releases them, resets the core alone and the ring alone, and ends after both have been released again. From the sixth ring cycle of the power-up reset on, it samples 50 control outputs at every falling core edge: ``s_vec_tready``, ``s_attr_ready``, ``m_gather_valid``, ``m_res_tvalid``, ``m_res_tlast`` and ``ring_out_valid``, and eleven port controls of each lane (``dist_valid``, ``dist_land_free``, ``dist_query_free``, ``attr_valid``, ``attr_free``, ``gather_valid``, ``gather_free``, ``cand_valid``, ``cand_end``, ``cand_free`` and ``thr_valid``). Every clock-gate output is sampled in the high phase of every core cycle from edge 6, the edge at which the lanes' logic is first reset. The payloads (``m_res_tdata``, ``m_res_tuser``, ``m_gather_data``) are qualified by their valids and are not checked. One unknown sample fails the run.

Coverage of the review
----------------------

Findings R8, R11 and R12 are covered by the placement runs and the floorplan check, and R9 also by the four-state reset simulation, not by the bench. Findings S20 to S41 on the core reset tree are listed with what covers them, and what stays open, in the Design review. S6 is not tested. S7 is measured by the merge unit's own bench, and the top-level bench holds it to the rate bound in ``+test=rate_random`` and measures it in ``+test=back_to_back``. Every other finding is covered by the runs named in the table above.
