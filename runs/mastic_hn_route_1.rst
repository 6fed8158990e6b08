mastic_hn clock tree and routing, runs 1 and 2
==============================================

These are the first runs of the top past placement. The clock tree feeds the
eight slice clock pins and the top's own registers from one root, and is
balanced against the insertion delay that the slice's timing views give
(187 to 238 ps at the latest sink and 68 to 120 ps at the earliest, at the
slow corner). After the tree the functional constraints are read again, so
that the port budgets count from the built tree, and setup and hold are
repaired at the slow and fast corners together. The slices are seen by the
abstract and the timing views of the routed slice, so every figure here is
an estimate of the top alone, without flat timing through the slices.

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
routing without a violation.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - stage reached
     - detailed route, stopped
     - finished, extracted
   * - slice pins without access
     - 2,193
     - 0
   * - clock latency of the top's registers, slow (ps)
     - 295 to 488
     - 328 to 512
   * - clock buffers, core and register clock
     - 511, 13
     - 549, 20
   * - WNS / hold after the tree, before repair, slow (ns)
     - 0.077 / -0.084
     - 0.121 / -0.082
   * - hold after the tree, before repair, fast (ns)
     - -0.063
     - -0.057
   * - WNS / TNS / hold after repair, slow (ns)
     - 0.133 / 0.000 / 0.023
     - 0.123 / 0.000 / 0.024
   * - WNS / TNS / hold after repair, fast (ns)
     - 0.479 / 0.000 / 0.006
     - 0.484 / 0.000 / 0.006
   * - global route overflow (tracks)
     - 0
     - 0
   * - WNS / hold on global routes, slow (ns)
     - 0.010 / 0.021
     - 0.072 / 0.021
   * - hold on global routes, fast (ns)
     - -0.025
     - -0.005
   * - detailed route and checker violations
     - not reached
     - 0
   * - WNS / TNS / hold extracted, slow (ns)
     - not reached
     - 0.168 / 0.000 / 0.025
   * - WNS / TNS / hold extracted, fast (ns)
     - not reached
     - 0.531 / 0.000 / 0.008

Global routing found no overflow on any layer in either run. The fullest
spot in run 2 lies in the channel between row 1 and ``u_slice4``/``u_slice5``
(358 um, 269 um), at 115% of what detailed routing can fill there, and 0.3%
of the die is above 100%. M4 carries 14.5% of its tracks and M7, which
crosses the slices, 4.6%. Repair on global routes added about 6,200 buffers
on long wires into the west leg and 1,100 hold buffers, and the second
global route again ended with no overflow.

After routing and extraction, the slice clock pins see the rising edge 317
to 347 ps after the port at the slow corner, and the top's core registers
496 ps on average. With the insertion delay of their views, the latest sinks
inside the slices are clocked at most 538 ps after the port (``u_slice6``),
within about 45 ps of the top's mean. The
worst setup path at the slow corner runs from the epoch register of
``u_reset`` to ``u_slice3/cfg_epoch[1]`` at the east end, with 168 ps. The
register clock reaches 143 registers, all in the register bridge and the
two reset synchronizers of its own domain.

Only the functional mode was timed here. The shift and mbist modes, flat
timing through the slices, IR drop and the kit's DRC and LVS decks were not
run. The GDS was merged from the top's final DEF and the routed slice's GDS,
and was not checked beyond the count of cells and the slice's outline.
