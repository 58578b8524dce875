PFS scan engine specification
=============================

The engine ``pfs_engine`` takes a query, narrows its scan range of up to 65,536 rows with metadata predicates, fetches the vectors of the surviving rows and keeps the 64 rows nearest to the query by exact squared L2 distance. It runs on ``core_clk`` at 943 ps (1.06 GHz) at SS, 0.63 V and 100 C in the ASAP7 PDK. Four identical lane partitions (``pfs_lane``, instances ``u_lane0`` to ``u_lane3``) do the predicate and distance work, and each owns a quarter of the rows. The top level feeds them from the west edge, merges their candidates into one sorted list per query and sends the lists out of the east edge.

What the engine shows at its ports is fixed by the Interface document, and is not repeated here. Figures marked as estimates rest on assumed cell counts, and the first synthesis replaces them.

Data flow
---------

A query arrives on the vector stream as a descriptor beat and two vector beats. The top writes all three into the query buffer, which has room for all eight queries that the host may keep outstanding, so a query packet is never refused and never blocks the gather returns queued behind it. The ingress checks a descriptor's id against ``STATUS`` in the cycle after the edge that takes it and sets the id's bit there, so every id accepted earlier counts, queued or not, and the verdict stays with the buffer entry until the query path reaches it. The same judgement reports each descriptor with a non-empty range to the attribute steering as kept or dropped, and the steering counts, for each id, the dropped queries whose beats are still to come (up to 255, before and after the kept one together). That is how it tells a dropped query's beats from the kept query's by their place in descriptor order. A duplicate that finds 255 waiting retires its id rather than waiting for room. The ingress then judges every later descriptor of that id a duplicate, and the steering drops every beat of the id apart from the group that was kept when it retired, so the count never has to grow and the vector stream never waits on a duplicate. Only a core reset clears the retired ids (Interface, section Outstanding queries). The top then delivers the query to every lane in descriptor order over the distribution bus. Each lane holds two query registers and two places for queries whose range misses its rows, and returns a ``dist_query_free`` credit when it frees either. The top sends a query only against a credit of the kind that the query needs in that lane.

Attribute beats carry 8 rows each and go to the lane that owns their rows. The lane's predicate unit tests every row against the scan range and the enabled range-and-mask tests, and writes one 64-bit pass word per 8 beats into its selection bitmap. Every word of the lane's part of the range is written, so no bit of an earlier query survives. A lane whose rows miss the range takes one of its places for such queries instead of a query register, and ends the query as soon as both vector halves have arrived.

The compactor reads the bitmap, turns set bits into 32-bit row IDs in ascending order and fills one half of the ping-pong ID list while the gather issuer drains the other half. The issuer allocates one of 64 tile-buffer slots for each ID and sends a gather request, tagged with lane and slot. The gather arbiter in the middle of the spine takes the lanes round robin, lanes with few beats committed to them first, and passes the winner west to the credited gather port.

A gather return comes back on the vector stream as two 512-bit beats, in any order relative to other returns. The ingress forwards each beat to its lane against that lane's landing credit, and a return that waits in the west input buffer for its own lane lets the returns of other lanes pass. The beat enters the landing FIFO, which writes it into the tile buffer. The difference-square lanes (``DSQ_LANES``, 16) read the slot one 128-bit word at a time against the query register that the slot is tagged with, and an adder tree and accumulator form the 23-bit distance. A distance at most the query's threshold leaves the lane as a candidate.

The merge unit folds each query's candidates into its sorted list of 64 (distance, row ID) entries. When the 64th entry of a full list changes, its distance is broadcast to every lane as the query's new threshold, so the lanes stop sending rows that cannot enter the list. When all four lanes have ended a query and its candidates are folded, the list is streamed out on the result port.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - level
     - unit
     - contents
   * - lane
     - predicate
     - attribute buffer (``ATTR_DEPTH`` beats), 8 rows per cycle with 4 tests each, bitmap word writer
   * - lane
     - bitmap
     - one ``fakeram_256x64``, one bit per local row
   * - lane
     - compactor
     - pipelined select tree over a 64-bit word, ID list writer, two ``fakeram7_256x32`` as the ping-pong ID list
   * - lane
     - gather issuer
     - allocator of 64 slots, request register
   * - lane
     - tile buffer
     - landing FIFO of ``LANDING_DEPTH`` = 8 beats with reads straight from it and early credits, two ``fakeram_256x128`` banks, ready-slot queue
   * - lane
     - distance
     - two query registers of 1,024 bits, ``DSQ_LANES`` difference-square lanes, adder tree, accumulator
   * - lane
     - threshold
     - 8 threshold entries of 24 bits, compare, candidate FIFO of 16
   * - top
     - ingress
     - west vector input buffer of 8 beats in which returns pass those of other lanes, landing credits, attribute input buffer of 2 beats, registered readies, packet decode, query id check, attribute steering
   * - top
     - query buffer
     - one ``fakeram7_64x256`` holding 8 queries of 6 rows
   * - top
     - distribution
     - 512-bit bus into one shared spine register with a valid per lane, per-lane query credits of both kinds and attribute credits, registered credit and end pulses
   * - top
     - attribute spine
     - register stages under lanes 1 and 3 that carry the attribute bus to lanes 1 to 3
   * - top
     - gather arbiter
     - per-lane request buffers, committed-beat counters, round-robin arbiter, fabric credit counter
   * - top
     - merge
     - candidate buffers, lane arbiter, six sorted batch collectors behind a take, a compare and a select stage, carry and chunk mergers of 8 keys with four stages each, four resident list slots, two ``fakeram_256x64`` heaps, result reader, threshold register
   * - top
     - result
     - east output register
   * - top
     - ring
     - ring node and registers on ``ring_clk``, handshake to the core registers

SRAMs, clock gates and synchronizers sit behind the wrappers in ``rtl/common``. ASAP7 scan flops have no asynchronous reset, so every register uses a synchronous reset and each reset pin passes through a synchronizer in its own domain.

Rates
-----

Attribute and distance rates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The attribute stream carries one beat of 8 rows per cycle, and a lane's predicate takes a beat per cycle. This rate holds while compaction keeps up. The distance work can take at most 0.5 survivors per cycle for the whole engine (below), so the attribute stream runs at full rate up to a selectivity of 0.5 / 8, about 6%. Above that the engine is bound by distances and the attribute stream is backpressured.

The steering sends a beat to a lane only against one of its ``ATTR_DEPTH`` = 8 attribute credits, so a lane keeps the full rate only while a credit comes back within 8 cycles. For lane 0 a credit spent in cycle 0 is usable again in cycle 6: the steering's register, the lane input register, the attribute buffer, the lane's ``attr_free`` register, the top's return register and the credit counter each take a cycle. Every spine stage in front of a lane adds a cycle (section Spine stages), which makes 7 cycles for lanes 1 and 2 and 8 for lane 3, so lane 3 has no credit to spare. A copy of the RTL with a third stage in front of lane 3 gave 7.762 rows per cycle in the workload run, against 8.0 as committed.

The return stream carries one 512-bit beat per cycle, half a vector, so the engine can compute at most one distance every two cycles. A lane with 16 difference-square lanes reads one 128-bit word (16 dimensions) per cycle and needs 8 cycles per distance, so four lanes match the return stream exactly. In general a lane needs 128 / ``DSQ_LANES`` cycles per distance and the engine needs 32 / ``DSQ_LANES`` cycles per distance, which gives 4 cycles at 8 lanes. The bench reports cycles per distance scaled by ``DSQ_LANES`` / 16, and the specification's target for that figure is 2.0.

The distance rate holds only while every lane has landed vectors to work on, that is, while survivors are spread over all four lanes' row ranges. A single query feeds its attribute beats to one lane after another, so the lanes overlap their distance work across consecutive queries, and each lane holds two of them for that reason. The rate also depends on the tile buffer and the merge unit keeping up, and the tile buffer runs with almost no margin at 16 difference-square lanes.

Tile-buffer schedule
~~~~~~~~~~~~~~~~~~~~

Each slot holds 8 words of 128 bits. Word *w* of slot *s* lies in bank *w*\[0\] at row {*s*, *w*\[2:1\]}, so each 512-bit beat puts two words into each bank, and reads of words 0 to 7 in order alternate between the banks. Both banks are single ported. A vector needs 8 word writes and 8 word reads, so at the full rate both banks are busy in almost every cycle. The landing FIFO holds ``LANDING_DEPTH`` = 8 beats, and the schedule follows these rules:

