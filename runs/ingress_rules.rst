Ingress rules, rate workloads and the lane OCV margin
====================================================

Duplicates and STATUS
---------------------

The ingress judged a descriptor's id, and set its STATUS bit, when the descriptor reached the head of the query
path. Query beats drain one every two cycles behind the beats ahead of them, so both came up to about 18 cycles
after the transfer. A duplicate sent just before the earlier query's ``m_res_tlast`` was then taken as a new query,
and STATUS lagged. The ingress now keeps a verdict for each input-buffer entry, made in the cycle after the edge
that takes the beat, against STATUS, which already holds every accepted id, queued or not (b659924).

The bench's new runs were written from the Interface and run on the RTL before and after the change
(engine_ingress_1):

.. code-block:: text

   before:  fail run/test=duplicate,seed=13: BENCH FAIL cycle 741: STATUS with a 16th duplicate held reads 2
            (00000002), expected 6
            fail run/test=held_duplicate,seed=14: BENCH FAIL cycle 7894: no transfer on any core port for 5000
            cycles with work pending
   after:   PASS  bench        16 of 16 items passed

Case A failed for *k* = 1 to 8 (a gather request for a row that no outstanding query waits for) and passed from 9
on, as the lag predicts.

Waiting duplicates
------------------

The steering counted 15 waiting dropped groups per id, and a 16th duplicate held ``s_vec_tready`` until its
attribute beats came. The host sends those after the live queries' beats, which wait for gather returns behind
the held beat, so the engine stopped for good. No finite count removes that for every host, because any bound can
be overrun while the attribute stream is held. The count is now 8 bits wide (83f08da), so 255 duplicates of one id
can wait, and the Interface states the remaining bound as a host rule. ``+test=held_duplicate`` passes, and
``make steer-drops`` follows the parameter (limit 255) with its failing copy still failing.

Rate workloads
--------------

``+test=rate_rising+rate_random`` measures the two workloads of eight outstanding queries, two a lane
(engine_ingress_1, seed 15):

.. list-table::
   :header-rows: 1

   * - workload
     - cycles per distance
     - pass fraction
     - what limits it
   * - rising norms, zero query
     - 2.005
     - 0.037
     - the west input buffer holding only returns of one lane with a single landing credit left
   * - random vectors
     - 2.104 (2.023 at seed 16)
     - 0.149
     - list swaps in the merge unit, with eight queries and two resident lists, and the lanes stalled behind their
       candidate buffers

Neither is mended. The Specification (section Merge unit, Rates) and the Design review's S7 give the
figures.

Retired ids, query delivery and four resident lists
---------------------------------------------------

The bench's ``+test=held_duplicate`` now sends 255 dropped duplicates of id 1 and a 256th behind two live queries,
and checks the id's retirement, and ``run_rate`` fails either workload above 2.001 cycles per distance without the
window's query beats, on a window of 16,000 cycles. On the RTL of 39dc7ab (engine_ingress_2):

.. code-block:: text

   held_duplicate  cycle 997: s_vec_tready held low for 100 cycles behind duplicates of id 1 (256 of 256 taken),
                   query 4 not taken
                   cycle 1378: ERR_QUERY after 256 duplicates of id 1 reads 255 (000000ff), expected 256
                   cycle 8521: no transfer on any core port for 5000 cycles with work pending, queries 1 and 6
                   behind 256 duplicates of id 1
   rate            rising workload: 2.0043 ... above the bound of 2.001
                   random workload: 2.1655 ... above the bound of 2.001

Three changes followed, each found by counting cycles in a copy of the RTL:

- A duplicate that finds 255 dropped queries of its id waiting retires the id until the next core reset (f46ab05;
  Interface, section Outstanding queries). The ingress reports each descriptor to the steering when it judges it,
  so the count is exact at that moment.
- The rising workload lost 72 to 77 cycles a 40,000-cycle window to query beats. A lane took a query that misses its
  rows only against a free query register, so the four lanes took one query at different times, and a query held
  the bus for up to 12 cycles against its 3 beats at the port. In 68 to 72 of the refused cycles the input buffer
  held returns of several lanes that all had landing credits, so the single-credit picture of the earlier record
  covered only 2 to 5 of them. A lane now takes such a query against one of its two places for missed queries
  (b418d5e), and every lane takes a query's beats in the same three bus cycles.
