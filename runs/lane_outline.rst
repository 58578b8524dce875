Lane outline from the flow's synthesis
======================================

The flow's synthesis of the lane (slow corner, LVT RVT SLVT, ``SYNTH_ARGS = -noabc``, no adder map) sets the lane's
outline until RTL freeze. The first synthesis came out at twice the planned size, most of it registers, and a
later change to the tile buffer added another 2,146 flops:

.. code-block:: text

   68465 1.35E+04 cells
   Chip area for module '\pfs_lane': 13453.409700
   [INFO FLW-0902] Swapped 14800 flops for scan flops.
   Design area 14258 um^2 54% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - first synthesis
     - after the tile-buffer change
   * - cells
     - 26,000
     - 53,231
     - 68,465
   * - flip-flops
     -
     - 12,654
     - 14,800
   * - cells and SRAMs, with scan flops
     - 7,813 um\ :sup:`2`
     - 12,568 um\ :sup:`2`
     - 14,258 um\ :sup:`2`
   * - core at 54%
     - about 95 × 152 um
     - 121.122 × 192.24 um
     - 127.332 × 207.36 um
   * - engine die
     - about 420 × 219 um
     - 541.458 × 265.95 um
     - 567.108 × 281.07 um

The five SRAMs can't stand in two columns of 152 um. The two tile-buffer banks stacked need 168 um, and any other
pairing leaves one column at 168 um too. Both tile-buffer banks stack in the west column, where the landing
FIFO writes them beside the ``dist_`` pins, and the ID lists over the bitmap in the east column (126 um), next to
the compactor and the issuer. The core height is a multiple of 8 rows (2.16 um), which puts the columns' origins
on the M4 pin grid (0.048 um). It is picked so that the engine comes out about twice as wide as it is tall, with
four lanes, three channels of at least 5 um, the 20 um west column and the 65 um spine, and the width then gives
54% with the scan flops counted. That is how the floorplan check measures the starting utilization, within two
points.

The first placement runs used a core of 113.4 × 190.08 um, sized from the area before the scan swap, and started at
58% once the flops were swapped. The lane placement record compares them.
