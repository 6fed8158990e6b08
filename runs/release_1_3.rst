Release 1.3
===========

Release 1.3 mends two faults of release 1.2's RTL: the directory's ECC
write-back (``runs/ecc_writeback_1.rst``) and the register bridge's reset
crossings (``runs/reset_crossing_1.rst``). Both levels are laid out anew from
the mainline sources at 1.2's clock, constraints, outline, limits and goals.

``make signoff SIGNOFF_FLAGS="--record -j 6"`` ran in a clean clone of
29da2e5 with an empty build folder (the release build), from 17:18 to
19:02 UTC (6,260 s). Beside it ran CI on the same commit in another clean
clone and, once the layouts stood, ``make power-workload`` in the release
build folder.

Layout trials
-------------

The trials ran in a work build from the same sources, one stage at a time,
and are judged at the stage that they change.

=====  ===================================================================  ==========================================
trial  change                                                               result
=====  ===================================================================  ==========================================
s1     1.2's flow on the 1.3 slice                                          SLVT 963 cells (3.13%) after routing, 562
                                                                            after the tree: the setup repair on global
                                                                            routes met 24 ends at -15.9 ps and sized
                                                                            4,777 cells together, 2,281 to another
                                                                            threshold
s2     s1, that repair kept to the failing paths' cells                      60 cells resized, 636 SLVT (2.09%);
                                                                            sign-off: setup +46.8 ps, hold +6.6 ps,
                                                                            5,072.8 um², 39.703 mW
s3     s2, setup slack above 35 ps on global routes to area and power        no change: the worst stood at 35.6 ps
s4     s2, the slack above 25 ps                                            187 cones rebuilt; 5,066.8 um², 39.705 mW
t1     1.2's top flow on the s2 slice                                       stopped after the tree: -152 ps before
                                                                            repair and -121 ps after, from
                                                                            ``u_reset.epoch[1]`` to
                                                                            ``u_slice6/cfg_epoch[1]``
t2     t1 with the epoch bits' inverters placed beside their registers       +142 ps after the tree, +151 ps after
                                                                            repair
t3     t2 and the top's own registers timed at 190 ps of clock latency       +83 ps after the tree, +130 ps after
       during placement                                                      repair (the slices' clock pins left at
                                                                            zero)
t4     t3 with s2's repair on global routes at the top too                   715 hold cells padded inside the setup
                                                                            repair on global routes; top hold cells
                                                                            for register ends 490 and scan 463
=====  ===================================================================  ==========================================

In t1 the epoch register's only output, an inverted one (the scan flops have
no true output), reached the eight slices through one inverter that
placement put 328 um east of the register, beside the east slices. The path
to slice 6 in the west leg ran there and back through 29 buffers (807 ps).
Placement timed it with ideal clocks, while the tree clocks the top's
registers as late as the slices' own flops, about 190 ps after a slice's
clock pin, so placement saw that much more time than there was. The release
keeps s4 for the slice and t3 for the top, with the top's repair on global
routes as in 1.2. A first form of t3 set the latency on every register clock
pin, the slices' too, and so changed nothing between the top and the
slices; the release sets it on the top's own registers alone.

Sign-off
--------

Both runs read the layouts, netlists and parasitics of the release build.
The slice passes every check but its power goal; the top fails its power goal
and ``levels``, and its ``ir`` check is OPEN on the ``tool:`` row, tried again
with the same finding (``signoff/pending``).

.. code-block:: text

   hn_slice   SIGNOFF FAIL: 27 passed; failed: goals
              fail power_mw: 39.705 (at most 39.57)
              cell_area_um2=5066.8 setup_slack_ns=0.048074 hold_slack_ns=0.003938
              coverage 98.908 % lines, 98.271 % branches; mutants 29 of 30, control 17 of 20
   mastic_hn  SIGNOFF FAIL: 26 passed; failed: levels, goals; open: ir
              fail power_mw: 333.47 (at most 332.99)
              fail drop/VDD: 2.824 % (at most 1.8), 19.8 mV at u_slice3 [open: tool: ...]
              cell_area_um2=5172 setup_slack_ns=0.14671 hold_slack_ns=0.003186
              coverage 99.031 % lines, 97.524 % branches; mutants 27 of 30, control 16 of 20