- The random workload waited for list swaps: 184 to 220 mover jobs of about 64 cycles in a 40,000-cycle window, and
  390 to 1,938 cycles with no return due. The merge unit now keeps four resident lists (dd3d68c), and the mover runs
  19 to 24 jobs with a return due in every cycle.

On the three together the bench passes (engine_rate_3, ``signoff run --only lock,design,bench``: 16 of 16 items,
43 s of runs), and the rate runs give, without the window's 12 query beats:

.. list-table::
   :header-rows: 1

   * - seed
     - rising
     - random
   * - 15
     - 2.0000
     - 2.0008
   * - 16
     - 2.0003
     - 2.0008
   * - 17
     - 2.0003
     - 2.0003
   * - 18
     - 2.0000
     - 2.0000
   * - 19
     - 2.0003
     - 2.0008
   * - 20
     - 2.0000
     - 2.0000
   * - 21
     - 2.0000
     - 2.0003
   * - 22
     - 2.0000
     - 2.0000

A window holds about 7,994 distances, so 2.0003 and 2.0008 are one and two distances lost at its edges. The
workload run stays at 2.001, held above 2.0011 by the queries' own beats, and the other runs give bunched 2.278,
back_to_back 2.253 and falling 3.715, the last above the Specification's 3.57 as before these changes (Design
review, V3). The top's mutant draw, coverage and the gate-level runs on this RTL come from the clean-clone run of
``.ci/run``; none of the three changes has been synthesized, placed or timed.

What is not covered: no bench run reaches the count of 255 while dropped queries are taking their beats, ``make
steer-drops`` holds the retired bits at zero, no run has two missed queries waiting in one lane, the rule for which
lanes a query misses has no check of its own (a copy that took the first lane of every range as missed passed five
runs), and no run resets the core while the mover works (Design review, Q1, Q3, L1 and L3).

Rates across seeds
------------------

Over the bench's 16,000-cycle window at seeds 15 to 22 both rate workloads met 2.001, but the window was short and
the seeds few. The bench now measures 40,000 cycles after the first 6,000, ``make rate-seeds`` runs the rising and
random workloads at 24 seeds, and two directed runs show each cause alone (0af78fb). On the RTL of e35c106
(engine_rate_4):

.. code-block:: text

   seed 34 random: 2.0011 cycles per distance without the query beats, 23 cycles refused, 23 with another lane's row due, 0 with no return due: FAIL, above 2.001
   RATE bunched_lane 2.0802 cycles per distance, 2.0671 without the 24 query beats and 227 held cycles (19229 distances from cycle 8088 to 48088)
   RATE bunched_lane 1287 cycles with a return refused, 1287 of them with a due row of another lane held, 0 cycles with no return due
   RATE together 2.1109 cycles per distance, 2.1078 without the 60 query beats and 0 held cycles (18949 distances from cycle 204557 to 244557)
   RATE together 0 cycles with a return refused, 0 of them with a due row of another lane held, 2041 cycles with no return due

Every refused cycle had one lane at 0 or 1 landing credits and its returns filling the input buffer while the
fabric held rows of the other lanes, whose counts the round-robin arbiter never looked at. The gather arbiter now
grants the requesting lanes with the fewest committed beats first (58c15fd). The runs with no return due came from
the merge unit while lanes changed queries: the oldest batch waited for a swap with every other batch behind it,
the mover evicted lists whose batches were waiting, and the last batches of the queries that lanes were leaving
held the collectors. The fold now lets later batches of resident lists go ahead of a swap, the mover evicts only
lists without a batch (a1bc6b9), and there are six collectors (c4e06f8).

