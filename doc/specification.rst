PFS scan engine specification
=============================

The engine ``pfs_engine`` takes a query, narrows its scan range of up to 65,536 rows with metadata predicates, fetches the vectors of the surviving rows and keeps the 64 rows nearest to the query by exact squared L2 distance. It runs on ``core_clk`` at 943 ps (1.06 GHz) at SS, 0.63 V and 100 C in the ASAP7 PDK. Four identical lane partitions (``pfs_lane``, instances ``u_lane0`` to ``u_lane3``) do the predicate and distance work, and each owns a quarter of the rows. The top level feeds them from the west edge, merges their candidates into one sorted list per query and sends the lists out of the east edge.

What the engine shows at its ports is fixed by the Interface document, and we do not repeat it here. Figures marked as estimates rest on assumed cell counts, and the first synthesis replaces them.

Data flow
---------

A query arrives on the vector stream as a descriptor beat and two vector beats. The top writes all three into the query buffer, which has room for all eight queries that the host may keep outstanding, so a query packet is never refused and never blocks the gather returns queued behind it. The top then delivers the query to every lane in descriptor order over the distribution bus. Each lane holds two query registers and returns a ``dist_query_free`` credit when it frees one, and the top sends a query only against that credit.

Attribute beats carry 8 rows each and go to the lane that owns their rows. The lane's predicate unit tests every row against the scan range and the enabled range-and-mask tests, and writes one 64-bit pass word per 8 beats into its selection bitmap. Every word of the lane's part of the range is written, so no bit of an earlier query survives. A lane whose rows miss the range ends the query as soon as it holds both vector halves.

The compactor reads the bitmap, turns set bits into 32-bit row IDs in ascending order and fills one half of the ping-pong ID list while the gather issuer drains the other half. The issuer allocates one of 64 tile-buffer slots for each ID and sends a gather request, tagged with lane and slot. The gather arbiter in the middle of the spine takes the lanes round robin and passes the winner west to the credited gather port.

A gather return comes back on the vector stream as two 512-bit beats, in any order relative to other returns. The top forwards each beat to its lane against that lane's landing credit, and the beat enters the landing FIFO, which writes it into the tile buffer. The difference-square lanes (``DSQ_LANES``, 16) read the slot one 128-bit word at a time against the query register that the slot is tagged with, and an adder tree and accumulator form the 23-bit distance. A distance at most the query's threshold leaves the lane as a candidate.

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
     - landing FIFO (``LANDING_DEPTH`` beats), two ``fakeram_256x128`` banks, ready-slot queue
   * - lane
     - distance
     - two query registers of 1,024 bits, ``DSQ_LANES`` difference-square lanes, adder tree, accumulator
   * - lane
     - threshold
     - 8 threshold entries of 24 bits, compare, candidate FIFO of 16
   * - top
     - ingress
     - west input registers, input buffer, packet decode, query id check
   * - top
     - query buffer
     - one ``fakeram7_64x256`` holding 8 queries of 6 rows
   * - top
     - distribution
     - 512-bit bus with a register under each lane, per-lane landing, query and attribute credits
   * - top
     - gather arbiter
     - per-lane request buffers, round-robin arbiter, fabric credit counter
   * - top
     - merge
     - candidate buffers, batch collector, 8-input bitonic sorter, 16-input bitonic merger, two resident list slots, two ``fakeram_256x64`` heaps, threshold register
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

The return stream carries one 512-bit beat per cycle, half a vector, so the engine can compute at most one distance every two cycles. A lane with 16 difference-square lanes reads one 128-bit word (16 dimensions) per cycle and needs 8 cycles per distance, so four lanes match the return stream exactly. In general a lane needs 128 / ``DSQ_LANES`` cycles per distance and the engine needs 32 / ``DSQ_LANES`` cycles per distance, which gives 4 cycles at 8 lanes. The bench reports cycles per distance scaled by ``DSQ_LANES`` / 16, and the specification's target for that figure is 2.0.

The distance rate holds only while every lane has landed vectors to work on, that is, while survivors are spread over all four lanes' row ranges. A single query feeds its attribute beats to one lane after another, so the lanes overlap their distance work across consecutive queries, and each lane holds two of them for that reason. The rate also depends on the tile buffer and the merge unit keeping up, and both run with no margin at 16 difference-square lanes.

