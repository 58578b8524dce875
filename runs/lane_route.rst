Lane clock tree and routing
===========================

We took the lane of run lane_place_7 through the clock tree, global and detailed routing, fill, GDS and a timing
ECO on the routed database, with the ORFS stages of the Makefile on 8 threads. Timing is the flow's own, in func mode
with ``scan_en`` left open, 5% OCV, 28 ps of setup and 8 ps of hold uncertainty and propagated clocks. Setup is
read at the slow corner and hold at the fast one, and hold is repaired to a 10 ps margin.

SRAM clocks
-----------

The tree builder gives the SRAMs a macro tree of their own, so ``pre_cts.tcl`` takes their clock pins off before
the tree and ``cts.tcl`` connects them again after it. The first run (lane_cts_1) hung each SRAM straight on the
register leaf whose buffer was nearest. The tile-buffer banks in the west column were 75 and 88 um from that
buffer, and the wire alone made them late at the fast corner:

.. code-block:: text

   clkbuf_leaf_1_clk_regs/Y (BUFx24_ASAP7_75t_L)              236.08
   u_tile_buffer.g_bank[1].u_sram.u_macro/clk         76.39   312.47   slew 173.11
   u_tile_buffer.g_entry[4].data[460]$_DFF_P_/CLK              196.41
   u_tile_buffer.g_bank[1].u_sram.u_macro/wd_in[76]            -84.09 (VIOLATED)

A bank's write data comes from the landing FIFO, whose registers sit behind clock gates and are clocked about 40 ps
before the ungated ones. The same net also carries the long path from ``write_choice``, which had 22 ps of setup
slack, so repair could not add delay there and left the hold miss at −84 ps. Each SRAM now gets a clock buffer of
its own beside its clock pin, fed from the net one level above the nearest register leaf (lane_cts_2). The bank
is then clocked at 263 ps with a sharp edge, and every later repair closed the SRAM inputs.

Clock gates
-----------

The 128 clock gates are balanced as sinks that carry the insertion of the registers behind them, so a gate sees the
edge about 260 ps before the registers that compute its enable. Before repair the gate enables of the tile
entries and the query registers missed setup by up to 227 ps:

.. code-block:: text

    418.68 source latency u_slots.state[106]$_SDFFE_PP0P_/CLK ^
   -159.79 target latency u_tile_buffer.g_entry[1].u_gate.u_icg/CLK ^
    286.89 setup skew

Repair after the tree sized these paths back to +0.2 ps, and they stay the lane's worst paths at every later stage.

Hold repair and global routing
------------------------------

Hold took 13,375 buffers after the tree, most of them on scan-chain hops between registers of different leaves.
Global routing had no overflow, but on its parasitics the flow's own repair fixed about a hundred hold endpoints a
minute with 5,700 to go. The route stage therefore skips hold in the flow's repair, and ``global_route.tcl``
repairs it on the placement estimate (7,799 more buffers), routes globally again and repairs setup on the new
wires. Without that last step the hold buffers had cost 66 ps of setup on the query registers' gate enables and
the bank write data (lane_grt_2):

.. code-block:: text

   u_query.g_query[1].u_descriptor_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1045.61 1113.27  -67.66 (VIOLATED)
   dist_data_q[256]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)                     1235.25 1263.37  -28.12 (VIOLATED)

Detailed routing took 103 minutes, from 27,996 violations after the first pass to 3 that stayed through the last
of 60 passes. All three are M4 spacing between the lowest read-data pin of an SRAM and the macro stacked below it,
which the floorplan places flush:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_tile_buffer.g_bank\[1\].u_sram.u_macro net:u_tile_buffer.g_bank\[0\].rdata\[0\]
     bbox = (18.8560, 125.5200) - (18.8800, 125.5680) on Layer M4

A gap of a few tenths of a micron between stacked macros in ``floorplan.tcl`` will remove them. That change needs a
new floorplan and everything after it, so it was not made here.

Timing ECO
----------

{{ECO}}

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - router violations
     - cell area
   * - lane_cts_1
     - tree, SRAMs on a register leaf
     - +0.22 ps
     - 0
     - −84.09 ps
     -
     -
     - 16,482 um²
   * - lane_cts_2
     - tree, SRAMs on buffers of their own
     - +0.23 ps
     - 0
     - −48.29 ps
     -
     -
     - 16,452 um²
   * - lane_grt_1
     - global route, no hold repair
     - −2.04 ps
     - −5.35 ps
     - −56.61 ps
     - 0
     -
     - 16,456 um²
   * - lane_grt_2
     - hold repaired, routed again
     - −67.66 ps
     - −376.57 ps
     - −16.53 ps
     - 0
     -
     - 17,025 um²
   * - lane_grt_3
     - then setup repaired
     - −9.86 ps
     - −12.14 ps
     - −16.96 ps
     - 0
     -
     - 17,025 um²
   * - lane_final_1
     - detailed route and finish
     - −19.21 ps
     - −86.35 ps
     - −8.00 ps
     - 0
     - 3
     - 17,025 um²
{{ECO ROW}}

The cell area includes the SRAMs (4,213 um²) and is taken from the flow's design-area report. The core is
26,404 um², so the finished lane fills 64% of it.

.. image:: lane_route.png
   :width: 300

Not checked here: timing with the sign-off command's own extraction, IR drop and flat timing with the top. The
final report of the flow reads the parasitics once for both corners, so its hold figure differs from the ECO's,
which reads them for each corner.
