Release 1.4
===========

Release 1.4 mends the reuse rule of transaction numbers after a read served
by forward (``runs/number_reuse_1.rst``). The slice's grant unit lets a
decision bypass its picker only while no entry waits, and the documents
bound the wait of a MemCancel under a new obligation on the mesh stop's
RSP-out credits. Both levels are laid out anew from the mainline sources at
1.3's clock, constraints, outline, limits and goals; the top's RTL is 1.3's.

``make signoff SIGNOFF_FLAGS="--record -j 6"`` ran in a clean clone of
f3f0504 with an empty build folder (the release build), from 23:56 to 01:41
UTC (6,300 s). Beside it ran CI on the same commit in another clean clone
with an empty HOME, ``make power-workload`` once the layouts stood, and the
slice's ``--release`` run after its sign-off run, all in that build folder
but CI.

Layout trials
-------------

The first layout with 1.3's settings met neither level's goals, and the top's
placement came out differently with each new set of slice views. The trials
ran in folders of their own from the same sources at eight threads, each
judged by a sign-off run limited to placement, slack, electrical, power and
goals. The release keeps h for the slice and h's top.

=====  ===================================================================  ==========================================
trial  change                                                               result
=====  ===================================================================  ==========================================
s0     1.3's settings                                                       slice 5,071.0 um², 39.540 mW, setup
                                                                            +24.7 ps (goals 5,070, 39.57, 25); the
                                                                            worst path is the input ``cfg_epoch[2]``
                                                                            behind two hold cells, read 5.3 ps better
                                                                            by the flow, whose repair on extracted
                                                                            wires aimed at 20 ps
t0     1.3's top settings on s0                                             placement +2 ps, -45 ps after the repair
                                                                            on global routes; sign-off setup +16.4 ps
                                                                            on paths of ``u_rsp_egress``, whose
                                                                            registers sat in the spine and under slice
                                                                            row 1, 130 um and 126 ps of clock apart,
                                                                            and four pins at 0.34 to 0.36 ns of slew
                                                                            against 0.32
a      s0, repair on routes at 32 ps with ``-recover``                       5,071.8 um²; the recovery did not start
                                                                            (worst 42 ps, under 32 plus 1% of the
                                                                            period); the top stopped in placement at
                                                                            -98 ps, again in ``u_rsp_egress``
b      s0, repair on routes at 32 ps                                         5,071.5 um², 39.541 mW, +39.7 ps
tb     b's slice, ``u_rsp_egress`` registers fenced into the spine rows       stopped in placement at -118 ps, from
                                                                            ``u_reset.epoch[2]`` to
                                                                            ``u_slice3/cfg_epoch[2]``; dropped
c      b's slice, top repair on routes at 35 ps and a slew margin of 20%     setup +56.4 ps, electrical clean,
                                                                            5,167.3 um²
d      b, recovery on global routes without buffering                       no change: the recovery does not take the
                                                                            option
e      b, recovery on global routes to 20 ps (1.3: 25)                      5,069.7 um², 39.572 mW, +51.7 ps; leakage
                                                                            0.062 mW against 0.058 in b
f      e with ``-recover`` on routes                                        taken back by the router: it saved no area
g      e, SLVT cells off the clock back to LVT while the worst slack        857 of 1,129 swapped; 5,069.7 um²,
       stays at 32 ps                                                       39.560 mW, +20.3 ps (the flow read 32);
                                                                            top on g with c's settings: one pin at
                                                                            0.330 ns of slew, setup +117.7 ps
h      e, swapped where the paths through the cell keep 50 ps; top with     796 swapped; 5,069.7 um², 39.561 mW,
       c's repair on routes and slews held to 0.28 ns in the layout stage   +38.6 ps; top setup +104.4 ps, hold
                                                                            +7.4 ps, electrical clean, 5,220.6 um²
=====  ===================================================================  ==========================================

The recovery on global routes rebuilt buffers in every 1.4 slice (679
removed, 937 inserted in b), where in 1.3 its buffering step was taken back,
so the slice carried 1,075 rebuffer cells (72 um²) against 247 (16 um²).
Trial d shows that the recovery cannot be kept from buffering, and e gives
it more slack to spend on area instead. The threshold swaps of g and h need
no new wiring, since the LVT twin of each cell has the same footprint and
pins; they run on extracted wires after the repair on routes
(``swap_thresholds_back`` in ``flow/backend.tcl``).

The top's split arbiter and its epoch paths moved with every new set of
slice views: the slices' input arcs differ by up to 100 ps between layouts
(``cfg_in_data[0]`` setup at SS). The fence of trial tb kept the arbiter
together but moved the failure to the epoch bits, and the release top needs
no fence.

Sign-off
--------