Tile-buffer schedule
~~~~~~~~~~~~~~~~~~~~

Each slot holds 8 words of 128 bits. Word *w* of slot *s* lies in bank *w*\[0\] at row {*s*, *w*\[2:1\]}, so each 512-bit beat puts two words into each bank, and reads of words 0 to 7 in order alternate between the banks. Both banks are single ported. A vector needs 8 word writes and 8 word reads, so at the full rate both banks are busy in every cycle. The bank schedule follows these rules:

1. A slot becomes ready for reading once its second beat is in the landing FIFO. No word is read before the cycle after it was written.
2. While the landing FIFO holds fewer than two beats, the reader takes the bank of its next word and the landing write uses the other bank.
3. While the landing FIFO holds two or more beats, the writes take both banks and the reader waits. A lane that falls behind then loses its own read cycles, and its backlog waits in the tile buffer rather than in the landing FIFO, whose filling would stall the shared return stream.
4. Both banks write the beat at the head of the FIFO, two words each. A beat leaves the FIFO, and its ``dist_land_free`` pulse is sent, when all four of its words are written.

The reader loads a slot from the ready queue in the cycle before its first read, or in the cycle of the previous slot's last read. Rule 1 then follows from the others, because a slot's first beat has left the FIFO before its reads can start, and the words of its second beat are written while its first four words are read. The model checks it in every cycle.

The table shows lane 0 receiving two returns back to back (slots 5 and 9) and then a return for slot 12 whose two beats are six cycles apart. Each row shows the beat in the lane input register and the FIFO contents at the start of the cycle, with a FIFO entry written as slot.beat.

.. list-table::
   :header-rows: 1

   * - cycle
     - lane input register
     - landing FIFO
     - bank 0
     - bank 1
   * - 0
     - s5 beat 0
     -
     -
     -
   * - 1
     - s5 beat 1
     - s5.0
     - write s5 w0
     - write s5 w1
   * - 2
     - s9 beat 0
     - s5.0 s5.1
     - write s5 w2
     - write s5 w3
   * - 3
     - s9 beat 1
     - s5.1 s9.0
     - write s5 w4
     - write s5 w5
   * - 4
     -
     - s5.1 s9.0 s9.1
     - write s5 w6
     - write s5 w7
   * - 5
     - s12 beat 0
     - s9.0 s9.1
     - write s9 w0
     - write s9 w1
   * - 6
     -
     - s9.0 s9.1 s12.0
     - write s9 w2
     - write s9 w3
   * - 7
     -
     - s9.1 s12.0
     - write s9 w4
     - write s9 w5
   * - 8
     -
     - s9.1 s12.0
     - write s9 w6
     - write s9 w7
   * - 9
     -
     - s12.0
     - read s5 w0
     - write s12 w1
   * - 10
     -
     - s12.0
     - write s12 w0
     - read s5 w1
   * - 11
     - s12 beat 1
     - s12.0
     - read s5 w2
     - write s12 w3
   * - 12
     -
     - s12.0 s12.1
     - write s12 w2
     -
   * - 13
     -
     - s12.1
     - write s12 w4
     - read s5 w3
   * - 14
     -
     - s12.1
     - read s5 w4
     - write s12 w5
   * - 15
     -
     - s12.1
     - write s12 w6
     - read s5 w5
   * - 16
     -
     - s12.1
     - read s5 w6
     - write s12 w7
   * - 17
     -
     -
     -
     - read s5 w7

Slot 5 is ready in cycle 2 but waits until cycle 9, because the FIFO holds two or more beats until slot 9 is written. In cycle 12 the second beat of slot 12 arrives and the read of slot 5 waits one more cycle, while bank 1 stays idle because the head beat has no word left for it. Slot 9 is then read in cycles 18 to 25 and slot 12 in cycles 26 to 33. The gap inside the return of slot 12 costs nothing here. Had slot 12 been ready first, its reads would still have waited for its second beat (rule 1), so a gap of any length between a return's beats never mixes two vectors.

A lone vector is read in the 2nd to the 9th cycle after its second beat is in the lane input register. When its beats arrive back to back, the cycle in between goes to the remaining words of the first beat, since the FIFO then holds both beats. When the first beat came earlier, the reader uses that cycle to load the slot.

