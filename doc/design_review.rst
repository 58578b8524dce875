Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases through it. Findings R1 to R12 came from that review, and S1 to S4 from a second reading of the plan. S5 and S6 came from the reference model and the specification's derivations, and S7 to S9 from the unit benches and the top-level bench. Every fix except the open one is in the specification and the Interface document. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - All query slots are full and the next descriptor waits with ``s_vec_tready`` low. The returns that would finish the queries in flight queue behind it, so nothing ever completes.
     - serious
     - At most 8 queries outstanding, each with its own id. The query buffer holds all of them, so a query beat is never refused. A descriptor whose id is outstanding is dropped with its vector and attribute beats and counted in ``ERR_QUERY``.
     - ``+test=outstanding``
   * - R2
     - Lane 1 gives slot 27 to the last row of query 2 and slot 28 to the first row of query 3. Slot 28 returns first and would be scored against query 2's vector, or would wait behind slot 27.
     - serious
     - Two query registers per lane, every slot tagged with its register, no third query started before the first is finished.
     - ``+test=overtake``
   * - R3
     - Folding a batch of 8 into a full list through the single-port heaps costs about 64 cycles, 0.125 candidates per cycle against up to 0.5 arriving while a list fills.
     - serious
     - A candidate FIFO of 16 in each lane, folds starting at the first changed chunk, and resident lists (S3). The specification states the merge bound.
     - ``+test=workload`` (pass fraction, cycles per distance), ``+test=falling``
   * - R4
     - Two returns for lane 0 back to back find both tile banks busy. Lane 0's ready drops and stalls the shared return stream for every lane.
     - serious
     - A landing FIFO per lane with credits counted in the top, each beat's words split over both banks, reads alternating banks, and the schedule in the specification. The rate it reaches is S5.
     - ``+test=workload``, ``+test=bunched``
   * - R5
     - The words take 128 / ``DSQ_LANES`` cycles, so 8 lanes give 27 cycles against the 20 allowed.
     - serious
     - ``DSQ_LANES`` is fixed at 16 by the latency target, and the 8 to 16 range scales the rate only. The specification keeps the per-stage table, which sums to exactly 20 in the RTL.
     - RTL assertion in the lane, ``+test=isolated``
   * - R6
     - At full rate a vector landing behind others waits 8 cycles for each one ahead and can exceed 20.
     - serious
     - The latency is defined for a vector whose lane has no earlier vector waiting, and the loaded figure is reported beside it. Holding ``s_vec_tready`` until a lane is idle would cut the rate.
     - ``+test=isolated``, loaded latency of ``+test=workload``
   * - R7
     - With gathers outstanding, a core reset alone frees every slot and zeroes the credits. An old return for lane 0 slot 5 lands on the row that slot 5 now holds, and old credit pulses count twice or are lost.
     - serious
     - The gather fabric is reset with ``rst_n``, the credit counter is loaded from ``GATHER_DEPTH`` at release, returns for slots not waiting are dropped and counted, and no port takes a transfer in reset.
     - ``+test=core_reset``, ``+test=ring_reset``
   * - R8
     - Beside a 47 um query buffer in a 52 um spine only about 920 tracks remain for about 970 signals, and the heaps leave a similar cut.
     - serious
     - The spine is sized from its wires to 65 um with at least 18 um clear beside each macro, and the gather arbiter moves to the middle so that only the winning request runs west.
     - placement and global route of the top, with the congestion map and overflow in its run record
   * - R9
     - A register behind a clock gate whose enable is low during reset never sees its synchronous reset.
     - serious
     - Every clock-gate enable is forced on while its domain's reset is asserted.
     - four-state reset simulation, gate-level simulation from random starts
   * - R10
     - A query whose range misses a lane gives that lane no attribute beats, so it never ends the query, and unwritten bitmap words keep an earlier query's bits.
     - serious
     - The descriptor carries the scan range, a lane with no rows in it ends the query at once, every bitmap word of the range is written, and a query with no survivor returns one null entry.
     - ``+test=ranges``
   * - R11
     - The SRAM pins lie on one vertical M4 edge, so an unrotated macro on a lane's west edge faces the core boundary.
     - minor
     - East macros R0, west macros MY, the two ID-list halves back to back facing outward.
     - floorplan check of macro orientation
   * - R12
     - A ready travelling back from lane 3 to the west port does not fit the 380 ps output budget.
     - minor
     - The top counts each lane's free landing entries, so ``s_vec_tready`` comes from a register in the west column.
     - placed timing of the west ports
   * - S1
     - A lane busy with two queries receives a third. Its vector overwrites a query register still in use, or, if the lane held its ready low, it blocks the returns that would free that register.
     - serious
     - The lane returns a ``dist_query_free`` credit for each freed query register, and the top sends a query's descriptor and vector to a lane only against it.
     - ``+test=back_to_back``, ``+test=workload``
   * - S2
     - Reads that start on a vector's first beat mix two vectors when the second beat comes late and the slot still holds an older row.
     - serious
     - A slot's reads start only once its second beat is in the landing FIFO, and no word is read before it is written.
     - ``+test=gaps``
   * - S3
     - Folding through the single-port heaps gives about 0.125 candidates per cycle, against about 0.3 for back-to-back queries of 256 survivors and 0.5 for steadily falling distances.
     - serious
     - Fixed by resident lists. Two list slots of chunk registers, sorted batches built by insertion in four collectors, and two fold contexts that start a merger pass every cycle (0.68 and 0.80 candidates per cycle in the unit bench). The bench still measures back_to_back at 2.22 to 2.54 and falling at 3.72 to 3.87 cycles per distance over six seeds, both above 2.0 (2.27 to 2.58 and 3.57 to 3.78 before the input buffer of S5 grew, V3). The falling run uses lanes 0 and 1 only, so it cannot go below 4.0 in its window, and its 3.57 includes the filling of the list slot.
     - ``+test=back_to_back``, ``+test=falling``
   * - S4
     - Returns bunched on one lane fill its landing FIFO and stall the return stream for every lane, and at full rate no bank cycle is spare.
     - serious
     - Open together with S5. Landing writes take both banks only at 6 beats, so a backlog waits in the tile buffer. In the top's input buffer of 8 beats a return passes the held returns of other lanes, so a full lane holds up the others only once that buffer is full. Bunching is measured at 2.278 (runs of 3) and 2.224 (runs of 8) cycles per distance, against 2.285 and 2.949 in stream order.
     - ``+test=bunched``, ``+test=workload``
   * - S5
     - With random return order at 16 difference-square lanes, almost every return puts two beats into the 4-beat landing FIFO, and the writes take a quarter of the reader's cycles. The bench measured 2.695 cycles per distance against 2.0.
     - serious
     - Open. A landing FIFO of 8 beats, writes taking both banks only at 6 beats, each bank writing the oldest beat with a word for it, and a slot still whole in the FIFO read straight from it gave 2.067. Landing credits returned up to 4 cycles early gave 2.016, and 2.015 to 2.019 on later RTL. A landing FIFO of 16 measured 2.001 but costs 4,096 flip-flops per lane. A credit loop cut to 3 or 4 cycles gives 2.009 to 2.011 at the west port in the model. Returns that pass each other in an input buffer of 8 beats, with lanes that have half their landing credits or more first, gave 2.001 for 3,138 flip-flops in the west column (engine_rate_1). The rest is query delivery: a lane's descriptor and vector take three bus cycles that the saturated return stream loses, 9 in the workload's window, so no landing change goes below 2.001 in this run.
     - ``+test=workload`` (cycles per distance), ``+test=bunched``, the model's rates
   * - S6
     - A ring write to ``GATHER_DEPTH`` within one ring cycle of the core reset release can be sampled with some bits old and some new, giving a credit count above the fabric's depth.
     - minor
     - None in the design, since the register is static in use. The specification forbids the write in that window.
     - not tested
   * - S7
     - Three queries that insert heavily at once force a list swap through the heaps for almost every batch, about 64 cycles each, and the merge unit drops to 0.21 to 0.25 candidates per cycle.
     - serious
     - Four resident lists, one for each lane, since a lane scores its queries one after another. The lists of the queries that the lanes work on stay resident, and the mover runs only when a query starts or ends. With eight queries outstanding on random vectors, ``+test=rate_random`` went from 2.023 to 2.104 cycles per distance over six seeds to 2.005 at each, equal to ``+test=rate_rising``, and with the query delivery of Q2 both give 2.0000 to 2.0008 at seeds 15 to 22 without the query beats. Lanes that pass distances of more than four queries for long are still bound by the swaps (L4).
     - ``+test=rate_random``, which fails above 2.001 cycles per distance, ``+test=back_to_back``, and the eviction rounds of ``+test=lists``
   * - S8
     - If ``rst_n`` is released while ``ring_rst_n`` has not yet reset the ring registers, the core loads an unknown ``GATHER_DEPTH`` as its gather credits.
     - serious
     - The Interface document requires ``ring_rst_n`` to be asserted for at least 5 ring cycles before ``rst_n`` is released at power-up.
     - ``+test=core_reset``, ``+test=ring_reset`` and the four-state reset simulation follow that order
   * - S9
     - The lanes enter and leave reset two cycles after the top, so a ``rst_n`` pulse shorter than that clears the top but not the lanes.
     - serious
     - The Interface document requires every assertion of ``rst_n`` to last at least 4 core cycles.
     - ``+test=core_reset``
   * - S10
     - A candidate taken by the merge unit can wait in a batch collector, with no time limit, until more candidates of its query arrive or the fold engine idles. After a list fills, lane 0 had sent only 57 to 60 of its 64 closest rows 200 to 300 cycles later, so the lanes' thresholds lag, and the candidate reaches the bitonic network later than the latency table says.
     - serious
     - Open. A batch should close after a fixed number of cycles; the latency table counts to the merge unit's input, which the candidate does reach in time.
     - ``+test=falling`` (threshold of every query id), ``+test=isolated``
   * - S11
     - The mapping step spreads every path of the merge unit to within about 40 ps of the slowest one, because its delay script ignores the clock target, so the unit alone stays about 170 ps short of 943 ps after global placement however far its pipeline is cut.
     - serious
     - Registering the merge unit's write-back, its work flags and its start took the unit alone to +55.6 ps at placement. The mapping step itself is unchanged, so a change in one part of the unit still moves unrelated paths by 30 to 50 ps.
     - placement of the merge unit alone and of the top (runs/)
   * - S12
     - When one lane receives returns at half a beat per cycle or more, both tile banks go to landing writes, and a reader already partway through a slot from the banks cannot switch to a slot waiting in the landing FIFO. In ``+test=isolated`` lane 0 computed no distance for about 180 cycles while 48 returns landed.
     - minor
     - Open. The rate loss is part of the bunched figures in the specification's rate table.
     - ``+test=isolated``, ``+test=bunched``
   * - S13
     - Some tile-buffer logic never acts on a legal input: the ready queue's second push port never fires, the entry flags of odd landing entries are constant with two-beat returns, and one register enable is redundant. Mutants there survive.
     - minor
     - Open. The logic costs a few cells. The mutants are listed in the Verification test plan.
     - mutant check at the lane
   * - S14
     - A misordered key in a fold that is not a query's last is put right by the next batch, so an error in a merger compare shows at the ports only in the last fold.
     - minor
     - The bench's last-fold rounds in ``+test=falling`` reach such a compare. A check of the list order after every fold in the merge unit would find it earlier.
     - ``+test=falling``
   * - S15
     - The flow leaves ``scan_en`` free, so hold is repaired on shift paths as well as functional ones. With the top's registers clocked over a spread of about 500 ps after its first tree, full hold repair at the top found 14,730 failing endpoints and stopped at the resizer's limit of 15,406 buffers.
     - serious
     - Open. The spread of the top's tree is the cause, and a tree balanced to the routed lane's views is the fix. Shift paths between neighbouring flops of one leaf need little repair.
     - the top's tree and route records (runs/), hold in the ``shift`` mode of the top's sign-off run
   * - S16
     - The plan's spine of 40 um covers the distribution and attribute buses but not the merge unit's own wiring across the heap column, and the first global routes of the top overflowed by about 20,000 at that column.
     - serious
     - The lanes now stand 99.9 um above the core's south edge (Specification, floorplan), at the cost of a die 10% larger than the trial's.
     - the top's global route (runs/)
   * - S17
     - The vector input buffer's read index selected the 523-bit head, and the same cycle's decode drove the steering's drop counters, the error counters, the distribution, the query buffer's SRAM pins and the buffer's ready. The top missed setup by 330.6 ps at placement on these paths.
     - serious
     - Both entries are decoded before the index picks one, the index is held twice, the ingress's reports leave through a register and the query buffer writes through one. The top then placed at −82.0 ps, every failing endpoint in the merge unit. The distribution's bus select still depends on the head decode and read between +27 and −125 ps from one placement to the next, and the return path has no spare cycle for another register.
     - placement of the top (runs/attr_alone.rst), ``make steer-drops``
   * - S18
     - The top's grid fed each bump at one point of a 1.6 um M9 strap, and the kit's upper layers have about 0.4 ohm a square, so the spread of a bump's current into the mesh was most of a 10% static drop against the 2% limit.
     - serious
     - Closed. M8 runs at its 2 um maximum on a 6 um pitch, M7 on a 7.2 um pitch, and each column of bumps has four M9 straps of 1.8 um, 4.4 um apart, under its 16 um pad, which is fed on every strap it covers. The top's sign-off run engine_signoff_2 reads 1.52% on VDD and 1.40% on VSS with each lane drawing the 48.8 mW of its own run, and its DRC passes (the 20 um straps of engine_signoff_1 had broken the 2 um M9 width rule).
     - the ``ir`` check of the top's sign-off run, runs/engine_route.rst
   * - S19
     - The top's tree is balanced on placement estimates. On the global route the core reset's path to an input buffer's clock gate is launched 456 ps after the gate is clocked, since the gate sits high in the tree and the input gates are clocked early on purpose, and the merge collector's paths lose about 100 ps to skew.
     - serious
     - Open. The core reset's output registers are clocked 180 ps ahead of the register mean, and the register leaves are balanced again on the global route's parasitics, with the lanes' pins delayed to match: the reset paths left the worst list and the top went from −550 to −444 ps on its global route. The gated branches below the clock gates are not yet balanced, the tree is about 800 ps deep so that the derates cost about 75 ps where two registers share only the root, and the merge collector's worst path has 1,220 ps of logic and wire. The routed top read −540.6 ps at SS in sign-off (engine_signoff_1). The collector now compares a candidate with its list's 64th key in the grant cycle, and its paths read about −396 ps on engine_signoff_2, whose worst path (−584.9 ps) is again the core reset's, now to the query buffer's write gate over 1.3 ns of wire. The reset needs a register stage near each group of clock gates.
     - the top's global route and sign-off timing (runs/engine_route.rst)

