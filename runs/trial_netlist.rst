Trial netlist, CI runs at 9fa8ef4 and c4036f3
=============================================

``make ci`` ran in a clean clone of commit 9fa8ef4 with an empty build folder.
Every step passed in about six minutes of wall time. The mutant check was not
yet part of the CI steps at that commit.

.. code-block:: text

   == bench-mastic_hn: make bench-mastic_hn      pass (75 s)
   == bench-hn_slice: make bench-hn_slice        pass (71 s)
   == synth-hn_slice: make synth-hn_slice        pass (8 s)
   == synth-mastic_hn: make synth-mastic_hn      pass (4 s)
   == place-hn_slice: make place-hn_slice        pass (23 s)
   == equiv-hn_slice: make equiv-hn_slice        pass (12 s)
   == early-hn_slice: make early-hn_slice        pass (102 s)
   == early-mastic_hn: make early-mastic_hn      pass (64 s)
   ci: 11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - hn_slice
     - mastic_hn
   * - bench verdict (lock, design, bench)
     - PARTIAL, all three pass
     - PARTIAL, all three pass
   * - bench_grant_latency_cycles
     - 12
     - 12
   * - bench_req_per_kcycle
     - 1000
     - 1000
   * - synthesized cells (flops)
     - 27,837 (6,419)
     - 24,002 (7,380), slice as a black box
   * - SLVT share, synthesized
     - 2.1%
     - 1.2%
   * - placed worst setup slack, SS, ideal clocks
     - +94 ps, TNS 0
     - not placed in CI
   * - placed cells with taps, SLVT share
     - 33,283, 6.4%
     -
   * - early sign-off (lock, placement, sdc, constrained, exceptions)
     - PARTIAL, all pass
     - PARTIAL, all pass (placement not applicable to a netlist)

The slice grew by 432 flops against the first synthesis, from the register
copies and the cycle-7 entry registers that the placement timing fixes added
(``runs/hn_slice_place_4.rst``). Hold with ideal clocks reads -8 ps at
placement, which is the hold uncertainty alone; hold is repaired after the
clock tree, which has not been built yet.

A second clean run at c4036f3 added the mutant check of both levels, the top's
placement and floorplan check, and the project's own checks. It passed all 15
steps in 14 minutes of wall time, on a machine shared with other jobs.

.. code-block:: text

   mutants-mastic_hn  all 90 % (at least 85), 27 of 30 caught
                      control 75 % (at least 70), 15 of 20 caught
   mutants-hn_slice   all 90 % (at least 85), 27 of 30 caught
                      control 70 % (at least 70), 14 of 20 caught
   PASS scan_chains: hn_slice, 2 chains, 6419 scan flops
   PASS scan_chains: mastic_hn, 19 chains, 58724 scan flops
   PASS vt_share: SLVT is 7.17% of cells, within 35%
   PASS vt_share: SLVT is 6.43% of cells, within 35%
   PASS fourstate_tb
   peak load: mbist, 258.6 mW in the macros over 1000 cycles
   ci: 15 passed, 0 failed

The top placed with +206 ps of setup slack and TNS 0 (35,471 cells with taps,
SLVT 0.8% of its own cells). The slice's control mutants are caught at exactly
the bar, so a change that moves the draw can fail it.
