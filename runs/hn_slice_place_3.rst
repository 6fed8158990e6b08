hn_slice placement, run 3
=========================

Run 3 placed the slice from a new synthesis of the RTL (28,199 instances
before taps, 5,986 flops) with the settings of run 2. The outline and macro
row are unchanged. The pending table settled at (89.3, 112.0) um in the trial
placement, and the two payload macros stand back to back over that point. Both
chains hold 2,993 flops. The ``scan_en`` port drives eight pins, and repair
buffers the rest of its loads. Every flow check and every floorplan check
passed, and the floorplan check refused both bad copies of the layout.

.. code-block:: text

   floorplan utilization: PASS 64.0% of the outline (band 40.0% to 75.0%)
   floorplan scan_chains: PASS 2 chains of 2993 2993 flops, 0 scan flops in no chain, 0 faults
   selftest pin_south: PASS the check refused it (floorplan pin_sides: FAIL 1 of 315 pins off their edge)

The worst path now runs from ``cfg_epoch[0]`` into the pending table's
acknowledgment counters, with 65.9 ps of slack.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - worst setup slack (ns)
     - 0.015
     - 0.066
   * - worst hold slack, ideal clocks (ns)
     - -0.008
     - -0.008
   * - SLVT share of cells
     - 3.7%
     - 4.6%
   * - cell area with macros (um²)
     - 16,317
     - 16,268
   * - cells with taps and end caps
     - 33,115
     - 33,332

The views written from this run (abstract, and timing at SS, TT and FF) serve
the top's first placement. Routing, the clock tree, IR drop and the early
sign-off run were not run here.