Core reset distribution
-----------------------

The core reset tree (Specification, section "Core reset tree") changed the architecture after freeze, so its Specification and Interface were reviewed again in the same way, from the requirements, the plan and its review. Findings S20 to S41 came from that review. Edges are ``core_clk`` edges counted as the Interface's section "Resets" counts them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S20
     - The Interface said the readies and valids are low for as long as ``rst_n`` is low, but the port registers are cleared only at edge 4, so they run through edge 4 and a transfer at edge 4 is legal. They also stay low through edge 4 after release, two tree stages after the synchronizer.
     - serious
     - The Interface gives the port behaviour by edge only: running at entry edges 1 to 4, low from entry edge 5 to release edge 4, running from release edge 5, unknown at power-up until edge 5.
     - ``+test=core_reset`` (ports at edges 1 to 5, first access at release edge 5 after each reset), the bench's port check at every reset of every run
   * - S21
     - The tree timing table puts the distribution's leaf 323 um from ``dist_valid[2]``, above the stated limit of 300 um from a leaf to every register it resets.
     - minor
     - The limit is 400 um, which leaves about +150 ps by the table's figures.
     - open: no placement of the tree has been made, and the next placement and timing run of the top must check the limits
   * - S22
     - The window for a ring read that a core reset meets ignored the core's clock insertion (about 815 ps) and the flag's path (up to 943 ps). With edge 5 at 49.0 ns at the ``clk`` pin and byte 5 sampled at 50.0 ns, the ring can still see the old flag and answer opcode 2 where opcode 3 was promised. The error flag's crossing had no row in the crossings table.
     - serious
     - Opcode 3 when edge 5 comes at least two core periods before the ring edge, the old value when it comes more than one period after, either in between, for any ring insertion below 1.7 ns. The crossings table has a row for the flag. The bench places edge 5 three core edges before byte 5 or two after.
     - ``+test=core_reset``, ``+test=ranges`` (zero-delay RTL). Open: the ring domain's insertion is not measured, and no gate-level run with delays places edge 5 inside the window.
   * - S23
     - A ring packet whose byte 0 comes at ring release edges 1 to 3 meets a node still in reset, so "the first packet after release is handled" cannot hold. A pulse of one sampled ring edge lets ``ring_out_valid`` run again at edge 4 from the state before the reset, and a packet leaving at entry is cut short.
     - serious
     - The Interface drops a packet whose byte 0 is sampled at release edges 1 to 3, handles the first one from release edge 4 after an idle cycle, and asks for ``ring_rst_n`` pulses of at least 3 ring cycles. The node's framing runs on through its reset, so back-to-back packets are not misframed.
     - ``+test=ring_reset`` for the straddling packet. Open: back-to-back packets across a release, pulses of 1 and 2 ring cycles, and how a downstream node treats a packet cut short are not tested or specified.
   * - S24
     - An id outstanding before a core reset gets no ``m_res_tlast``, so by the Interface's rule a descriptor reusing it after the reset is a duplicate, while the engine takes it.
     - minor
     - From entry edge 1 every outstanding query is lost and every id is free (Interface, section "Resets").
     - ``+test=core_reset``, whose queries after each reset take ids that the reset freed
   * - S25
     - The host's streams across a core reset were not defined: vector beats of a descriptor taken at edge 4 sent after release would decode as a new packet, and attribute beats of a cut query would be matched to the next descriptor.
     - serious
     - After release the host starts each stream at a packet or query boundary and does not resume a cut packet or query.
     - the bench keeps this rule. Open: no run offers a beat at entry edges 1 to 4, since the bench ends its west streams at entry edge 1.
   * - S26
     - A result list cut by a core reset ends without ``m_res_tlast``, and nothing told the host to discard it.
     - minor
     - The host discards a list that has not reached its ``m_res_tlast`` (Interface, section "Resets").
     - ``+test=core_reset`` (reset while a list is part-way out)
   * - S27
     - If ``m_res_tvalid``'s register sat behind the result's output gate, forced open only from a leaf, then with ``m_res_tvalid`` high and ``m_res_tready`` low at edges 3 and 4 the gate gives no clock at edge 4, the clear is missed, and the entry is transferred at edge 5.
     - serious
     - The four port registers are clocked by ``clk`` with no gate, in the RTL and in the Specification. Their data registers stay behind gates.
     - ``+test=core_reset`` (``m_res_tready`` low at edges 3 and 4 and high at 5). A copy of the RTL whose result port valid took its reset from the result's leaf failed that run at edge 5.
   * - S28
     - No rule covered a ring access to a core register just after ``rst_n`` is released, while the ring still sees the core in reset.
     - minor
     - Such an access is answered with opcode 3 until the ring node sees the release, up to three ring edges after release edge 4, and normally afterwards. The first read that the core completes clears its error flag.
     - ``+test=core_reset`` reads every core register after each release. Open: no read is placed in the first ring cycles after release.
   * - S29
     - A ring reset that overlaps the core's release can change ``GATHER_DEPTH`` while the core samples it, and the core can load a mix of bits, for example 0 (256 credits) or 96 from a depth of 64.
     - serious
     - A ring reset ends at least 5 ring cycles before the release of ``rst_n`` or starts after it (Interface, section "Resets").
     - not tested: no run overlaps the two resets
   * - S30
     - The gather fabric's reset was not given in edges: requests can appear at entry edges 1 to 4, and credits sampled up to release edge 4 are lost.
     - minor
     - The fabric forgets every request made before entry edge 5 and sends nothing for them from release edge 5, and credits count from release edge 5.
     - the bench's fabric model, which drops requests made while ``rst_n`` is low, in ``+test=core_reset``. Open: a fabric that serves a few cycles after ``rst_n`` falls is not modelled.
   * - S31
     - A minimum pulse of 3 core cycles has no margin: with both ends in a setup window it gives 2 clean low samples, exactly the bound of 2, and at 1 sample the top would count a landing credit that a lane sent before its own reset.
     - serious
     - The minimum pulse stays at 4 core cycles.
     - ``+test=core_reset`` (a 4-cycle pulse in mid-traffic). Open: no negative run with a pulse of 1 or 2 edges.
   * - S32
     - Several host rules (clocks running in reset, no ``GATHER_DEPTH`` write near the release, queries lost at a reset) stood only in the Specification.
     - minor
     - The Interface's section "Resets" lists every host rule once, and the Specification refers to it.
     - the bench keeps every rule
   * - S33
     - A stale return that arrives after its slot has been given to a new row is scored as that row, and whether a dropped stale beat gives back its landing credit is not stated.
     - minor
     - None in the design. The fabric's reset keeps every return from before a core reset away.
     - open: 9 or more stale beats for one lane followed by a real return are not tested
   * - S34
     - The ring's core read handshake is compared with the 12-cycle ring delay, but its deadline is byte 5, four ring cycles after the address byte, and a slow acknowledge synchronizer can miss it.
     - minor
     - None yet.
     - open: no timing run or bench case for the slowest read
   * - S35
     - The core's read data register is not cleared, but its gate is forced open from edge 6 of a reset, so it reloads cleared values one edge after the error flag is set, and a cleared bit could reach the ring ahead of the flag.
     - minor
     - None yet. The Specification states the hazard.
     - open: the crossing's bound alone does not order data and flag
   * - S36
     - The lane's own reset distribution (one register per lane to about 14,800 flops) is not described.
     - minor
     - None. The lane RTL is unchanged.
     - open in the documents. The lane's sign-off run lane_signoff_5 passes setup and hold with it.
   * - S37
     - Which outputs the four-state reset simulation must see known, and from which edge, was not stated.
     - minor
     - The Verification test plan lists them.
     - the four-state reset simulation (``make reset-x``)
   * - S38
     - The Specification restated the read-meets-reset rule without its uncertain window, and the host rules appeared two or three times.
     - minor
     - Each rule stands once, in the Interface.
     - document review only
   * - S39
     - The tree timing table's clock-gate rows took a gate setup of about 65 ps against the stated worst of 70 ps.
     - minor
     - The rows read +117 ps and +197 ps.
     - document review only
   * - S40
     - The spine count still had one lane reset net where the tree puts four core reset nets across the query buffer's cut.
     - minor
     - 930 signals, which need a spine of at least 63.2 um. The spine is 99.9 um.
     - document review only
   * - S41
     - ``GATHER_DEPTH`` named both the request buffer depth and the ring register, and the credit counter's margin was argued from release edge 4, where the value that matters is the one sampled at release edge 2.
     - minor
     - The package constant and the ring register are told apart, and the margin is argued from release edge 2.
     - document review only

