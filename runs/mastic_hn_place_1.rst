mastic_hn placement, run 1
==========================

The first placement of the top took its own netlist (24,025 cells, 7,380
flops) with the eight slices as hard blocks, each by the abstract and slow
corner view written from the slice's run 3 placement. Those views are an
estimate, with ideal clocks and placement parasitics. The L outline is a
polygon die of 824.0 x 448.5 um with the notch from x = 418.0 um and up to
y = 270.3 um. Content is 52.1% of the outline when each slice counts with its
placed cells and macros. The grid carries 96 bump pads on 17 M9 columns, and
7,372 flops were swapped and stitched into chains of 3,681 and 3,682 (clk) and
9 (reg_clk) flops. Placement, the grid, the macros and the floorplan check
passed. The stage failed on two checks:

.. code-block:: text

   check setup: FAIL worst slack -0.199 ns below -0.062 ns
   check endpoints: FAIL 1 pins unconstrained, unclocked or in loops (see build/mastic_hn/pnr/reports/2_place_setup_check.rpt)

The one unconstrained endpoint is ``u_mbist.pin_q$_DFF_P_/D``.

Every path under the floor ends at a scan port. The worst runs from a slice's
last chain flop to a west-edge pin:

.. code-block:: text

   0.0    0.0 ^ u_slice3/clk (hn_slice)
 257.3  257.3 v u_slice3/scan_out[0] (hn_slice)
 ...
                 -199.4   slack (VIOLATED)  scan_out[6]

The functional constraints time ``scan_in`` and ``scan_out`` at the core clock
with 500 ps outside, while they carry data only in shift mode at 10 ns.
``u_slice3`` stands at the east end of row 1, about 620 um from the west edge,
and its ``scan_out`` is the QN of its last flop with no port buffer. In a separate session with the
same database and false paths on the scan ports, the worst functional path
had 36 ps of slack (``u_slice3/cfg_epoch[2]``).

The fix belongs in the constraints, not in the flow: the functional mode must
either give the scan ports the budget of the shift mode or exclude them with a
written reason. ``u_mbist.pin_q`` is reached from ``mbist_start`` only under a
``set_max_delay``, which the unconstrained-endpoint check does not count. Both
are open, and the stage will fail until they are settled.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
   * - worst setup slack, all paths (ns)
     - -0.199
   * - worst setup slack without scan ports (ns)
     - 0.036
   * - total negative slack (ns)
     - -0.959
   * - worst hold slack, ideal clocks (ns)
     - -0.008
   * - cells of the top, with taps
     - 35,965

No clock tree, routing, hold repair or IR drop analysis was run. The bump
array was not checked against a package drawing.
