Interface
=========

The engine ``pfs_engine`` has two clock domains. Everything on the west vector, attribute and gather ports and on the east result port runs on ``clk`` (SDC clock ``core_clk``, 943 ps) and is reset by ``rst_n``. The control ring runs on ``ring_clk`` (``ring_clk``, 10 ns) and is reset by ``ring_rst_n``. The two clocks are asynchronous. Both resets are active low, asynchronous at the pins and synchronized inside the engine, so their effect starts and ends a few clock edges after the pin changes (the Resets section gives the count).

Every input is sampled on the rising edge of its clock and every output is driven from a register. A transfer on a valid/ready port happens on a rising edge where both are high. Bit 0 is the least significant bit of every field, and an INT8 value is two's complement.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.06 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low
   * - ``s_vec_tdata``
     - in
     - 512
     - query descriptors, query vectors and gather returns
   * - ``s_vec_tuser``
     - in
     - 10
     - kind [9:8], lane [7:6], slot [5:0]
   * - ``s_vec_tlast``
     - in
     - 1
     - last beat of a packet
   * - ``s_vec_tvalid``, ``s_vec_tready``
     - in, out
     - 1, 1
     - AXI4-Stream handshake
   * - ``s_attr_data``
     - in
     - 256
     - attributes of 8 rows, row *j* of the beat in bits [32j+31:32j]
   * - ``s_attr_user``
     - in
     - 17
     - query id [16:14], beat index [13:1], last beat of the query [0]
   * - ``s_attr_valid``, ``s_attr_ready``
     - in, out
     - 1, 1
     - valid/ready handshake
   * - ``m_gather_data``
     - out
     - 40
     - lane [39:38], slot [37:32], row ID [31:0]
   * - ``m_gather_valid``
     - out
     - 1
     - one gather request per cycle in which it is high
   * - ``m_gather_credit``
     - in
     - 1
     - one credit returned per cycle in which it is high
   * - ``m_res_tdata``
     - out
     - 64
     - distance [63:32] (zero above bit 54, except in the null entry, which is all ones in all 64 bits), row ID [31:0]
   * - ``m_res_tuser``
     - out
     - 3
     - query id
   * - ``m_res_tlast``
     - out
     - 1
     - last entry of a query's result list
   * - ``m_res_tvalid``, ``m_res_tready``
     - out, in
     - 1, 1
     - AXI4-Stream handshake
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - control ring input, ``ring_clk`` domain
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - control ring output, ``ring_clk`` domain
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held at 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 11, 11
     - scan chains: 0 to 7 are lane *n* chain *c* at index 2n+c, 8 and 9 are the top's core chains, 10 is the ring chain

Vector stream
-------------

The vector stream carries two kinds of packet. Beats of one packet are sent in order and are not interleaved with another packet's beats, but ``s_vec_tvalid`` may drop between them for any number of cycles.

.. list-table::
   :header-rows: 1

   * - packet
     - beats
     - ``s_vec_tuser`` kind
     - ``s_vec_tlast``
   * - query
     - descriptor, vector dimensions 0 to 63, vector dimensions 64 to 127
     - 0, 1, 1
     - on the third beat
   * - gather return
     - row dimensions 0 to 63, row dimensions 64 to 127
     - 2, 2
     - on the second beat

Dimension *d* of a half-vector beat lies in bits [8(d mod 64)+7 : 8(d mod 64)]. The lane and slot fields of ``s_vec_tuser`` are read on return beats only, and must be those of the gather request that the return answers. A beat of kind 3 is dropped and counted in ``ERR_KIND``. It belongs to no packet, and its ``s_vec_tlast`` is ignored.

The descriptor beat holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [2:0]
     - query id
     - names the result list and the lanes' threshold entry
   * - [11:8]
     - test enables
     - bit *i* enables test *i*
   * - [31:16]
     - window
     - upper half of every row ID of this query
   * - [47:32]
     - first row
     - first row of the scan range, 0 to 65,535
   * - [63:48]
     - last row
     - last row of the scan range; the range is empty when the last row is below the first
   * - [64+96i+31 : 64+96i]
     - mask *i*
     - mask of test *i*
   * - [64+96i+63 : 64+96i+32]
     - low *i*
     - lower bound of test *i*
   * - [64+96i+95 : 64+96i+64]
     - high *i*
     - upper bound of test *i*

