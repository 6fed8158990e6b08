hn_slice sign-off, run 1
========================

The whole sign-off run of ``hn_slice`` ran in a clean clone of commit 30ed22b,
built from an empty folder with ``make place-hn_slice cts-hn_slice
route-hn_slice final-hn_slice gds-hn_slice views-hn_slice`` (two minutes at
four threads) and then ``signoff run signoff/hn_slice.toml``. It took 15.5
minutes of wall time and ended in SIGNOFF PASS. The layout is the one of
``runs/hn_slice_route_1.rst``, run 3, rebuilt from the committed scripts.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 145 s
           note: compared only with scan_en = 0
           note: not a full proof: 6 of 20741 compare points rest on 20000 random cycles
   PASS  slack        54 of 54 items passed, 208 s
   PASS  clocks       15 of 15 items passed, 424 s
   PASS  routing      6 of 6 items passed, 484 s
   PASS  gatesim      22 of 22 items passed, 672 s
   PASS  drc          3 of 3 items passed, 706 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_32x46
   PASS  mutants      2 of 2 items passed, 754 s
   PASS  power        3 of 3 items passed, 834 s
   PASS  ir           2 of 2 items passed, 923 s
           note: static, with ideal supplies: VDD over its 30 pin shapes on M6
   SIGNOFF PASS hn_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, every mode, slow corner
     - +60 ps
   * - hold slack, every mode, fast corner
     - +6.5 ps
   * - clock latency, skew, port-register skew
     - 194 ps, 20 ps, 7.9 ps
   * - clock slew at the registers, typical
     - 20.6 ps
   * - power of the workload run, of it in the macros
     - 32.7 mW, 27.5 mW
   * - static IR drop
     - 0.53% (3.7 mV)
   * - placed cells, cell area without memories
     - 34,082, 5,247 um2
   * - die area, utilization with memories
     - 25,410 um2, 66.9%
   * - lines and branches covered
     - 98.9%, 98.2%
   * - router violations
     - 0

Three parts of this pass are weaker than the specification asks, and stay
open. The IR run is fed over the whole M6 supply pins, not at the points where
the top's M7 straps cross them, so it reads low. Its power is that of the
sustained workload, not of the peak load, which is BIST on every slice. The
memories have a typical timing view only and no layout, so their timing,
power and IR figures are estimates, as the run notes.
