mastic_hn placement, runs 2 and 3
=================================

Runs 2 and 3 are the first placements of the top under the current
constraints, in which the scan ports no longer carry core-clock budgets. The
top's own RTL is that of commit 35ee200, and its netlist (24,002 cells, 7,380
flops) was not synthesized again. The slices are hard blocks, each seen by
the abstract and the slow-corner timing view of a slice placement, so every
figure here is an estimate with ideal clocks and placement parasitics.

Run 2 took its views from an intermediate slice netlist with the timing fixes
of the slice's runs 4 to 6 in part. It passed every check without a change
to the top. The worst path ran around the register ring, from ``u_slice5``
to ``u_slice6`` in the west leg. Most of its budget is wire and repeaters
between the two slices and the setup time of the slice's ring input:

.. code-block:: text

   156.1  156.1 v u_slice5/cfg_out_addr[4] (hn_slice)
   ...
   107.1  707.5 v rebuffer8395/Y (BUFx6f_ASAP7_75t_L)
  -412.0  798.0   library setup time  u_slice6/cfg_in_addr[4]
                  89.5   slack (MET)

Run 3 took its views from the slice's run 6, and the placement stage now
ends with the setup repair by sizing, aimed at 0.1 ns. The ring path rose to
239 ps, and the worst path is now inside the mesh adapter, from the REQ read
pointer into the REQ buffer, with 202 ps. Every flow check and every
floorplan check passed (chains of 3,681, 3,682 and 9 flops), and the
equivalence check proved the placed netlist equal to the RTL, with the slices
as boxes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - run 3
   * - worst setup slack (ns)
     - -0.199
     - 0.089
     - 0.202
   * - total negative slack (ns)
     - -0.959
     - 0.000
     - 0.000
   * - worst hold slack, ideal clocks (ns)
     - -0.008
     - -0.008
     - -0.008
   * - cells of the top, with taps
     - 35,965
     - 35,580
     - 35,473
   * - SLVT share of cells
     - not recorded
     - 0.4%
     - 0.8%

No top RTL was changed. The shift and mbist modes, flat timing through the
slices, the clock tree, routing and IR drop were not run here.