All other bits are ignored. Row *r* of the scan range passes when ``first <= r <= last`` and, for every enabled test *i*, ``low_i <= (attribute & mask_i) <= high_i`` as unsigned 32-bit numbers. Its row ID is ``{window, r}``. Lane *n* owns rows 16384n to 16384n + 16383.

Outstanding queries
~~~~~~~~~~~~~~~~~~~

A query is outstanding from the transfer of its descriptor to the transfer of its result list's ``m_res_tlast``. The host keeps at most 8 queries outstanding and gives each outstanding query its own id. A descriptor whose id is still outstanding is a protocol error: the engine drops the descriptor, the two vector beats after it and the query's attribute beats, and counts one in ``ERR_QUERY``. The id is checked at the edge that transfers the descriptor, however long the descriptor then waits in the engine, so an id whose descriptor was accepted earlier counts as outstanding even while that descriptor is still queued. The attribute beats of a dropped query are recognized by their place in descriptor order, so they are dropped even though they carry a live query's id. The engine holds the descriptor and vector of every outstanding query, so ``s_vec_tready`` never waits on query progress and a query packet never blocks the returns behind it. A new query with an id becomes legal in the cycle after the ``m_res_tlast`` transfer of the earlier query with that id. The engine counts, for each id, the dropped queries that wait for their attribute beats, up to 255. A duplicate that finds 255 dropped queries of its id waiting retires the id. It is dropped and counted in ``ERR_QUERY`` like any other duplicate, and from then until the next core reset every descriptor with that id is dropped with its two vector beats and counted in ``ERR_QUERY``, and every attribute beat with that id is dropped, except the beats of the query with that id that was outstanding when the id retired. That query and every other query in flight go on unaffected, and ``s_vec_tready`` never waits on a duplicate. (``STATUS`` never shows a dropped descriptor's id.)

``s_vec_tready`` is driven from a register and depends only on the engine's own buffers. It drops when the input buffer, which holds 8 beats, is full. The input buffer sends returns to the lanes at one beat per cycle. The returns of one lane keep their order, and a return whose lane's landing buffer is full does not hold up the returns of other lanes. Query beats drain into the query buffer at one beat every two cycles, in order and apart from the returns.

Attribute stream
----------------

Each attribute beat carries the 32-bit attributes of 8 consecutive rows, rows 8b to 8b + 7 for beat index *b*. For each query with a non-empty range, the host sends exactly the beats ``b = first / 8`` to ``b = last / 8`` (integer division) in ascending order, with the last one flagged in ``s_attr_user[0]``. A query with an empty range has no attribute beats. Attribute beats are sent in the order of the queries' descriptors on the vector stream, and every beat of one query precedes every beat of the next. Attribute beats of a query may arrive before its descriptor, and then wait.

``s_attr_ready`` is driven from a register. The engine takes one beat per cycle while the lane that owns the beat has room. A beat waits while its lane still works on two earlier queries, and while the lane's compaction falls behind, so the attribute stream is backpressured whenever the distance work, and not the predicate, bounds the rate.

Gather port
-----------

The engine sends a gather request as one cycle of ``m_gather_valid`` with the lane, slot and row ID in ``m_gather_data``. It holds a credit counter that starts at ``GATHER_DEPTH`` when ``rst_n`` is released, takes one credit for each request and gets one back for each cycle of ``m_gather_credit``. No request is sent without a credit. The gather fabric is reset with ``rst_n`` (section Resets).

Each request is answered by one gather return packet on the vector stream with the request's lane and slot in ``s_vec_tuser``. Returns may come back in any order, and returns of different lanes, slots and queries may be freely interleaved at packet granularity.

A return whose lane and slot are not waiting for a row is dropped in that lane and counted in the lane's ``STALE_RETURNS`` counter. This covers a return for a slot that was never allocated and a return that arrives after a core reset for a request made before it.

Result stream
-------------

When every lane has finished a query and all of its candidates have been merged, the engine sends the query's result list on ``m_res_tdata``: the nearest rows in ascending order of distance, with ``m_res_tuser`` set to the query id and ``m_res_tlast`` on the last entry. The list holds the 64 rows of smallest distance, or every survivor if fewer than 64 rows survive the predicates. A query with no survivor sends one null entry whose distance and row ID fields are all ones, with ``m_res_tlast``.