Worst slack of each mode and corner (``make check-sdc``, equal to sign-off
to 1 ps, ps):

.. code-block:: text

   level      mode   SS setup  TT setup  FF setup   SS hold  TT hold  FF hold
   hn_slice   func     +48.1    +194.6    +271.0     +13.1     +9.2     +3.9
   hn_slice   shift  +8798.1   +8944.6   +9021.0     +13.1     +9.2     +3.9
   mastic_hn  func    +146.7    +427.7    +536.6     +22.4     +9.5     +3.2
   mastic_hn  shift   +656.8    +826.0    +925.9     +22.4     +9.5     +3.2

mbist equals func at both levels. Flat timing: setup +83.3 ps at SS and hold
+8.1 ps at FF, clock insertion 553.3 ps and skew 66.3 ps at SS.

At the workload (``make power-workload`` in the release build folder), less
the memories' fixed power: slice 5.379 mW (1.2: 5.219), top 58.18 mW
(1.2: 56.66).

Project checks
--------------

All passed but the cell count's class aim of slice-output hold cells at the
top:

- ``make check-sdc``: the 18 stand-alone files give the sign-off slacks; the
  memory paths of the slice (estimates): to a memory +119.7 ps setup at SS
  and +10.2 ps hold at FF, from a memory +297.4 ps and +45.8 ps.
- ``make checks``: scan shift through the slice's 2 chains (6,468 flops) and
  the top's 19 (59,115 with the eight copies); SLVT 2.19% in the slice and
  1.98% in the whole block; the four-state reset; the peak load (258.6 mW in
  the memories under BIST); BIST on the top's netlist, two runs of 2,568 and
  2,566 cycles, grant latency 12 cycles; the reset-crossing bench.
- ``make flat-timing``: every mode passes; flat memory paths +108.1 ps setup
  at SS and +13.9 ps hold at FF (estimates).
- ``make flat-boundary``: no pin of the eight copies is optimistic with the
  slice's views.
- ``make check-ir`` at 1.25 times the peak: slice 0.275% VDD and 0.309% VSS
  against 0.75%, top 1.509% and 1.694% against 2.25%, flat 1.784% and
  1.817% against 3%.
- ``make check-outline``: 458 slice rows and 111 spine rows, as derived from
  the content at RTL freeze; 1.3's content fills 52.2%.
- ``make cell-counts``: 275,814 cells in the block after routing, 226 hold
  cells in the slice, 1,290 at the top; class aims all met but the top's
  slice outputs, 103 against 10 (1.2: 81).

Hold cells by class, 1.2 and 1.3 (``make cell-classes``):

============  =========  =========  =====  =========  =========  =====
class         slice 1.2  slice 1.3  aim    top 1.2    top 1.3    aim
============  =========  =========  =====  =========  =========  =====
scan          67         44         200    206        190        250
port inputs   129        181        220    769        649        800
register      73         1          50     39         93         150
port outputs  0          0          --     221        255        300
slice outputs --         --         --     81         103        10
============  =========  =========  =====  =========  =========  =====

The hand-off (66 files) has its manifest in ``runs/release_1_3_handoff.sha256``.
CI on 29da2e5 in a clean clone with an empty HOME passed 20 of 20 steps.

Not run
-------

The slice's extra deck draws pass: ``signoff run --only drc --seed 1`` and
``--seed 2`` on the release build, 52 windows each. The top's extra draws and
the mutant draws beyond the default were not run for 1.3. No ``--release`` run was made: the
slice's power goal and the top's ``ir`` row stand open.