Merge collector and fold
------------------------

The re-pipelined merge collector and fold (Specification, section Merge unit, and its entry in section Die) had the same kind of review before its RTL was written, by working cases through the text and through small models of its equations. Findings M1 to M10 came from it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Collector 1 holds 10, 30 and 50. Candidates 20, 40 and 35 are taken in cycles −1, 0 and 2. The select stage is empty in cycle 3, so a ``placed_one`` and ``placed_two`` pair gated by the select's valid bit does not shift, and 35 is corrected in cycle 4 with the position of 20 instead of 40, which is not a step. A random model of take patterns failed 621 of 3,000.
     - serious
     - The pair shifts in every cycle outside the valid gating, and an empty or dropped select shifts in zero, so ``placed_two`` is always the select result of two cycles earlier.
     - ``+test=gaps`` (spacing rounds), the RTL's step and ``placed_two`` assertions. A copy with the gated pair failed five runs on the step assertion, and three on the list compare with assertions off.
   * - M2
     - The text did not say when a query id starts in the merge unit. A reused id whose first candidate is compared before the start would be dropped against the earlier query's 64th key, and a first full list whose 64th distance equals the earlier one would send no threshold.
     - serious
     - A query id starts in the cycle after ``start_valid``, and its 64th key, which is also the threshold's change reference, is set to the empty key at the end of that cycle.
     - ``+test=falling`` (reuse round: the same query again with its id, then 40 farther rows, each in the cycle after the earlier ``m_res_tlast``)
   * - M3
     - The latency script as described would fail on any list that is not full, since its pass 7 sends no threshold.
     - minor
     - The script measures only the pass-7 cycles that send a threshold (``last_changes``), counts the others apart and fails when the isolated run shows none on a list that is not full.
     - ``scripts/latency.py``: 4 cycles over 922 updates, 116 of them from sweeps that a chained sweep followed, 1,506 sweeps on lists not full
   * - M4
     - Whether a collector's count is of grants or of keys, and whether a dropped candidate gives its place back, was not said. With 8 grants and 3 drops the batch closes with 5 keys.
     - minor
     - The count is of grants, and a dropped candidate keeps its place.
     - not tested, since no run sees batch sizes. The bench checks the lists.
   * - M5
     - A batch could close only with none of its candidates in the stages, so a collector granted every other cycle never closed early, and a close at *s* + 6 or *s* + 7 missed the chained launch, which must come exactly 8 cycles after the sweep ahead.
     - serious
     - A batch may close with candidates in the stages, and the launch and the discard wait for them. Early close comes 4 cycles before the batch can launch, or exactly 4 cycles after a launch of its list for a chain.
     - ``+test=back_to_back`` 2.303 cycles per distance (2.331 before), ``+test=bunched`` 2.942, ``+test=falling`` 3.57, ``+test=workload`` 2.019, and ``+test=lists``, whose list fed by all four lanes works off the backlog of a swap only by chaining
   * - M6
     - The new fold's rate was neither modelled nor measured, and every batch now sweeps all 8 chunks, where the plan starts at the first chunk that the batch changes. Changes after freeze did not list it.
     - minor
     - Listed in the Specification's Changes after freeze. The rates are measured by the top-level bench.
     - the rates of M5. The unit bench of the earlier fold is not in the repository and was not run again.
   * - M7
     - The change leaves the candidate transport (−369.8 ps), the core reset to the merge unit's clock gates (−447.0 ps), the mover (−273.8 ps) and the work flags (−89.1 ps) as they were on engine_signoff_2, and the vector latency has no cycle left to pay for a register on the transport.
     - serious
     - Open.
     - a timing run of the merge unit alone and then of the top, which has not been made
   * - M8
     - The stage estimates did not follow their own prices. The take stage's 64th-key path prices at 795 ps, over the 767 ps, the fold launch at 690 ps and the select at 8 cells and 692 ps, and the compare stage has 11 comparators, not 10.
     - minor
     - Recomputed in the Specification, section Stage timing.
     - open until the timing run of M7
   * - M9
     - An empty-batch discard had no stage condition. A batch whose only candidate was granted in the cycle of its close reads as empty until that candidate's select, and a discard before then would lose the key.
     - minor
     - The discard waits, like the launch, until none of the batch's candidates is in the take, compare or select stage.
     - the RTL's assertion that no collector is freed while one of its candidates is in the stages, in every run
   * - M10
     - The Specification gives no value for the Interface's ``CAND_DEPTH``.
     - minor
     - Open, outside this change.
     -

