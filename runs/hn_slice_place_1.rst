hn_slice placement, runs 1 and 2
================================

The first placement of the synthesized slice (27,474 cells, 6,194 flops, ten
macros) ran the floorplan, the grid, the scan swap, timing-driven global
placement, stitching, ``repair_design`` and detailed placement. The outline
is 196.88 x 129.06 um and starts at 62.2% utilization with the macros. All
flow checks passed, and the worst setup slack was -55 ps against the floor of
-62 ps, so the margin was 7 ps.

The worst paths ran from the way select in cycle 7 to the write word in
cycle 8, through cells that synthesis had not used:

.. code-block:: text

   0.0    0.0 ^ u_dir_pipe.s7_valid_way[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
 141.8  141.8 v u_dir_pipe.s7_valid_way[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
 122.2  264.0 v _34268_/Y (AO32x1_ASAP7_75t_R)
 117.3  381.3 v _34270_/Y (OA331x1_ASAP7_75t_R)
                 -55.0   slack (VIOLATED)

Synthesis maps to LVT and SLVT only, but the placement stage left RVT free,
so the repairs inside global placement and ``repair_design`` sized cells down
to RVT for area. Run 2 holds placement to the same cells as synthesis
(``dont_use_cells`` in the slice settings, every ``*_ASAP7_75t_R`` barred).
Nothing else changed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - worst setup slack (ns)
     - -0.055
     - 0.015
   * - total negative slack (ns)
     - -0.288
     - 0.000
   * - worst hold slack, ideal clocks (ns)
     - -0.007
     - -0.008
   * - buffers from ``repair_design``
     - 100
     - 51
   * - SLVT share of cells
     - 5.0%
     - 3.7%
   * - cell area with macros (um²)
     - 16,347
     - 16,317
   * - cells with taps and end caps
     - 33,426
     - 33,115

Both runs were repeated with the same result, figure for figure. Timing is at
the slow corner with ideal clocks, the 40 ps setup uncertainty and the 5%
derates of the functional constraints. No clock tree, routing, IR drop or
hold repair was run, and the netlist came from RTL that was not yet
committed.
