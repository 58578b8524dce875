Engine synthesis with the lanes as black boxes
==============================================

The top is synthesized with the four lanes as black boxes from their RTL ports, so its netlist needs no lane view,
and the lanes join it as hardened blocks from the floorplan on. Its own logic came out at 3.6 times the plan:

.. code-block:: text

   57160 1.07E+04 cells
        1 1.52E+03   fakeram7_64x256
        2 1.38E+03   fakeram_256x64
        4        -   pfs_lane

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - first synthesis
   * - cells of the top's own logic
     - 16,000
     - 57,153
   * - flip-flops
     -
     - 13,439, of which 4,996 in ``u_merge.u_slots`` and 1,312 in ``u_merge.u_fold``
   * - SLVT share of cells
     - at most 28%
     - 16%
   * - cell area without SRAMs
     -
     - 7,820 um\ :sup:`2`

Note that 57,160 cells is above 1.5 times the 32,000 that the sign-off size check plans for the top, so that check
will fail until the merge unit shrinks or the planned size changes.

Two runs failed on the way. The HDL frontend leaves every lane parameter, local ones included, on the black-box
instances, and OpenSTA refused the netlist:

.. code-block:: text

   [ERROR STA-0171] .../1_2_yosys.v line 322597, syntax error

The synthesis hook of the top now drops those parameters, since the lane is hardened with its defaults. Then the
floorplan's timing repair, which runs before any placement, spent over ten minutes on the merge unit's
``middle_keys`` registers (WNS −164 ps, 4,142 failing endpoints) and was stopped. Both levels now only strip the
synthesis buffers at the floorplan and leave timing repair to placement and the tree.

The early sign-off run on this netlist passed ``sdc``, ``constrained`` and ``exceptions`` in both modes, with the
lanes and their SRAMs given as macros and the two modes listed. Paths into the lanes were not judged, since the
lanes had no Liberty view in that run.