1. A slot joins the ready queue when its second beat lands. A word is read only after it has been written, in a later cycle.
2. Each bank writes, on its own, the oldest beat in the FIFO that still has a word for it, in every cycle that the reader leaves the bank free.
3. While the FIFO holds 6 beats or more, the writes take both banks and bank reads wait. Below that the reader takes the bank of its next word.
4. A slot whose two beats are still untouched and adjacent in the FIFO is read straight from the FIFO, one word per cycle, and its beats are never written. The reader takes such a slot ahead of the ready queue.
5. Beats leave the FIFO in order, one per cycle. A landing credit (``dist_land_free``) may be sent up to 4 cycles before its entry leaves, when the lane can bound the leaving cycle from the words still to be written or read, because a beat sent against the credit needs 5 cycles to land (lane output register, the top's pulse register, its counter, the spine register and the lane input register).

The reader loads a slot in the cycle before its first read, or in the cycle of the previous slot's last read, so slots are read back to back. The table shows lane 0 receiving three returns back to back (slots 5, 9 and 14) and then a return for slot 12 whose beats are six cycles apart. Each row gives the beat in the lane input register and the FIFO at the start of the cycle, with an entry written as slot.beat. The RTL gives the same bank operations and credits for this sequence.

.. list-table::
   :header-rows: 1

   * - cycle
     - lane input register
     - landing FIFO
     - bank 0
     - bank 1
     - read from the FIFO
     - credit
   * - 0
     - s5 beat 0
     -
     -
     -
     -
     -
   * - 1
     - s5 beat 1
     - s5.0
     - write s5 w0
     - write s5 w1
     -
     -
   * - 2
     - s9 beat 0
     - s5.0 s5.1
     - write s5 w2
     - write s5 w3
     -
     - yes
   * - 3
     - s9 beat 1
     - s5.0 s5.1 s9.0
     - read s5 w0
     - write s5 w5
     -
     -
   * - 4
     - s14 beat 0
     - s5.1 s9.0 s9.1
     - write s5 w4
     - read s5 w1
     -
     - yes
   * - 5
     - s14 beat 1
     - s5.1 s9.0 s9.1 s14.0
     - read s5 w2
     - write s5 w7
     -
     -
   * - 6
     - s12 beat 0
     - s5.1 s9.0 s9.1 s14.0 s14.1
     - write s5 w6
     - read s5 w3
     -
     -
   * - 7
     -
     - s5.1 s9.0 s9.1 s14.0 s14.1 s12.0
     - write s9 w0
     - write s9 w1
     -
     -
   * - 8
     -
     - s9.0 s9.1 s14.0 s14.1 s12.0
     - read s5 w4
     - write s9 w3
     -
     - yes
   * - 9
     -
     - s9.0 s9.1 s14.0 s14.1 s12.0
     - write s9 w2
     - read s5 w5
     -
     -
   * - 10
     -
     - s9.0 s9.1 s14.0 s14.1 s12.0
     - read s5 w6
     - write s9 w5
     -
     -
   * - 11
     -
     - s9.1 s14.0 s14.1 s12.0
     - write s9 w4
     - read s5 w7
     -
     - yes
   * - 12
     - s12 beat 1
     - s9.1 s14.0 s14.1 s12.0
     - write s9 w6
     - write s9 w7
     - s14 w0
     - yes
   * - 13
     -
     - s9.1 s14.0 s14.1 s12.0 s12.1
     - write s12 w0
     - write s12 w1
     - s14 w1
     -
   * - 14
     -
     - s14.0 s14.1 s12.0 s12.1
     - write s12 w2
     - write s12 w3
     - s14 w2
     -
   * - 15
     -
     - s14.0 s14.1 s12.0 s12.1
     - write s12 w4
     - write s12 w5
     - s14 w3
     -
   * - 16
     -
     - s14.0 s14.1 s12.0 s12.1
     - write s12 w6
     - write s12 w7
     - s14 w4
     - yes
   * - 17
     -
     - s14.1 s12.0 s12.1
     -
     -
     - s14 w5
     - yes
   * - 18
     -
     - s14.1 s12.0 s12.1
     -
     -
     - s14 w6
     - yes
   * - 19
     -
     - s14.1 s12.0 s12.1
     -
     -
     - s14 w7
     -
   * - 20
     -
     - s14.1 s12.0 s12.1
     - read s9 w0
     -
     -
     -

Slot 5 is read from the banks from cycle 3, as soon as its words are written. In cycle 7 the FIFO holds 6 beats, so both banks write slot 9 and the read of slot 5 waits one cycle. Slot 14 is still whole when slot 5 finishes, so it is read from the FIFO in cycles 12 to 19 while the banks write slots 9 and 12, and slot 9 follows in cycles 20 to 27 and slot 12 in cycles 28 to 35. The gap inside the return of slot 12 costs nothing, and because a read waits for its word (rule 1), a gap of any length between a return's beats never mixes two vectors.

A lone vector is read in the 2nd to the 9th cycle after its second beat is in the lane input register, whether or not its beats came together. Its first beat is already being written when the second one lands, so it is read from the banks.

Return order and the landing FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The west input buffer holds 8 beats. Query beats leave it in order into the query buffer, and returns leave it one beat per cycle for the bus, each against its lane's landing credit, which the ingress counts. A return leaves only as the oldest return of its lane, but it may pass the returns of other lanes, so a lane whose landing FIFO is full holds up the others only once the buffer is full. In each cycle the ingress picks the return for the next cycle among the entries it holds, from the landing credits the lanes will have then. Lanes with at least half their credits (4 of 8) go first, and the oldest return goes first among them. A return taken at the last edge goes ahead of that pick when its lane has no other return held and half its credits left, so an unloaded vector keeps its latency (section Vector latency). Lanes with room go first because a lane whose FIFO holds 6 beats or more stops its bank reads (rule 3), and the pick spreads the beats over the lanes that can still read.

For example, lane 2 receives several returns back to back while the other lanes have credits to spare. Its FIFO fills, and the next return for lane 2 waits in the input buffer with no credit. The return for lane 0 that follows it goes to the bus in the next cycle, and so do those behind it, while the held return leaves when lane 2's credit comes back. In stream order the buffer's head would have stopped the whole stream until then.

Query beats share the bus with returns. The west port and the bus each move one beat per cycle, so while the fabric has returns due, a bus cycle given to a query beat must be matched by a query beat at the port. Otherwise the input buffer gains a beat that it can only lose in a cycle in which the port refuses a return. A query has three beats at the port, and the distribution sends each staged beat to every lane that is ready for it in the same bus cycle. A lane takes a descriptor against a free query register or, when the query misses its rows, against one of its two places for such queries (Interface, section Lane partition ports). The lane that works on a query and the lanes that it misses are therefore ready together, even while the others' registers hold queries of their own, and the three beats reach all four lanes in three bus cycles. Only a query whose range covers several lanes can cost more, when those lanes free a register at different times.

Passing helps only while each lane's returns come at the rate at which the lane lands them, and the gather arbiter sees to that. At the full rate a lane lands one return every 8 cycles, however many it is sent. Taken plain round robin, every lane gets a quarter of the requests, so a lane that ran dry for a while (its returns came late) gets back the same quarter afterwards while it lands no faster. The lanes' backlogs then drift apart like a random walk, until the returns of one lane fill both its landing FIFO and the input buffer and the port refuses returns. The arbiter therefore counts, for each lane, the beats committed to it: two for each request granted, less one for each landing credit that the lane returns. Of the lanes that request, those with the fewest committed beats go first, round robin among equals, so a request still goes out in every cycle with a fabric credit. A lane's count thus follows its landing credits, and its share of the requests in the fabric shrinks while its backlog is high.

The count must include the requests still in the fabric. A flag taken from the ingress's landing credits and held returns alone sees a lane only after its returns have crossed the fabric, when the lane has already won the requests that overload it. With such a flag in place of the count, the bench gave 2.005 cycles per distance for ``+test=workload`` at seed 1 and 2.0028 for ``+test=rate_random`` at seed 15.

The credits reach the arbiter through the register where they enter the spine and one at the arbiter. The arbiter ranks the lanes by their counts, fewest first and round robin among equal counts, and registers for each lane the set of lanes ranked ahead of it. A lane wins when it requests and no lane ahead of it does, and its one-hot win selects the request data, so the path from the request buffers' heads, which lie beside their lanes, is no longer than a plain round robin's. On the placed top, a grant that compared the counts with the requests in the same cycle missed setup by 298 ps (engine_place_26), and one that searched a registered ranking for its first requesting lane by 241 ps (engine_place_27). The ranking is one cycle old, so a lane can win one request more than it needs, which its count then takes back. A credit that finds a count of zero comes from a return that the lane dropped as stale, and is ignored. The counters, the ranking and the credit register add 52 flip-flops.

With eight queries outstanding, two on every lane, each over 8,192 rows of one lane with rising norms and a zero query vector (``+test=rate_rising``), the lanes drop almost every distance, the merge unit is idle and the return bus is the only limit. On the bench fabric with no gaps over a 40,000-cycle window, counted without the window's 24 query beats, it gives 2.0000 to 2.0002 cycles per distance at seeds 1 to 110, with at most four cycles of a window in which a return is refused. The random workload (``+test=rate_random``) gives 2.0000 to 2.0009 at seeds 2 to 111, with up to 17 refused cycles, all while the fabric held a due row of another lane, and up to 14 cycles with no return due, which come from list swaps while lanes change queries (section Merge unit). A fabric that holds one lane's rows much longer than its latency still overruns that lane. With each lane's due rows held for 128 cycles in turn (``+test=rate_bunched_lane``) the port takes a return in every cycle in which one is offered, but with 256 cycles it refuses returns in 9 to 284 cycles of the window and the rate rises to 2.0005, 2.0005 and 2.0144 at seeds 21, 25 and 29, since the rows that the held lane had in the fabric when its hold began all fall due together when it ends.

The reference model runs this schedule with every lane backlogged, one bus beat per cycle and a 5-cycle landing credit loop. Its gather fabric has 32 credits and 16 to 48 cycles of latency and returns the oldest due row, or runs of *n* returns for one lane when bunched by *n*. The bench fabric returns any due row after 4 to 40 cycles and gives a credit back with a chance of 90% in each cycle, as the workload run does. The model counts the distances that the lanes finish, and for the bench fabric also the returns taken at the west port, which is what the bench measures. The last column is the workload run of the bench (seed 1).

.. list-table::
   :header-rows: 1

   * - tile buffer and input buffer
     - random
     - bunched by 3
     - bunched by 8
     - bench fabric
     - west port
     - bench workload
   * - landing FIFO of 4, both banks at 2 beats, head beat only, input buffer of 2
     - 3.114
     - 2.811
     - 2.823
     - 3.167
     - 3.104
     - 2.695
   * - landing FIFO of 8, rules 1 to 4, input buffer of 2
     - 2.011
     - 2.091
     - 3.238
     - 2.052
     - 2.053
     - 2.067
   * - the same with early credits (rule 5)
     - 2.011
     - 2.023
     - 2.940
     - 2.023
     - 2.015
     - 2.015
   * - the same with a credit loop of 4 cycles
     - 2.012
     - 2.019
     - 2.894
     - 2.022
     - 2.011
     -
   * - the same with a credit loop of 3 cycles
     - 2.011
     - 2.015
     - 2.743
     - 2.024
     - 2.009
     -
   * - rules 1 to 5, input buffer of 8 in stream order
     - 2.011
     - 2.023
     - 2.953
     - 2.024
     - 2.014
     -
   * - rules 1 to 5, input buffer of 8, returns pass, no lane first
     - 2.010
     - 2.008
     - 2.059
     - 2.027
     - 2.000
     -
   * - rules 1 to 5, input buffer of 8, returns pass, lanes with half their credits first, as committed
     - 2.004
     - 2.013
     - 2.027
     - 2.002
     - 2.000
     - 2.001
   * - landing FIFO of 16, both banks at 14 beats, input buffer of 2
     - 2.000
     - 2.000
     - 2.001
     - 2.001
     - 2.000
     - 2.001

The model's first row is worse than the figure of 2.68 that an earlier model gave for that buffer and than the bench's 2.695, and the model does not see the gain of the early credit for random order, which the bench does (2.067 to 2.016). In stream order the remaining loss comes from stalls on landing credits while returns bunch on one lane, because the head of the input buffer waits for its lane's credit and stops every lane behind it. A shorter credit loop takes off at most 0.006, and a deeper buffer in stream order nothing. A landing FIFO of 16 removes the loss at a cost of 4,096 more flip-flops per lane, and returns that pass each other remove it at a cost of 3,138 flip-flops in the west column (6 more entries of 523 bits) and an age matrix. Without the preference for lanes with room, the west port still takes returns at 2.000 in the model, but the lanes finish only one distance every 2.027 cycles, since beats pile up in lanes whose FIFO is nearly full and stop their reads. The bench's window is too short to see that backlog.

The workload's remaining 0.001 is query delivery. A query's descriptor and vector take three cycles at the port and on the bus, which the saturated return stream loses. In the workload's window (seed 1, 15,941 cycles) the bus carried 7,966 returns and 9 query beats and never lacked a return with a landing credit, so that run cannot go below (2 × 7,966 + 9) / 7,966 = 2.0011 cycles per return whatever the landing does, and the target stays open (Design review, finding S5). Long runs for one lane are still bound by that lane's landing rate, so the rate holds only while returns are spread over the lanes.

Merge unit
~~~~~~~~~~

Every row of a query shares the query's window as the upper half of its row ID, so the merge unit keeps the window once per query and stores a list entry as the 39-bit key {distance, row ID\[15:0\]}. An empty entry is all ones and sorts last.

This section describes the merge unit after two changes listed in section Die: the change to its collector and fold, and the four resident lists that replaced two. The RTL up to commit 529858c held the earlier collector, which compared and inserted in one cycle, and the earlier fold, whose 16-input merger ran two compare-exchange levels per cycle for two fold contexts. The rates measured on that RTL are marked as such below.

A query id starts in the merge unit in the cycle after the ingress reports its descriptor (``start_valid``), because the unit registers the report on entry. At the end of that cycle the query's 64th key is set to the empty key, its ended lanes are cleared and its list is marked empty. The 64th key is also the reference against which the fold decides whether a threshold changed, so the first full list of a reused id sends its threshold even when its 64th distance equals that of the earlier query with the id. The lanes reset their own entry for the id when the descriptor reaches them.

Collection
^^^^^^^^^^

The unit takes one candidate per cycle from the four candidate buffers, round robin over the lanes. A candidate passes four stages of one cycle each, and a new candidate can enter in each cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 8 50 30

   * - stage
     - cycle
     - work
     - registers at its end
   * - arbitrate
     - *a*
     - round robin over the lane heads whose collector has room, collector reserved and, for a new query, allocated
     - ``cand_ready``, ``grant_lane``, ``grant_target``, ``count``
   * - take
     - *a* + 1
     - the merge unit takes the granted head, which ends the vector latency. The key, the list's 64th key and a copy of the target collector's keys are registered
     - ``pick_key``, ``pick_qid``, ``pick_limit``, ``pick_base``, ``one_ahead``, ``two_ahead``
   * - compare
     - *a* + 2
     - the key against the 8 copied keys, the 64th key and the keys of the two candidates ahead
     - ``position``, ``below_one``, ``below_two``, ``keep``, ``select_key``
   * - select
     - *a* + 3
     - the position is corrected for the candidates ahead and the key is inserted into its collector, or dropped
     - collector keys and ``entry_valid``, ``placed_one``, ``placed_two``, ``written_key``

A candidate of a full list whose key is not smaller than the list's 64th key is dropped, which also removes candidates that a lane passed on a stale threshold. The 64th key is the one that the list holds in the take cycle, and the candidate is kept when its query id starts in the take or the compare cycle, because the list's entry then still belongs to the earlier query. The compare stage forms the result and the select stage applies it, so a dropped candidate leaves its collector as it was.

A collector's count is the number of candidates granted into it, and the arbiter sees room while the count is below 8. A dropped candidate keeps its place, so a batch of 8 grants of which 3 are dropped closes with 5 keys. Giving places back would need the select stage's result in the arbiter's room test three cycles after the grant.

A batch is sorted as it fills. It closes at 8 grants, when its query has ended, or early when the mergers would otherwise idle (section Resident lists and the fold). A batch may close while some of its candidates are still in the take, compare or select stage, since the fold neither launches nor discards a batch until none of them is there. That also covers a candidate granted in the cycle of the close. Closed batches wait in closing order, and the fold takes the oldest one unless it waits for a list swap (section Resident lists and the fold). A lane blocked for want of a collector closes one only while no closed batch waits.

Each collector holds 8 keys and a valid bit for each of them, and its valid entries are always its lowest ones. Entries above them read as empty keys in the take stage's copy and when the fold takes the batch. The valid bits are cleared by a reset and when the fold takes or discards the batch, so the key registers need no reset or clear. A batch is empty when its entry 0 is not valid.

There are six collectors. Four serve the queries that the lanes are working on, and two take the last candidates of the queries that lanes are leaving. Those come a few at a time over several hundred cycles, after a new query has begun in the same lane, and by then their lists are usually out in the heaps. Their batches wait for a swap while the new queries fill batches of their own, so with four collectors the new queries were left without one and the lanes stopped (section Rates).

Candidates ahead in one collector
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The take stage copies the collector's keys from their registers and so misses the two candidates ahead of it when they go to the same collector: the one in the compare stage, and the one in the select stage, which writes at the end of the take cycle. We do not forward keys into the copy, because the select stage's output would then pass through the copy's select in the same cycle, as the forward of the earlier collector did. The compare stage instead also compares the key with the keys of those two candidates, the key in the select stage (``select_key``) and the key selected in the cycle before (``written_key``), and the select stage corrects the position for their insertions, the older one first.

The position *p* has *p*\[*j*\] = 1 when the key is below entry *j*. Because the entries are ascending, *p* is 0 below the insertion point and 1 from there up. When a candidate ahead was inserted with position *q*, the entries from its insertion point have moved up one place and its key stands there, so the corrected position is ``p'[j] = q[j-1] ? p[j-1] : q[j] ? b : p[j]``, where *b* is the compare with that candidate's key and ``q[-1]`` is 0. The select stage keeps its results of the last two cycles (``placed_one``, ``placed_two``). The pair shifts in every cycle and stays out of the valid bits' clock gating, and an empty or dropped select shifts in zero, so ``placed_two`` is always the select result of two cycles earlier. ``one_ahead`` and ``two_ahead`` choose whether each applies. For example, with candidates taken in cycles 0 and 2 only, the select stage is empty in cycle 3, and the candidate of cycle 2 meets its select in cycle 4 with ``placed_one`` zero and ``placed_two`` holding the position of the candidate of cycle 0. A pair that shifted only on valid selects would hold an older candidate's position there. A candidate ahead that went to another collector, or was dropped, changes nothing. The correction works on 8 bits, so the keys go through one select only, in the collector that is written. A compare at each entry of each collector would need no copy and no correction, but 48 comparators in place of the 8 that the copy needs. The compare stage has 11 in all, with the 64th key and the two candidates ahead.

For example, collector 1 holds 10, 30 and 50, and three candidates of its query are taken in cycles 0, 1 and 2 with keys 40, 20 and 45. Positions are written from entry 0 on the left, and E is an empty entry.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - cycle
     - take
     - compare
     - select, and the collector after the cycle
   * - 0
     - 40, copy 10 30 50 E
     -
     -
   * - 1
     - 20, copy 10 30 50 E, one ahead
     - 40: position 00111111
     -
   * - 2
     - 45, copy 10 30 50 E, one and two ahead
     - 20: position 01111111, below 40
     - 40 at entry 2, giving 10 30 40 50
   * - 3
     -
     - 45: position 00111111, not below 20, not below 40
     - 20 corrected for 40 to 01111111, at entry 1, giving 10 20 30 40 50
   * - 4
     -
     -
     - 45 corrected for 40 to 00011111 and for 20 to 00001111, at entry 4, giving 10 20 30 40 45 50

A candidate equal to a key already in its collector is not below it, so it goes in after it, and the corrections follow the same rule. The mergers treat equal keys as one value. A candidate equal to its list's 64th key is not smaller, so it is dropped. In legal traffic the keys of one query differ, since their row IDs do.

Resident lists and the fold
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A list being folded is resident in one of four list slots. Each slot is a ring of eight chunk registers of 8 keys, read at chunk 0. A read shifts the ring down by one chunk and leaves a hole at the top. A merged chunk enters at chunk 7 and also shifts the ring down, so after the 8 reads and 8 writes of a sweep the list is in place again, and only chunk 7 takes merged keys. The mover shifts chunks out at the bottom and pairs of keys in at the top, as before.

A batch sweeps the whole list, chunk 0 to chunk 7. Pass *k* merges the carry *C*\ :sub:`k` with chunk *L*\ :sub:`k`, keeps the lower 8 keys as the new chunk *k* and carries the upper 8 on, with *C*\ :sub:`0` the batch *B*. The carry is the upper 8 keys of the batch and the chunks so far, and every key of *L*\ :sub:`k` is at least every key of the chunks below it. So the carry into pass *k* + 1 is also the upper 8 keys of *B* and *L*\ :sub:`k` alone, and it does not depend on pass *k*. We use this to break the loop through the carry. A carry merger forms *C*\ :sub:`k+1` from *B* and *L*\ :sub:`k`, and a chunk merger forms the new chunk *k* from *C*\ :sub:`k` and *L*\ :sub:`k`. Each is the half of a 16-input bitonic merger that it needs. It starts with a mirror compare that keeps the larger key of each pair for the carry, or the smaller one for the chunk, followed by three half-cleaner levels on 8 keys. Each merger has one compare-exchange level per register stage, four in all, and every level reads registers with no logic ahead of its compare. The new chunks are those of the earlier fold, pass by pass, so the lists are too. Cutting the earlier 16-input merger into four stages instead would have made the carry loop four cycles long, so one list would have folded at half the earlier rate unless four contexts took turns.

No pass waits for another, and the mergers take a pass in each cycle. A batch of 8 keys into a full list takes 8 passes, whatever the keys, and so does a batch of 1 key. The pass schedule of a sweep whose first chunk is read in cycle *s* is:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step, for pass *k* from 0 to 7
     - cycle
   * - launch decided and registered
     - *s* − 2
   * - batch register loaded from the collector, collector freed
     - *s* − 1
   * - chunk *k* read into the input register (``chunk_keys``)
     - *s* + *k*
   * - carry merger levels 1 to 4 on *B* and *L*\ :sub:`k-1`, or on *B* and a chunk of zero keys for *k* = 0
     - *s* + *k* to *s* + *k* + 3
   * - carry register (``carry_keys``) holds *C*\ :sub:`k`, and delay register 3 holds *L*\ :sub:`k`
     - *s* + *k* + 4
   * - chunk merger levels 1 to 4 on *C*\ :sub:`k` and *L*\ :sub:`k`
     - *s* + *k* + 4 to *s* + *k* + 7
   * - write-back register (``back_keys``) holds the new chunk *k*, which enters chunk 7 of the slot at the end of the cycle
     - *s* + *k* + 8

The zero chunk makes the carry merger pass the batch through as *C*\ :sub:`0`, in the cycle in which the input register still holds the previous sweep's chunk 7, whose carry nobody needs. A sweep holds the mergers' input for 8 cycles, so the next one can read from *s* + 8. It holds its slot until its last write at the end of *s* + 15, so a new sweep of the same slot that reads the ring can start at *s* + 16.

A sweep of the same list can instead start at exactly *s* + 8 as a chained sweep, that is, launch exactly 8 cycles after the sweep ahead. It reads its chunk *k* from the write-back register in cycle *s* + 8 + *k*, as the sweep ahead of it leaves its new chunk *k* there. The write-back stage writes nothing into the slot in a cycle in which a chained sweep reads the write-back register, and those are exactly the cycles that hold the chunks of the sweep ahead, so only the last sweep of a chain writes. A chain has no length limit, so a query whose batches follow each other uses the mergers fully. A batch of the same list that is not ready for the chained launch waits until the slot is free, which is a launch 16 cycles after that of the sweep ahead.

The fold launches a sweep in cycle *s* − 2 when all of these hold:

- the batch at the front of the closed queue is not empty, none of its candidates is in the take, compare or select stage, and its list is resident and under no mover job
- the previous sweep reads its last chunk in cycle *s* − 1 or earlier
- the earlier sweeps of the slot write their last chunk by the end of cycle *s* − 1, or the previous sweep is of the same list and was launched exactly 8 cycles earlier, in which case the new sweep is chained to it

An empty batch at the front is discarded without a sweep, once none of its candidates is in the take, compare or select stage. A batch whose only candidate was granted in the cycle of its close reads as empty until that candidate's select writes it, and a discard before then would lose the key.

The front of the queue is normally its oldest batch. While the oldest batch waits for the mover to bring its list in, the front moves to the oldest later batch whose list is resident and which has no older batch of its query in the queue, or to a later empty batch, and stays there until that batch leaves. The mergers then keep folding the other resident lists through a swap of 67 cycles, and the batches of one query still sweep in closing order. For example, with batches of queries 5, 2 and 5 queued in that order and the list of query 5 in the heaps, the batch of query 2 launches during the swap, and the two batches of query 5 follow it in order once the list is in. The oldest batch cannot leave while it waits, so the front is chosen from the queue as it stands. The front index is a register loaded in the cycle before it is used (``front_index``), as the oldest entry of the queue was, so the search stays out of the launch.

A filling batch closes early when its list is resident, no closed batch can take the front (the queue is empty, or its oldest batch waits for a swap with no later batch to go ahead, ``wait_alone``), and one of these holds:

- a sweep of its list launched exactly 4 cycles earlier, so that the batch's last grant is in that cycle and its candidates have left the stages in time for the chained launch 8 cycles after the sweep ahead
- the last launch was at least 4 cycles earlier and the list's slot writes its last chunk by the end of the cycle 5 cycles later, so that the batch can launch 4 cycles after the close, when its candidates have left the stages and the mergers' input is free

Closing batches of resident lists during a swap keeps them from holding their collectors until the swap ends, which would leave the other lanes fewer collectors and keep those lists from being evicted. The second rule closes a batch 4 cycles before it can launch, which keeps the mergers busy while candidates of the batch are still in the stages. With a collector granted every other cycle, both rules close the batch with about 4 keys, and the mergers then take a pass in every cycle. Each pass carries its slot, query and pass number through the mergers.

The 64th key leaves the chunk merger with pass 7, and the write-back register holds it in cycle *s* + 15. It becomes the list's 64th key for the drop rule, and the fold's threshold register broadcasts ``{1'b0, distance}`` of it when that distance differs from the list's earlier 64th distance (``last_changes``). A list with fewer than 64 entries has the empty key there and sends nothing. This happens for every sweep, chained or not, because a relayed list is the list after its batch and only improves afterwards. The earlier fold updated the 64th key only when a chunk was written, so the first batch of a chain did not move the threshold.

Lists of other queries wait in the two heap SRAMs, with entry *e* of query *q* in heap *e*\[0\] at row {*q*, *e*\[5:1\]}. There is a slot for each lane, because a lane scores its queries one after another. Apart from the short overlap where a lane moves from one query to the next, the lanes pass candidates of at most four queries at once, and the list of each stays resident while its query runs. The mover carries lists between the slots and the heaps, two entries per cycle, in these steps:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - step
     - cycles
     - when
   * - store a resident list
     - 33
     - its query has finished (a flush), or its slot is evicted for another list
   * - load a stored list
     - 34
     - the oldest batch of the closed queue needs a list that the heaps hold
   * - clear a slot
     - 32
     - the head batch belongs to a query whose list is still empty

A flush goes ahead of everything else. For the oldest batch the mover evicts an idle slot, that is one with no sweep in flight, whose query has no batch filling or waiting: an empty slot first, then the slot launched least recently. A list with a batch would be needed again at once, so while every idle slot holds one the swap waits. Every resident list can have a batch while the oldest batch waits, since there are more collectors than slots. The swap then waits until a lane sends no candidate of one of those lists for the length of a sweep, at the latest when the lane ends that query or is itself held for want of a collector. Meanwhile the resident lists' batches close early and fold, so the lanes of the resident lists are not held back. The query flags that the choice reads are a cycle old, so a batch opened in that cycle does not stop a choice already made. It stores the slot's list if there is one and then loads or clears the new one, so a swap of two full lists takes 67 cycles. The choice is registered a cycle ahead of the job, and a swap waits a cycle after the previous job ends, so that the choice sees the slots as that job left them. The store takes each pair from the slot's bottom chunk into a register and writes it in the next cycle, which keeps the slot select out of the path to the SRAM pins. A list under a job is not resident for the fold. The evicted list counts as stored once its last pair is written, so a list whose query finishes during the swap can be sent while the job still fills the slot. Finished lists always leave from the heap SRAMs, so a resident list is stored before it is sent, and a query counts as finished only when none of its sweeps is in flight.

Special cases
^^^^^^^^^^^^^

- A batch that closes in the cycle in which a lane is granted into it still takes that candidate, since the launch and the discard wait until the take, compare and select stages hold none of the batch's candidates. The fold then takes the batch with every key in place.
- The list's 64th key can change while a candidate is between its take and its select. The candidate is judged on the key of its take cycle, which is at least the new one, so the change only keeps more candidates, and the fold pushes them off the list later. A lane's threshold that changes after its compare is handled the same way.
- The fold frees a collector only when its batch is at the front with no candidate in the three stages, and a clear of the valid bits cannot meet an insertion. A collector allocated in the cycle after it is freed reads as empty in the take stage.
- After a reset the stage valid bits, the collectors' valid bits and the fold's sweep records are clear. The corrected positions of earlier candidates reach a select only through ``one_ahead`` and ``two_ahead``, which come from the stage valid bits, so they need no reset. Every list is empty and no slot is resident, so the first batch waits for the mover to clear a slot, as before. A reset in the middle of a mover job leaves part of a list in the heaps or in a slot, but nothing reads it, because every slot is cleared or loaded before its next sweep and a heap row is read only after a later store has written it.
- A slot cannot see a read and a write in the same cycle, because a sweep reads only a slot with no sweep in flight, and a chained sweep reads the write-back register.

The RTL asserts that the corrected position of each select is a step, that ``placed_two`` equals the select result of two cycles earlier, that the valid keys of a collector are ascending after each write, that no collector is freed while one of its candidates is in the stages, that a sweep reading the ring does not read a hole, that each new chunk is ascending and starts at or above the last key of the chunk before it in its sweep, that the front is the oldest batch unless a later one has taken it, and that a later batch leaves the front with no older batch of its query ahead of it. The check on new chunks covers the list order after every fold, which the bench alone sees only in a query's last fold (Design review, S14).

Registers and size
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - part
     - registers added
     - removed or simplified
   * - collector
     - ``pick_limit`` (39), ``select_key`` and ``written_key`` (2 × 39), ``position``, ``below_one``, ``below_two`` and ``keep`` (11), ``placed_one`` and ``placed_two`` (16), the ahead, valid and target bits of the compare and select stages (about 20), ``entry_valid`` (32)
     - ``pick_under_limit`` (1). The shared insertion select, the forward from it into ``pick_base`` and the compare of entry 0 with the empty key go, and each collector gets a separate insertion select
   * - fold
     - carry merger stages (4 × 8 keys, the last one ``carry_keys``), delay registers (3 × 8 keys), chunk merger stages (3 × 8 keys), 3,120 flip-flops
     - the merger's middle register (16 keys, 624 flip-flops), so 2,496 more. The input register stays as ``chunk_keys``, the earlier carry input register becomes the batch register (``batch_keys``), and the two fold contexts become a record of the sweeps in flight
   * - slots
     -
     - the merged-chunk inputs of chunks 4 to 6 (1,872 select bits in the two slots), the in-flight counters and the write position

The change adds about 2,700 flip-flops and takes about 1,900 select cells out of the slots. The collectors' insertion selects (4 × 312 bits), the masking of empty entries and two more 39-bit compares add about 900 logic cells in place of the shared select and its forward, so the top grows by about 1,700 cells. That is an estimate from the register and select counts, and the top is already over its size bar.

The four slots add two rings of 64 keys (4,992 flip-flops), the mover's store register (87) and the slots' launch order, eviction choice and timer flags (about 60). The fold's input register and the mover's pick select one of four slots where they selected one of two, and chunk 7 of each new slot has its own select. Yosys, flattening the merge unit with its default script, counts 47,063 generic cells with 17,158 flip-flops, against 36,760 with 12,019 for two slots. At first synthesis the flow counted about 1.3 cells for each generic cell of the top, so the top's own logic grows from 80,780 to about 94,000 cells, against the 128,000 that the size check plans, and by about 2,500 um² in the spine (5,139 scan flip-flops of 0.3645 um² and the selects). These are estimates, since the flow has neither synthesized nor placed this RTL.

Taking a later batch ahead of a swap adds the front index and the queue place of a later front (2 bits each) and two flags (``skip_active``, ``wait_alone``), and the eviction rule adds one flag (``victim_valid``), 7 flip-flops in all. The search over the queue compares the query ids of the queued batches pairwise (six 3-bit compares). With the same Yosys script the merge unit counts 47,362 generic cells with 17,165 flip-flops, against 47,063 with 17,158 before, so about 400 cells of the top at the ratio above.

The two collectors that were added for the ends of queries bring 675 flip-flops (two sets of 8 keys, their valid bits, counts, query ids and flags, and one more bit in each collector index and queue place). The take stage's copy, the fold's batch load and the front's query select become six-way selects, and the front search compares 15 pairs of query ids in place of 6. Read through the slang front end with assertions ignored, the same script counts 52,935 generic cells with 17,840 flip-flops, against 47,350 with 17,165 for four collectors, so the top grows by about 7,300 cells at the ratio above. The flow's synthesis counted 104,014 cells against the sixteenth build's 97,414 (engine_synthesis_7, engine_synthesis_5), 6,600 more with the gather arbiter's counters.

Stage timing
^^^^^^^^^^^^

Sign-off run engine_signoff_2 missed setup at SS at 3,705 endpoints on paths that start or end in the merge unit. The paths were read again with OpenSTA on that run's SS parasitics, and they fall into these families:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - family (engine_signoff_2, SS)
     - worst slack (ps)
     - endpoints
     - this change
   * - collector insertion: ``pick_key``, ``pick_qid`` and ``pick_base`` to the collector keys and back into ``pick_base``
     - −395.8
     - 1,560
     - compare and select stages
   * - fold merger: ``middle_keys`` to ``carry_keys`` and the write-back register, ``chunk_keys`` and ``carry_keys`` to ``middle_keys``
     - −369.6
     - 1,288
     - carry and chunk mergers
   * - empty test: collector keys to the fold's launch and the query state
     - −296.3
     - 94
     - ``entry_valid``
   * - slot writes: the fold's select stage to chunks 4 to 7
     - −154.8
     - 525
     - only chunk 7 is written
   * - candidate transport: ``cand_ready`` and the candidate buffers' heads to the arbiter and the take stage
     - −369.8
     - 160
     - not covered
   * - core reset to the merge unit's clock-gate enables
     - −447.0
     - 8
     - not covered
   * - mover: ``u_heap.pair`` to the slots' clock gates and the heap SRAMs' data pins
     - −273.8
     - 62
     - not covered
   * - work flags: ``collector_qid`` to ``u_query.pending``
     - −89.1
     - 8
     - not covered

The worst paths show where the time goes. The collector's worst path runs from ``pick_key[36]`` through two repair buffers and a 160 ps net to the compares, and then through the compare's tail, the drop gate, a 132 ps net and the insertion select to a collector key. It has 8 logic cells, 5 buffers and 1,163 ps of data. The path from ``pick_qid[0]`` spends 443 ps in the 7 buffers that spread the drop decision over the 8 positions of the select. The merger's worst path holds 18 logic cells and 1,153 ps of data. It runs through one compare, the selects that it drives and a second compare on the selected keys, so synthesis did not keep the second level's compares beside the first as the RTL wrote them. Across the ten worst paths the data path came to 107 ps of clock-to-output on average, 42 ps for each logic cell, 41 ps for each repair buffer (about one for every two logic cells) and 63 ps for each net with more than 30 ps of wire (about one for every four logic cells). We use these figures for the merge unit's region.

A stage may use the period less the setup uncertainty (28 ps), the flip-flop's setup (about 25 ps) and the 5% derates on its two clock paths, which came to 62 ps on the collector's worst path. That leaves 828 ps for clock-to-output, logic and wire. On engine_signoff_2 the capturing registers of these paths were also clocked 46 to 61 ps before the launching ones, since they sit behind clock gates whose branches the leaf balance leaves out (Design review, S19), which leaves 767 ps until those branches are balanced. The estimates below count the logic cells of each stage, take repair buffers and long nets from its fan-out and the distance it crosses, and price them with the figures above. A 39-bit compare counts as 7 cells, as in the merger's routed path.

.. list-table::
   :header-rows: 1
   :widths: 30 34 10 10 16

   * - stage
     - worst path
     - logic cells
     - buffers, long nets
     - estimate (ps)
   * - take, collector copy
     - one-hot ``grant_target`` to the 312-bit select and empty mask
     - 3
     - 3, 2
     - 482
   * - take, 64th key
     - candidate buffer head through the lane and query selects to ``pick_limit``
     - 7
     - 5, 3
     - 795, and 744 as read on engine_signoff_2
   * - compare
     - ``pick_key`` to a compare and ``keep``
     - 8
     - 2, 1
     - 588
   * - select
     - ``position`` through two corrections, the drop and the one-hot select to 39 bits of each collector
     - 8
     - 3, 2
     - 692
   * - fold launch
     - batch state and ``entry_valid`` to the registered launch
     - 6
     - 5, 2
     - 690
   * - input register
     - registered sweep control to the 5-way chunk select (four slots and the write-back register)
     - 3
     - 4, 3
     - 586
   * - carry merger level 1
     - compare, zero-chunk force, select of 39 bits
     - 9
     - 2, 2
     - 693
   * - merger levels 2 to 4
     - compare, select of 2 × 39 bits
     - 8
     - 3, 2
     - 692
   * - chunk merger level 1
     - compare, select of 39 bits
     - 8
     - 2, 2
     - 651
   * - write-back
     - ``back_keys`` to chunk 7 of the four slots and the input register
     - 2
     - 3, 3
     - 503
   * - mover pick
     - chunk 0 of a slot through the slot and pair selects to ``store_keys``
     - 4
     - 2, 2
     - 483
   * - mover store
     - ``store_keys`` through the empty test and the window to the heap SRAMs' data pins, without the SRAM's own setup
     - 4
     - 1, 1
     - 379

Every stage fits the 828 ps. The take stage's 64th-key path is the tightest, with 33 ps to spare when priced and 84 ps as read from engine_signoff_2 (its earlier path to ``pick_under_limit`` up to the output of the query select, since the compare that followed moves to the compare stage). Against the 767 ps it is 28 ps over when priced and 23 ps under as read, and every other stage has at least 74 ps to spare. It is bound by the 269 ps that the head of lane 0's candidate buffer takes to reach the merge unit, like the other paths of the candidate transport, which this change leaves as they are. The estimates hold only if the mapping step keeps each stage near its cell count, which it did not do for the merge unit alone (Design review, S11), so they are checked by placing the merge unit alone and then the top. The new stage registers are clock-gated by their valid bits, except ``placed_one`` and ``placed_two``, and their gate enables join the core reset's family until the reset reaches the gates through local register stages.

The front of the closed queue is a register, so the fold launch starts from a register as it did with the oldest entry, and the search for a later batch ends in that register. Its input adds one select beside the oldest entry's own after the pop. The early close reads ``wait_alone`` from a register beside the queue's count, and the mover's start reads ``victim_valid`` beside the victim, so neither path gains a level of logic. With the six collectors and the gather arbiter's changes the top synthesizes to 103,633 cells (engine_synthesis_9), and on its placement the merge collector's counts are the worst endpoints at −62.0 ps (engine_place_28). It has not been timed on routed wires.

Six collectors add one select level to the take stage's copy (about 530 ps priced), to the fold launch through the front's query id and ``entry_valid`` (about 730 ps, inside the 767 ps) and to the batch register load. The arbiter's match of each lane head against the collectors' query ids and counts grows from four to six compares, and it lies on the candidate transport path, which already missed by 369.8 ps on engine_signoff_2. The front search over six queue places ends in ``front_index`` and is not priced. If it does not fit, the eligible bits can be registered a cycle ahead, since the front is only needed while the oldest batch waits for a swap.

Rates
^^^^^

The intake stays at one candidate per cycle. The compare and select stages do not stall, and candidates of one query can enter its collector in consecutive cycles. A key stands in its batch one cycle later than before, so a batch can close one cycle later after its last grant.

The mergers take one pass per cycle while sweeps follow each other, whether they alternate between the two slots or are chained on one. The earlier fold reached that with both contexts busy, and a chain there needed both batches closed at its launch, where a chained sweep here needs its batch closed by the fourth cycle after the launch of the sweep ahead and at the head of the queue 8 cycles after it. Every batch sweeps all 8 chunks, where the earlier fold started at the first chunk that the batch changed, so a sweep costs the mergers 8 cycles whatever its batch holds. A lone batch has its 64th key in the write-back register 17 cycles after its launch decision, against 18 before, and holds its slot for 18 cycles.

The fold rate is not modelled, and the unit bench that measured the earlier fold is not part of the repository, so it was not run again on the new RTL. It measured these rates on the RTL up to 529858c, with a backlog of candidates and no lanes:

.. list-table::
   :header-rows: 1

   * - case
     - candidates per cycle
     - need
   * - one query
     - 0.68
     - 0.5 while a list fills, then the pass fraction times 0.5
   * - two interleaved queries
     - 0.80
     - 0.5
   * - three queries inserting heavily at once
     - 0.21 to 0.25
     - 0.5

With four slots the lists of the queries that the lanes work on stay resident, and the mover runs only when a query starts or ends. ``+test=rate_rising+rate_random`` keeps eight queries outstanding, two in every lane, each over 8,192 rows of its lane. On random vectors about 14% of the distances pass once the lists are full, and with rising rows almost none. Their rates over the bench's 40,000-cycle window are given in section Return order and the landing FIFO.

While lanes overlap the end of one query with the start of the next, more than four lists take candidates, and a new list passes every distance until it holds 64 keys. The mover then swaps lists, 67 cycles each, while the mergers fold the batches of the resident lists, so a swap holds back only the batches whose lists are in the heaps. On the RTL with the round-robin gather arbiter and this rule alone, ``+test=rate_random`` at seed 43 went from 2.0077 to 2.0004 over a 40,000-cycle window, with 145 cycles with no return due before and none after, and the mover ran 2,248 jobs over seeds 1 to 110 against 2,470.

``+test=rate_together`` sizes its scans so that all four lanes end a query and start the next one together, on random vectors with every row surviving. Each lane then passes the last few candidates of its old query (up to six at seeds 16, 18, 20 and 25) over several hundred cycles after the first ones of its new query, so eight lists take candidates at once. With four collectors the old queries' batches held collectors while their lists were out, the lanes blocked for want of a collector, and the mover swapped lists back and forth (57 jobs in the window at seed 18, 31 of them loads). With the gather arbiter's rule and four collectors the run gives 2.0704 at seed 18, with 1,358 cycles with no return due. With six collectors the mover runs 35 jobs at seed 18, one of them a load, and the run alone gives 1.9999 to 2.0010 cycles per distance without its query beats at 18 seeds from 15 to 45, with a return due in every cycle and at most 20 refused cycles.

The four slots leave the other rates as they were with two, with every run passing against the bench's model: ``+test=workload`` 2.001 at seeds 1 to 3, ``+test=bunched`` 2.278, 2.262 and 2.230 and ``+test=back_to_back`` 2.288, 2.250 and 2.248 in ``+test=bunched+back_to_back`` at seeds 10 to 12 (2.931 at seed 11 with two slots), and ``+test=falling`` 3.715, 3.820 and 3.863 at seeds 4 to 6. The falling run has been above its bound of 3.57, given below, since the west input buffer grew (Design review, V3).

With the new RTL the bench must show that no rate got worse: ``+test=workload`` at most 2.019 cycles per distance, ``+test=back_to_back`` at most 2.331, ``+test=bunched`` at most 2.94 and ``+test=falling`` at most 3.57, with every run still passing against the bench's model, so that the results, their order and the drop rule stay as they are.

Latency
-------

Vector latency
~~~~~~~~~~~~~~

The specification's latency runs from the cycle in which a vector's last beat is taken on the west port (cycle 0) to the cycle in which the merge unit takes its candidate. It is defined for a vector whose lane has no earlier vector waiting and no other return landing while it is read. Each vector waiting ahead of it in the lane adds 8 cycles. The bench's latency figures run further, to the first result entry, and include the merge and the list output. The table follows the RTL.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - cycle
   * - west input buffer entry, sent to the bus
     - 1
     - 1
   * - shared spine register
     - 1
     - 2
   * - lane input register
     - 1
     - 3
   * - landing FIFO, slot in the ready queue
     - 1
     - 4
   * - eight words, one read per cycle
     - 8
     - 5 to 12
   * - SRAM output of the last word
     - 1
     - 13
   * - bank data register
     - 1
     - 14
   * - difference magnitude
     - 1
     - 15
   * - square
     - 1
     - 16
   * - carry-save tree, accumulate and compare
     - 1
     - 17
   * - lane output register (``cand_valid``)
     - 1
     - 18
   * - top candidate buffer, lane arbiter
     - 1
     - 19
   * - registered ready, taken by the merge unit
     - 1
     - 20
   * - total
     - 20
     -

The total meets the 20-cycle target with no cycle to spare. The lane's own share is 15 cycles, from the second beat in its input register to ``cand_valid``, and the lane asserts it. The ingress asserts the first row: a return beat whose lane has no other return held in the input buffer and at least half of its landing credits left goes to the bus in the cycle after it is taken, ahead of any return picked earlier, so the returns of other lanes held in the buffer never delay it. A stage added at timing closure must be paid for elsewhere in this table, and the merge unit's registered ready is the first candidate, since its arbiter could decide on the buffer heads in the same cycle. With ``DSQ_LANES`` below 16 the eight words take 128 / ``DSQ_LANES`` cycles, so only 16 lanes meet the target.

The change to the merge unit listed in section Die adds no stage before the take, so the table holds before and after it. Inside the merge unit the candidate's compare stage is cycle 21 and its select stage cycle 22, and its key stands in its batch from cycle 23, one cycle later than with the RTL up to 529858c. These cycles follow the take and are not part of the figure. ``scripts/latency.py`` measures the figure at the merge unit's intake (a candidate buffer's valid and ready both high), which the change leaves where it is.

The candidate buffer's row is the head register of a four-entry FIFO (``CAND_DEPTH``), which a candidate written into an empty FIFO reaches at once. The FIFO asserts that such a candidate is at the head in the next cycle. Its clock gates open from the FIFO's own state and the merge unit's pop, never from ``cand_valid``: the head's gate whenever the head is empty or leaving, and a ring entry's whenever it is the next free one and the ring is not full. ``cand_valid`` then drives only flip-flop inputs (the head's valid, the write index and the ring count) and the data keeps its cycle. In engine_final_4 the top's tree clocked these gates about 350 ps ahead of their flip-flops (lane 0's head gate at 473 ps, its entries at 823 ps), so ``cand_valid`` missed the gate enables by 100 ps (lane 0) and 33 ps (lane 1) in the flat run of ``make measure``. An idle buffer now clocks its 59-bit head in every cycle. The gather arbiter's request buffers are the same FIFO, and ``gather_valid``, which had missed their gate enables by 155 ps (lane 3) and 8 ps (lane 2), now reaches flip-flop inputs only as well.

Threshold latency
~~~~~~~~~~~~~~~~~

A heap update reaches every lane's compare within 4 cycles, which is the target. The update is the cycle in which the fold's write-back register holds pass 7 of a sweep, the chunk with the new 64th entry, and the chunk enters its slot at the end of that cycle unless a chained sweep takes it. The count is the same before and after the change to the merge unit, because the write-back register stays where the list changes and the path from it to the lanes is untouched.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - cycle
     - stage
     - register that holds the new value in the cycle
   * - 0
     - write-back register holds the new 64th key (``last_valid``)
     - ``back_keys`` in the fold
   * - 1
     - fold threshold register, set when the distance changes
     - ``thr_valid``, ``thr_value`` in the fold
   * - 2
     - top threshold register under the lanes
     - ``thr_valid_q`` in ``pfs_engine``
   * - 3
     - lane input register, and at the end of the cycle the lane's threshold entry and its compare register
     - ``thr_valid_q`` in ``pfs_lane``
   * - 4
     - the lane's compare uses the new value
     - ``table_value`` and ``threshold`` in the lane's threshold unit

The total is 4 cycles against the 4 allowed, with no cycle to spare. A candidate compared against the old value in the meantime is dropped at the merge input.

The lane resets a query id's threshold entry to all ones when that query's descriptor arrives. The last threshold update of an earlier query with the same id always arrives before that descriptor, because the list must first be streamed out and the host must see its ``m_res_tlast`` before it sends the new descriptor.

``scripts/latency.py`` measures the count in the bench's ``isolated`` and ``workload`` runs, from each pass 7 of a sweep that sends a threshold (``last_changes`` of the fold) to the first cycle in which every lane's threshold entry holds the value, and fails above 4. A pass 7 on a list with fewer than 64 entries, or one that leaves the 64th distance as it was, sends nothing, and the script counts those apart. The isolated run ends many sweeps on lists that are not full, and the script fails when it sees none there. It also counts apart the thresholds sent by sweeps that a chained sweep followed, and fails when it sees none. The vector figure is measured as before.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - sinks
   * - ``core_clk``
     - ``clk``, centre of the south edge
     - 943 ps
     - every register and SRAM except the ring's
   * - ``ring_clk``
     - ``ring_clk``, west edge
     - 10 ns, asynchronous to ``core_clk``
     - ring node and ring registers

Each lane builds its own clock tree from its south ``clk`` pin. The top's tree feeds the four lane pins and its own sinks, and it delays its own sinks by the lanes' insertion delay (about 250 to 300 ps expected), so that registers on both sides of a lane boundary see nearly the same clock. SRAM clock pins are left off the tree during clock-tree synthesis and hung on the register tree afterwards, because the tree builder otherwise puts them on a separate macro tree clocked well ahead of the flops. Port registers must lie within 5% of the period (47 ps) of their mean arrival at every corner, and a flat timing run across all levels checks the paths across the lane boundaries.

The registers of the core reset's synchronizer and tree (section Resets) hang on the register tree like any other register, and no reset register is clocked early. A reset that has to arrive sooner gets a register stage nearer its loads.

The top's tree has two parts. The tree builder makes the tree of the top's own registers and clock gates, and the flow draws the tree of the four lane pins from the floorplan: a trunk from the clock port to the middle of the row of lane pins, which splits into a west and an east branch and again halfway between the two lanes of each branch. Every lane pin is driven through the same five buffers and the same length of wire, and the tree's nets have double width and spacing. The lanes share the delay stages that put their pins at the top's mean register arrival less the lane's insertion delay, so the four pins differ only by their wires. Every trunk and branch net of the top's clock routes on M5 to M7.

Every register of the top hangs at the mean of its leaves, the input registers too. An input's hold check takes the launching clock early and the capturing clock late with no common path, which costs it about 10% of the tree's latency, and the hold repair after the tree covers that with buffers on the port nets. The input registers were at first clocked about 110 ps ahead through their clock gates, but each gate's enable, which comes from registers at the mean, then had 110 ps less than a period, and scan hops from their leaves into registers at the mean lost as much hold: on the global route those were the worst paths (setup −123.3 ps and hold −252.4 ps, engine_grt_33, against −89.6 ps and −100.3 ps without the advance, engine_grt_34). No register is clocked apart from its leaf.

A clock gate's enable is captured at the gate's own clock pin, which the tree reaches a gate delay and a subtree's depth ahead of the gate's registers: after the thirteenth build's first tree the query buffer's write gate stood 330 ps and the merge slots' gates about 320 ps ahead of their registers (engine_probe_3), and their enables had that much less than a period. The flow therefore copies each gate whose enable has less than 100 ps of setup slack after the tree, and whose clock pin is 80 ps or more ahead of its registers, ahead of the branches of its subtree: at most 16, at the deepest level with no register above it. The gate's own place becomes a buffer of the subtree's root, so each register is still clocked through one gate and the same buffers, and the gate keeps its name on its first branch. Where every leaf behind a gate is still early, the leaf balance puts its stages ahead of the gate rather than behind it. On the thirteenth build no gate enable is among the worst setup paths on the global route any more (engine_grt_35).

Hold is repaired after the tree with the slow and fast corners loaded, to a margin of 25 ps at the top. On the global route the full repair made about ten moves a minute (engine_grt_29), so the route hook instead gives each scan input, register data input and lane input that misses hold delay stages of its own, as far as its setup slack allows, and what the route leaves goes to the top's timing ECO on the extracted route. It covers the 23 ps by which sign-off's hold on the extracted wires read worse than the global route's on the sixth build (−138.0 ps in engine_signoff_2 against −115.1 ps in engine_grt_21). The lane keeps 10 ps, the difference between a lane timed alone and the flat timing across the levels.

.. list-table::
   :header-rows: 1

   * - crossing
     - structure
     - constraint
   * - ``rst_n`` into the core
     - two-stage synchronizer on ``core_clk`` (``u_core_reset``), followed by the two stages of the core reset tree, the port readies and valids cleared from the tree's first stage and the logic from its second
     - ``set_max_delay`` 943 ps to the first stage, no hold check
   * - ``ring_rst_n`` into the ring
     - three-stage synchronizer on ``ring_clk``, ``ring_out_valid`` cleared from the second stage and the ring node from the third
     - the same
   * - core register request, ring to core
     - request toggle through a two-stage synchronizer, with address and write data held until acknowledged
     - ``set_max_delay`` 943 ps with ``-ignore_clock_latency``, no hold check
   * - core register acknowledge, core to ring
     - acknowledge toggle through a two-stage synchronizer, with read data held until the next request
     - the same
   * - core reset state, core to ring
     - two-stage synchronizer in the ring node, fed by the ring's own leaf of the core reset tree (``ring_core_rst_n_q``)
     - the same
   * - core error flag for ring reads, core to ring
     - the flag (``u_core_regs.ring_error``) is held with the read data from before the acknowledge toggles, except at a core reset, which sets it at edge 5 with no handshake. The ring takes it into one register of the read's context (``u_ring_node.context_error_q``) at the edge that samples byte 5, and every later decision on the answer comes from that register.
     - the same
   * - ``GATHER_DEPTH``, ring to core
     - two-stage synchronizer per bit, sampled by the core at its reset release
     - the same

The acknowledge toggle copies the request toggle once the core has read the register. After a reset of either side the two toggles may differ, and the core then reads one register that was not asked for. Core register reads have no side effects, and the ring ignores an acknowledge while it has no request pending, so this is harmless. The whole handshake takes about 4 ring cycles, within the 12 that a packet spends in the ring.

``GATHER_DEPTH`` is quasi-static. The core loads it only at its reset release, so a write close to that release could load a mix of the old and new bits, and the Interface (section "Resets") keeps writes and ring resets away from it.

A ring read that a core reset meets depends on when the error flag reaches the ring register that samples byte 5. The flag's register is clocked about 815 ps after the ``clk`` pin (engine_signoff_2 at SS), and the crossing's bound lets the flag take up to 943 ps more. As long as the ring register is clocked less than 1.7 ns after the ``ring_clk`` pin, the flag set at edge 5 is always seen at a ring edge 1,886 ps (two core periods) or more after edge 5, and never at a ring edge that comes more than 943 ps before it. Between those the ring can take either value. The ring domain's insertion has not been measured against that assumption.

Resets
------

Each reset acts in its own domain only, and the synchronizers are clocked, so both clocks must run while a reset is asserted. ``ring_rst_n`` enters a three-stage synchronizer on ``ring_clk``. ``rst_n`` enters a two-stage synchronizer on ``core_clk`` (``u_core_reset``) and then the core reset tree below, whose two register stages bring it to every load from a register nearby. In both domains the port readies and valids are cleared one edge before the logic behind them, so they are already low at the edge that clears the logic, and a beat is either taken before the reset or not at all (Interface, section "Resets").

The core's logic is cleared from edge 5 of a reset, and its ports accept nothing and offer nothing from edge 5 of the entry to edge 4 after the release (section Reset edges). Every clock-gate enable is forced on while the reset that reaches it is low, so that the registers behind a gate see the synchronous reset.

The core loads its gather credits from the ring's ``GATHER_DEPTH`` register at its reset release, so that register must hold its reset value by the first release after power-up (Interface, section "Resets", gives the host's rules).

