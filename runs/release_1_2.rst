Release 1.2
===========

Release 1.2 is a new base layout of release 1.1's function. Its RTL and
bench are 1.1's, now the mainline, and it is laid out anew at the same clock,
constraints, outline and limits, with the hold and repair buffering cut at the
causes found in ``runs/recovery_1.rst``. The trials that chose its settings
are in ``runs/recovery_2.rst``. The repository names its releases by commit
and holds no tags.

``make signoff SIGNOFF_FLAGS="--record -j 6"`` ran in a clean clone of
9109633 with an empty build folder (the release build). Beside it ran the
project's CI on the same commit, a second build of the hand-off in a folder of
another name, the mutant draws, the slice's extra deck draws, its release run,
and the workload power runs. The commits after 9109633 change records,
documents, the pending list, the scan selftest's expected message and the
path by which each level's settings file finds release 1.2's; section
Outline says why.

Builds
------

The release build ran the layout stages at eight threads. Its slice and top
DEFs equal to the byte those of the trials c5 and c6 in the work build, and
those of the second build:

.. code-block:: text

   1.2  hn_slice/final/final.def   d9f6b159247c754c…
   1.2  mastic_hn/final/final.def  8500821d8fc5eeed…
   1.2  mastic_hn/final/final.v    c90dd56f17c94a78…

The slice's synthesis, 27,940 cells, equals 1.1's reference synthesis of the
patched slice to the byte.

``make eco-layouts`` in a clean clone of 8adc0e1, the commit that folded
release 1.1's patch into the mainline, built 1.0 in ``build/r1_0`` from a copy
of the sources with the patch taken back out, and 1.1 in ``build/r1_1`` from
1.0's routed slice and the ECO stage (exit 0). Every file equals the hash that
``runs/release_1_1.rst`` records:

.. code-block:: text

   1.0  hn_slice/final/final.def   3320bb8b98c374a7…
   1.0  mastic_hn/final/final.def  1e4caa893876e5a6…
   1.0  mastic_hn/final/final.v    eb042890b92f0831…
   1.0  hn_slice/final/final.gds   01aa461d896f36bb…
   1.0  mastic_hn/final/final.gds  6d5692b7d5250d13…
   1.1  hn_slice/final/final.def   e52bfb405246b396…
   1.1  hn_slice/final/final.v     6e1bb4cabb1c8595…
   1.1  hn_slice/final/final.spef  7a926925b13f1d4e…
   1.1  hn_slice/final/final.gds   651f209637b59052…
   1.1  mastic_hn/final/final.gds  30e38e15189e2bcc…
   1.1  hn_slice_SS/TT/FF.lib      9c509118…, 8000ca45…, c820cde8…
   1.1  hn_slice.lef               b25ad29ac49fc475…

The sign-off runs of 1.0 and 1.1 were not repeated.

What 1.2 changed
----------------

=============================  ===============================================  ==============================
stage                          1.2                                              1.1
=============================  ===============================================  ==============================
placement                      keeps none of the timing-driven placer's         kept its 2,924 buffers (slice)
                               repair; ``repair_design`` buffers what fails     and 826 um² (top)
scan chains (slice)            stitched again by clock leaf after the tree      by location after placement
slice's clock tree             buffers sized by load from BUFx6f, BUFx8,        BUFx12f
                               BUFx12f
hold repair                    pads only ends under 5 ps, after the improved    padded ends that met the
                               placement; again on exactly extracted wires      margin too
                               after routing, to 3 ps (slice) and 8 ps (top)
top on global routes           slack above 40 ps given to area and power, slew  repeaters against switching
                               repaired with 10% in hand, bare outputs          neighbours on 5,857 nets
                               buffered; no repeaters against switching
                               neighbours
=============================  ===============================================  ==============================

Memories and partitions are clocked as in 1.0 (``doc/specification.rst``,
Clock trees).

Verdicts
--------