======================  ===================================  =====================================
figure                  hn_slice                             mastic_hn
======================  ===================================  =====================================
verdict                 SIGNOFF PASS, 28 passed               SIGNOFF OPEN, 28 passed, ``ir`` open
                                                             on its ``tool:`` row
setup, SS               +38.6 ps (goal 25; 1.3: +48.1)       +104.4 ps (1.3: +146.7)
hold, FF                +7.1 ps (1.3: +3.9)                  +7.4 ps (1.3: +3.2)
cell area               5,069.7 um² (goal 5,070; 1.3:        5,220.6 um² (goal 5,690; 1.3: 5,172)
                        5,066.8)
power at the BIST peak  39.561 mW (goal 39.57; 1.3: 39.705)  332.34 mW (goal 332.99; 1.3: 333.47)
IR, sign-off            0.296%                               2.8141% VDD and 2.4539% VSS at the
                                                             slice copies' pin nodes (``tool:``)
mutants                 29 of 30, control 18 of 20           27 of 30, control 16 of 20
coverage                98.91% lines, 98.27% branches        99.03% lines, 97.52% branches
======================  ===================================  =====================================

The last lines of the two runs::

  SIGNOFF PASS hn_slice_1_4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN mastic_hn_1_4 (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
    rebuilt, faults, record

The top's ``levels`` check passes on the signed-off slice, and its ``ir``
row was tried again with the finding of every release since 1.0. The slice's
``signoff run signoff/hn_slice_1_4.toml --release -j 4`` in its own folder of the
release build passed too, from 01:37 to 02:27 UTC: ``SIGNOFF PASS hn_slice_1_4:
29 passed``, its ``record`` check equal to the recorded figures in 18 of 18.

The bench's worst MemCancel wait is 349 cycles (``memcancel_wait_cycles``),
grant latency 12 cycles, 1,000 requests per 1,000 cycles at the sizing point
with at most 29 open in a slice.

Workload power, less the memories' fixed 34 mW a slice: slice 5.31 mW (1.3:
5.379), top 57.69 mW (1.3: 58.18), from ``make power-workload`` in the
release build folder (slice 39.31 mW, top 329.69 mW in all).

Project checks
--------------

All passed but two class aims of the cell count at the top:

- ``make check-sdc``: the 18 stand-alone files give the sign-off slacks; the
  memory paths of the slice (estimates): to a memory +60.4 ps setup at SS
  and +20.0 ps hold at FF, from a memory +286.4 ps and +48.7 ps.
- ``make checks``: scan shift through the slice's 2 chains (6,468 flops) and
  the top's 19 (59,115 with the eight copies); SLVT 1.30% in the slice and
  1.24% in the whole block; the four-state reset; the peak load (258.6 mW in
  the memories under BIST); BIST on the top's netlist, two runs of 2,568 and
  2,566 cycles, grant latency 12 cycles; the reset-crossing bench; the
  grant-bypass bench.
- ``make flat-timing``: every mode passes, setup +50.3 ps at SS and hold
  +8.1 ps at FF; flat memory paths +57.0 ps setup at SS and +23.1 ps hold at
  FF (estimates).
- ``make flat-boundary``: no pin of the eight copies is optimistic with the
  slice's views.
- ``make check-ir`` at 1.25 times the peak: slice 0.391% VDD and 0.462% VSS
  against 0.75%, top 1.761% and 1.578% against 2.25%, flat 1.896% and
  1.968% against 3%.
- ``make check-outline``: 458 slice rows and 111 spine rows, as derived from
  the content at RTL freeze; 1.4's synthesized content fills 52.1%.
- ``make cell-counts``: 278,513 cells in the block after routing, 278 hold
  cells in the slice, 1,342 at the top; class aims all met but two at the
  top, scan links 303 against 250 and slice outputs 23 against 10.

Hold cells by class, 1.3 and 1.4 (``make cell-classes``):

============  =========  =========  =====  =========  =========  =====
class         slice 1.3  slice 1.4  aim    top 1.3    top 1.4    aim
============  =========  =========  =====  =========  =========  =====
scan          44         75         200    190        303        250
port inputs   181        197        220    649        689        800
register      1          6          50     93         40         150
port outputs  0          0          --     255        287        300
slice outputs --         --         --     103        23         10
============  =========  =========  =====  =========  =========  =====

The hand-off (66 files) has its manifest in ``runs/release_1_4_handoff.sha256``.
CI on f3f0504 in a clean clone with an empty HOME passed 20 of 20 steps in
770 s.

Not run
-------

The extra deck draws (``--seed 1`` and ``--seed 2``) and the mutant draws
beyond the default were not run for 1.4 at either level. The top ran its
default draw, 731 of 3,652 windows. The top cannot pass a ``--release`` run
while its ``ir`` row stands. No run of the whole block shows the picker's
wait behind bypasses (``runs/number_reuse_1.rst``).