.. list-table::
   :header-rows: 1

   * - unit
     - state after a core reset
   * - ingress
     - input buffer empty, landing credits at ``LANDING_DEPTH``, packet position at a packet's first beat, no id retired, ``STATUS``, ``ERR_QUERY`` and ``ERR_KIND`` zero
   * - query buffer
     - every query slot free (the SRAM contents are left)
   * - distribution
     - query credits at ``QUERY_REGS`` and 2 for queries that miss the lane, attribute credits at ``ATTR_DEPTH``, pipeline and attribute spine stages empty
   * - gather arbiter
     - request buffers empty, their credits at the request buffer depth (the package constant ``GATHER_DEPTH``), committed-beat counts zero, fabric credit counter loaded from the ring register ``GATHER_DEPTH`` at release (0 read as 256)
   * - lane
     - query registers free, every slot free and waiting for no row, landing and candidate FIFOs empty, thresholds all ones, counters zero
   * - merge
     - candidate buffers and batches empty, every list empty, resident slots free, result stream idle
   * - result
     - output register empty

Core reset tree
~~~~~~~~~~~~~~~

A single register cannot reach every load of the core reset within a cycle. In engine_signoff_2 the synchronizer's output register drove about 440 registers and all 64 of the top's clock-gate enables across the die, and its path into the query buffer's write-gate enable ran over 1.3 ns of buffered wire (−584.9 ps at SS). A clock gate is also clocked 200 to 500 ps ahead of the registers, since it drives a branch of its own, so a reset from across the die has even less time at a gate's enable than at a register.

