mastic_hn sign-off, run 1
=========================

The first whole sign-off run of ``mastic_hn`` ran in a clean clone of commit
05e3818, after ``make gds-mastic_hn`` had rebuilt the top from its floorplan
to GDS in three minutes (the layout of ``runs/mastic_hn_route_1.rst``, run 3).
The configuration was that of 05e3818 with the slice's GDS and the BIST
workload added, both committed in 01a4b74. It took 46
minutes of wall time and ended in SIGNOFF FAIL, with 24 checks passed.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 388 s
   PASS  mutants      2 of 2 items passed, 1089 s
   PASS  lvs          7 of 7 items passed, 1121 s
   PASS  slack        63 of 63 items passed, 1665 s
   PASS  routing      6 of 6 items passed, 2342 s
   PASS  clocks       24 of 24 items passed, 2364 s
   FAIL  ir           0 of 2 items passed, 2542 s
           fail drop/VDD: 1.8699 % (at most 1.8), 13.1 mV at clkbuf_leaf_134_clk (445.932, 429.3)
           fail drop/VSS: 2.2669 % (at most 1.8), 15.9 mV at clkbuf_14_17__f_clk (427.68, 438.75)
   FAIL  drc          3 of 4 items passed, 2759 s
           fail rule/V6.S.1-2-3: 51934 of 'Min. spacing between V6 : 45nm' at (158.62, 277.02) ...
   FAIL  levels       0 of 1 items passed, 0 s
           fail hn_slice: no run of its own has judged this GDS
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mastic_hn (not signed off): 24 passed; failed: structure, crossings, ir, drc, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
     - mbist
   * - worst setup slack, SS
     - +129 ps
     - +654 ps
     - +129 ps
   * - worst hold slack, FF
     - +5.3 ps
     - +5.3 ps
     - +5.3 ps

The top is timed with each slice by its timing view, so these slacks leave
out the paths inside the slices; flat timing across the levels has not been
run. Power at the BIST peak was 12.6 mW for the top's own cells, with each
slice counted at its own run's power.

Structure failed on the 13 reserved bits of the RSP-out flit, which are zero
by the interface, and crossings on the register bridge and the reset
synchronizers, which had no entries yet. Both were listed in the
configuration (5962f87), and a run of those two checks alone then passed:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 68 s
           note: constant outputs that are listed: 13
   PASS  crossings    10 of 10 items passed, 161 s
           note: listed with a reason, and not verified: other/rst_n

Four misses stay open in ``signoff/pending``. The drop reads 2.27% on VSS
against the top's 1.8%, worst under the spine's clock buffers near the mesh
adapter. The V6 spacing markers lie in the grid's M2-to-M7 via arrays of the
spine and channels, to which the script gives no cut pitch, while the slices'
M6-to-M7 connections have one. The slice's GDS was streamed again after the
slice's own whole run, so the levels check found no run of the slice that had
judged it, and the top's figures are recorded only once it has no other miss.