Returns passing in the input buffer
-----------------------------------

The west input buffer of 8 beats, in which a return may pass the held returns of other lanes (Specification, section "Return order and the landing FIFO", and its entry in section Die), changed the ingress after freeze. Its RTL and the bench's traces were worked through in the same way, case by case against the requirements, the plan and the findings above. Findings V1 to V5 came from it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The bus data now passes a select of 8 entries and a choice between the pick and the captured beat, and the choice depends on the captured return's lane, the lanes of the held returns and the lane's landing credits. The pick for the next cycle depends on the same choice, on the late ``return_take`` and on the credits. The path runs from the input registers in the west column to the shared spine register in the middle of the spine, where the 2-beat buffer had only a 2:1 select by a register. The ingress synthesized and placed alone (runs/attr_alone.rst, section Returns passing in the input buffer) had 369 ps of logic to ``return_data`` against 178 ps, and 727 ps from ``written_q`` to the pick's lane register.
     - serious
     - The wide selects take registered one-hot selects (the write register and the pick registers), the captured beat's lane and first-beat flag are decoded per entry, the pick keeps its lane in a register and ignores the query decision, and the credit flags compare the counter itself. The ingress alone went from −1,045 ps to −364 ps in that run, against +41 ps for the 2-beat buffer. Open until the top is placed on this RTL.
     - placement of the top (not run on this RTL)
   * - V2
     - With returns passing each other, the lanes' early landing credits (rule 5 of the tile-buffer schedule) no longer show in any rate: the model gives 2.000 at the west port and 2.002 at the lanes with or without them, so the workload's bound no longer fails a lane that loses them.
     - minor
     - None in the design. The rule stays, since it costs a few cells and the lane is hardened. A lane mutant in the early-credit logic is caught only if it breaks the landing FIFO's own assertions.
     - mutant check at the lane
   * - V3
     - ``+test=falling`` is slower: 3.72 to 3.87 cycles per distance over six seeds against 3.57 to 3.78 in stream order. The run is bound by the merge unit on one query, and the returns of lanes 0 and 1 now reach their lanes in a different order while the merge unit backs up.
     - minor
     - Open. The cause inside the merge unit has not been traced. Every result still matches the bench's model.
     - ``+test=falling``
   * - V4
     - The buffer adds 6 entries of 523 bits (3,138 flip-flops), an age matrix and the selects to the top, whose cell count is already over its size bar.
     - minor
     - None. A buffer of 6 beats gives the same 2.000 at the west port in the model but 2.088 for runs of eight against 2.027, so 8 is kept.
     - synthesis of the top (not run on this RTL)
   * - V5
     - With 8 beats in the input buffer a burst of query packets enters at one beat per cycle, and the ingress then asks for the query buffer's port in every cycle. A granted write keeps a delivery read off the port in the next cycle, so reads wait until the burst is written, up to 16 cycles for 8 beats. In ``+test=back_to_back`` (seed 11) the first descriptor, taken at cycle 119, went to the lanes at cycle 151 against 133 with the 2-beat buffer.
     - minor
     - Open. The cost lies within the seed-to-seed spread of ``+test=back_to_back``. Letting a waiting read take the port after a set number of writes would bound it.
     - ``+test=back_to_back``