The slice's run (``signoff/hn_slice_1_2.toml``), its last lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1932 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        2 of 3 items passed, 0 s
           fail power_mw: 39.575 (at most 39.57)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hn_slice_1_2 (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, placement, size, structure, design, equiv,
lvs, crossings, grid, electrical, parasitics, corners, slack, routing,
coverage, rtl, macros, exceptions, clocks, constrained, sdc, bench, power,
gatesim, ir, drc and mutants. The top's run (``signoff/mastic_hn_1_2.toml``):

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1301 s
           fail drop/VDD: 2.8153 % (at most 1.8), 19.7 mV at u_slice3 (725.226, 336.144) [open: tool: ...]
           fail drop/VSS: 2.4557 % (at most 1.8), 17.2 mV at u_slice6 (98.682, 61.74) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3834 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail hn_slice: build/signoff/hn_slice/report.json says FAIL
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL mastic_hn_1_2 (not signed off): 27 passed; failed: levels; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

After the run, ``signoff/pending`` took the rows
``hn_slice_1_2:goals:power_mw`` and ``mastic_hn_1_2:levels``, which cover
exactly the failed items, so the same runs would now end OPEN. They were not
run again.

The slice's release run (``signoff run signoff/hn_slice_1_2.toml --release
-j 4``, in the release build, 1,816 s to its last check) compared all 17
recorded figures (``PASS record 17 of 17 items passed``) and failed on the
power goal alone, as a release run must while a goal is open:

.. code-block:: text

   FAIL  goals        2 of 3 items passed, 0 s
           fail power_mw: 39.575 (at most 39.57)
   SIGNOFF FAIL hn_slice_1_2 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Power
-----

The slice's power goal is 1.1's own figure, 39.5718 mW, and 1.2 reads
39.575 mW. The memories are a fixed 34 mW of it, and the logic's share
changed as follows (``build/signoff/hn_slice/power/instances.tsv`` of each
release run, in mW):

=================================  =======  =======
cells                              1.1      1.2
=================================  =======  =======
clock tree                         1.520    1.389
hold cells                         0.047    0.013
flops                              2.365    2.400
logic                              1.053    1.118
placement repair and repeaters     0.416    0.459
port buffers and clock gates       0.138    0.165
logic's total                      5.572    5.575
=================================  =======  =======

The chains stitched by clock leaf lengthened the scan links from 12,461 to
20,004 um, measured from flop to flop along the chains, since the flops of
one leaf lie among those of other leaves, and the slice's routed wire grew by
20,321 um in all (412,335 to 432,656 um). The flops now drive those links
without 1.1's hold cells between them. Three attempts missed the goal, each
measured by the sign-off command's power check:

=====================================================  ==========  ==================
layout                                                 power mW    setup / hold ps
=====================================================  ==========  ==================
release layout                                         39.575      +50.0 / +2.7
tree with BUFx4f leaves as well                        39.585      +38.1 / +3.2
setup margins 20 ps lower after the tree and on        39.599      +45.0 / +3.7
global routes
=====================================================  ==========  ==================

Two other orders of the chains were laid out and not measured for power: by
nearest neighbour within each leaf, and by leaf within bands of 1.0's order,
which left the links at 20,039 um. The goal stays in ``signoff/pending``.