The synchronizer's second stage therefore drives five first-stage registers, one for each region of the floorplan. Each of them drives the leaves of its region, 21 in all, and every reset load hangs on a leaf: each register with a reset, each clock gate's forced enable, each lane's reset pin and the ring node's copy of the core reset. All leaves sit two stages below the synchronizer, so every unit of the top is cleared on the same edge and leaves reset on the same edge. The four port registers that drive ``s_vec_tready``, ``s_attr_ready``, ``m_gather_valid`` and ``m_res_tvalid`` take their reset from the first stage of their region instead, which gives them the lead of one edge they need. These four registers are clocked by ``clk`` with no clock gate. A gate forced open from a leaf would open one edge too late for them: with ``m_res_tvalid`` high and ``m_res_tready`` low at edges 3 and 4, the result's port gate would give no clock at edge 4, and the entry would be handed over at edge 5. Their data registers may sit behind gates on the leaves, since nothing is transferred while the valid is low. The tree's registers have no reset of their own.

.. list-table:: First stage
   :header-rows: 1

   * - register
     - region
     - placed
     - drives
   * - ``region_rst_n_q[0]``
     - west column
     - beside the synchronizer, which stands near the ``rst_n`` pin, at (11, 144) um in engine_final_4
     - leaves 0 to 2, the ready registers of both input buffers, the ``m_gather_valid`` register
   * - ``region_rst_n_q[1]``
     - spine west
     - top of the spine under the middle of lane 0, about (137, 94) um
     - leaves 3 to 5
   * - ``region_rst_n_q[2]``
     - spine middle
     - top of the spine under the channel between lanes 1 and 2, about (343, 94) um
     - leaves 6 to 11 and 15, ``ring_core_rst_n_q``
   * - ``region_rst_n_q[3]``
     - spine east
     - beside ``region_rst_n_q[2]``
     - leaves 12 to 14, the ``m_res_tvalid`` register
   * - ``region_rst_n_q[4]``
     - lane feed
     - beside ``region_rst_n_q[2]``
     - ``lane_rst_n_q[3:0]``

