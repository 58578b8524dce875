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