.. list-table::
   :header-rows: 1

   * - run, cycles per distance without the query beats
     - e35c106 (engine_rate_4)
     - 58c15fd, arbiter alone
     - c4e06f8 (engine_rate_5)
   * - ``make rate-seeds``, rising, seeds 15 to 38
     - 2.0000 to 2.0006
     - 2.0000 to 2.0001
     - 2.0000 to 2.0001
   * - ``make rate-seeds``, random, seeds 16 to 39
     - 2.0000 to 2.0011 (seed 34 fails)
     - 2.0000 to 2.0119 (seed 28 fails, 235 cycles with no return due)
     - 2.0000 to 2.0007
   * - ``+test=rate_bunched_lane``, seed 17
     - 2.0671
     - 2.0000
     - 2.0000
   * - ``+test=rate_together``, seed 18
     - 2.1078
     - 2.0704
     - 2.0004

At c4e06f8 the sweep over seeds 1 to 110 passes all 220 workloads: rising 2.0000 to 2.0001 with at most one
refused cycle, random 2.0000 to 2.0007 with at most 14 refused cycles and 14 cycles with no return due. The
together run alone gives 1.9999 to 2.0004 at 18 seeds from 15 to 45. An earlier form of the arbiter's rule, in
which lanes above the mean count waited, left 30 and 209 refused cycles over the rising and random sweeps and one
random run at 2.0012 (seed 81), against 12 and 145 and none. The bench's twelve runs pass and give the other rates
as before except ``+test=falling``, 3.789 at seed 4 against 3.715, still above the Specification's 3.57 (Design
review, V3), and the loaded latency figure, 629 cycles against 519, which has no bound.

The placement of that RTL then missed setup by 298 ps in the gather arbiter (engine_place_26), and the arbiter now
grants from a registered ranking of the lanes (0ce5be1). The ranking is one cycle old, like the compares before it, and
the figures move a little (engine_rate_6): the sweep over seeds 1 to 110 gives 2.0000 to 2.0002 for rising (at most 4
refused cycles) and 2.0000 to 2.0009 for random (at most 17 refused and 14 cycles with no return due), with the random
workload at seed 34, inside the seeds of ``make rate-seeds``, at 2.0009. The held-lane run gives 2.0002 and the together
run 2.0004 in the joined run, and the together run alone 1.9999 to 2.0010 at the same 18 seeds.

What failed or was not run: a fabric that holds each lane's rows for 256 cycles still overruns the held lane
(2.0035 to 2.0118 at seeds 21, 25 and 29 at c4e06f8, and 2.0005, 2.0005 and 2.0144 with the ranking), the later-batch rule has no run among the twelve that fails without it,
and the six collectors' wait for an eviction is argued, not proven (Design review, D2 to D4). The RTL with the
ranking has been synthesized (engine_synthesis_8) but not yet timed on routed wires.

Lane OCV margin
---------------

The lane views' setup and hold checks fold in the lane's input paths and clock insertion, and the top's derates
never reached them. A script in the views' sessions (flow/pfs_lane/ocv_margin.tcl) now times each lane input with
and without the lane's derates and takes the difference of its worst slack. On lane_build_8 after its tree, with
placement estimates (lane_ocv_1 to lane_ocv_3):

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS
     - hold at SS
     - hold at FF
     - note
   * - lane_ocv_1
     - 90.0 ps at ``scan_en``
     - not reached
     - not reached
     - margin 0: the check failed (FLW-0963) on setup, with ``scan_en`` left free by the flow's constraints
   * - lane_ocv_2
     - 39.9 ps at ``rst_n``
     - 0.0 ps
     - 24.6 ps
     - ``scan_en`` held in the functional mode; hold at SS and in shift mode read with the derates of the pass
       before still set, so the script now clears them
   * - lane_ocv_3
     - 39.9 ps
     - 39.0 ps at ``gather_free``
     - 25.4 ps at ``dist_slot[0]``
     - the figures behind the top's margins of 42 ps and 41 ps

The routed lane after its timing ECO read 41.0 ps of setup at SS, and 41.3 ps and 25.9 ps of hold at SS and FF (lane_views_4). The hold figure was over the margin of 41 ps, and the views' session failed, as it should. The routed wires had added 1 to 2 ps, where the estimate after the tree had been taken as an upper bound. Both margins are now 44 ps.

The uncertainty at the lane ``clk`` pins takes the place of the core clock's there and applies only where a lane
pin captures. A check on a two-register netlist in sta showed hold slack at the second register falling by the
pin's extra 22 ps and the output path from it unchanged. The views' sessions repeat the check on every build.
