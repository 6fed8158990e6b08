mastic_hn sign-off, run 2
=========================

Run 2 is the top's whole run on the outline of 52% (824.0 x 430.4 um, layout
of commit baa5feb built with ``make gds-mastic_hn`` at eight threads), with the
slice's GDS of ``runs/hn_slice_signoff_2.rst``, the memories at the
specification's power and the V6 cut pitch of 0f8c9a3. It was ``signoff run
signoff/mastic_hn.toml --record`` and took 99 minutes of wall time
beside other runs. It ended in SIGNOFF FAIL with 28 checks passed and one
failed, IR.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 313 s
   PASS  slack        63 of 63 items passed, 2029 s
   PASS  clocks       24 of 24 items passed, 2773 s
   FAIL  ir           0 of 2 items passed, 2898 s
           fail drop/VDD: 4.769 % (at most 1.8), 33.4 mV at u_slice6 (98.682, 62.124)
           fail drop/VSS: 4.645 % (at most 1.8), 32.5 mV at u_slice3 (725.226, 335.76)
           note: static, with ideal supplies: VDD over its 48 pin shapes on M9; VSS over its 40 pin shapes on M9
   PASS  drc          3 of 3 items passed, 5922 s
           note: the deck ran on 731 of the die's 3652 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL mastic_hn (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The three other items of run 1 are closed. The grid's M2-to-M7 stacks now
draw their V6 cuts at a 78 nm pitch, and the deck finds no V6 spacing marker
in the 731 windows it drew (51,934 in run 1). The slice's GDS is the one its own run 2 passed, so levels
passes. The figures were recorded, and they are replaced by those of the next
whole run.

The drop got worse, although each slice now draws 37.6 mW in place of
64.8 mW. The smaller L holds 88 pads in place of 96, and the M9 straps end at
the last M8 strap of their own net, so the VSS straps stopped 24 um short of
the north edge and the top row of pads held no VSS pad. The drop then spreads
along straps that are thin on M8 and M9 (1.6 um at 25 and 50 um of a net):
the IR check read the worst points at the south edge of the west leg and in
the spine, far from any pad of their net (``runs/ir_125_1.rst``).

M8 and M9 carry no signal, so the fix puts their straps at 10 um of a net,
models each pad as pins on every strap of its net beneath it, and moves the
array's south-west pad to (10, 21) um, so that the rows beside the notch and
along the north edge keep their pads (113 pads). The IR check on that grid,
built in a scratch folder, read the top at 1.51% and 1.60% against 2.25% at
1.25 times the peak (commit 1e878e5).

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (05e3818)
     - run 2 (baa5feb)
   * - setup slack, every mode, SS
     - +129 ps
     - +190 ps
   * - hold slack, every mode, FF
     - +5.3 ps
     - +7.9 ps
   * - clk latency, skew, port-register skew (SS, top registers)
     -
     - 486 ps, 27 ps, 14.4 ps
   * - power at the BIST peak (of it in the slices and memories)
     -
     - 313.2 mW (300.6 mW)
   * - static IR drop, worst rail
     - 2.27%
     - 4.77%
   * - V6 spacing markers
     - 51,934
     - 0
   * - lines and branches covered
     - 99.0%, 97.4%
     - 99.0%, 97.4%
   * - mutants, control mutants
     -
     - 90%, 75%
