hn_slice IR drop, run 1
=======================

The slice's first sign-off run read 0.53% of static drop, fed over the whole
length of its 30 M6 supply straps of each net and at the power of the
sustained workload. Both make the figure low: the top feeds the slice only
where its M7 straps cross those M6 straps, and the peak load is BIST on every
macro. Run 1 of the IR check fixes both. ``scripts/slice_feeds.py`` writes
the 540 VDD and 570 VSS crossings of the top's M7 macro-grid straps (10.8 um
pitch) with the slice's M6 straps into ``signoff/hn_slice.feeds.toml``, and
the power run is the bench's BIST run with the specification's macro power
(4.0 mW for each 256x128 macro and 1.0 mW for each 32x46 macro accessed every
cycle). It ran as ``signoff run signoff/hn_slice.toml --only power,ir``
on the routed slice of ``runs/hn_slice_signoff_1.rst``, at commit 05e3818.

.. code-block:: text

   PASS  power        3 of 3 items passed, 778 s
   FAIL  ir           0 of 2 items passed, 1158 s
           fail drop/VDD: 1.286 % (at most 0.6), 9 mV at g_payload[0].u_sram.u_macro (87.334, 93.936)
           fail drop/VSS: 1.3404 % (at most 0.6), 9.38 mV at g_payload[1].u_sram.u_macro (93.414, 93.168)
           note: static, with ideal supplies: VDD at the 540 points of power.sources; VSS at the 570 points of power.sources

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off run 1
     - IR run 1
   * - feed
     - whole M6 straps
     - M7-to-M6 crossings
   * - workload
     - sustained workload
     - BIST on every macro
   * - power (of it in the macros)
     - 32.7 mW (27.5 mW)
     - 64.8 mW (61.2 mW)
   * - worst static drop
     - 0.53%
     - 1.34%

The macro power is overstated. The command adds the specification's power to
what the kit's Liberty gives, and that Liberty gives each 256x128 macro
2.3 mW and each 32x46 macro 4.4 mW. The two payload macros thus draw 5.4 mW
each in 6 x 17 um, and the worst drop lies under them. Two fixes follow:
macro views whose power is the specification's alone, and M5 straps over the
payload macros at a finer pitch. Until then the slice's share of the drop
stays open in ``signoff/pending``. The split of the 2.4% between the slice
and the top is to be revisited with these figures before RTL freeze.
