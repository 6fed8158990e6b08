make signoff from a clean checkout, run 3 of the top
===================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
5a9ff25 with an empty build folder. It built both levels from the RTL to GDS
and the hand-off views at eight threads, ran the sign-off command on the slice
and then on the top, and then the project's checks, flat timing, the IR check
and the outline check. It took 124 minutes of wall time, of which the top's
run took about 75. The figures are those of ``runs/signoff.csv``.

The slice came out as the DEF of ``runs/hn_slice_signoff_2.rst`` to the byte
and passed again with the same figures. The top passed 28 checks and failed
one, IR, which is a limit of the IR check at the top (below).

.. code-block:: text

   SIGNOFF PASS hn_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  slack        63 of 63 items passed, 1793 s
   PASS  clocks       24 of 24 items passed, 2382 s
   FAIL  ir           0 of 2 items passed, 2570 s
           fail drop/VDD: 2.6714 % (at most 1.8), 18.7 mV at u_slice3 (725.226, 336.144)
           fail drop/VSS: 2.3303 % (at most 1.8), 16.3 mV at u_slice6 (98.682, 61.74)
           note: static, with ideal supplies: VDD over its 57 pin shapes on M9; VSS over its 56 pin shapes on M9
   PASS  drc          3 of 3 items passed, 3994 s
           note: the deck ran on 731 of the die's 3652 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL mastic_hn (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat_timing: 6 sessions
   PASS top VDD: 1.505% (at most 2.25%), at clkbuf_13_19_0_clk (97.686, 266.760)
   PASS top VSS: 1.604% (at most 2.25%), at clkbuf_14_2__f_clk (451.548, 268.110)
   PASS flat VDD: 1.879% (at most 3.00%), u_slice7: 1.491% to its feed point (259.688, 1.644) and 0.388% inside at clkbuf_macro_9
   PASS flat VSS: 1.934% (at most 3.00%), u_slice6: 1.490% to its feed point (2.240, 5.580) and 0.444% inside at clkbuf_macro_9
   PASS outline: 458 slice rows and 111 spine rows, every edge within one row height (0.27 um) of the derived outline

The IR item
-----------

The command's IR solution (``ir/VDD.voltage.csv`` of the run) holds each
slice copy as one node on one of its M6 supply pins, near the slice's centre
(``u_slice3`` at 725.226, 336.144 um), and loads that node with the slice's
whole current, 37.6 mW or about 54 mA. The eight worst points of both rails
are those eight nodes (2.67% on VDD, 2.33% on VSS), and the current reaches
each of them along one 0.288 um M6 pin. Every other instance of the top is
within 1.72% on VDD (``clkbuf_13_19_0_clk``) and 1.52% on VSS in the same
solution, against 1.8%. The slice in fact draws its current through its 522
VDD and 551 VSS crossings with the top's M7 straps, and the drop along M6
between them is in the slice's own share (0.27% in its run). The item stands
in ``signoff/pending`` as a ``tool:`` row, and the project's IR check, which
loads each crossing with the current that the slice's own solution gives it,
stands in: the top reads 1.51% and 1.60% at 1.25 times the peak against
2.25%, which is 1.20% and 1.28% at the peak against 1.8%.

Flat timing
-----------

Flat timing passes in every mode and corner. The smallest margin, hold of
+0.3 ps at FF, is the output port ``rspin0_credit``: the constraints take the
port's reference from the mean clock arrival of the design's registers, and
flat that reference is a register inside ``u_slice3``, whose clock arrives
later than the top's own registers on which the top's run bases it (+7.1 ps
there). Inside
the slices flat hold is +5.2 ps, and across their boundary +28.4 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - hn_slice
     - mastic_hn
   * - setup slack, every mode, SS
     - +51 ps
     - +151 ps (flat +78.6 ps)
   * - hold slack, every mode
     - +4.2 ps
     - +7.1 ps (flat +0.3 ps, see above)
   * - clk latency, skew, port-register skew (SS)
     - 194 ps, 38 ps, 9.7 ps
     - 479 ps, 45 ps, 22 ps (top registers); flat skew 64.6 ps over every register
   * - power at the BIST peak
     - 37.6 mW
     - 313.2 mW
   * - static IR drop at the peak, sign-off
     - 0.27%
     - 2.67% at the lumped slice nodes (tool row), 1.72% elsewhere
   * - IR drop at 1.25 times the peak, own check
     - 0.44% (limit 0.75%)
     - 1.60% (limit 2.25%); flat 1.93% (limit 3%)
   * - die area (sign-off's figure, bounding box)
     - 24,612 um2
     - 354,627 um2 (the L: 248,193 um2)
   * - placed cells
     - 35,298
     - 42,435 of the top's own
   * - lines and branches covered
     - 98.9%, 98.2%
     - 99.0%, 97.4%
   * - SLVT share of cells
     - 1.95%
     - 2.15%