At the workload (``make power-workload``; ``test=workload`` activity, each
level into its own folder, the top with the slice's workload run), against
1.1's from ``make power-workload-1.1`` in the clean clone of de503ab:

==================  =============  =============  ==============  ==============
level               1.1 BIST peak  1.2 BIST peak  1.1 workload    1.2 workload
==================  =============  =============  ==============  ==============
hn_slice            39.572         39.575         39.341          39.219
less 34 mW          5.572          5.575          5.341           5.219
mastic_hn           332.99         332.18         330.356         328.661
less 272 mW         60.99          60.18          58.356          56.661
==================  =============  =============  ==============  ==============

The 1.2 workload runs were made in the second build, whose layouts equal the
release build's. The top's own cells took 15.58 mW at the BIST peak (1.1:
16.42).

Cell counts
-----------

``make cell-counts`` (taps and fill aside; hold cells by what the cell is and
does):

==============================  =========  =========  =========  =========
kind                            slice 1.1  slice 1.2  top 1.1    top 1.2
==============================  =========  =========  =========  =========
synthesized logic               27,672     28,068     23,875     23,996
clock tree                      499        539        524        508
hold cells                      3,949      269        2,604      1,316
timing repair                   3,097      305        8,077      2,822
slew, load and wire repeaters   37         966        6,867      3,601
port buffers                    52         82         6          34
ECO                             56         0          0          0
after routing                   35,362     30,229     41,953     32,277
whole block after routing       324,849               274,109
==============================  =========  =========  =========  =========

The SLVT share of 1.2 is 1.55% in the slice and 1.42% in the whole block,
and under 3% for the top's own cells (``make checks``).

Hold cells by the class of endpoint they serve, 1.1 from
``runs/recovery_1.rst`` and 1.2 from ``make cell-classes`` on the release
layouts, with the aims of ``flow/cell_limits_1_2.toml``:

============  =========  =========  =====  =========  =========  =====
class         slice 1.1  slice 1.2  aim    top 1.1    top 1.2    aim
============  =========  =========  =====  =========  =========  =====
scan          3,380      67         200    485        206        250
port inputs   245        129        220    773        769        800
register      166        73         50     679        39         150
memory in     100        0          0      --         --         --
port outputs  0          0          --     435        221        300
slice outputs --         --         --     99         81         10
============  =========  =========  =====  =========  =========  =====

The slice's register class and the top's slice-output class miss their aims
(``signoff/pending``, rows ``cells:*``), so ``make cell-counts`` fails. The
hold cells of the slice's stages: 112 in the tree stage, 44 on global routes
(with 44 more that setup repair added), 1 on extracted wires; the aims of
``runs/recovery_1.rst`` were about 170 after the tree and 310 after the
repair on global routes.

Worst paths
-----------

Worst slack of each mode and corner in the sign-off runs (ps; the paths'
start and end):

.. code-block:: text

   hn_slice
    func  SS  setup  +50.0  slice_id[0] -> u_pend.entry_acks[138]/D     hold +12.5  u_snoop.next_address[19] -> u_pend.g_entry[24].address[16]/SI
    func  TT  setup +196.8  slice_id[0] -> u_pend.entry_acks[19]/D      hold  +8.6  as at SS
    func  FF  setup +274.5  slice_id[0] -> u_pend.entry_acks[68]/D      hold  +2.7  u_dir_pipe.s5_address[3] -> u_dir_pipe.s6_address[3]/D
    shift     setup +8800.0 at SS, hold as func
    mbist     as func
   mastic_hn
    func  SS  setup +154.7  u_reset.epoch[0] -> u_slice3/cfg_epoch[0]    hold +25.5  u_rsp_column2.owed[1] -> u_rsp_column2.fill[0]/SI
    func  TT  setup +405.4  as at SS                                     hold +13.8  u_snp_column0.buffer[1][3][54] -> u_snp_column0.out_flit[70]/SI
    func  FF  setup +513.9  req_flit[75] -> u_adapter.req_flit_q[75]/D   hold  +7.5  u_snp_egress.write_pointer[0] -> u_snp_egress.buffer[1][1][77]/SI
    shift     setup +751.6 at SS (reg_rst_n -> u_bridge.access_addr[4]), hold as func
    mbist     as func

Flat timing (``make flat-timing``): setup +86.0 ps at SS and hold +3.5 ps at
FF in every mode, with clock insertion 521.4 ps and skew 70.4 ps over the
flops of the top and every slice copy at SS.

Project checks
--------------

The project's steps ran in the release build after both sign-off runs. All
passed but three, which the sections below and ``signoff/pending`` give:

- ``make check-sdc``: the 18 stand-alone files give the sign-off slacks
  (``PASS check_sdc: 18 sessions``).
- ``make checks``: scan shift through both slice chains (6,425 flops) and the
  top's 19 chains (58,772 flops with the eight copies); SLVT 1.55% in the
  slice and 1.42% in the whole block, each level and the block under 3%; the
  four-state reset; the peak load, BIST on all slices with 258.6 mW in the
  memories; BIST on the top's netlist with eight copies of the slice's, two
  runs of 2,568 and 2,566 cycles with ``mbist_done`` 1 and ``mbist_fail`` 0,
  neither unknown after reset, and a grant latency of 12 cycles on every
  slice.
- ``make activity``: both peak-load candidates on the final netlists.
- ``make flat-timing``: the figures above, every mode passing.
- ``make flat-boundary`` failed: the slice's views are optimistic by 0.1 ps
  at one pin, ``u_slice4/scan_out[0]`` in hold at SS (+351.9 ps with the
  views, +351.8 ps flat), in each of the three modes at SS. Every other pin
  of the 2,459 of the eight copies held in all six sessions. The views are
  widened by 5 ps both ways for the lumped net at each output pin
  (``flow/flow.mk``), and the scan output's net is longer since the chains
  are stitched again.
- ``make check-ir``: at 1.25 times the peak, slice 0.395% VDD and 0.421% VSS
  against 0.75%, top 1.680% and 1.597% against 2.25%, flat 1.900% and
  1.936% against 3%.
- ``make check-outline`` stopped in the release build and passed on ed3199c
  (section Outline).
- ``make cell-counts`` failed on two class aims (section Cell counts); its
  other limits passed.

Outline
~~~~~~~

In the release build, ``make check-outline`` stopped before it checked
anything: ``FAIL outline: tclsh could not read flow/hn_slice/settings.tcl:
can't read "::env(FLOW_DIR)": no such variable``. The check reads the
settings in a plain Tcl shell, where release 1.2's settings file was found
through FLOW_DIR. ed3199c finds it beside the level's settings file, and the
check, run again on that commit in the same build folder, passed:
``PASS outline: 458 slice rows and 111 spine rows, every edge within one row
height (0.27 um) of the derived outline``. CI on 9109633 failed the same way
(section CI).

Hand-off
--------

``make handoff`` collected 66 files in the release build. A second build of
68fe0b7, whose layout commands are 9109633's, ran in ``/tmp/second12`` (the
release build was in ``/tmp/rel12``) with ``make signoff
SIGNOFF_FLAGS="--only lock,slack -j 4"``, since the hand-off needs the
sign-off runs' parasitics and reference registers but not their verdicts.
Its ``build/handoff/MANIFEST`` equals the release build's in all 66 lines
(``runs/release_1_2_handoff.sha256``), the two activity files among them,
whose header now names ``build/checks/activity/...``. The manifests of 1.0
and 1.1 were written when those headers held the build's absolute path, so
a rebuild of either gives other checksums for its two activity files.