The load counts below are those of engine_final_4's netlist, counting the registers whose input logic takes the reset directly and the clock-gate enables.

.. list-table:: Leaves
   :header-rows: 1

   * - leaf
     - region
     - loads
     - registers
     - clock gates
   * - ``leaf_rst_n_q[0]``
     - west column
     - vector input buffer (``u_ingress.u_buffer``)
     - 6
     - 2
   * - ``leaf_rst_n_q[1]``
     - west column
     - attribute input buffer (``u_attr_steer.u_buffer``), and the gather port register, its clock gate and the credit input register of ``u_gather_arbiter``
     - 7
     - 3
   * - ``leaf_rst_n_q[2]``
     - west column
     - the rest of the attribute steering
     - 20
     - 1
   * - ``leaf_rst_n_q[3]``
     - spine west
     - query buffer
     - 4
     - 3
   * - ``leaf_rst_n_q[4]``
     - spine west
     - the rest of the ingress (packet decode, query ids, error pulses)
     - 10
     - 0
   * - ``leaf_rst_n_q[5]``
     - spine west
     - distribution, and the top's registers for the lanes' credit and end pulses
     - 74
     - 1
   * - ``leaf_rst_n_q[6]``
     - spine middle
     - core registers
     - 76
     - 1
   * - ``leaf_rst_n_q[7]``
     - spine middle
     - the rest of the gather arbiter (request buffers, committed-beat counters, arbiter, fabric credit counter)
     - 39
     - 17
   * - ``leaf_rst_n_q[8]``
     - spine middle
     - the merge unit's clock gates (list slots, fold and merger, collectors, heaps)
     - 0
     - 18
   * - ``leaf_rst_n_q[9]``
     - spine middle
     - the merge unit's registers, and the threshold spine register
     - 170
     - 0
   * - ``leaf_rst_n_q[10]``, ``leaf_rst_n_q[11]``
     - spine middle
     - the candidate buffers of lanes 0 and 1, one leaf each
     - 8 each
     - 4 each
   * - ``leaf_rst_n_q[12]``, ``leaf_rst_n_q[13]``
     - spine east
     - the candidate buffers of lanes 2 and 3, one leaf each
     - 8 each
     - 4 each
   * - ``leaf_rst_n_q[14]``
     - spine east
     - result
     - 2
     - 2
   * - ``leaf_rst_n_q[15]``
     - spine middle
     - the attribute spine stages under lanes 1 and 3 (section Spine stages), up to 222 um away
     - 2 (valid bits)
     - 2
   * - ``ring_core_rst_n_q``
     - spine middle
     - the ring node's core reset input (``u_ring_node.core_rst_n``), beside its synchronizer
     - 1
     - 0
   * - ``lane_rst_n_q[n]``
     - lane feed
     - the ``rst_n`` pin of lane *n*, under that pin
     - the lane's pin
     - 0

