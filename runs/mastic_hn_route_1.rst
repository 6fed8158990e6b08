mastic_hn clock tree and routing, runs 1 to 3
=============================================

These are the first runs of the top past placement. The clock tree feeds the
eight slice clock pins and the top's own registers from one root, and is
balanced against the insertion delay that the slice's timing views give
(about 190 ps to the latest sink and 70 ps to the earliest, at the slow
corner). After the tree the functional constraints are read again, so that
the port budgets count from the built tree, and setup and hold are repaired
at the slow and fast corners together. The slices are seen by the abstract
and the timing views of the routed slice, so every figure here is that of
the top alone, without flat timing through the slices.

Run 1 took the placement of the top's run 3. The tree and its repair passed,
and global routing ended with no overflow, but detailed routing stopped at
pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice7/cfg_out_data[0] (hn_slice).

Every pin of seven slices had no access point, 2,193 pins in all. The slice
pins lie on the slice's own M5 tracks, which start 12 nm from its origin, as
the top's do from the die's. The floorplan placed the slices at a site pitch
from the die edge (x = 0.216 um plus whole column pitches of 208.884 um), so
only ``u_slice2`` stood on a multiple of the 48 nm M5 pitch, and the other
columns put every pin a quarter or half a track off the top's grid.

The floorplan now starts each column on a multiple of the M5 pitch, taking
the first multiple past the core margin and rounding each later column
down, so no channel is wider than 12 um. The slices stand at x = 0.240,
209.088, 417.936 and 626.784 um, and the channels between them are 11.964 um
wide. Run 2 placed the top again on that floorplan and went through detailed
routing without a violation. Its sign-off run of the layout and timing
groups passed placement, macros, routing, clocks and slack in all three
modes, and failed one item:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed
           fail port_buffers: 5 ports meet logic with no buffer or pad between: req_valid, rspin0_valid, rspin1_valid, rspout_credit, snp_credit
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed

These five inputs drive logic gates directly. Repair leaves them unbuffered
because their paths have slack, while the other mesh inputs meet hold
buffers. The routing stage now gives every input port that
still meets anything but buffers a buffer of its own after the last repair
on global routes, and in run 3 it buffered exactly these five. Run 3 is the
run in the build folder, on the slice's views and GDS rewritten after the
slice's own latest route, and its final database, netlist, parasitics and
merged GDS are those in ``build/mastic_hn/final``. Its sign-off run of the
same groups passed every item:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       24 of 24 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - run 3
   * - stage reached
     - detailed route, stopped
     - finished
     - finished, GDS merged
   * - slice pins without access
     - 2,193
     - 0
     - 0
   * - clock latency of the top's registers, slow (ps)
     - 295 to 488
     - 328 to 512
     - 298 to 497
   * - clock buffers, core and register clock
     - 511, 13
     - 549, 20
     - 498, 12
   * - WNS / hold after the tree, before repair, slow (ns)
     - 0.077 / -0.084
     - 0.121 / -0.082
     - 0.131 / -0.080
   * - hold after the tree, before repair, fast (ns)
     - -0.063
     - -0.057
     - -0.052
   * - WNS / TNS / hold after repair, slow (ns)
     - 0.133 / 0.000 / 0.023
     - 0.123 / 0.000 / 0.024
     - 0.138 / 0.000 / 0.023
   * - WNS / TNS / hold after repair, fast (ns)
     - 0.479 / 0.000 / 0.006
     - 0.484 / 0.000 / 0.006
     - 0.488 / 0.000 / 0.006
   * - global route overflow (tracks)
     - 0
     - 0
     - 0
   * - WNS / hold on global routes, slow (ns)
     - 0.010 / 0.021
     - 0.072 / 0.021
     - 0.045 / 0.017
   * - hold on global routes, fast (ns)
     - -0.025
     - -0.005
     - -0.005
   * - detailed route and checker violations
     - not reached
     - 0
     - 0
   * - WNS / TNS / hold extracted, slow (ns)
     - not reached
     - 0.168 / 0.000 / 0.025
     - 0.112 / 0.000 / 0.025
   * - WNS / TNS / hold extracted, fast (ns)
     - not reached
     - 0.531 / 0.000 / 0.008
     - 0.521 / 0.000 / 0.005
   * - sign-off setup / hold slack (ns)
     - not run
     - 0.161 / 0.008
     - 0.129 / 0.005
   * - cells with the slices and taps, without fill
     - not reached
     - 44,856
     - 44,121

Global routing found no overflow on any layer in any run. The fullest spot
lies in the channel between row 1 and ``u_slice4``/``u_slice5`` (y = 269 um),
at 114 to 116% of what detailed routing can fill there, and 0.3% of the die
is above 100%. M4 carries 14.5% of its tracks and M7, which crosses the
slices, 4.6%. Repair on global routes added about 5,700 buffers on long
wires into the west leg and 1,100 hold buffers, and the second global route
again ended with no overflow. Detailed routing closed in about 20 s.

After routing and extraction in run 3, the slice clock pins see the rising
edge 293 to 323 ps after the port at the slow corner, and the top's core
registers 478 ps on average. With the insertion delay of their views, the
latest sinks inside the slices are therefore clocked within about 40 ps of
the top's mean. The worst setup path at the slow corner ends at
``u_slice3/cfg_epoch[1]``, at the east end of row 1. The register clock
reaches 143 registers, all in the register bridge and the two reset
synchronizers of its own domain.

The flow's own timing covers the functional mode only, while sign-off timed
all three. Flat timing through the slices, IR drop, the kit's DRC and LVS
decks and the equivalence of the routed netlist were not run here. The GDS
was merged from the top's final DEF and the routed slice's GDS, and was
checked only for missing cells, second copies of a cell and the slice's
outline.