Duplicates and query delivery
-----------------------------

Two changes to the ingress, the attribute steering and the distribution after freeze came from failing cases in simulation: the retirement of an id that has too many duplicates waiting (Interface, section Outstanding queries), and the places that a lane keeps for queries whose range misses its rows (Specification, section Return order and the landing FIFO). Findings Q1 and Q2 are those cases, and Q3 is what the second change leaves open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - With the attribute stream held, two live queries (ids 1 and 6) over all of lane 0 with about 4,000 survivors each, 255 duplicates of id 1, a 256th and legal queries 2, 3 and 4 back to back. The 256th duplicate held ``s_vec_tready`` low until attribute beats came, the lanes took attribute beats only as their gather returns came in, and those returns queued behind the held duplicate. With the attribute stream started 200 cycles later, query 6's attribute beats stopped at 274 of 2,048 and nothing moved again. Any finite count reaches this case.
     - serious
     - A duplicate that finds 255 dropped queries of its id waiting retires the id until the next core reset. Every later descriptor of the id is dropped and counted, and every attribute beat of the id is dropped except those of the query that was outstanding when it retired, so the count never grows past 255 and nothing waits on a duplicate. The ingress reports each descriptor to the steering when it judges it at its transfer, so the count is exact at that judgement. 8 retired bits and a 9-bit sum and compare per id.
     - ``+test=duplicate``, ``+test=held_duplicate``, ``make steer-drops`` for the count's limit. Open: no bench run reaches the count, and ``make steer-drops`` holds the retired bits at zero.
   * - Q2
     - Eight queries outstanding, two on every lane, each over 8,192 rows of one lane with rising norms (``+test=rate_rising``). A lane took every query against a free query register, so each lane that a query missed took it only when its own work next freed a register, and each at its own time. A query then cost the bus up to 12 cycles against its 3 beats at the west port, and since the port and the bus each move one beat per cycle, the input buffer kept the difference and the port refused a return for each extra cycle. In the 40,000-cycle window the bus carried 96 query beats against 24 at the port, 72 to 77 cycles refused a return, and the run gave 2.0036 to 2.0039 cycles per distance without the query beats over seeds 15 to 20, against the 2.0 of requirement 3.
     - serious
     - A lane takes a query that misses its rows against one of the two places that it already keeps for such queries beside its query registers. The ingress marks the lanes that a query misses when it accepts the query, and the distribution keeps a credit count of each kind for every lane and tells the kinds apart by the id of the lane's end. Every lane is then ready for a query when the lane that works on it is, so a query costs the bus three cycles. 2.0000 to 2.0003 over seeds 15 to 26 with 0 to 7 refused cycles, for 80 flip-flops. ``+test=back_to_back`` gives 2.246 to 2.563 over seeds 11 to 14 against 2.251 to 2.931, and ``+test=workload``, ``+test=bunched`` and ``+test=falling`` give the same figures as before. ``+test=rate_random``, which the merge unit bounded, gives 2.0000 to 2.0008 at seeds 15 to 22 with the four resident lists (S7, L1 to L6).
     - ``+test=rate_rising``, the distribution's assertion that every query credit comes with an end, and the lane's assertions on its registers and its places for missed queries
   * - Q3
     - The lane never held a missed query while both of its registers were busy before this change, because the top's single credit count of 2 covered both kinds, so the lane's sign-off runs never saw its places for missed queries beside two loaded queries.
     - minor
     - None in the lane, which is unchanged. Its own assertions fail a third missed query and a loaded query without a free register, and the distribution asserts that every query credit comes with an end.
     - the lane's bench through this top: its twelve runs pass, and ``+test=outstanding``, ``+test=back_to_back`` and ``+test=ranges`` deliver missed queries to lanes with both registers busy. Open: no run has two missed queries waiting in one lane at once, so the second place and a credit count of zero are not reached, and the lane's coverage and mutant draw have not been run on this top. The top's rule for which lanes a query misses has no check of its own: a copy of the ingress that took the first lane of every range as missed passed ``+test=outstanding``, ``+test=ranges``, ``+test=workload``, ``+test=bunched+back_to_back`` and ``+test=rate_rising``, since with two places of each kind a lane is never sent a third query of one kind, and a wrong kind only shows when a lane is sent more than two queries that it works on.