The distance of a row is the squared L2 distance between the query vector and the row's vector over the 128 INT8 dimensions, an unsigned value of at most 23 bits. Rows are ordered by distance, and rows of equal distance by row ID, smaller first. Both the membership of the list and its order are therefore fixed by the data alone and do not depend on return order.

Lists of different queries never interleave. Their order is the order in which the queries finish, which is free. While ``m_res_tready`` is low the stream holds its entry, and the rest of the engine goes on working. The query stays outstanding until its ``m_res_tlast`` transfer.

Control ring
------------

The ring carries 6-byte packets, one byte in each cycle of ``ring_in_valid``. The bytes of a packet are consecutive, and packets may follow each other without gaps.

.. list-table::
   :header-rows: 1

   * - byte
     - field
   * - 0
     - opcode [7:6] (0 read, 1 write, 2 response, 3 error response), hop count [5:0]
   * - 1
     - register address
   * - 2 to 5
     - data [7:0], [15:8], [23:16], [31:24]

Every packet passes through the engine in ``RING_DELAY`` = 12 ring cycles, byte for byte. A byte sampled on ``ring_in_*`` at ring edge *n* is driven on ``ring_out_*`` after edge *n* + 11, so the next node samples it at its edge *n* + 12. A request (opcode 0 or 1) with hop count 0 is executed by this engine and leaves as its response, with hop count 0 and either opcode 2 with the register's value in the data bytes (a write returns the value written) or opcode 3 with the data bytes unchanged. A request with a non-zero hop count leaves with the hop count decreased by one. A response passes unchanged. Error responses are given for an unmapped address, and for a core register while the core is in reset.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - ring
     - read
     - 0x50465331
     - identifies the engine
   * - 0x04
     - ``GATHER_DEPTH``
     - ring
     - read, write
     - 32
     - gather credits at core reset release, bits [7:0]; 0 is taken as 256
   * - 0x10
     - ``STATUS``
     - core
     - read
     - 0
     - outstanding query ids, one bit each, in bits [7:0]. A bit is set at the edge after its descriptor's transfer and cleared at the edge after its ``m_res_tlast`` transfer.
   * - 0x14
     - ``ERR_QUERY``
     - core
     - read
     - 0
     - descriptors dropped because their id was outstanding or retired
   * - 0x18
     - ``ERR_KIND``
     - core
     - read
     - 0
     - vector beats dropped because their kind was 3
   * - 0x40 + 0x20n + 4s
     - lane *n* counter *s*
     - core
     - read
     - 0
     - s = 0 rows of the scan range tested, 1 survivors, 2 distances computed, 3 candidates sent, 4 ``STALE_RETURNS``

Writes to read-only registers are ignored and answered with opcode 2. Counters are 32 bits and wrap. A core register is read through a handshake into the core domain, which fits within ``RING_DELAY``.

Resets
------

Edges are counted on the clock of the reset's own domain. For the entry into a reset, edge 1 is the first rising edge that samples the pin low. For the release, edge 1 is the first rising edge that samples it high.

.. list-table:: Core reset, on ``clk``
   :header-rows: 1

   * - edges
     - ``s_vec_tready``, ``s_attr_ready``, ``m_gather_valid``, ``m_res_tvalid``
     - core logic
   * - entry, edges 1 to 4
     - running normally. A transfer is legal, and the reset then discards its beat.
     - running
   * - entry, edge 5 and every later edge while ``rst_n`` is low, and release, edges 1 to 4
     - low
     - in reset
   * - release, edge 5 on
     - running normally. A beat offered at edge 5 is taken.
     - running

At power-up these four outputs are unknown until edge 5. The reset clears every query, slot, candidate, list, retired id and core counter. The gather credit counter is loaded from ``GATHER_DEPTH`` at every edge of the reset, for the last time at release edge 4. The ring goes on forwarding and executing packets and answers core registers with opcode 3.

The host and the gather fabric must keep these rules around a core reset:

1. Both clocks run while either reset is asserted.
2. Every assertion of ``rst_n`` lasts at least 4 core cycles.
3. From entry edge 1, every outstanding query is lost and every id is free. A list that has not reached its ``m_res_tlast`` is incomplete and is discarded by the host.
4. After the release the host starts each stream at a boundary: the vector stream with a descriptor or the first beat of a return, and the attribute stream with the first beat of a query whose descriptor follows the release. A packet or query that was cut by the reset is not resumed.
5. The gather fabric is reset with ``rst_n``. It forgets every request made before entry edge 5, and sends no return or credit for any of them from release edge 5 on. Credit pulses are counted from release edge 5.
6. ``GATHER_DEPTH`` is not written within one ring cycle of the release of ``rst_n``, and a ring reset ends at least 5 ring cycles before that release or starts after it. A write takes effect at the ring edge after the one that samples its byte 2, and that edge is the one kept a ring cycle away from the release.
7. At power-up, ``ring_rst_n`` is asserted for at least 5 ring cycles before ``rst_n`` is released, so that the core loads the reset value of ``GATHER_DEPTH``.
8. Every assertion of ``ring_rst_n`` lasts at least 3 ring cycles, since with a single sampled edge the output register would load a byte from before the reset at entry edge 4.

A ring access to a core register is answered with opcode 3 while the ring node sees the core in reset. The ring node's view follows ``rst_n`` through a leaf of the core reset tree and a two-stage synchronizer on ``ring_clk``, so it lags the core by up to three ring edges after release edge 4. A read whose address byte is sampled later is sent to the core and answered normally. A write to a core register is answered from the ring node's view of the core reset at its address byte, because a write is never passed to the core.

A ring read of a core register that a core reset meets is decided at the ring edge that samples byte 5 of its packet, because the ring takes the core's answer and error flag at that edge. The flag is set at edge 5. If edge 5 comes at the ``clk`` pin at least two core periods (1,886 ps) before that ring edge at the ``ring_clk`` pin, the read is answered with opcode 3 and the data bytes unchanged. If edge 5 comes more than one core period after it, the read is answered with opcode 2 and the value that the register held before the reset. In between, either answer can come back. The window covers the core's clock insertion and the flag's path to the ring, bounded by the crossing's 943 ps (Specification, section "Clocks and crossings"). For example, a read whose byte 0 is sampled at 0 ns has byte 5 sampled at 50 ns, so a reset whose edge 5 is at 48 ns gives opcode 3, and one whose edge 5 is at 52 ns gives the old value. The rule holds when ``rst_n`` is still low at that ring edge. A shorter pulse can end before the core reads the register, and the answer can then also be opcode 2 with the value after the reset.

While ``ring_rst_n`` is asserted, ``ring_out_valid`` is low, packets are neither forwarded nor executed, and the ring registers return to their reset values. ``ring_out_valid`` is low from entry edge 4 and the ring node is cleared from entry edge 4, so a packet that was leaving is cut short. The core runs on with the gather depth it loaded at its own last reset release. A packet whose bytes straddle the release of ``ring_rst_n`` is dropped whole, and so is a packet whose byte 0 is sampled at release edges 1 to 3. The first packet whose byte 0 is sampled at release edge 4 or later, after at least one idle ring cycle, is handled normally.

Cases where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - returns overtake each other
     - allowed; each is scored against the vector of the query that requested it
   * - two queries in one lane
     - each lane holds two query vectors and tags every slot with one, so their returns interleave freely; a lane starts a third query only after it finishes the first
   * - ninth outstanding query
     - dropped with its vector beats and attribute beats and counted in ``ERR_QUERY``; queries in flight are unaffected, and a duplicate that finds 255 dropped queries of its id waiting retires the id until the next core reset (section Outstanding queries)
   * - return for a slot that waits for no row
     - dropped in the lane and counted in ``STALE_RETURNS``
   * - equal distances
     - ordered by row ID, smaller first, in the list and at the 64th place
   * - fewer than 64 survivors
     - the list holds every survivor
   * - no survivor, or an empty range
     - one null entry with ``m_res_tlast``
   * - ``m_res_tready`` low
     - the entry is held; other queries go on; the id stays outstanding
   * - ring access to a core register while the core is in reset
     - answered with opcode 3, data bytes unchanged
   * - ring read of a core register that a core reset meets, with ``rst_n`` still low when byte 5 is sampled
     - opcode 3 or opcode 2 with the value from before the reset, by the time of edge 5 against the ring edge that samples byte 5 (section Resets)
   * - ring write to ``GATHER_DEPTH`` while the core runs
     - takes effect at the next core reset release
   * - two queries finish together
     - their lists follow one another in an order that is free