Return order and the landing FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The landing FIFO holds ``LANDING_DEPTH`` = 4 beats, and a landing credit takes 5 cycles to go round (three out to the FIFO and two back to the top's counter), on top of the time a beat spends in the FIFO. The reference model runs the four lanes, the input buffer, the arbiter and a gather fabric of 32 credits with a latency of 16 to 48 cycles, and gives the cycles per distance below, with every lane backlogged. Returns bunched by *n* come back in runs of *n* returns for one lane.

.. list-table::
   :header-rows: 1

   * - return order
     - ``DSQ_LANES`` 16, as specified
     - 16, with the changes below
     - 8, as specified (scaled)
   * - random
     - 2.68
     - 2.01
     - 2.17
   * - bunched by 3
     - 3.15
     - 2.03
     - 2.18
   * - bunched by 8
     - 3.63
     - 2.95
     - 2.17

With the landing FIFO of 4 beats the engine does not reach one distance every two cycles at 16 difference-square lanes. A return's two beats arrive together, so almost every return puts two beats into the FIFO, rule 3 takes the reader's bank for two or three cycles, and the lane loses about a quarter of its read cycles (the model counts 26%). Raising the threshold of rule 3 alone makes the FIFO fill and stall the shared stream instead, and the best threshold (3 beats) still gives 2.42. The second column is the change that the model finds sufficient: a landing FIFO of 8 beats, writes taking both banks only at 6 beats, each bank writing the oldest beat that still has a word for it, and a reader that takes a slot whose two beats are still whole in the FIFO straight from the FIFO, so that such a vector uses no bank cycle. It costs 2,048 more flip-flops per lane and a select of one word out of the FIFO's 32 in front of the difference-square lanes. This change is open (Design review, finding S5). Long runs for one lane are bound by the lane's landing rate of one beat every two cycles, whatever the buffering, so the rate holds only while returns are spread over the lanes.

Merge unit
~~~~~~~~~~

Every row of a query shares the query's window as the upper half of its row ID, so the merge unit keeps the window once per query and a list entry is the 39-bit key {distance, row ID\[15:0\]}. An empty entry is all ones and sorts last. The merge unit takes candidates from the four candidate buffers and first compares each against the full key of its list's 64th entry. A candidate of a full list whose key is not smaller is dropped, which also removes candidates that a lane passed on a stale threshold.

Candidates are collected per query into batches of up to 8. A batch closes when it holds 8, or earlier when its query would otherwise leave the merger idle. The 8-input bitonic sorter (6 compare-exchange levels) sorts the batch, padding it with empty entries. The 16-input bitonic merger (4 levels) then folds the sorted batch into the list one chunk of 8 entries at a time. The first pass takes the first chunk whose last entry is greater than the batch's smallest key. Each pass merges the carry (the batch at first) with the chunk, keeps the lower 8 in the chunk and carries the upper 8 on, and the fold stops when the carry is all empty or after chunk 7. For example, a batch whose smallest key falls between entries 20 and 21 of a full list starts at chunk 2 and takes 6 passes.

Lists being merged are held in registers, in two resident list slots of 64 entries (4,992 flip-flops). The other queries' lists are kept in the two heap SRAMs, with entry *e* of query *q* in heap *e*\[0\] at row {*q*, *e*\[5:1\]}, so a whole list moves in 32 cycles and a swap (store one list and load another) takes 64. A swap evicts a slot with no fold in progress, and the other slot goes on folding meanwhile.

At two compare-exchange levels per cycle a merger pass takes 2 cycles, and the next pass of the same batch needs the whole carry of the one before. The merger therefore serves two batches at once, each reading a chunk every other cycle. A batch may start on a list that another batch is still folding if it trails that batch by two chunks, since every chunk it reads has then been written back. A full list never empties the carry, so a batch whose first pass is chunk *s* takes 8 − *s* passes. This gives the bounds below, in candidates per cycle, beside the model's fold rate with a backlog that never runs dry.

.. list-table::
   :header-rows: 1

   * - case
     - bound
     - model
     - need
   * - one query, steadily falling distances (every batch starts at chunk 0), one batch at a time
     - 8 / (8 passes × 2 cycles) = 0.50
     - 0.50
     - 0.50
   * - the same, with the next batch trailing the one ahead
     - 1.00
     - 1.00
     - 0.50
   * - one random query, batches of 8 (about 7.5 passes), one batch at a time
     - 0.53
     - 0.54
     - 0.50 while the list fills, then 0.07 at 2,048 survivors
   * - the same, with the next batch trailing the one ahead
     - 1.00
     - 1.05
     - as above
   * - two interleaved queries (passes of two lists alternate)
     - 1.00
     - 1.00 falling, 1.08 random
     - 0.50
   * - back-to-back random queries of 256 survivors
     - 0.53
     -
     - 0.31
   * - the plan's fold through the heap SRAMs (64 entries read and written per batch)
     - 0.125
     -
     - 0.31 to 0.50

A passing candidate of a random query has a uniform rank in the list, so the smallest of 8 lies in chunk 0 with a probability of 1 − (7/8)\ :sup:`8` = 0.66. Fed one distance every two cycles, and with one batch per list at a time, the model keeps 2.00 cycles per distance for a random query of 2,048 survivors (pass fraction 0.14), 2.00 for back-to-back queries of 256 survivors (pass fraction 0.63) and 2.02 for steadily falling distances. Three queries whose candidates interleave force swaps, and three falling queries at once drop to 2.36 cycles per distance. That case needs lanes working on three different queries with every distance a candidate, so we accept it.

The threshold broadcast carries ``{1'b0, distance}`` of the new 64th entry and is registered straight out of the fold that changes it.

Latency
-------

Vector latency
~~~~~~~~~~~~~~

The specification's latency runs from the cycle in which a vector's last beat is taken on the west port (cycle 0) to the cycle in which its candidate is taken by the merge unit. It is defined for a vector whose lane has no earlier vector waiting and no other return landing while it is read. Each vector waiting ahead of it in the lane adds 8 cycles, and each beat that lands during its reads while the FIFO holds two or more beats adds up to 2 (as slot 5 shows above). The workload run reports the loaded figure beside this one. The table follows the RTL.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - cycle
   * - input buffer entry, decoded at the head in the same cycle
     - 1
     - 1
   * - spine register under the lane
     - 1
     - 2
   * - lane input register
     - 1
     - 3
   * - landing FIFO, remaining words of the first beat
     - 1
     - 4
   * - eight words, one read per cycle
     - 8
     - 5 to 12
   * - SRAM access of the last word, bank data register
     - 1
     - 13
   * - difference magnitude
     - 1
     - 14
   * - square
     - 1
     - 15
   * - carry-save tree
     - 1
     - 16
   * - accumulate and compare, into the lane output register when the candidate FIFO is empty
     - 1
     - 17
   * - lane output register (``cand_valid``)
     - 1
     - 18
   * - top candidate buffer, taken by the merge unit
     - 1
     - 19
   * - total
     - 19
     -

This leaves one cycle of the 20 allowed. The plan counted 18, with reads starting on the first beat, which the rule that reads wait for the second beat forbids (Design review, finding S2), and without the lane's boundary registers. The figure holds only while a candidate that finds the lane's candidate FIFO empty goes straight to the lane output register, and while the merge unit takes a candidate in the cycle it is offered. A stage added at timing closure uses up the spare cycle, and a second one must be paid for elsewhere in this table. With ``DSQ_LANES`` below 16 the eight words take 128 / ``DSQ_LANES`` cycles, so only 16 lanes meet the target. The lane asserts its share of the bound: a slot whose second beat arrives while the reader, the distance unit and the candidate FIFO are idle reaches its compare 14 cycles after that beat is in the lane input register (cycle 17 above), unless another return beat lands in the meantime.

Threshold latency
~~~~~~~~~~~~~~~~~

A heap update reaches every lane's compare in 4 cycles, which is the limit. In cycle 0 the fold writes the new 64th entry. The merge unit's threshold register holds the new value in cycle 1, the spine register in cycle 2 and the lane input register in cycle 3, and the lane's threshold entry is written at the end of cycle 3, so a compare in cycle 4 uses it. A candidate compared against the old value in the meantime is dropped at the merge input.

The lane resets a query id's threshold entry to all ones when that query's descriptor arrives. The last threshold update of an earlier query with the same id always arrives before that descriptor, because the list must first be streamed out and the host must see its ``m_res_tlast`` before it sends the new descriptor, and that takes longer than the 3 cycles of the threshold path.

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

.. list-table::
   :header-rows: 1

   * - crossing
     - structure
     - constraint
   * - ``rst_n`` into the core
     - two-stage synchronizer on ``core_clk`` and one more stage, the port readies and valids taken from the second
     - ``set_max_delay`` 943 ps to the first stage, no hold check
   * - ``ring_rst_n`` into the ring
     - the same on ``ring_clk``
     - the same
   * - core register request, ring to core
     - request toggle through a two-stage synchronizer, with address and write data held until acknowledged
     - ``set_max_delay`` 943 ps with ``-ignore_clock_latency``, no hold check
   * - core register acknowledge, core to ring
     - acknowledge toggle through a two-stage synchronizer, with read data held until the next request
     - the same
   * - core reset state, core to ring
     - two-stage synchronizer
     - the same
   * - ``GATHER_DEPTH``, ring to core
     - two-stage synchronizer per bit, sampled by the core at its reset release
     - the same

The acknowledge toggle copies the request toggle once the core has read the register. After a reset of either side the two toggles may differ, and the core then reads one register that was not asked for. Core register reads have no side effects, and the ring ignores an acknowledge while it has no request pending, so this is harmless. The whole handshake takes about 4 ring cycles, within the 12 that a packet spends in the ring.

``GATHER_DEPTH`` is quasi-static. The host must not write it within one ring cycle of releasing ``rst_n``, because the core could then load a mix of the old and new bits.

Resets
------

Each reset acts in its own domain only. The synchronizers are clocked, so both clocks must run while a reset is asserted. The port readies and valids are taken one stage ahead of the logic's reset, so they drop one edge before the logic behind them enters reset, and a beat is either taken before the reset or not at all (Interface, section "Resets", gives the edges).

While ``rst_n`` is asserted the core clears its state as listed, and its ports accept nothing and offer nothing (Interface, section "Resets"). The lanes receive the synchronized reset through a register in the top and another in the lane, so they leave reset two cycles after the top. A beat taken in the first cycle that ``s_vec_tready`` is high reaches a lane input register three cycles later, after the lane has left reset.

.. list-table::
   :header-rows: 1

   * - unit
     - state after a core reset
   * - ingress
     - input buffer empty, packet position at a packet's first beat, ``STATUS``, ``ERR_QUERY`` and ``ERR_KIND`` zero
   * - query buffer
     - every query slot free (the SRAM contents are left)
   * - distribution
     - landing credits at ``LANDING_DEPTH``, query credits at ``QUERY_REGS``, attribute credits at ``ATTR_DEPTH``, pipeline empty
   * - gather arbiter
     - request buffers empty, their credits at ``GATHER_DEPTH`` of the package, fabric credit counter loaded from the ``GATHER_DEPTH`` register at release (0 read as 256)
   * - lane
     - query registers free, every slot free and waiting for no row, landing and candidate FIFOs empty, thresholds all ones, counters zero
   * - merge
     - candidate buffers and batches empty, every list empty, resident slots free, result stream idle
   * - result
     - output register empty

The gather fabric is reset with ``rst_n``. A core reset forgets every outstanding request and restarts the credit counter, so an old return would otherwise land on a slot that now belongs to another row, and an old credit pulse would raise the counter above the fabric's real depth. The lanes still check each return against their slot table and drop one whose slot is not waiting for that beat, counting it in ``STALE_RETURNS``. This covers a return that arrives after a core reset for a request made before it. The credit counter starts at the fabric's depth, so no credit pulse is needed before the first request.

A core reset in mid-traffic ends every outstanding query without a result. The host treats them as lost, and ``STATUS`` reads zero afterwards. Meanwhile the ring goes on forwarding packets and answers core registers with opcode 3, since the ring sees the core reset through its synchronizer. A core register read whose handshake is cut by the reset is answered with opcode 3 as well.

While ``ring_rst_n`` is asserted the ring node stops forwarding and executing, drops any packet it holds and returns its registers to their reset values. The core goes on with the credit depth it loaded at its last reset release. After release the ring node waits for the first byte of a new packet, so a packet that straddles the release is dropped whole.

In the first cycle after either reset ends, the ports work normally. A beat offered in the first cycle that ``s_vec_tready`` or ``s_attr_ready`` is high is taken, and a ring packet that starts in the first ring cycle after release is handled. Every clock-gate enable is forced on while its domain's reset is asserted, so that the registers behind a gate see the synchronous reset.

Area and floorplan
------------------

Cell and SRAM area
~~~~~~~~~~~~~~~~~~

The plan sized the design from estimated cell counts, with the mean placed cell area taken as 0.15 um\ :sup:`2`. That assumes about a quarter of the cells are scan flops (``SDFHx1`` is 0.365 um\ :sup:`2`) and the rest average 0.08 um\ :sup:`2` (two-input gates are 0.058 to 0.087 um\ :sup:`2` in the kit's LEF). A first synthesis of the RTL has since replaced the estimates. It maps each level flat to the kit's RVT cells at SS with Yosys and its default ABC script, before scan insertion, with the lanes and SRAMs as black boxes in the top's count. The flow's own synthesis will move these figures, and the table keeps room for it. The SRAM sizes are those of the kit's LEF files.

.. list-table::
   :header-rows: 1

   * - item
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

.. list-table::
   :header-rows: 1

   * - level
     - cells, estimate
     - cells, first synthesis
     - flip-flops, first synthesis
     - cell area with scan flops
     - SRAM area
     - cells, flow synthesis
   * - lane
     - 26,000
     - 42,702
     - 12,654
     - 6,977 um\ :sup:`2`
     - 4,213.4 um\ :sup:`2`
     -
   * - top, its own logic
     - 16,000
     - 64,576
     - 18,191
     - 9,954 um\ :sup:`2`
     - 2,960.6 um\ :sup:`2`
     -

The cell area with scan flops is the mapped area plus 0.075 um\ :sup:`2` for each flop, the difference between ``DFFHQNx1`` and ``SDFHx1``. Both levels are well above their estimates. The lane is dominated by its registers (the attribute buffer, two query registers, the landing FIFO and the boundary registers), and the top by the merge unit's resident lists and pipelines, its input buffer and one 522-bit spine register under each lane. Note that the top's count is above 1.5 times the 32,000 cells that the sign-off size check plans for it.

At the 54% starting utilization, with macros counted, a lane needs (6,977 + 4,213.4) / 0.54 = 20,723 um\ :sup:`2`. With the estimate it would have been (3,900 + 4,213.4) / 0.54 = 15,025 um\ :sup:`2`, or 99 × 152 um. We choose the lane's height so that the die comes out twice as wide as it is tall. With the four lanes, three 5 um channels and the 20 um west column across, and the 65 um spine below, 20 + 4 × *W* + 15 = 2 × (*H* + 65) and *W* × *H* = 20,723 um\ :sup:`2` give *H* = 181 um. We make the lane 114 × 182 um. The top's own cells then fill 36% of the spine and the west column with its macros, so its area is set by the spine's wires and not by its cells.

Lane floorplan
~~~~~~~~~~~~~~

The SRAM pins all lie on M4 along one vertical edge, so the macros are never rotated. Macros on the east edge are placed R0 with their pins facing west into the logic, and macros on the west edge are mirrored (MY) so that their pins face east. The macros stand in two columns, flush with the north and side edges of the core. The west column holds tile bank 0 over the bitmap (126 um), and the east column holds tile bank 1 over the two ID-list halves (168 um). That leaves 56 um and 14 um of logic under the columns, down to the south pin edge. The east column fits only because the lane is taller than the estimate made it, since 168 um would not have fitted in 152.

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
   * - ``fakeram_256x64``
     - bitmap
     - west, second
     - MY
   * - ``fakeram_256x128``
     - tile bank 1
     - east, first
     - R0
   * - ``fakeram7_256x32``
     - ID list half 0
     - east, second
     - R0
   * - ``fakeram7_256x32``
     - ID list half 1
     - east, third
     - R0

The lane has 969 pins, all on its south edge. On 114 um that is a mean pitch of 118 nm, so the pins alternate between M3 (36 nm pitch) and M5 (48 nm pitch), which leaves at least 4.9 tracks per pin on each layer. They are grouped in the order in which the spine reaches them, from west to east: ``dist_``, ``attr_``, ``gather_``, ``cand_``, ``thr_``, ``cfg_``, ``stat_`` and ``scan_``, with ``clk`` at the centre and ``rst_n`` beside it.

Die
~~~

The die is a row of four lanes along the north edge above a spine that belongs to the top, with a narrow top column along the west edge.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - contents
   * - west column
     - 20 × 247
     - west pins, input buffers, gather port register, ring entry
   * - lanes
     - 114 × 182 each
     - four R0 instances west to east along the north edge, plain channels of 5 um between them (at most 12 um)
   * - spine
     - 471 × 65
     - query buffer at the west end, a distribution register under each lane, gather arbiter and counter-read mux in the middle, merge unit and heaps under the lane 1 and lane 2 boundary, result egress and ring exit at the east end
   * - die
     - 491 × 247
     - 20 + 4 × 114 + 3 × 5 wide, 182 + 65 high, an aspect ratio of 1.99

The outline is set from these figures at RTL freeze, after the flow's synthesis, and it never grows afterwards. No top-level signal crosses a lane, and the channels hold only the supply grid. The merge unit holds most of the top's cells in about 150 um of spine, where some 850 spine wires pass over it on M4 and M6, so its region is the first place to look for congestion in the top's placement run.

Spine height
~~~~~~~~~~~~

The spine's height is set by the wires that run along it past the query buffer, counted from the lane ports. We count every lane's signals as if all four lanes' pins lay east of that cut.

.. list-table::
   :header-rows: 1

   * - group
     - signals
   * - distribution bus: data 512, kind 2, beat 1, slot 6, a valid per lane 4
     - 525
   * - attribute bus: data 256, query id 3, beat 11, a valid per lane 4
     - 274
   * - credit pulses to the west column: ``dist_land_free``, ``dist_query_free`` and ``attr_free`` of each lane
     - 12
   * - winning gather request to the port register (valid, lane, slot, row) and the fabric credit
     - 42
   * - threshold bus (valid, query id, value)
     - 28
   * - counter read through a mux in the middle of the spine (select 3, value 32)
     - 35
   * - ring bytes to the east end, lane reset and scan enable
     - 11
   * - total
     - 927

The spine routes east-west on M4 (48 nm pitch, 20.8 tracks per um) and M6 (64 nm pitch, 15.6 tracks per um), and we allow 70% of the tracks for signals. The SRAMs obstruct M1 to M4 only, so M6 stays free over the query buffer. A spine of height *H* beside the 46.8 um query buffer then offers 0.7 × ((*H* − 46.8) × 36.5 + 46.8 × 15.6) tracks, and 927 signals need *H* ≥ 63.1 um. We make the spine 65 um high, which leaves 18.2 um of clear height beside the query buffer and 23 um beside the heaps, and about 5% spare tracks at the query buffer. Every spine macro keeps at least 18 um of clear height beside it.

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

A lane has M1 and M2 rails with M5 and M6 straps, and its supply pins are the M6 straps. The top adds M7 straps over the whole die, which connect to the lanes' M6 pins and to its own lower grid, and an M8 and M9 mesh above them. The supply comes from bumps, modelled as sources on M9 at a 50 um pitch for each rail. The specification's static drop of 3% per rail is split into 1% inside a lane and 2% in the top, since the two drops add. At 0.63 V that is 6.3 mV and 12.6 mV.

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

The top's side of the same paths has 600 ps, less its own clock-to-output and uncertainty, for wire and repeaters. Its longest run is from the input buffer in the west column to the spine register under lane 3, about 420 um, and that path has the whole cycle. The longest path out of a lane is a credit pulse (``dist_land_free``, ``dist_query_free`` or ``attr_free``) from lane 3 to its counter in the west column, over the same distance but within the 600 ps. The lane ports are timed with the same driver and load as the top's west ports.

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

Reference model
---------------

The reference model computes each query's result list from the descriptor, the attributes and the row vectors as the Interface document defines it, and runs the cycle models of the tile buffer and the merge unit from which this specification's rates are taken.

.. code-block:: sh

   python3 model/pfs_model.py --self-test   # known answers, exits non-zero on a failure
   python3 model/pfs_model.py --schedule    # the bank schedule example above
   python3 model/pfs_model.py --rates       # cycles per distance and fold rates