Four resident lists
-------------------

The four resident lists (Specification, section Merge unit, and its entry in section Die) changed the architecture after freeze. Their RTL was worked through in the same way, case by case against the requirements, the plan and the findings above, with counters added to a copy of the RTL that the repository does not keep. Findings L1 to L6 came from it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A swap during a flush. Query 3 finishes while a batch of query 5 waits for its list, and the flush of slot 2 ends in cycle *t*. The eviction choice registered in that cycle still sees slot 2 holding query 3's list. With slot 0 idle, launched longer ago and holding a list whose query has nothing in flight, a swap starting in cycle *t* + 1 stores slot 0's list for 33 cycles while slot 2 stands empty.
     - minor
     - A swap waits a cycle after a job ends, so the choice sees the flushed slot as empty.
     - not covered. Over the twelve runs, a copy of the RTL without the wait started 67 swaps in the cycle after a job, 64 of them in ``+test=falling+isolated``, and none of them stored a list for nothing.
   * - L2
     - A list that finishes while its swap runs. Query 6's list is evicted by a swap that stores it and then clears the slot for a new query, and query 6 finishes during the store. If the list counted as stored only when the job ends, it could not be sent during the 32 cycles of the clear, although the heaps already hold it and the clear leaves them free.
     - minor
     - The list counts as stored at the end of the cycle that writes its last pair, and the result reader's first read comes at least two cycles later.
     - ``+test=rate_rising+rate_random``, whose lists are checked by the bench. A copy of the RTL without the change held finished lists back for 117 cycles in that run, and no other run evicts a list whose query then finishes.
   * - L3
     - A core reset while the mover is part-way through a store, a load or a clear leaves part of a list in the heaps and a mixture of two lists in a slot.
     - minor
     - None needed. The reset returns the mover to idle, marks every list empty and every slot free, and every slot is cleared or loaded before its next sweep, so no half-moved key is read.
     - not covered: none of the twelve runs resets the core while the mover works, with two slots or four. A copy of the bench that did so in a store, its last write, a load, its drain and a clear passed at three seeds, but it also passed with the mover's own reset removed, since the job always ends before a new query needs the mover.
   * - L4
     - All eight queries passing at once. Every lane is between its two queries, so eight lists take candidates, four of them resident. Each batch of the other four waits for a swap of 67 cycles, and a lane whose candidate finds no collector waits. In ``+test=rate_random`` this happens where all four lanes move to their next queries together, and a lane waits for a collector in 273 to 1,135 cycles of the 40,000 at seeds 15 to 20.
     - minor
     - At first none, since the lanes' candidate FIFOs absorbed the wait at seeds 15 to 20. Longer windows and more seeds showed runs where they did not (findings D2 and D3), which the fold's order, the eviction rule and six collectors now mend.
     - ``+test=rate_random``, ``+test=rate_together``
   * - L5
     - The two slots added to the merge unit hold 4,992 flip-flops, and Yosys counts the unit at 47,063 generic cells against 36,760, so the top's own logic grows to about 94,000 cells and by about 2,500 um² in the spine.
     - minor
     - None. With three slots a copy of the RTL gave 2.018 cycles per distance in ``+test=rate_rising+rate_random`` at seed 15 and 2.005 at seeds 16 to 18. A swap cannot be much shorter, because it moves 128 entries through the two single-port heaps, one entry per word. The size check plans 128,000 cells for the top.
     - engine_synthesis_5: 97,414 cells for the top's own logic against 81,940, and engine_synthesis_7: 104,014 with six collectors (finding D3). The first pass of the global route overflowed in the merge unit's region (engine_grt_41, 1,036, 965 of it on M6) because the clock had only M6 to run east-west there. With M4 open to the clock the same tree routes with an overflow of 90 (engine_grt_46). Open: no top with six collectors has been placed or routed
   * - L6
     - The fold's input register now selects one of four slots or the write-back register, the write-back drives chunk 7 of four slots, and the mover's pick selects one of four slots, in a unit whose paths missed setup by up to 100.6 ps on the routed top (engine_signoff_3). The mover's path to the heap SRAMs' data pins had missed by 273.8 ps on engine_signoff_2.
     - serious
     - The mover's pick is registered before the SRAM write, the slot tests of the launch and the early close are registered flags, and the eviction choice is registered. Priced as in the Specification's section Stage timing, the new and changed stages take 379 to 586 ps.
     - engine_place_23 and engine_grt_41: the merge collector reads −38.0 ps placed and −102.7 ps after the route hook, and the worst endpoints lie in the attribute steering when placed and at lane 3's distribution inputs after the hook. Open: no detailed route

