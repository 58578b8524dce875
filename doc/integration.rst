Integration notes
=================

The engine ``pfs_engine`` is a hard block with four lane partitions inside it. It has two clock domains, two asynchronous resets and one set of scan ports, and all of its signal pins are on the west, east and south edges. What the ports do is fixed by the Interface document, and the budgets below are the specification's.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - SDC clock
     - period
     - source
   * - ``clk``, centre of the south edge
     - ``core_clk``
     - 943 ps (1.06 GHz), 10 ns in shift mode
     - the chip's core clock, with the gather and host fabrics on the same clock
   * - ``ring_clk``, west edge
     - ``ring_clk``
     - 10 ns
     - the control ring clock, asynchronous to ``core_clk``

The block builds its own clock tree from ``clk``, and its port registers are timed from the mean clock arrival at those registers. Both clocks must run while either reset is asserted, since the resets are synchronized inside.

Reset sequencing
----------------

Both resets are active low and asynchronous at the pins, and each one is synchronized in its own domain. Counting the first edge that samples the pin low as edge 1, ``rst_n`` clears the core at edge 5 and ``ring_rst_n`` the ring node at edge 4. Counting the first edge that samples the pin high as edge 1, the first transfer on a core port can happen at edge 5 and the ring node runs from edge 4. The chip must keep these rules:

1. At power-up, ``ring_rst_n`` is asserted for at least 5 ring cycles before ``rst_n`` is released.
2. Every assertion of ``rst_n`` lasts at least 4 core cycles.
3. The gather fabric is reset together with ``rst_n``.

``GATHER_DEPTH`` must not be written within one ring cycle of the release of ``rst_n``.

Ports and budgets
-----------------

Input and output delays are counted from the mean clock arrival at the port registers, at SS, 0.63 V and 100 C. The block was timed with ``BUFx4_ASAP7_75t_R`` driving every input and a load of 4 fF on every output, 6 fF on the east result port, so the chip's drivers and wires must be no weaker and no heavier. Every signal port has a buffer of its own inside the block, and every port register sits next to its pin.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - budget (func)
   * - west
     - ``s_vec_*``, ``s_attr_*``, ``m_gather_*``
     - 380 ps
   * - west
     - ``ring_in_*``, ``ring_clk``, ``ring_rst_n``, ``rst_n``
     - 4.5 ns for the ring, resets bounded by ``set_max_delay`` of one core period
   * - east
     - ``m_res_*``
     - 470 ps
   * - east
     - ``ring_out_*``
     - 4.5 ns
   * - south
     - ``clk``, ``scan_en``, ``scan_in``, ``scan_out``
     - 5 ns in shift

Test
----

The block has full scan in eleven chains on one netlist, and the chains are the same before and after the kit update's ECO, which adds and removes no flip-flop. Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``, and ``scan_en`` selects shift for every chain. ASAP7's scan flip-flop has only an inverted output, so a bit leaves a chain inverted once for each flip-flop it passed, and the chain's length gives its parity.

.. list-table::
   :header-rows: 1

   * - chains
     - contents
     - clock
   * - 0 to 7
     - lane *n* chain *c* at index 2n + c, through the lane's own ``scan_in[1:0]`` and ``scan_out[1:0]``
     - ``clk``
   * - 8 and 9
     - the top's core logic
     - ``clk``
   * - 10
     - the ring flops
     - ``ring_clk``

In ``func`` mode ``scan_en`` is held at 0. In ``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns. On the databases of engine_final_4 and lane_eco_8 the chains held 7,430 flip-flops in each lane chain, 7,408 in chains 8 and 9 and 258 in chain 10, and ``make scan-shift`` shifts every chain of the final netlists end to end. The eighth build of the top, with the core reset tree, the collector's stages and the spine stages, holds 9,046 flip-flops in each of chains 8 and 9 and 258 in chain 10 (engine_place_17), and the rate change adds more; the lane chains are unchanged (lane_build_6).

Power
-----

