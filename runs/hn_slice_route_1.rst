hn_slice clock tree and routing, runs 1 to 3
============================================

These are the first runs of the slice past placement, with the stages
``3_cts``, ``4_route`` and ``5_finish``. The tree is built from BUFx12f
buffers under a BUFx16f root, on M4 to M6, with clock wires estimated at the
resistance of M5. The memory clock pins are taken off the clock net before
the tree is built, and each memory then gets a BUFx12f of its own, two
levels above the nearest leaf. After the tree the functional constraints are
read again, so that the port budgets count from the built tree, and setup
and hold are repaired at the slow and fast corners together. ``scan_en`` is
left free during repair, so that the scan links get hold repair too.

Run 1: placement as built
-------------------------

Run 1 took the placement of the committed placement stage. The tree and its
repair passed (+67 ps at the slow corner, hold +5 ps at the fast corner),
but global routing overflowed by 17,016 tracks at a layer adjustment of
0.25, and by 14 tracks at 0, with a third of the die above what detailed
routing can fill. Detours on the global routes took the slow corner to
-524 ps, and repair on them reached -350 ps. The global router's last
report at an adjustment of 0 reads:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M3              606954        205128           33.80%             0 /  1 /  1
   M4              458085        157852           34.46%             1 /  0 / 10
   M6              559688        243245           43.46%             1 /  0 /  2

Detailed routing came down from 81,601 violations to 12,829 in ten rounds
and then made no more progress, with most of the rest in the wires over
``g_dir[4]``.

The placer fills the four pin channels between the facing memory pairs with
logic, 8,152 cells and 1,326 um² in the 5,262 um² of channel. The cycle-6
compare logic lands in two channels at once, so its nets cross the memories
between them, where only M5 and M6 are free. The run ended there.

Run 2: pin channels kept free
-----------------------------

Run 2 placed the slice again with a soft placement blockage over each pin
channel (between the facing memories, over their full height), added to a
copy of the placement stage outside the repository. Global placement then
leaves the channels to the memory buses, and only legalized repair cells go
there (401 cells, 39 um²). Global routing ended without overflow and with
22% less wire, and detailed routing finished without a violation. This is
the change that the placement stage needs before the back end can run from
it.

The sign-off run on this layout failed ``electrical:port_buffers`` (47 inputs
met logic without a buffer), ``equiv`` and ``rtl`` (see below) and
``record``.

Run 3: buffered inputs
----------------------

Run 3 buffers every input port that switches ahead of the tree. It added 138
port buffers, and the extracted slow-corner slack went from +23 ps to
+55 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - run 3
   * - stage reached
     - detailed route, stopped
     - finished, extracted
     - finished, extracted
   * - cells in the pin channels after placement
     - 8,152
     - 401
     - 401
   * - clock latency at the slow corner, by the tree builder (ps)
     - 198 to 218
     - 178 to 191
     - 193 to 204
   * - global route overflow (tracks, adjustment 0)
     - 14
     - 0
     - 0
   * - global route wire length (um)
     - 610,011
     - 475,936
     - 475,936
   * - worst setup slack, slow corner (ns)
     - -0.350 on global routes
     - 0.023 extracted
     - 0.055 extracted
   * - worst hold slack, fast corner (ns)
     - -0.023 on global routes
     - 0.004 extracted
     - 0.006 extracted
   * - router violations
     - 12,829
     - 0
     - 0
   * - cell area with macros (um²)
     -
     - 16,810
     - 16,789
   * - cells with taps, without fill
     -
     - 37,987
     - 37,586

Sign-off of run 3
-----------------

The whole sign-off run on the layout of run 3 ended open, with 25 checks
passed and ``equiv`` and ``rtl`` on the pending list:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 171 s
   PASS  clocks       15 of 15 items passed, 395 s
   PASS  routing      6 of 6 items passed, 602 s
   PASS  drc          3 of 3 items passed, 647 s
   PASS  ir           2 of 2 items passed, 1007 s
   SIGNOFF OPEN hn_slice (not signed off): 25 passed; open: equiv, rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, slow corner, every mode (ns)
     - 0.060, from ``cfg_epoch[0]``
   * - worst hold slack, fast corner, every mode (ns)
     - 0.006, on a scan link
   * - clock slew at the registers, typical (ps)
     - 20.6
   * - port register skew from the mean, slow corner (ps)
     - 7.9
   * - static drop, VSS (%)
     - 0.53
   * - power on the workload, typical (mW)
     - 32.7
   * - signal wire length (um)
     - 402,670

The figures went to ``runs/signoff.csv`` with this run.

Open points
-----------

Both ``equiv`` and ``rtl`` fail on every register because the sign-off
configuration has no ``[[inserted]]`` entry for the scan chains that the
layout stitches. With such an entry (``scan_en`` held at 0, ``scan_in*`` and
``scan_out*`` listed as inserted ports), ``equiv`` passed 6 of 6 items on the
same layout in a separate run, and ``rtl`` passed every comparison, 6 of
its 20,741 points on random cycles rather than by proof.

The layout of runs 2 and 3 comes from a placement that the repository does
not make yet. ``make route-hn_slice`` from the committed placement, run in a
scratch build folder, stopped at global routing with 25 tracks of overflow,
and will until the channel blockages are in the placement stage.

Nine of the ten memories are clocked 155 to 194 ps after the clock port at
the slow corner, near the port registers' mean of 194 ps, but ``g_dir[2]``
hangs near the root of the tree and is clocked at 81 to 93 ps. Hold repair
in run 3 added about 2,900 cells, mostly HB1 delay cells. The effect of the
memories' clock depth on that count was not measured apart from the other
changes. The flow repairs under the functional constraints alone, with
``scan_en`` free, and the shift and mbist modes were only judged at
sign-off.