Distance rate across seeds
--------------------------

The rate workloads had been judged at one seed each over 16,000 cycles. Measured over 40,000 cycles at many seeds, both still crossed the bound of 2.001 cycles per distance at some of them, and two directed runs were written to show each cause on its own (Verification test plan, section Rate seeds). Findings D1 to D4 came from tracing those runs on copies of the RTL with counters that the repository does not keep.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A lane whose returns come late for a while. The round-robin gather arbiter gives every lane a quarter of the requests whatever it lands, so the lane later gets back more returns than it lands, and the lanes' backlogs drift apart until one lane's returns fill its landing FIFO and the west input buffer. The port then refuses returns while the fabric holds due rows of other lanes. ``+test=rate_random`` gave 2.0011 at seed 34 with 23 such cycles.
     - serious
     - The gather arbiter counts the beats committed to each lane, two for each request and less one for each landing credit, and grants the requesting lanes with the fewest first (58c15fd, with the grant order registered since, 52 flip-flops). A flag of landing backlog from the ingress made the rate worse, since it sees a lane only after its requests have crossed the fabric.
     - ``+test=rate_bunched_lane`` (2.0671 at seed 17 before, 2.0002 after) and ``make rate-seeds``
   * - D2
     - The oldest closed batch waits 67 cycles for its list to be swapped in, and every later batch waits behind it, including full batches of resident lists. Resident batches still filling cannot close, and the mover evicts lists whose batches are waiting, which come back with the next swap. At seed 43 of ``+test=rate_random`` the mover ran 13 jobs back to back, and no return was due in 145 cycles (2.0077).
     - serious
     - A later batch whose list is resident goes ahead of a waiting one, batches of resident lists close early while the oldest waits alone, and the mover evicts only lists without a batch (a1bc6b9, 7 flip-flops). Each query's batches still sweep in closing order, which the RTL asserts.
     - ``+test=rate_random`` at seed 43 (2.0004 after), outside the seeds of ``make rate-seeds``. No run of the twelve fails on this rule alone.
   * - D3
     - All four lanes change queries together. Each lane passes the last few candidates of its old query for several hundred cycles after the first ones of its new query, and by then the old lists are out in the heaps. Their batches hold collectors while they wait, the new queries find no collector, and the lanes stop requesting. ``+test=rate_together`` gave 2.0704 at seed 18 with D1 and D2 mended.
     - serious
     - Six batch collectors in place of four (c4e06f8, 675 flip-flops and about 7,300 cells by Yosys's count), so the two extra ones take the old queries' last batches, which then wait to be stored once when their queries end. With more collectors than slots, the argument that a swap's wait always ends with the sweeps in flight no longer holds. The wait now ends when a lane stops sending one resident list candidates for the length of a sweep, at the latest at that query's end, which is argued in the Specification and seen in every run but not proven.
     - ``+test=rate_together`` (2.0004 after at seed 18, 1.9999 to 2.0010 at 18 seeds)
   * - D4
     - A fabric that holds one lane's due rows much longer than its latency. The rows that the lane had in the fabric when the hold began all fall due together when it ends.
     - minor
     - None. Holds of 128 cycles in turn pass, and holds of 256 cycles give 2.0005, 2.0005 and 2.0144 at seeds 21, 25 and 29. Bounding each lane's committed beats would starve a fabric with more credits or longer latency, which the Interface allows.
     - not covered: ``+test=rate_bunched_lane`` holds for 128 cycles

Closure classes
---------------

The first whole sign-off runs (lane_signoff_5 and engine_signoff_2) left eleven classes of violation. Each was taken to its cause, and this table gives what was changed for each, the test or run that covers it, and what is still open. Runs are rows of runs/runs.csv. The eighth build of the top (engine_place_17, engine_cts_13, engine_grt_30 and engine_route_7) was made at 439e267 and f3d743b, before the rate change of class 11. The ninth to twelfth builds (engine_place_18 and 19, engine_cts_14 to 18, engine_grt_31 to 34) hold the rate change and were judged at the global route; none was routed in detail. The thirteenth (engine_place_20, engine_cts_19 and 21, engine_grt_35) was placed and given its tree on the lane's interim views and routed on its final ones.

.. list-table::
   :header-rows: 1
   :widths: 4 20 36 24 16

   * - class
     - violation
     - change
     - covered by
     - status
   * - 1
     - core reset distribution, the worst setup path (−584.9 ps), the clock slew and pulse width at the synchronizer, the shift-mode miss into the ring node
     - a two-stage synchronizer, five region registers and 21 leaves, every load at the same depth, and no reset register clocked early (findings S20 to S41)
     - ``+test=core_reset`` and ``+test=ring_reset``, the four-state reset check, engine_cts_13 (no early reset clocking), engine_grt_30 (no reset path among the worst 40)
     - closed in the RTL; on the routed top built by ``make`` (engine_signoff_3) the clock slew and pulse width at the synchronizer pass, and two reset leaf registers still miss setup by 42.5 and 46.7 ps (engine_probe_5)
   * - 2
     - merge collector insertion (about −396 ps) and the fold's mergers (−369.6 ps)
     - take, compare and select stages with the position corrected for the two candidates ahead, and a fold with one compare-exchange level per stage (findings M1 to M10)
     - ``+test=gaps``, ``+test=falling``, ``+test=back_to_back``, ``scripts/latency.py`` (4 cycles), engine_place_17 (+1.7 ps), engine_grt_30 (collector paths at about −241 ps on the route, inside the clock's spread of class 6)
     - open until the route's clock is fixed (class 5)
   * - 3
     - attribute bus into lanes 2 and 3 (flat −327 and −446 ps)
     - two register stages along the spine under lanes 1 and 3, with the steering's early lane mask and the credit pulses held halfway
     - ``+test=workload`` (8.0 rows per cycle), engine_place_15 and engine_place_17
     - flat timing on the top built by ``make`` (engine_measure_1): the worst input setup paths into lanes 2 and 3 are now the distribution's data (+57.0 and −76.2 ps), not the attribute bus
   * - 4
     - lane candidate and gather outputs into the top's buffer clock-gate enables (flat −33 to −167 ps)
     - the buffers' clock gates open from the FIFO's own state and its pop, so a lane's valid reaches only flip-flop inputs
     - latency of 20 cycles by count, in the bench and by the RTL's assertion; engine_grt_30 still shows the gather request buffers' head gates at −246 to −282 ps on the route
     - open on the route
   * - 5
     - placement estimates 400 ps kinder than the global route
     - signal wire estimated at its measured routed RC, the clock trunk on M5 to M7, 10% of M4 to M7 held back (engine_grt_24), port budgets read again on the routed tree, setup repaired on the route's wires
     - engine_grt_22 to engine_grt_28, engine_cts_13 (+2.0 ps) against engine_grt_30 (−327.4 ps before and −234.7 ps after the route's repair), engine_probe_1
     - three attempts made: the signal estimate (engine_grt_24), the clock wire at 1.9 times the M5 to M7 mean (engine_grt_31 to 33; on engine_probe_2 the route is 0.84 of it on the leaves), and the vector buffer's entries out of the west strip (25,710 overflow to none, engine_grt_31 and 32); open on its pending row: the route still reads −225.8 ps before its repair against −29.4 ps after the tree (engine_cts_17, engine_grt_33), since the leaf drivers arrive between 148.6 ps earlier and 7.4 ps later than estimated from net to net
   * - 6
     - the top's clock tree (leaves near 800 ps, 2,409 and 255 delay stages on the route, port skew, ``u_lane1`` ahead)
     - the lane pins on a tree drawn from the floorplan with the same four buffers and wire to each, the early reset clocking removed
     - engine_cts_13 (lane pins 257.0 to 258.2 ps, leaves 529.7 to 555.0 ps with 909 stages), engine_grt_30 (lane pins 394.6 to 415.6 ps, leaves 610.2 to 754.2 ps and 2,340 and 117 stages)
     - three attempts made: the drawn lane tree (engine_cts_13), the clock estimate at the routed RC (engine_cts_15 to 17: leaves 719.5 to 779.1 ps), and the route's balance behind the registers alone (engine_grt_33: leaves 748.1 to 786.3 ps and 814.0 ps at most, against 956.5 ps in engine_grt_32); then clock gates copied ahead of their subtrees' branches and balance stages put ahead of gates whose leaves are all early (engine_probe_3, engine_cts_21: the write gate's clock pin had been 330 ps ahead of its registers; setup −0.01 ps after the tree and −21.1 ps on the route against −89.6 ps, engine_grt_35; built by make on the final views, −31.3 ps, engine_grt_37); routed in detail (engine_route_13) and signed off at −138.7 ps setup against −584.9 ps (engine_signoff_3), with 3 clock pins over the clock-slew limit against 215 and the port skew passing; open on its pending row: the route still needs about 1,500 leaf stages, the lanes' clock nets' double-width rule leaves 64 Rect Only violations on M5 (engine_route_13), and the BUFx4 stages that balance at the slow corner leave fast-corner skew that costs hold
   * - 7
     - hold (−45.2 ps after the tree, −138.0 ps in sign-off), EST-0104 in the route hook
     - hold repaired with both corners after the tree to a 25 ps margin; the cause of EST-0104 (nets marked by odb edits, which only a placement estimate clears) fixed in the hook
     - engine_cts_13 (8,633 buffers, −31.1 ps), engine_grt_29 (hold repair on the route too slow, stopped), engine_grt_30 (no EST-0104)
     - three attempts made: hold repair after the tree to 25 ps with both corners (engine_cts_13), hold repair on the global route (engine_grt_29, too slow), and no input register clocked ahead (engine_grt_34: −100.3 ps, TNS −6.5 ns, against −252.4 ps and −107.3 ns in engine_grt_33); then delay stages of their own at the scan inputs on the route (engine_grt_35: 1,758 inputs, none left), and at register data and lane inputs as far as setup allows (engine_grt_36: −23.7 ps, TNS −0.5 ns, against −113.9 ps and −26.4 ns in engine_grt_35, for 9 ps of setup; built by make, −10.8 ps and TNS −0.1 ns, engine_grt_37); routed in detail, hold reads −51.1 ps at FF over 269 endpoints against −138.0 ps (engine_signoff_3); open on its pending row: what is left has no setup room, the hold buffers fill the west port strip to 93% and leave 30 router violations there (engine_route_13), the tree's repair stops with RSZ-0064, and the lane's chains are not yet stitched by leaf; on the fifteenth build, with the 44 ps lane OCV margin, the tree's and the hook's stages for lane 0's distribution inputs and lane 1's attribute inputs stand at their pin edges, and the detailed route did not converge there (engine_route_15, engine_probe_7); since f797418 the tree's hold buffers are taken off the paths into the lanes before the route and the hook's lane chains are strung towards their drivers (engine_grt_40: −77.1 ps hold and −89.9 ps setup on the global route, the worst hold at the query buffer SRAM's write data, which the hook does not reach)
   * - 8
     - slew and load (1,450 pins), ``scan_out[8]`` without a port buffer
     - slew and load repaired on the route's wires at a 20% margin; each top scan output gets a port buffer after stitching
     - engine_grt_30 (544 slews and 6 loads, 880 buffers), engine_place_16 and engine_place_17
     - open on its pending row: 61 signal slews over the limit at SS (worst 0.436 ns) against 1,450 on the routed top built by ``make`` (engine_signoff_3)
   * - 9
     - the last violations by ECO
     - ``make engine-eco``; since 0932687 the nets that its clock edits change are estimated and the rest keep their extracted parasitics, since it stopped with EST-0104 without that
     - engine_probe_6, a trial on the fifteenth build's global route with placement estimates (−87.0 ps setup and +1.6 ps hold, 3,207 clock stages and 1,412 hold buffers, nearly every net routed again); not run on a routed top
     - open
   * - 10
     - lane mutants, 24 of 30 against 26
     - better tests looked for; none reaches the six survivors with legal input, and patience does not reach the proofs
     - lane_mutants_1, lane_mutants_2, lane_signoff_6
     - open on its pending row
   * - 11
     - rate, 2.019 against 2.0 cycles per distance
     - returns may pass held returns of other lanes in an 8-beat west input buffer, and lanes with half their landing credits are served first (findings V1 to V5)
     - engine_rate_2 (``+test=workload`` 2.001), engine_rate_mutants_2, lane_rate_2
     - open on its pending row: the queries' own beats on the bus keep the workload at 2.001; in the flow the vector buffer's 4,184 entry registers first filled the west port strip (25,710 overflow, engine_grt_31) and are now left to the placer (engine_grt_32 and 33, no overflow), and its clock-gate enables are the worst setup paths on the route (−123.3 ps)