The supply pins are ``VDD`` and ``VSS`` on the block's M9 straps, 20 um wide, the VDD straps centred at x = 12.5 + 50k um and the VSS straps 25 um further on. The block was analysed with its supply fed from bumps, each a 16 um pad over an M9 strap of its rail, at a 50 um pitch along each strap. The chip's bump map must put its pads over those straps at that pitch or closer, since a sparser feed raises the drop inside the block.

The specification's static drop of 3% per rail is split into 1% inside a lane and 2% in the top, since the drops add, and the budget leaves nothing for the chip. The chip top inherits the whole 3% as allocated, so its own grid and bumps must deliver the supply at the block's M9 straps with no drop of their own counted against the block. The last whole runs used less: 0.59% in the lane (lane_signoff_5, and again lane_signoff_6) and 1.52% (VDD) and 1.40% (VSS) in the top (engine_signoff_2), 2.11% together, which leaves the chip 0.89% (5.6 mV) as measured.

Hand-off
--------

The hand-off is built from the kit update's ECO databases (Specification, section Kit update) by ``make handoff``, which writes ``build/handoff/pfs_engine`` and ``build/handoff/pfs_lane``, each with a ``MANIFEST`` that names the source, checksum and origin of every file. The chip needs the top's views. The lane's views are there because the top's GDS and netlist contain the lane as a hard block.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made from
   * - GDS
     - ``pfs_engine.gds``, ``pfs_lane.gds``
     - the ECO database, streamed by the flow, with the ECO lane's GDS merged into the top's
   * - LEF abstract
     - ``pfs_engine.lef``, ``pfs_lane.lef``
     - ``write_abstract_lef`` on the ECO database, every occupied layer blocked
   * - Liberty
     - ``*_slow.lib``, ``*_typ.lib``, ``*_fast.lib``
     - ``write_timing_model`` on the ECO database and its extracted parasitics, one corner alone in each session, with no port driver or derate, and clock latency propagated from the pin
   * - netlist
     - ``pfs_engine.v``, ``pfs_lane.v``
     - the ECO database's final netlist, with the lanes as instances of ``pfs_lane``
   * - SPEF
     - ``*_SS.spef``, ``*_TT.spef``, ``*_FF.spef``
     - OpenRCX on the ECO database with the kit's extraction rules after the update (M1 to M7 capacitance raised by 10%)
   * - SDC
     - ``*.func.sdc``, ``*.shift.sdc``
     - the sign-off constraints of each mode, in ps and fF
   * - pin order
     - ``*.pins.tsv``
     - the ECO database's pins, by edge, west and east edges from south to north and the others from west to east

The Liberty views hold the engine's input paths and clock insertion inside their setup and hold checks, and carry no derate, so a chip top's own derates do not reach the engine's side of an input path. The chip top must add the engine's 5% OCV as clock uncertainty at the engine's ``clk`` and ``ring_clk`` pins, as the engine does for its lanes (Specification, section Lane OCV margin): 5% of the insertion delay plus the input path to the first register. With register clock pins up to 797 ps from ``clk`` at SS (engine_grt_37) and at most 563 ps of input path inside the engine, the setup margin is at most 68 ps at SS. The views' sessions do not measure the engine's figure yet, so the hold margin has no figure of its own here, and a chip top should take at least 5% of the view's clock insertion at FF.

ASAP7 ships one set of extraction rules, so the three SPEF files hold the same parasitics and the corners differ only in their Liberty. The Liberty views must be read one corner at a time, since a session with several corners mixes their clock-to-output times. The LEF and pin order are those of the frozen design, since the ECO keeps every pin where it was.

Estimates
---------

The SRAM macros have only a typical timing view, which the slow and fast corners take with a 10% derate, and their power is the specification's estimate (6 mW for each 256x128, 4 mW for each 256x64 or 64x256 and 2 mW for each 256x32). Every figure that depends on them is an estimate:

- setup and hold slack on paths into and out of the SRAMs at SS and FF, in the block's own runs and in its Liberty views, where such a path reaches a port register
- the block's power and every static drop figure, including the drop budget that the chip top inherits
- the query buffer's timing, whose macro (``fakeram7_64x256``) has a model written for the project rather than shipped with the kit

The design is not signed off. The README and the sign-off pending list give what is open, and the views are those of the best routed ECO databases.