The vector input buffer of 8 beats (section Return order and the landing FIFO) came after engine_final_4. By count of the RTL its leaf resets 21 register bits and forces 8 clock gates, one for each entry, and the landing credit counters (16 bits) moved with the picks to the rest of the ingress on leaf 4, away from the distribution's leaf 5. The retired ids add 8 bits on leaf 4, the credits and marks for queries that miss a lane add 40 bits on leaf 5, and the gather arbiter's committed-beat counters, its ranking and the landing credit register add 52 bits on leaf 7.

Five units take more than one leaf, because parts of them lie apart. The ingress and the attribute steering take a separate reset for their input buffers in the west column, the gather arbiter one for its port register, the port's clock gate and the credit input register, the candidate buffer one for each lane, and the merge unit one for its clock gates apart from its registers.

The floorplan stage sets the five first-stage registers down where the table places them and fixes them for global placement, as it does the port registers in their strips, and after global placement each is held in a small region around that place for legalization and repair. The wire length is the same wherever a first-stage register sits between the synchronizer and its leaves, so the placer would be free to slide it to either end, and the path from the synchronizer to the result's leaf at the east edge is about 700 um, too long for one cycle. The leaves are left to the placer, which puts each among its own loads, and a lane's leaf under the lane's pin.

Synthesis must keep every tree register as its own flip-flop. It merges registers whose inputs are equal, and it merged the four lane reset registers of the frozen RTL into one (``lane_rst_n_q[0]`` drives all four lanes, up to 419 um away, in engine_final_4's netlist). Each tree register therefore carries a keep attribute on its own ``always_ff`` block, since the installed Yosys still merges registers whose signal alone carries one, and the netlist must hold all 25 by name. The top's synthesis at commit 49d9533 keeps all of them, as ``region_rst_n_q[0]$_DFF_P_`` to ``[4]``, ``leaf_rst_n_q[0]$_DFF_P_`` to ``[14]``, ``ring_core_rst_n_q$_DFF_P_`` and ``lane_rst_n_q[0]$_DFF_P_`` to ``[3]``, behind the synchronizer's ``u_core_reset.u_sync.meta$_DFF_P_`` and ``u_core_reset.u_sync.q$_DFF_P_``.

The estimates below are for SS with the sign-off derates. The figures behind them come from OpenSTA on engine_signoff_2's SS parasitics: a register of the top is clocked at 799 to 825 ps (815 ps is used) and a clock gate at 320 to 616 ps, clock to output is 83 ps (``SDFHx4``), the enable gate in front of a clock gate takes up to 100 ps and its setup is 61 to 70 ps, and a repeated net with a few branches costs 1.15 ps per um (``lane_rst_n_q[0]`` reached ``u_lane3``'s pin, 419 um away, 474 ps after its output changed). Distances are Manhattan, with the loads where engine_final_4 placed them and each leaf at the median of its loads. Every path keeps 28 ps of uncertainty, and a path between two registers also 50 ps of skew and 30 ps of setup.

.. list-table:: Tree timing
   :header-rows: 1

   * - path
     - worst case
     - slack (estimate)
   * - synchronizer to a first-stage register
     - 382 um, to the spine middle
     - +313 ps
   * - first-stage register to a leaf
     - 320 um, from the spine east register to the result's leaf
     - +384 ps
   * - leaf to a register it resets
     - 323 um, from the distribution's leaf to ``dist_valid[2]``, with 40 ps for the reset gate and 100 ps for the buffer tree of a large leaf
     - +240 ps
   * - leaf to a clock-gate enable
     - 43 um, from the vector input buffer's leaf to its second gate, which is clocked 495 ps ahead of the registers
     - +117 ps
   * - leaf to a clock-gate enable, next case
     - 107 um, from lane 0's candidate buffer leaf to its head gate, clocked 342 ps ahead
     - +197 ps

