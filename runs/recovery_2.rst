Recovery 2: the layout trials of release 1.2
============================================

Release 1.2 lays out 1.1's RTL anew. This record lists the trial layouts that
led to the settings in ``flow/hn_slice/settings_1_2.tcl``,
``flow/mastic_hn/settings_1_2.tcl`` and the stage hook
``tools/repair_1_2.tcl``, each with the cause that it answered
(``runs/recovery_1.rst``) and what it gave. Every trial ran the whole flow of
its level at eight threads in a work build, from the mainline synthesis of
27,940 slice cells, which equals 1.1's reference synthesis to the byte. Area
is the cell area without taps, fill and memories, summed from the final DEF
as the sign-off command sums it. Sign-off slacks come from
``signoff run CONFIG --only slack,electrical`` on the trial's layout.

Slice
-----

The flow as 1.0 left it gave 5,295.6 um² on the mainline RTL, with 3,311
hold cells, 2,983 repair buffers and 465 clock buffers.

=====  ============================================================  ========  =====  ==========================
trial  change                                                        um²       hold   sign-off (setup / hold)
=====  ============================================================  ========  =====  ==========================
a1     placement keeps none of the placer's repair; chains stitched  5,085.6   220    +67.7 / -5.1 ps (FF, seven
       again by leaf after the tree; only ends under the margin                       port inputs)
       padded
a2     a1, hold margin 10 ps; setup slack above 20 ps on global      5,086.3   288    not run
       routes given to area (the router took the step back)
a3     a2, tree buffers sized by load from BUFx6f, BUFx8, BUFx12f    5,049.5   337    +46.7 / +1.9 ps (with the
                                                                                      rings opened, c1)
c2     hold margin 15 ps                                             5,073.0   --     not run, over the goal
c3     hold margin 12 ps                                             5,050.3   366    not finished
c4     margin 5 ps, hold repaired again after the placement is       5,042.0   187    not run; the flow read
       improved, and on extracted wires after routing                                 -2 ps after extraction
c5     c4 with the hold repair only after the improved placement,   5,044.5   204    +50.0 / +2.7 ps
       and exact extraction in the repair on routes
=====  ============================================================  ========  =====  ==========================

- The placer's kept repair (2,924 buffers in 1.1) gave way to 946 repeaters
  that ``repair_design`` adds after placement for slew, load and fanout
  (102 um²). The area at placement fell from 4,906.5 to 4,865.9 um².
- Stitching the chains again by leaf left 459 leaves with a hop between
  them, and the tree stage's repair found 117 endpoints under the margin
  (1,161 in 1.1).
- With BUFx12f alone the tree took 465 of them (122.2 um²). Sized by load it
  took 422 BUFx6f, 25 BUFx8 and 92 larger (90.1 um²), at a latency of 177 to
  194 ps and 17 ps of skew, against 175 to 190 ps and 15 ps.
- The smaller buffers left rings of wire on four clock leaves after detailed
  routing (``check wiring: FAIL 4 faults``, ``Loop clknet_leaf_5_clk M1``).
  The router's own mending opened them with no rule violation
  (``mend_routing: 0 markers left``).
- Padding only the ends under the margin keeps nothing in hand for detailed
  routing, which took about 8 ps off the hold slack that the flow left. Raising
  the margin before routing cost 23 um² at 15 ps and padded about 70 more
  register ends at 12 ps. Hold is now mended after routing on exactly
  extracted wires, to 3 ps. The router's default there extracts most nets
  approximately and read 4.3 ps where the finish read -2 ps (c4).

Top
---

The top ran on the views of the trial slices above.

=====  ============================================================  ========  =====  =====  ==========================
trial  change                                                        um²       hold   SLVT   sign-off (setup / hold)
=====  ============================================================  ========  =====  =====  ==========================
t1     placement keeps none of the placer's repair; only ends under  5,768.8   1,192  4.6%   not run
       the margin padded
t2     t1 with no SLVT cell for repair                               --        --     --     placement stopped at
                                                                                             -130 ps (epoch to a slice)
t3     t1 without the repeaters against switching neighbours, and    5,064.5   1,065  0.2%   not run
       setup slack above 40 ps on global routes given to area
c1     t3 on the slice of a3                                         5,126.2   1,550  0.8%   +178.4 / +4.7 ps; slew and
                                                                                             a bare port fail
c3     c1 with slew repaired after the recovery and bare outputs     5,124.8   1,966  0.4%   not finished
       buffered, hold margin 10 ps
c5     margin 5 ps, hold repaired after the improved placement and   5,107.4   1,158  0.4%   +142.5 / -2.2 ps; slew
       on routes                                                                             fails
c6     c5 with 10% of each slew limit and 8 ps of hold on routes     5,083.9   1,215  0.4%   +154.7 / +7.5 ps
=====  ============================================================  ========  =====  =====  ==========================

- The placer's kept repair was 826 um². Without it, ``repair_design`` added
  4,522 buffers after placement, and on global routes it added 6,669 more on
  5,857 nets into and over the slices, its repeaters against switching
  neighbours (t1). No sign-off limit asks for those. With them turned off it
  added 330 (t3).
- Repair swaps thresholds for slack that the top does not need at the end
  (over 150 ps). Barring SLVT left one path from ``u_reset.epoch`` to a
  slice 130 ps short at placement, where repair only sizes (t2). Giving the
  slack above 40 ps on global routes to area and power took the top's own
  SLVT share from 4.6% to 0.2 to 0.8%, with area.
- That recovery also took out buffers, among them the port buffer of
  ``scan_out[18]``, and slowed the edge at ``u_slice7/scan_out[0]`` to
  0.375 ns against 0.32 (c1). Slew is repaired again after it, and bare
  outputs get a buffer.
- Sign-off read slews up to 8% above the flow's on the long nets into the
  slices (0.343 ns at ``u_slice1/test_mode`` against 0.319) and a scan
  input's hold 5 ps under the flow's (c5), since it takes each port's
  reference register one corner at a time. The top's repairs keep 10% of
  each slew limit, and hold is mended to 8 ps on routes (c6).

Cell-count classes
------------------

``make cell-counts`` on the layouts of c3 and c5, against the class aims of
``flow/cell_limits_1_2.toml`` (hold cells as the check counts them):

==========================  ====  ===  ===  =====
class                       aim   c3   c5   pass
==========================  ====  ===  ===  =====
slice scan                  200   --   67   yes
slice port inputs           220   --   129  yes
slice register              50    122  73   no
slice memory inputs         0     --   0    yes
top port inputs             800   --   768  yes
top port outputs            300   255  216  yes
top register                150   636  30   yes
top scan                    250   391  164  yes
top slice outputs           10    11   80   no
==========================  ====  ===  ===  =====

The whole block had 273,791 cells in c5 (limit 300,000) and the slice 269
hold cells (limit 1,200). Two class aims were missed in each of the three
ways of setting the hold margins above (10 ps and 12 ps before routing, and
5 ps with a repair on routes); they stay open with their best figures, 73 of
50 and 11 of 10.

Not run
-------

- No trial ran the whole sign-off, and no trial ran the power check to its
  end. The release build is the first whole run of these settings.
- The trials ran beside each other and beside the analysis of
  ``runs/recovery_1.rst``; the figures do not depend on that, since the flow
  repeats at a fixed thread count.
