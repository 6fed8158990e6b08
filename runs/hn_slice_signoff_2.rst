hn_slice sign-off, run 2
========================

Run 2 is the first whole run of the slice at the outline of 52% (458 rows,
196.88 x 125.01 um) and with the memories at the specification's power. The
layout was built from commit baa5feb with ``make gds-hn_slice views-hn_slice``
at eight threads (about two minutes), and the run was ``signoff run
signoff/hn_slice.toml --record``, 28 minutes of wall time. It ended in
SIGNOFF PASS, and its figures are the slice's rows of ``runs/signoff.csv``.
The top merges this GDS unchanged.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 378 s
   PASS  coverage     3 of 3 items passed, 412 s
   PASS  gatesim      22 of 22 items passed, 1177 s
   PASS  drc          3 of 3 items passed, 1234 s
   PASS  power        3 of 3 items passed, 1382 s
   PASS  ir           2 of 2 items passed, 1663 s
           note: static, with ideal supplies: VDD at the 522 points of power.sources; VSS at the 551 points of power.sources
   SIGNOFF PASS hn_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Two changes since run 1 decide the IR figure. The kit's Liberty views of the
memories carry energy tables that gave 2.3 mW for each 256x128 macro and
4.4 mW for each 32x46 macro, and the command adds the specification's power
to what Liberty gives. The run now reads copies without those tables
(``scripts/macro_views.py``, ``build/macros``), so each memory draws exactly
the specification's 4.0 or 1.0 mW. The slice is fed only where the top's M7
straps cross its M6 pins (``make slice-feeds``, regenerated for the new
height).

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (30ed22b)
     - IR run 1 (05e3818)
     - run 2 (baa5feb)
   * - outline
     - 196.88 x 129.06 um
     - same
     - 196.88 x 125.01 um
   * - setup slack, every mode, slow corner
     - +60 ps
     -
     - +51 ps
   * - hold slack, every mode
     - +6.5 ps
     -
     - +4.2 ps (fast corner)
   * - clock latency, skew, port-register skew (slow)
     - 194 ps, 20 ps, 7.9 ps
     -
     - 194 ps, 38 ps, 9.7 ps
   * - power run, of it in the memories
     - sustained workload, 32.7 mW, 27.5 mW
     - BIST, 64.8 mW, 61.2 mW
     - BIST, 37.6 mW, 34.0 mW
   * - IR feed
     - whole M6 straps
     - M7 crossings
     - M7 crossings
   * - static IR drop, worst rail
     - 0.53%
     - 1.34%
     - 0.27% (VSS, 1.9 mV), 0.22% (VDD)
   * - placed cells, cell area without memories
     - 34,082, 5,247 um2
     -
     - 35,298, 5,333 um2
   * - lines and branches covered
     - 98.9%, 98.2%
     -
     - 98.9%, 98.2%
   * - mutants, control mutants
     -
     -
     - 90%, 70%

The worst VSS point is a memory clock buffer (``clkbuf_macro_9``) at
(81.9, 108.3) um and the worst VDD point the first payload memory. Hold at the
fast corner is the smallest margin, +4.2 ps, inside the slice; the flat
timing run of both levels (``runs/flat_timing_1.rst``) is the check that it
holds with the top around it.