The clock-gate rows take the worst gate setup of 70 ps. The placed tree must keep these limits: a tree register within 400 um of each register it drives, a leaf within 400 um of each register it resets (at 400 um the distribution's leaf would keep about +150 ps), within 60 um of each clock gate clocked more than 400 ps ahead of the registers (today the input buffers' gates and most of the merge unit's list-slot gates) and within 150 um of every other clock gate. No tree register drives more than seven others, and the largest leaf drives 170 reset loads.

Reset edges
~~~~~~~~~~~

Edges are those of ``core_clk``. Edge 1 is the first edge that samples ``rst_n`` low for the entry into reset, and the first that samples it high for the release.

.. list-table::
   :header-rows: 1

   * - register or port
     - entry
     - release
   * - synchronizer's second stage
     - low after edge 2
     - high after edge 2
   * - first stage (``region_rst_n_q``)
     - low after edge 3
     - high after edge 3
   * - leaves (``leaf_rst_n_q``, ``ring_core_rst_n_q``, ``lane_rst_n_q``)
     - low after edge 4
     - high after edge 4
   * - ``s_vec_tready``, ``s_attr_ready``, ``m_gather_valid``, ``m_res_tvalid``
     - cleared at edge 4, so low at every edge from edge 5
     - can be high after edge 4
   * - transfers on the core ports
     - the last one at edge 4, and the reset then discards its beat
     - the first one at edge 5
   * - the top's logic
     - cleared at edge 5 and at every later edge while the leaves are low
     - cleared for the last time at edge 4, runs normally from edge 5
   * - fabric credit counter
     -
     - loaded from ``GATHER_DEPTH`` at every edge of the reset, the last time at edge 4
   * - core error flag for ring reads
     - set at edge 5
     - kept until the first read after the release
   * - lane input valid registers, reset by the lane's pin
     - cleared at edge 5
     - run from edge 5
   * - the rest of each lane, reset by the lane's own register
     - cleared at edge 6
     - runs from edge 6

The lanes' reset registers in the top are leaves of the same tree, so a lane's pin falls with the top's own leaves, the lane's input valid registers are cleared with the top's logic and the rest of the lane one edge later. A lane therefore enters and leaves reset one edge after the top. A beat taken at edge 5 after the release, in the first cycle that ``s_vec_tready`` is high, is in the shared spine register after edge 6 and in a lane input register after edge 7, and the lane's logic, which runs from edge 6, takes it at edge 8.

A pulse on ``rst_n`` of *N* core cycles holds the top's logic in reset at edges 5 to *N* + 4 and the lanes' logic at edges 6 to *N* + 5. The lanes' logic runs for the last time at edge 5, and the top takes what the lanes' output registers then hold at edge 6, so the top must still be in reset at edge 6, which needs *N* ≥ 2. With a single cycle the top would count, for example, a landing credit that a lane sent before its own reset on top of the full credits that it has just restored, and that lane's landing FIFO could overflow. The other way round, the lanes' input valid registers drop whatever the top sent before its reset, whatever *N* is. A pulse of 3 core cycles whose two ends both fall in a setup window can give only 2 clean low samples, exactly the bound, so the Interface asks for at least 4 cycles.

The ring node takes the core's reset from its own leaf, at the depth of every other leaf. The ring sees the core in reset two ring edges after that leaf falls, and by then the core has long set its error flag for ring reads, one core edge after the leaf fell. The Interface ties the answer to a ring read that a core reset meets to edge 5, the edge that clears the logic. A copy taken one stage higher in the tree would move the ring's view one core edge ahead of the core's own.

The fabric credit counter's last load, at release edge 4, takes the ``GATHER_DEPTH`` that the core's synchronizer sampled at release edge 2, less than 2 ns after ``rst_n`` rose, so a write kept one ring cycle away from the release cannot meet it.

The synchronizer and the tree hold 28 flip-flops where the frozen RTL had 7 (three synchronizer stages and four lane registers), 21 more in a top of 13,439. They are core scan flops in chains 8 and 9, which each grow by about a dozen flops, and the scan shift simulation takes the chains from the netlist as before. In the four-state reset simulation they start unknown like every other register and become known as the reset passes through them: the leaves after edge 4, so that the top's clock gates give a known clock from edge 5 and the lanes' from edge 6, the edge from which that simulation samples them.

Resets in mid-traffic
~~~~~~~~~~~~~~~~~~~~~

The gather fabric is reset with ``rst_n``. A core reset forgets every outstanding request and restarts the credit counter, so an old return would otherwise land on a slot that now belongs to another row, and an old credit pulse would raise the counter above the fabric's real depth. The lanes still check each return against their slot table and drop one whose slot is not waiting for that beat, counting it in ``STALE_RETURNS``. This covers a return that arrives after a core reset for a request made before it. The credit counter starts at the fabric's depth, so no credit pulse is needed before the first request.

A core reset in mid-traffic ends every outstanding query without a result. The host treats them as lost, and ``STATUS`` reads zero afterwards. Meanwhile the ring goes on forwarding packets and answers core registers with opcode 3, since the ring sees the core reset through its synchronizer. A read that is under way when the reset starts gets one of two answers, which the Interface (section "Resets") ties to edge 5 and the ring edge that samples byte 5.

While ``ring_rst_n`` is asserted the ring node stops forwarding and executing, drops any packet it holds and returns its registers to their reset values. The core goes on with the credit depth it loaded at its last reset release. The ring node's packet framing runs on through its reset, so after release it drops the rest of a packet that straddles the release and takes the next one that starts. Its synchronizer for the core's reset state has no reset and follows the core's leaf at every ring edge, so after a ring release it already shows the core's own state.

The core's error flag is set at every edge of a core reset, and the acknowledge follows the request at once, so a read sent during the reset is answered with the error. The flag is cleared by the first read that the core completes after release, which is answered normally. The read data register has no reset. Its gate is forced open by the core registers' leaf, so it reloads from edge 6 of a reset, one edge after the flag is set, with values that the reset has cleared. The ring takes data and flag at the same edge, and the crossing's bound alone does not keep a cleared data bit from arriving ahead of the flag.

Area and floorplan
------------------

Cell and SRAM area
~~~~~~~~~~~~~~~~~~

The plan sized the design from estimated cell counts. Synthesis has since replaced the estimates, and the table marks what each figure is and which run gave it. The Yosys counts map each level flat with Yosys and its default ABC script before scan insertion. The flow's counts come from the flow's own synthesis (``-noabc``, three threshold voltages), which gives more and smaller cells. The SRAM sizes are those of the kit's LEF files.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesis figure
     - run
   * - lane
     - 26,000 cells
     - 42,702 mapped cells, 12,654 flip-flops
     - Yosys, first RTL
   * - lane
     -
     - 53,231 cells
     - flow synthesis, first RTL
   * - lane
     -
     - about 51,000 mapped cells
     - Yosys, after the tile-buffer change
   * - lane
     -
     - 68,465 cells, 14,800 flip-flops
     - flow synthesis, after the tile-buffer change
   * - top, its own logic
     - 16,000 cells
     - about 12,100 generic cells, plus about 31,800 in the merge unit
     - Yosys generic cells, committed RTL
   * - top, its own logic
     -
     - 57,153 cells, 13,439 flip-flops
     - flow synthesis with the lanes as black boxes
   * - lane
     -
     - 68,108 cells (63,334 logic cells, 14,860 registers)
     - flow synthesis, frozen RTL (lane_signoff_5)
   * - top, its own logic
     -
     - 63,934 cells
     - flow synthesis, frozen RTL with the collector's compare change (engine_size_1)

.. list-table::
   :header-rows: 1

   * - SRAM
     - size (um)
     - area (um\ :sup:`2`)
     - per lane
     - in the top
   * - ``fakeram_256x128``
     - 16.72 × 84.0
     - 1,404.5
     - 2
     -
   * - ``fakeram_256x64``
     - 16.72 × 42.0
     - 702.2
     - 1
     - 2
   * - ``fakeram7_256x32``
     - 8.36 × 42.0
     - 351.1
     - 2
     -
   * - ``fakeram7_64x256``
     - 33.25 × 46.8
     - 1,556.1
     -
     - 1

Both levels are well above their estimates. The lane is dominated by its registers (the attribute buffer, two query registers, the landing FIFO and the boundary registers), and the top by the merge unit's resident lists and collectors. The sign-off size check plans 136,000 cells for the lane and 128,000 for the top, twice the synthesis figures at ``DSQ_LANES`` = 16 of about 68,000 and 64,000, and allows 1.5 times that. Both levels lie well inside it (lane_signoff_5 and engine_size_1). Nothing was added to or removed from the function for size.

Lane floorplan
~~~~~~~~~~~~~~

The SRAM pins all lie on M4 along one vertical edge, so the macros are never rotated. Macros on the east edge are placed R0 with their pins facing west into the logic, and macros on the west edge are mirrored (MY) so that their pins face east. The macros stand in two columns, flush with the north and side edges of the core. The west column holds both tile banks (168 um), where the landing FIFO writes them beside the ``dist_`` pins, and the east column holds the two ID-list halves over the bitmap (126 um), next to the compactor and the issuer.

.. list-table::
   :header-rows: 1

   * - macro
     - function
     - column, from the north edge
     - orientation
   * - ``fakeram_256x128``
     - tile bank 0
     - west, first
     - MY
   * - ``fakeram_256x128``
     - tile bank 1
     - west, second
     - MY
   * - ``fakeram7_256x32``
     - ID list half 0
     - east, first
     - R0
   * - ``fakeram7_256x32``
     - ID list half 1
     - east, second
     - R0
   * - ``fakeram_256x64``
     - bitmap
     - east, third
     - R0

The lane's core height is a multiple of 8 rows (2.16 um), which puts the columns' origins on the M4 pin grid, and its width gives 54% utilization with the scan flops counted. The lane pins are all on the south edge, alternating between M3 and M5. They are grouped in the order in which the spine reaches them, from west to east: ``dist_``, ``attr_``, ``gather_``, ``cand_``, ``thr_``, ``cfg_``, ``stat_`` and ``scan_``, with ``clk`` at the centre and ``rst_n`` beside it.

Die
~~~

The die is a row of four lanes along the north edge above a spine that belongs to the top, with a top column along the west edge. The lane's core follows from the 54% starting utilization, the die's width from four lanes and three channels of 5.292 um (the limit is 12 um) beside the west column, and its height from the lane and the spine below. The outline is set at RTL freeze and never grows afterwards.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - contents
   * - west column
     - 69.552 wide
     - west pins, input buffers, gather port register, ring entry
   * - lanes
     - core 127.332 × 207.36 each
     - four R0 instances west to east along the north edge, plain channels of 5.292 um between them (at most 12 um)
   * - spine
     - 99.9 high (370 rows)
     - query buffer at the west end, the shared spine register in the middle with the gather arbiter and counter-read mux, merge unit and heaps under the lane 1 and lane 2 boundary, attribute stages under the ``attr_`` pins of lanes 1 and 3, result egress and ring exit at the east end
   * - die
     - 616.356 × 315.9 (194,707 um²)
     - 1.95 times as wide as it is tall

The RTL is frozen at commit 1d60ce3, and the outline above with it: 616.356 um wide and 315.9 um high, 194,707 um². A later RTL change names its reason in its commit, which is a report, a review finding or a failing test.

Changes after freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - unit
     - change
     - reason
   * - 529858c
     - merge collector
     - the candidate is compared with its list's 64th key in the grant cycle, and the pick register keeps the result bit instead of the key
     - the worst setup path of sign-off run engine_signoff_1 (−540.6 ps at SS) ran from the registered key through that compare into every insertion select
   * - 49d9533
     - core reset
     - the synchronized reset reaches its loads through a tree of two register stages, one register for each region and one leaf for each unit or group of clock gates, with the lanes' reset registers and the ring node's copy among the leaves (section Resets). The logic is cleared at edge 5 instead of 4, and the minimum pulse on ``rst_n`` stays at 4 core cycles.
     - the worst setup path of sign-off run engine_signoff_2 (−584.9 ps at SS) ran from the synchronizer's output register over 1.3 ns of buffered wire into the query buffer's write-gate enable, the tree script's early clock for that register and the one before it left a minimum pulse width of −128.2 ps at ``u_core_reset.u_sync.q``, and the ring node's copy of the reset, taken from the same net, missed its 943 ps bound into the ring node's synchronizer by 88.5 ps in both modes
   * - 71c0229
     - merge collector and fold
     - the collector compares a candidate with a registered copy of its collector's keys and with the keys of the two candidates ahead, and inserts it in the next cycle after correcting the position for them. The 64th-key compare of 529858c moves with the others into the compare stage, and the take registers the key again (``pick_limit``). The fold's carry comes from the batch and the previous chunk, so the carry and chunk mergers run one compare-exchange level per cycle with no loop, merged chunks enter the ring at chunk 7 only, and the 64th key is taken from pass 7 of every sweep. Every batch now sweeps all 8 chunks of its list, where the plan and the earlier fold started at the first chunk that the batch changed (section Merge unit)
     - in sign-off run engine_signoff_2 the collector's insertion paths missed setup by up to 395.8 ps at SS (``pick_key`` to the collector keys, 1,560 endpoints) and the fold's merger paths by up to 369.6 ps (``middle_keys`` to ``carry_keys``, 1,288 endpoints)
   * - 68cfd8e
     - attribute steering and spine
     - two register stages carry the attribute bus to lanes 1 to 3, each clock gate opened by an early lane mask from the steering (section Spine stages)
     - the flat timing run of ``make measure`` on engine_final_4 and lane_eco_8, in which the bus missed lanes 1, 2 and 3 by 126, 327 and 446 ps of setup at SS
   * - e89cb6d, e4eb5ee
     - candidate and gather request buffers
     - the clock gates open from the FIFO's own state and its pop, so a lane's valid reaches only flip-flop inputs (section Vector latency)
     - the same run, in which ``cand_valid`` missed the candidate buffers' gate enables by 100 ps (lane 0) and 33 ps (lane 1) and ``gather_valid`` the request buffers' by 155 ps (lane 3)
   * - 00349a4, f544a1b
     - ingress and distribution
     - the west vector input buffer grows from 2 to 8 beats with an age matrix. A return may pass the held returns of other lanes, lanes with half their landing credits or more go first, and the landing credit counters move from the distribution into the ingress (section Return order and the landing FIFO). The vector latency keeps its cycle count
     - the rate goal of sign-off run engine_signoff_2 (2.019 cycles per distance against 2.0), whose loss the reference model and a trace of the bench put on returns that wait in stream order behind one lane's landing credit (Design review, findings S4 and S5). The workload went from 2.015 to 2.001 (engine_rate_1, engine_rate_2). The second commit shortens the ingress's own paths and keeps every figure
   * - f46ab05
     - ingress and attribute steering
     - the ingress reports each descriptor to the steering when it judges it at its transfer, and a duplicate that finds 255 dropped queries of its id waiting retires the id until the next core reset instead of holding ``s_vec_tready`` (Interface, section Outstanding queries). 11 flip-flops in the ingress and a 9-bit sum and compare per id in the steering
     - a host case in which the hold at the 256th waiting duplicate stopped the returns of live queries for good (Design review, finding Q1)
   * - b418d5e
     - ingress and distribution
     - a lane takes a query that misses its rows against one of its two places for such queries, with a credit count of its own in the distribution, so every lane takes a query's beats in the same bus cycles (section Return order and the landing FIFO). 80 flip-flops
     - ``+test=rate_rising`` at 2.0036 to 2.0039 cycles per distance, lost to query beats sent to one lane at a time (Design review, finding Q2). It now gives 2.0000 to 2.0003
   * - dd3d68c
     - merge unit
     - four resident list slots in place of two. The mover registers each stored pair before the SRAM write, the fold's slot tests and the eviction choice are registered a cycle ahead, a swap waits a cycle after a job ends, and an evicted list counts as stored once its last pair is written (section Merge unit)
     - bench run ``+test=rate_random``, in which eight queries outstanding, two in every lane, gave 2.023 to 2.104 cycles per distance over six seeds because the lanes waited for list swaps through the heaps (Design review, finding S7). It now gives 2.005 at each seed, as ``+test=rate_rising`` does
   * - 58c15fd
     - gather arbiter
     - the arbiter counts the beats committed to each lane and grants the requesting lanes with the fewest first, from a registered ranking (section Return order and the landing FIFO). 52 flip-flops
     - ``+test=rate_bunched_lane`` at 2.0671 cycles per distance and ``+test=rate_random`` at 2.0011 at seed 34, lost where one lane's returns filled the input buffer while other lanes' rows were due (Design review, finding D1)
   * - a1bc6b9
     - merge unit
     - a later batch whose list is resident goes ahead of a batch that waits for a swap, batches of resident lists close early while the oldest waits alone, and the mover evicts only lists without a batch (section Merge unit). 7 flip-flops
     - ``+test=rate_random`` at 2.0077 at seed 43, where the mover swapped lists back and forth while the lanes changed queries (Design review, finding D2)
   * - c4e06f8
     - merge unit
     - six batch collectors in place of four (section Merge unit). 675 flip-flops
     - ``+test=rate_together`` at 2.0704 at seed 18, where the last batches of the queries that lanes were leaving held the collectors (Design review, finding D3)

No top-level signal crosses a lane, and the channels hold only the supply grid. The merge unit holds most of the top's cells in the middle of the spine, where the spine wires pass over it on M4 and M6, so its region is the first place to look for congestion in the top's placement run.

Spine height
~~~~~~~~~~~~

The spine's height is set by the wires that run along it past the query buffer, counted from the lane ports. Every lane's signals count as if all four lanes' pins lay east of that cut.

.. list-table::
   :header-rows: 1

   * - group
     - signals
   * - distribution bus: data 512, kind 2, beat 1, slot 6, a valid per lane 4
     - 525
   * - attribute bus: data 256, query id 3, beat 11, a valid per lane 4, the early lane mask of lanes 1 to 3
     - 277
   * - credit pulses to the west column: ``dist_land_free``, ``dist_query_free`` and ``attr_free`` of each lane
     - 12
   * - winning gather request to the port register (valid, lane, slot, row) and the fabric credit
     - 42
   * - threshold bus (valid, query id, value)
     - 28
   * - counter read through a mux in the middle of the spine (select 3, value 32)
     - 35
   * - ring bytes to the east end, the core reset from the synchronizer to the four first-stage registers east of the cut, and scan enable
     - 14
   * - total
     - 930

The spine routes east-west on M4 (48 nm pitch, 20.8 tracks per um) and M6 (64 nm pitch, 15.6 tracks per um), and 70% of the tracks are allowed for signals. The SRAMs obstruct M1 to M4 only, so M6 stays free over the query buffer. A spine of height *H* beside the 46.8 um query buffer then offers 0.7 × ((*H* − 46.8) × 36.5 + 46.8 × 15.6) tracks, and 930 signals need *H* ≥ 63.2 um. That count leaves out the merge unit's own wiring. The merge unit spreads over both sides of the two 42 um heaps, and 1,608 nets have pins on both sides of the heap column, so at the heaps the spine must carry them above the macros too. A spine of 65 um overflowed the global route by 22,372 and one of 82.08 um by 18,651, about 300 tracks at every cut across the heap column, or 7 um of spine (Design review, S16). The spine is 99.9 um high (370 rows), which leaves 57.9 um of clear height over the heaps and 53.1 um beside the query buffer, with margin for the detailed router. Every spine macro keeps at least 18 um of clear height beside it.

Spine stages
~~~~~~~~~~~~

The attribute bus leaves the steering's register in the west column and fans out to all four lanes. In the flat run of ``make measure`` on engine_final_4 and lane_eco_8 it reached lane 0 with 220 ps to spare and missed lanes 1, 2 and 3 by 126, 327 and 446 ps of setup at SS, so lanes 1 to 3 now take it from register stages in the spine. The stages are sized from the delays of that run.

.. list-table::
   :header-rows: 1

   * - quantity
     - figure
     - path in the flat run
   * - wire delay of the bus, which branches to every lane
     - 1.66 ns per mm
     - ``attr_data[119]``, 859 ps over the 517 um from the steering's output inverter to lane 3's pin
   * - wire delay of a line with one load
     - 1.14 to 1.33 ns per mm
     - ``attr_valid[3]`` (564 ps over 494 um) and lane 3's ``attr_free`` (596 ps over 448 um)
   * - clock to output of a top register and its output inverter
     - 163 ps
     - ``attr_data[119]``
   * - lane side of an input, pin to register, with setup
     - 209 ps
     - ``attr_data[119]``, through five buffers inside the lane
   * - lane register clocked ahead of the top register that feeds it
     - 129 ps
     - ``attr_data[119]``
   * - top registers clocked apart
     - up to 85 ps
     - the steering's registers at 795 ps, ``attr_free_q[3]`` at 710 ps

A hop from a top register into a lane then leaves 943 − 28 − 163 − 209 − 129 = 414 ps for wire, which is 249 um of bus, and a hop between two top registers leaves 943 − 28 − 163 − 25 − 85 = 642 ps, which is 387 um. The steering's registers stand between x = 13 and 56 um and up to y = 121 um, and the lanes' pins lie at y = 102.2 um. A lane whose farthest ``attr_`` pin is more than 249 um away needs a stage, and a stage more than 387 um away needs another in front of it. With the stages under the pins of lanes 1 and 3, every hop stays at least 65 um inside its limit.

.. list-table::
   :header-rows: 1

   * - lane
     - ``attr_`` pins, x (um)
     - farthest pin from the steering
     - stages
     - hops, longest (um)
   * - 0
     - 141.4 to 166.6
     - 172 um
     - none
     - 172 into the lane
   * - 1
     - 278.4 to 303.5
     - 309 um
     - 1, under lane 1
     - 322 to the stage, 38 into the lane
   * - 2
     - 415.3 to 440.5
     - 446 um
     - 1, the stage under lane 1
     - 322 to the stage, 175 into the lane
   * - 3
     - 552.2 to 577.4
     - 583 um
     - 2, under lanes 1 and 3
     - 322 and 307 to the stages, 38 into the lane

A single stage between lanes 1 and 2 could also reach lanes 1 to 3, but only if it stood between x = 340 and 377 um, and then with under 20 um to spare on either of its hops. The stage under lane 1 holds 276 registers (data, beat and query id, and a valid and an early bit for each of lanes 1 to 3) and the one under lane 3 holds 272, each behind its own clock gate. The gate opens from the stage's early register, which the steering loads a cycle ahead of the valid from the head beat's lane. Lane 3's second stage uses its last spare credit (section Rates).

After the grid is built, the flow sets each stage down in a strip under its lane's ``attr_`` pins, from the first pin to the last and just below the lanes' keep-out, tall enough for the registers at half density, and from global placement on it holds them in a region over that strip, as it does with the port registers (``flow/pfs_engine/spine_strips.tcl``). A third strip, under lane 2's ``dist_`` pins (x = 366.5 to 415.3 um), holds the 14 registers that take the credit and end pulses of lanes 2 and 3 (``attr_free``, ``dist_land_free``, ``dist_query_free``, and ``cand_end`` with its query id) on their way to the counters in the west column, about halfway. The placer had put them beside the counters, where lane 3's pulses missed by 65 to 167 ps and lane 2's ``attr_free`` and ``cand_end`` by 96 and 21 ps. From the strip each pulse has at most about 215 um to its register and 300 um on to its counter, both on single-load lines. No cycle is added, so the landing credit loop keeps the 5 cycles that the lane's early credits count on.

Top-level pins
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - mean pitch
   * - west
     - ``s_vec_*``, ``s_attr_*``, ``m_gather_*``, ``ring_in_*``, ``ring_clk``, ``ring_rst_n``, ``rst_n``
     - 854
     - M4, M6
     - 289 nm over 247 um
   * - east
     - ``m_res_*``, ``ring_out_*``
     - 79
     - M4, M6
     - 820 nm over the spine's 65 um
   * - south
     - ``clk`` at the centre, ``scan_en``, ``scan_in``, ``scan_out``
     - 24
     - M5, M7
     - grouped at the centre

Routing and power
~~~~~~~~~~~~~~~~~

Lanes route signals on M1 to M6, and the top on M1 to M7 in the spine and the west column. M8 and M9 carry only power.

A lane has M1 and M2 rails with M5 and M6 straps, and its supply pins are the M6 straps. The top adds M7 straps over the whole die, which connect to the lanes' M6 pins and to its own lower grid, and an M8 and M9 mesh above them. M8 runs at its 2 um maximum width and M9 in 20 um straps, one under each column of bumps, since the kit's upper layers have about 0.4 ohm a square and a bump's current spreads from its pad. The supply comes from bumps, modelled as 16 um pads on M9 at a 50 um pitch for each rail. The specification's static drop of 3% per rail is split into 1% inside a lane and 2% in the top, since the two drops add. At 0.63 V that is 6.3 mV and 12.6 mV.

Port budgets
------------

The top's port budgets are the requirements' figures at SS, counted from the mean clock arrival at the port registers. External drivers are ``BUFx4_ASAP7_75t_R``, and loads are 4 fF (6 fF on ``m_res_*``).

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input and output delay
     - left inside the top
   * - west (``s_vec_*``, ``s_attr_*``, ``m_gather_*``)
     - func
     - 380 ps
     - 563 ps
   * - east (``m_res_*``)
     - func
     - 470 ps
     - 473 ps
   * - ring (``ring_in_*``, ``ring_out_*``)
     - func
     - 4.5 ns on ``ring_clk``
     - 5.5 ns
   * - every port
     - shift
     - 5 ns
     - 5 ns

Every lane port is registered inside the lane, and the top's spine wire, repeaters and spine register own most of each cycle. A lane port therefore gets an input and output delay of 600 ps of the 943 ps period, and the lane's own side has 343 ps. The path times below are from the kit's SS Liberty (RVT).

.. list-table::
   :header-rows: 1

   * - lane side
     - path
     - delay
     - with 5% derate and 28 ps uncertainty
   * - input
     - input buffer (about 45 ps), short wire, ``SDFHx1`` setup (about 55 ps)
     - about 100 ps
     - 133 ps of 343 ps
   * - output
     - ``SDFHx1`` clock to output (about 95 ps), ``BUFx4`` into 4 fF (about 45 ps)
     - about 140 ps
     - 175 ps of 343 ps

The top's side of the same paths has 600 ps, less its own clock-to-output and uncertainty, for wire and repeaters. The bus runs from the input buffer in the west column to the shared spine register in the middle of the spine, and from there to the input registers of the outer lanes, about 250 um each, and each of those paths has the whole cycle. The longest path out of a lane is a credit pulse (``dist_land_free`` or ``dist_query_free``) from lane 3 to its counter in the west column, over the same distance but within the 600 ps. The attribute bus takes spine stages instead, and the pulses of lanes 2 and 3 are registered under lane 2 (section Spine stages). The lane ports are timed with the same driver and load as the top's west ports.


Lane OCV margin
---------------

The lane views are timing models. Each input's setup and hold check folds in the lane's own input path and its clock insertion from the lane's ``clk`` pin, so the top's derates reach the top's side of a lane input path but never the lane's side. For a register that the input reaches through a path of delay *d*, behind a clock insertion *L*, the lane's 5% OCV is worth 0.05 (*d* + *L*) in setup and in hold. We give each lane ``clk`` pin a clock uncertainty above the core clock's own (``lane_ocv_setup`` and ``lane_ocv_hold`` in the top's common constraints), so that every top stage that reads the views and the top's sign-off see it.

The views' sessions measure what the model leaves out. For every lane input they time the lane with and without its derates, in its functional constraints and, for hold, in its shift constraints too, and take the difference of the input's worst slack. The session fails if the largest difference is above the top's margin. Setup is measured at SS, and hold at SS and at FF, because an uncertainty applies at every corner.

.. list-table::
   :header-rows: 1

   * - check
     - corner
     - after the lane's tree (placement estimates)
     - routed lane after its timing ECO
     - margin
   * - setup
     - SS
     - 39.9 ps (``rst_n``)
     - 41.0 ps (``thr_value[14]``)
     - 44 ps
   * - hold
     - SS
     - 39.0 ps (``gather_free``, shift mode)
     - 41.3 ps (``stat_sel[0]``, shift mode)
     - 44 ps
   * - hold
     - FF
     - 25.4 ps (``dist_slot[0]``, shift mode)
     - 25.9 ps (``thr_value[14]``, shift mode)
     - 44 ps

The routed wires add about 1 to 2 ps, and the margins leave about 3 ps above the routed lane. ``scan_en`` is held by case analysis in the functional mode and has the shift budget in the shift mode, so its functional-mode difference (90 ps with ``scan_en`` free) does not count. At FF the hold margin is pessimistic by the difference between the two corners, which costs the top hold buffers at the lane inputs but no function.

The engine's own views are written the same way and leave out the engine's OCV in the same sense. Integration notes, section Hand-off, gives the margin that a chip top needs for them.

Test and modes
--------------

The design has full scan. Every flop becomes a scan flop after synthesis, and every clock gate takes ``scan_en`` as its test enable, so gated registers shift. Each lane has two chains behind ``scan_in[1:0]`` and ``scan_out[1:0]``, which the top threads to its own ports as chain 2n + c for lane *n* chain *c*. The top's core logic forms chains 8 and 9, and the ring flops form chain 10, because a chain never mixes ``core_clk`` and ``ring_clk``. A chain never ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - clocks
     - port budgets
   * - ``func``
     - 0 by case analysis
     - ``core_clk`` 943 ps, ``ring_clk`` 10 ns
     - as above
   * - ``shift``
     - 1 by case analysis
     - both 10 ns
     - 5 ns on every port

Both modes use the same netlist. Each level has one SDC per mode, arranged by clock and then by interface: clocks and uncertainty (28 ps setup, 8 ps hold), case analysis, drivers and loads, port budgets from the mean clock arrival, and then the exceptions, each with its reason (the reset and crossing bounds in the table above). Cells and nets are derated by 5% early and late, and the SRAM macros by 10%, because they have only a typical timing view.

Kit update
----------

After the first sign-off the kit was updated. Buffers and inverters below drive 2 and every four-input AOI and OAI cell are banned in every threshold voltage, and wire capacitance rises by 10% on M1 to M7. M8, M9 and every resistance stay as they were. The frozen design keeps its RTL, constraints and flow, so ``make`` still builds the frozen databases, and the update is taken as an ECO on them. The ECO changes no RTL and no test, so ``eco/`` holds no patch.

Banned cells
~~~~~~~~~~~~

``scripts/kit_update.py`` (``make kit-update``) derives the update from the installed kit at every run and writes it into ``build/kit``. It reads the kit's Liberty files of each threshold voltage. A cell with one input and one output whose function is that input, or its inverse, is a buffer or an inverter, and its drive comes from its name (``xp33`` is 0.33, ``x1p5`` is 1.5). An AOI or OAI cell, as the kit names it, is banned when it has four input pins. Each of the kit's four threshold voltages (LVT, RVT, SLVT and the SRAM flavour) loses the same 20 masters, and the script prints the count of each family:

.. list-table::
   :header-rows: 1

   * - family
     - masters in each threshold voltage
   * - buffer (4)
     - ``HB1xp67`` to ``HB4xp67``
   * - inverter (3)
     - ``INVx1``, ``INVxp33``, ``INVxp67``
   * - four-input AOI (7)
     - ``AOI22`` (x1, xp33, xp5), ``AOI211`` (x1, xp5), ``AOI31`` (xp33, xp67)
   * - four-input OAI (6)
     - ``OAI22`` (x1, xp33, xp5), ``OAI211xp5``, ``OAI31`` (xp33, xp67)

``A2O1A1Ixp33`` and ``O2A1O1Ixp33`` also have four inputs, but the kit does not name them AOI or OAI cells, so they stay allowed. The flow never uses an ``xp`` cell, so only x1 sizes occur in the frozen databases. ``scripts/banned_cells.py`` counts banned instances in a netlist or database and fails on any, and ``make kit-banned-frozen`` passes only when it fails both frozen databases. On the frozen lane it counts 8,414 (lane_kit_frozen_1):

.. list-table::
   :header-rows: 1

   * - level
     - ``INVx1``
     - four-input AOI
     - four-input OAI
     - total
   * - lane (each of the four)
     - 7,811
     - 203 (136 ``AOI211x1``, 67 ``AOI22x1``)
     - 400 (``OAI22x1``)
     - 8,414

The rebuilt top has not been counted yet.

Raised wire capacitance
~~~~~~~~~~~~~~~~~~~~~~~

The same script writes two raised copies of the kit's parasitics. The flow's estimates read a copy of the platform's layer values with the capacitance of M1 to M7, and of the average signal and clock wire, times 1.1, and each level's estimate file for the ECO (``kit_setup.tcl``) takes that copy. The top's own signal estimate, the routed RC of engine_grt_21, is raised by the same factor. Extraction, in the flow and in the ECO's sign-off configurations, reads a copy of the kit's extraction rules in which every capacitance table of an M1 to M7 wire has its coupling and fringe values times 1.1. A table belongs to the layer of its wire, so the coupling between an M7 and an M8 wire rises in M7's table only. The resistance tables are copied unchanged. With the raised rules, the flow's own timing of the frozen lane reads −8.14 ps of setup at SS at 8 endpoints and 1.27 ps of hold at FF (lane_kit_frozen_1), where sign-off had read +2.8 ps and +3.1 ps with the kit's own rules (lane_signoff_5).

ECO
~~~

Each level's ECO (``make lane-kit-eco``, ``make engine-kit-eco``) starts from its frozen database and writes the ``kit_eco`` flow variant with ``flow/common/kit_eco.tcl``. The frozen lane is the one after its timing ECO, and the frozen top is its final stage, read with the ECO lane's views and GDS. The lane is placed four times as one master, so one lane ECO serves all four instances.

1. The frozen database is extracted with the raised rules.
2. Each banned inverter becomes ``INVx2`` of its flavour. ``INVx2`` has ``INVx1``'s pins one site wider, so where that site is free the cell is swapped in place and keeps its wires. A mirrored cell grows to the left, so that its pins stay put. The others are placed again.
3. Each four-input cell becomes a three-input cell fed by a two-input gate, for example ``AOI22`` as ``AOI21(A1, A2, AND2(B1, B2))``. The gate takes the pin pair with the most setup slack, since its paths get the extra stage. ``AOI211`` becomes ``AOI21`` with an ``OR2`` or ``NOR3`` with an ``AND2``, and ``OAI22`` becomes ``OAI21`` with an ``OR2``.
4. Slew and load are repaired with a 20% margin, setup to 10 ps and hold to the level's margin (10 ps in the lane, 25 ps in the top) at both corners, on the extracted parasitics for every unchanged net and the raised estimates for the changed ones. The banned masters are marked not to be used.
5. Only the new and changed cells are placed, every other cell held where it stands. Then every net loses its wires and the whole level is routed again, global and detailed, and fill is placed again. With only the changed nets and their neighbours routed again, the router left 2,174 violations between new and kept wires from its 7th pass to its 30th (lane_kit_eco_2); routed whole, the lane had none after five passes (lane_kit_eco_4).
6. The result is extracted. In the lane, the timing ECO's threshold-voltage swaps then close what remains without new wires.

In lane_kit_eco_4, 3,828 of the lane's banned inverters and buffers were swapped in place and 3,983 were placed again, 603 four-input cells were split, the repair put in 910 hold buffers, and the whole lane routed with no violation in 29 minutes; 343 threshold-voltage swaps followed, and no banned instance is left (runs/kit_eco.rst). Its sign-off (lane_kit_signoff_2) fails on the mutant draw alone, with setup +9.3 ps and hold +6.0 ps on the raised capacitance. The top's ECO needs a routed frozen top and is still to be built. The ECO's detailed route holds about 33 GB, so it must not run beside another level's detailed route.

Each ECO has its own sign-off configuration (``signoff/pfs_lane_eco.toml``, ``signoff/pfs_engine_eco.toml``) with the level's locked limits and its corners extracted with the raised rules. Its frozen table starts from the frozen database and keeps the ports, pins, pin order, outline and placement, so every macro and every lane instance stays where it was. Its exceptions are the frozen cells that the ECO removed or moved, found by comparing the two databases (``scripts/kit_frozen.py``, ``make lane-kit-frozen``) and listed in groups, each with its reason: replaced four-input cells, inverters moved, and cells that the repair removed or moved. Cells resized in place and fill taken out are counted in the reason but not listed, since the placement check sees no change in them and fails an exception that matches none. The configuration's own fault puts the frozen netlist in place of the ECO's, and the banned-cell count must then fail, while it passes on the ECO's netlist. ``make kit-signoff`` runs both configurations, the banned-cell checks and the scan shift and four-state reset simulations on the ECO netlists, and ``make handoff`` gathers the views that the Integration notes list.

Reference model
---------------

The reference model computes each query's result list from the descriptor, the attributes and the row vectors as the Interface document defines it, and runs the cycle model of the tile buffer from which this specification's return-stream rates are taken. Its fold model of the merge unit predates the resident-list design, so the merge rates above are the unit bench's.

.. code-block:: sh

   python3 model/pfs_model.py --self-test   # known answers, exits non-zero on a failure
   python3 model/pfs_model.py --schedule    # the bank schedule example above
   python3 model/pfs_model.py --rates       # return-stream cycles per distance and latency counts