Mutants
-------

Every draw met the bars (85% of all, 70% of control). The default draws ran
in the release build's sign-off runs; ``--seed 1`` and ``--seed 2`` ran with
``--only lock,design,bench,coverage,mutants -j 2`` in the work build, the
top's with the EC-4 extra bench among its runs:

=========================  ==========  ==========
draw                       all         control
=========================  ==========  ==========
slice, default             29 of 30    16 of 20
slice, ``--seed 1``        27 of 30    17 of 20
slice, ``--seed 2``        29 of 30    18 of 20
top, default               27 of 30    16 of 20
top, ``--seed 1``          26 of 30    17 of 20
top, ``--seed 2``          26 of 30    18 of 20
=========================  ==========  ==========

These equal 1.1's draws (``runs/mutants_4.rst``), as the RTL and the locked
bench are 1.1's; the extra bench caught no mutant that the bench left.

Deck draws
----------

The slice's default draw in its sign-off run and ``--seed 1`` and
``--seed 2`` (``signoff run signoff/hn_slice_1_2.toml --only drc --seed N
-j 3``, release build) passed, each on 52 of the slice's 260 windows, in
683 s and 600 s. The top's default draw in its sign-off run and ``--seed 1``
and ``--seed 2`` (``-j 6``, release build, side by side) passed too, each on
731 of the top's 3,652 windows, in 2,558 s and 2,520 s. The windows that no
draw held were not checked.

CI
--

``.ci/run`` in a clean clone of 9109633 with an empty HOME ended 18 passed and
3 failed in 877 s: ``outline`` and ``outline-check-fails`` on the settings
path above, and ``own-checks-fail``, whose scan selftest took only the shift's
refusal of a bypassed slice flop while the check refused it earlier with
``scan flops are in no chain`` (68fe0b7 takes either, as it already did for the
top). ``.ci/run`` in a clean clone with an empty HOME passed 21 of 21 steps
on e1c4fce in 585 s, and on 625617a in 576 s.

Pictures
--------

``doc/images/hn_slice_route.png`` and ``doc/images/mastic_hn_route.png`` are
the routed 1.2 levels (``make picture-route-LEVEL`` on the layouts of the
trials c5 and c6, which equal the release build's). The IR maps
``doc/images/*_ir_*.png`` are ``make check-ir``'s of the release build.

Not run
-------

- The sign-off runs were not repeated after the pending rows were added.
- The sign-off runs of 1.0 and 1.1 were not repeated; their layouts were
  rebuilt to their hashes.
- No release run of the top was made; it cannot pass while the ``ir`` row
  stands.
- The slice's power at the BIST peak was not brought under its goal.
