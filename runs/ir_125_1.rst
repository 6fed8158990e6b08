IR drop at 1.25 times peak-load power, run 1
=============================================

``make check-ir`` ran from an empty ``build/ir`` on the routed slice and top of
commit baa5feb (slice 196.88 x 125.01 um, top 824.0 x 430.4 um with 88 bump
pads). It took 5 minutes 12 seconds and failed, as expected, at the top. The
slice keeps its share, while the top reads 6.31% on VDD and 5.42% on VSS
against 2.25%.

.. code-block:: text

   PASS slice VDD: 0.388% (at most 0.75%), u_slice0 at clkbuf_macro_9 (81.918, 108.540)
   PASS slice VSS: 0.444% (at most 0.75%), u_slice0 at clkbuf_macro_9 (81.918, 108.270)
   FAIL top VDD: 6.308% (at most 2.25%), at ir_feed_u_slice6_VDD_0 (7.640, 1.644)
   FAIL top VSS: 5.422% (at most 2.25%), at clkbuf_leaf_95_clk (405.000, 423.630)
   FAIL flat VDD: 6.696% (at most 3.00%), u_slice6: 6.308% to its feed point (7.640, 1.644) and 0.388% inside at clkbuf_macro_9
   FAIL flat VSS: 5.649% (at most 3.00%), u_slice7: 5.204% to its feed point (265.088, 14.220) and 0.444% inside at clkbuf_macro_9

Method
------

The load is the BIST run of the bench (``+test=mbist``). Its RTL run places
the busiest 1000 cycles of memory access at 878 to 2127 ns. The routed
netlists of both levels then ran in the simulator with the kit's cell models,
and the nets of the top and of every slice were dumped over 400 cycles from
1003.125 ns (``build/ir/activity/mbist.vcd``, 18 MB). In that window all 64
``fakeram_256x128`` are enabled in every cycle and the 16 ``fakeregfile_32x46``
in 8% of them. Of the 337,676 one-bit signals in the dump, 79,949 stay unknown
throughout, which are registers that the bench never writes and the logic
behind them. A second run with every register started at a random value made
exactly as many value changes (1,354,931), so no switching is lost to them.

Each instance's power is set directly at 1.25 times its peak. Cells take the
power of the dump at the typical corner on the extracted wires, and each
memory takes the specification's figure (4.0 and 1.0 mW) in place of what its
Liberty gives. M8 and M9 take the resistance of the extraction rules (8.4e-3
and 8.9e-3 kohm/um), since the platform gives them none.

.. list-table::
   :header-rows: 1

   * - power at 1.25 times peak
     - cells
     - memories
     - total
   * - each slice
     - 4.29 to 4.30 mW
     - 42.50 mW
     - 46.80 mW
   * - top's own cells
     - 15.22 mW
     -
     - 15.22 mW
   * - block
     -
     -
     - 390.0 mW

Each of the eight slice copies is solved with its own activity and fed only
at the crossings of ``signoff/hn_slice.feeds.toml`` (522 on VDD, 551 on VSS),
each a square of 0.544 um, the width of the top's M7 straps. The current
through every crossing is read from that solution. Half of it (31.7 of
66.9 mA on VDD) enters in the south 45 um, over the row of ``fakeram_256x128``.

At the top the slices' supply pins are taken off the nets, and a load on M6
over each crossing draws that crossing's current, so the slice's own M6
straps carry nothing in the top's solution. The sources are five points along
each bump pad, each as wide as the 1.6 um M9 strap. The flat figure adds, for
each slice and rail, the top's worst drop at any of its crossings to the
slice's own worst drop, although the two need not lie at one place.

Where the drop is
-----------------

The slice's worst point on both rails is ``clkbuf_macro_9``, the memories'
clock buffer beside the two payload memories at (83, 93) to (95, 110), under
the slice's busiest crossings. Every copy reads the same to 0.001%.

The top's worst VDD point is the first crossing of ``u_slice6``, at the
south-west corner of the die, over that slice's ``g_dir[0]`` memory. The
nearest VDD pads are at (64.2, 50) and (14.2, 100), because each rail has one
pad in every 50 x 100 um, and the first VDD strap on M8 lies 17 um north of
the edge. ``u_slice7`` beside it reads 5.32%.

The worst VSS point is the leaf clock buffer ``clkbuf_leaf_95_clk`` in the
spine, 7 um below the north edge. The spine has no VSS pad. The VSS straps on
M9 end at y = 406.07 um, where the last VSS strap on M8 lies, and a 16 um pad
centred at y = 400 would need 408. The top row thus holds nine VDD pads and no
VSS pad, so the layout has 48 VDD and 40 VSS pads, and the nearest VSS pad is
(410.2, 350), 74 um south of the buffer. The top's own cells reach 2.78% on
VDD at ``clkbuf_leaf_260_clk`` (466.8, 268.4), at the inner corner of the L.

Four further runs of the top on the same layout and slice solutions show what
the figures rest on:

.. list-table::
   :header-rows: 1

   * - slice load at the top
     - VDD
     - VSS
   * - none, the top's own cells alone
     - 2.11%
     - 3.65%, ``clkbuf_leaf_95_clk``
   * - each slice's current spread evenly over its crossings
     - 4.66%
     - 6.30%
   * - each crossing's own current (the check)
     - 6.31%
     - 5.42%
   * - sources on one square the size of each pad, or on the pads' pin shapes
     - 6.24%
     - 5.37%

The sources within a pad change little. The spine fails on VSS by its own
cells alone, and the slices' current in the shared M8 and M9 mesh adds about
1.8 points. On VDD the memory row of the south slices sets the figure. The
sign-off run of the earlier layout read 2.27% at peak power (2.84% at 1.25
times), with each slice counted at its own run's power. It was not repeated
on this layout.

Maps
----

Each map shows the drop at every instance pin, with the worst drop at the head
of the scale and the worst point circled. Black marks are the sources. In the
slice the memories are grey, with their own drop as a square at their centre.

.. image:: ../doc/images/hn_slice_ir_VDD.png
.. image:: ../doc/images/hn_slice_ir_VSS.png
.. image:: ../doc/images/mastic_hn_ir_VDD.png
.. image:: ../doc/images/mastic_hn_ir_VSS.png

Run and not run
---------------

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - copy of both layouts, RTL window, cell models
     - 12 s
   * - netlist simulation, 1.5 us of the bench, and the dump
     - 80 s
   * - slice, eight copies and two rails, and the crossing currents
     - 102 s
   * - top, two rails
     - 76 s
   * - figures and maps
     - 42 s

``make check-ir-selftest`` took 3 minutes 20 seconds and caught all 11 bad
inputs: one crossing per rail (105%), ten times the memory power (3.46%), ten
times every crossing's current at the top (63%), crossings that do not carry
the slice's current, a missing dump, activity on nets only, a log cut short,
an open grid node, a missing voltage file, a failed simulation, and a window
longer than the BIST peak.

Not run or not judged: the sign-off command, current density (the kit has no
limits), the fast and slow corners, and a flat solution of both levels in one
network. Every ``fakeregfile_32x46`` counts at its full 1.25 mW although BIST
enables it in 8% of the window, as the specification's peak load assumes.