Lane partition ports
--------------------

Every lane port is on the lane's south edge and is registered inside the lane. Each buffer on the lane boundary uses credits, so no ready signal crosses it: the sender keeps a count that starts at the buffer's depth, takes one for each transfer, and gets one back for each cycle of the matching ``*_free`` pulse.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and the synchronized core reset
   * - ``dist_valid``, ``dist_kind``, ``dist_beat``, ``dist_slot``, ``dist_data``
     - in
     - 1, 2, 1, 6, 512
     - distribution bus: a descriptor (kind 0), a query vector half (kind 1) or a return half (kind 2), with the half in ``dist_beat``, which is ignored on a descriptor. The ``dist_data`` of a descriptor is the vector stream's descriptor beat, unchanged.
   * - ``dist_land_free``
     - out
     - 1
     - a landing buffer entry (depth ``LANDING_DEPTH``) is free for a return beat; the lane may send it up to 4 cycles before the entry empties, as long as no beat sent against it can arrive earlier
   * - ``dist_query_free``
     - out
     - 1
     - the lane's end of a query (``cand_end``) left in this cycle, which frees either a query register (``QUERY_REGS`` = 2) or one of the two places for a query whose range misses the lane. The top sends a descriptor only against a credit of the kind that the query needs, and tells the kinds apart by the id of the end.
   * - ``attr_valid``, ``attr_qid``, ``attr_beat``, ``attr_data``
     - in
     - 1, 3, 11, 256
     - an attribute beat of the lane's rows, beat index within the lane
   * - ``attr_free``
     - out
     - 1
     - an attribute buffer entry (depth ``ATTR_DEPTH``) was freed
   * - ``gather_valid``, ``gather_slot``, ``gather_row``
     - out
     - 1, 6, 32
     - a gather request
   * - ``gather_free``
     - in
     - 1
     - the top's request buffer for this lane freed an entry. Its depth, ``REQUEST_DEPTH``, is 4, so a lane starts with 4 gather credits. The RTL's package constant for it is ``GATHER_DEPTH``, which is not the ring register of that name.
   * - ``cand_valid``, ``cand_end``, ``cand_qid``, ``cand_row``, ``cand_dist``
     - out
     - 1, 1, 3, 32, 23
     - a candidate, or with ``cand_end`` the end of the lane's work on query ``cand_qid``
   * - ``cand_free``
     - in
     - 1
     - the top's candidate buffer for this lane (depth ``CAND_DEPTH``) freed an entry
   * - ``thr_valid``, ``thr_qid``, ``thr_value``
     - in
     - 1, 3, 24
     - new threshold of a query
   * - ``cfg_lane``
     - in
     - 2
     - the lane's index, a constant at each instance
   * - ``stat_sel``, ``stat_value``
     - in, out
     - 3, 32
     - counter select and the selected counter. The counter selected by the ``stat_sel`` sampled at edge *n* is driven on ``stat_value`` after edge *n* + 1, with the value it held after edge *n*, so the top samples it at edge *n* + 2. Selects 5 to 7 read zero.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 2, 2
     - the lane's two scan chains

The top delivers every query to every lane, in the order of the descriptors: the descriptor, then the vector's first and second halves, as three beats that need not be consecutive. A lane whose rows miss the scan range takes no query register for the query. It holds up to two such queries beside its registers, ends each with a ``cand_end`` as soon as both vector halves have arrived, and returns the credit (``dist_query_free``) in the cycle of that ``cand_end``, as for every other query. The top keeps both kinds of credit for each lane, so a query that misses a lane reaches it even while both of the lane's registers are busy. A lane frees a query register only after both of its vector halves have arrived, so the next query's descriptor never overtakes them. A lane sends a query's ``cand_end`` after its last candidate of that query, frees the query register in the same cycle, and never sends a candidate of a query after its ``cand_end``.

A lane resets its threshold entry for a query id to all ones when that query's descriptor arrives. It passes a distance to the merge unit when the distance is at most the entry, and the merge unit compares it again against the full key of the list's 64th entry. The threshold is the distance of the 64th entry of a full list, and all ones before.
