Release 1.0
===========

Release 1.0 is commit 961f2c7 (the repository names its releases by commit
and holds no tags). ``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of it with an empty build
folder. Beside it ran the bench runs of ``runs/mutants_2.rst`` (until the
top's sign-off run had started), a CI run during the top's sign-off run, and
two deck draws during the project's steps (below). It took 161 minutes, and
every step passed. The layout stages ran at eight
threads and gave the same layouts as the work build of the same scripts
(``runs/flat_timing_3.rst``): slice DEF ``3320bb8b…`` (unchanged since run
3), top DEF ``1e4caa89…``, top netlist ``eb042890…``.

The release differs from the first candidate (70a76d2, below) in how the
slice's timing views are written (5 ps each way) and in the port hold margins
of the top's flow, both from ``runs/flat_timing_3.rst``. The top's layout is
therefore new, and the slice's is the same.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hn_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN mastic_hn (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's run, in the order its checks ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  bench        16 of 16 items passed, 259 s
   PASS  rtl          6 of 6 items passed, 289 s
   PASS  coverage     3 of 3 items passed, 355 s
   PASS  gatesim      24 of 24 items passed, 563 s
   PASS  crossings    10 of 10 items passed, 973 s
   PASS  placement    4 of 4 items passed, 1481 s
   PASS  mutants      2 of 2 items passed, 1515 s
   PASS  lvs          7 of 7 items passed, 1701 s
   PASS  grid         7 of 7 items passed, 1897 s
   PASS  macros       7 of 7 items passed, 1942 s
   PASS  power        4 of 4 items passed, 2061 s
   PASS  parasitics   3 of 3 items passed, 2085 s
   PASS  electrical   28 of 28 items passed, 2085 s
   PASS  corners      14 of 14 items passed, 2091 s
   PASS  slack        63 of 63 items passed, 2092 s
   OPEN  ir           0 of 2 items passed, 3532 s
           fail drop/VDD: 2.8133 % (at most 1.8), 19.7 mV at u_slice3 (725.226, 336.144) [open: tool: ...]
           fail drop/VSS: 2.4546 % (at most 1.8), 17.2 mV at u_slice6 (98.682, 61.74) [open: tool: ...]
   PASS  exceptions   3 of 3 items passed, 3589 s
   PASS  constrained  26 of 26 items passed, 3589 s
   PASS  clocks       24 of 24 items passed, 3590 s
   PASS  sdc          30 of 30 items passed, 3593 s
   PASS  routing      6 of 6 items passed, 4101 s
   PASS  drc          3 of 3 items passed, 5346 s
           note: the deck ran on 731 of the die's 3652 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s

The goals read 1000 requests per 1000 cycles, a grant latency of 12 cycles
and a die area of 3.5463e+05 um² against 354,650 (the bounding box is
823.99 x 430.38 um). IR is the only open item, as
``signoff/pending`` lists it, and the command's own IR check was thus tried
again on this layout.

The slice's run gave the figures of the first candidate again: setup
+51.1 ps at SS and hold +4.2 ps at FF in every mode, IR 0.27% against 0.6%,
39.6 mW at the BIST peak, coverage 98.9% of lines and 98.2% of branches,
mutants 29 of 30 and 16 of 20 control. The slice's release run
(``--release``) was made on the first candidate, whose slice layout,
constraints, bench and configuration are those of this release (only the
shared stage scripts changed, in lines that the slice skips), and passed
with all 17 recorded figures compared (below). It was not repeated.

The top cannot pass a release run while its ``tool:`` row stands, and none was
made. In its place the project's IR check gives the top 1.71% (VDD) and
1.78% (VSS) against 2.25% at 1.25 times the peak, and 1.89% and 1.95% flat
against 3%.

Top figures
-----------

Setup +164.7 ps at SS and hold +3.4 ps at FF in every mode (the worst hold
is ``scan_in[17]`` into ``u_drop0.out_data[9]``), 332.9 mW at the BIST peak,
coverage 99.0% of lines and 97.4% of branches, mutants 27 of 30 and 15 of 20
control in the default draw, 48,327 timed endpoints.

The IR item
-----------

The command's own solution (``build/signoff/mastic_hn/ir/``) still lists
each slice copy as one instance at one node, and still feeds each copy's
current in at the middle of its M6 pins:

.. code-block:: text

   VDD.voltage.csv
   u_slice3,VDD,M1,725.2260,336.1440,0.680307
   u_slice4,VDD,M1,98.6820,199.1340,0.681057
   u_slice2,VDD,M1,516.3780,336.1440,0.681102
   VSS.voltage.csv
   u_slice6,VSS,M1,98.6820,61.7400,0.017182

The M6 segments beside the 29 nodes of ``u_slice3``'s centre column
(x = 725.226 um) carry 56.5 mA in all, 1.7 to 2.5 mA a node. The lumping
also raises the top's cells beside those columns. The worst other instance
on VDD is now over 1.8%:

.. code-block:: text

   clkbuf_9_2_0_clk,VDD,M1,88.3980,263.5200,0.687304      (1.814%)
   clkbuf_13_12_0_clk,VSS,M1,297.4320,126.0900,0.011400   (1.629%)

``clkbuf_9_2_0_clk`` stands in the 12 um channel between ``u_slice4`` and
``u_slice0``, 10.3 um west of their load column at x = 98.682 um. The
project's check, which loads each of the slice's 522 VDD and 551 VSS
crossings with the top's M7 straps with its own current, puts it at 1.673%
at 1.25 times the power, and the top's worst point anywhere at 1.713%.

The check was tried once more on the release build, beside the deck draws
below, with the same version of the command (1.6d): ``signoff run
signoff/mastic_hn.toml -j 1 --only ir`` (1,985 s) read 2.8133% on VDD and 2.4546%
on VSS again, and wrote ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``
equal to the byte to the release run's.

.. list-table:: The project's IR check at 1.25 times the peak (``make check-ir``)
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - limit at 1.25 times
   * - slice, inside (worst copy)
     - 0.389%
     - 0.445%
     - 0.75%
   * - top, bumps to the crossings
     - 1.713%
     - 1.778%
     - 2.25%
   * - flat, the two added
     - 1.892%
     - 1.951%
     - 3%

The top reads 413.0 mW in this check, the top's cells at 1.25 times and
each slice copy at its own solution's current. The top's figures are higher
than the first candidate's (1.658% and 1.616%) because its power at the peak
rose from 313.2 to 332.9 mW in sign-off. ``runs/power_trace_1.rst`` traces
that rise to the bench merged before the release, whose idle flit buses carry
noise (19.6 of the 19.7 mW); the new layout accounts for 0.05 mW.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - stand-alone constraints (``make check-sdc``)
     - pass: all 18 files give the sign-off slacks to 0.001 ps
   * - scan shift (``make checks``)
     - pass: slice 2 chains of 6,419 flops, top 19 chains of 58,724
   * - four-state reset
     - pass: 1,524 cycles, no unknown control output
   * - SLVT share
     - pass: slice 1.95%, whole block 2.16%
   * - peak load
     - pass: BIST 258.6 mW into the memories against 4.6 mW for the storm
   * - memory BIST and latency on the final netlists (``check-bist-netlist``)
     - pass: BIST runs of 2,568 and 2,566 cycles, ``mbist_done`` 1 and ``mbist_fail`` 0, nothing unknown; latency 12 cycles in every slice
   * - activity of both peak-load candidates (``make activity``)
     - pass: BIST 1,000 cycles from 883.1 ns, all 64 ``fakeram_256x128`` enabled; storm 1,000 cycles from 686.9 ns, SNP 100%, each RSP-in lane 49.7%
   * - flat timing (``make flat-timing``)
     - pass: setup +78.6 ps at SS, hold +5.2 ps at FF and +20.5 ps at SS
   * - slice models against flat (``make flat-boundary``)
     - pass: no model slack above the flat one at any of 2,459 pins in any mode and corner
   * - IR at 1.25 times the peak (``make check-ir``)
     - pass: as above
   * - outline
     - pass: 52.0%
   * - hand-off (``make handoff``)
     - 66 files with their manifest (``runs/release_1_0_handoff.sha256``)

.. code-block:: text

       level  mode corner setup sign-off stand-alone hold sign-off stand-alone ports port diff  verdict
    hn_slice  func     SS        +51.140     +51.140       +18.483     +18.483   314     0.000  pass
    hn_slice  func     FF       +266.404    +266.404        +4.189      +4.189   314     0.000  pass
   mastic_hn  func     SS       +164.653    +164.653       +24.427     +24.427   447     0.000  pass
   mastic_hn  func     FF       +490.717    +490.717        +3.364      +3.364   447     0.000  pass
   (shift, mbist and TT alike: 18 of 18 pass)

    mode  corner  setup WNS  setup TNS  hold WNS  hold TNS  boundary setup  boundary hold  clk skew  verdict
    func      SS      +78.6        0.0     +20.5       0.0          +175.8          +70.7      66.8     pass
    func      FF     +457.6        0.0      +5.2       0.0          +598.8          +33.9      59.7     pass
   (shift and mbist alike)

Size
----

``make cell-counts`` on the release build:

.. code-block:: text

   stage                          hn_slice  mastic_hn  whole block
   synthesized                       27827      24002       246618
   placed (no taps or fill)          30617      32516       277452
   final (no taps or fill)           35298      41953       324337

   final, by kind                 hn_slice  mastic_hn  whole block
   synthesized logic                 27666      23875       245203
   clock tree                          499        524         4516
   hold buffers                       3829       2447        33079
   timing repair                      3120       8165        33125
   slew, load and wire repeaters        37       6936         7232
   port buffers                        147          6         1182
   taps                               3453       3248        30872
   memories                             10          0           80

Deck draws on the new top
-------------------------

The extra draws of ``runs/drc_draws_1.rst`` covered the first candidate's top
layout. On this one ``--only drc --seed 1`` and ``--seed 2`` were started
beside the project's steps at three threads each. They had finished 30 and 32
of their 731 windows when they were stopped, with no verdict. A second start of ``--seed 1`` at eight threads, beside the
slice's two mutant runs of ``runs/mutants_2.rst`` for its first 20 minutes, spent about 28 minutes before its first window and then
finished about six windows a minute. It was stopped after 69 of 731 windows,
again without a verdict, since it needed about two more hours. A third
start of both draws, side by side at eight and six threads, passed with no
judged marker (6,155 s and 7,466 s), and with the release run's own draw they
covered at least 1,231 of the top's 3,652 windows (``runs/drc_draws_2.rst``).
The slice's layout is unchanged, and its five draws stand.

Pictures
--------

The routed picture of the top (``doc/images/mastic_hn_route.png``) was drawn
from the work build's DEF, which equals the release build's, and the IR maps
(``doc/images/*_ir_*.png``) are the release build's ``make check-ir`` maps at
1.25 times the peak.

Release candidate 1
-------------------

The first release candidate was commit 70a76d2. ``make signoff
SIGNOFF_FLAGS=--record`` ran in a clean clone of it with an empty build folder, at eight threads for the
layout stages. Both levels were rebuilt from the RTL to GDS in about five
minutes, and every DEF, final netlist and SPEF came out equal to the byte to
those of the top's sign-off run 3 (commit 5a9ff25) and of the folded flow
(``runs/flow_fold_1.rst``): slice DEF ``3320bb8b…``, top DEF ``095ce865…``.

The top's sign-off run of that ``make signoff`` was killed by the kernel's
out-of-memory killer about ten minutes in, while the slice's release run, the deck
draws of ``runs/drc_draws_1.rst`` and the IR flow shared the machine, so
``make signoff`` went on through the project's steps without it. It ended in
error on the four steps that need the top's run (``check-sdc``,
``flat-timing``, ``flat-boundary`` and ``handoff``), and passed every other
step. The IR flow had been started by hand beside the top's first run
(``make build/ir/mastic_hn/ir.log``), so the ``check-ir`` step found it done.

The top's run was made again in the same build with the same command at
eight cores (``make signoff-mastic_hn SIGNOFF_FLAGS="--record -j 8"``). Its
deck went slowly beside the other runs (101 of 731 windows after 34 minutes),
and it was stopped before the release had to be recorded, with drc, levels,
goals and record not yet reported. So the release has no
verdict line for the top.

The four steps that need the top's run were then run on the release build
(``make -k check-sdc flat-timing flat-boundary STANDALONE_JOBS=6``, then
``make handoff``), with the top's ``report.json`` of run 3 copied into the
release build's sign-off folder: the stopped rerun had written its
parasitics, which equal run 3's but for the date line, and not its report.
The steps check that the report names this layout's DEF, which it does.
``check-sdc`` passed, ``flat-timing`` and ``flat-boundary`` failed as listed
in ``signoff/pending``, and ``make handoff`` collected 66 files (1.2 GB) with
their manifest.

Verdicts
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS hn_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's rerun, as far as it had reported:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 444 s
   PASS  bench        16 of 16 items passed, 561 s
   PASS  coverage     3 of 3 items passed, 769 s
   PASS  gatesim      24 of 24 items passed, 797 s
   PASS  power        4 of 4 items passed, 1286 s
   PASS  crossings    10 of 10 items passed, 1362 s
   PASS  electrical   28 of 28 items passed, 1408 s
   PASS  slack        63 of 63 items passed, 1414 s
   PASS  lvs          7 of 7 items passed, 1428 s
   PASS  macros       7 of 7 items passed, 1766 s
   OPEN  ir           0 of 2 items passed, 2175 s
           fail drop/VDD: 2.8137 % (at most 1.8), 19.7 mV at u_slice3 (725.226, 336.144) [open: tool: ...]
           fail drop/VSS: 2.4543 % (at most 1.8), 17.2 mV at u_slice6 (98.682, 61.74) [open: tool: ...]
   PASS  clocks       24 of 24 items passed, 2229 s
   PASS  sdc          30 of 30 items passed, 2230 s
   PASS  mutants      2 of 2 items passed, 2584 s

   PASS  routing      6 of 6 items passed, 2850 s

with lock, size, structure, design, equiv, placement, grid, parasitics,
corners, constrained and exceptions passed as well: 25 checks passed and IR
open, with drc, levels, goals and record still to report when it was stopped. The
default draw of the deck passed on this layout in run 3, and the two extra
draws of ``runs/drc_draws_1.rst`` passed on it with this version of the
command.

The slice's release run, ``signoff run signoff/hn_slice.toml --release --out
build/signoff/hn_slice-release``, compared the recorded figures and passed
(2,163 s):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hn_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top cannot pass a release run while its ``tool:`` row stands, and none was
made. In its place the project's IR check gives the top 1.66% (VDD) and
1.62% (VSS) against 2.25% at 1.25 times the peak, and 1.95% flat against 3%.

Slice sign-off
~~~~~~~~~~~~~~

.. code-block:: text

   PASS  slack        54 of 54 items passed, 613 s
   PASS  coverage     3 of 3 items passed, 1214 s
   PASS  bench        15 of 15 items passed, 1546 s
   PASS  sdc          29 of 29 items passed, 1741 s
   PASS  drc          3 of 3 items passed, 1817 s
           note: the deck ran on 52 of the die's 260 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 1878 s
   PASS  mutants      2 of 2 items passed, 2003 s
   PASS  power        3 of 3 items passed, 2390 s
   PASS  ir           2 of 2 items passed, 2650 s

Setup +51.1 ps at SS and hold +4.2 ps at FF in every mode, IR 0.27% against
0.6%, 39.6 mW at the BIST peak, coverage 98.9% of lines and 98.2% of
branches, mutants 29 of 30 and 16 of 20 control, grant latency 12 cycles,
1000 requests per 1000 cycles with at most 29 open in a slice.

Top sign-off and its IR item
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's slack check passed in the rerun. Its figures equal run 3's on the
same layout: setup +150.9 ps at SS and hold +7.1 ps at FF, the same that
``make check-sdc`` gives with the stand-alone constraints in this build. Mutants 27 of 30 and 15 of 20
control in the default draw.

The command's own IR solution (``build/signoff/mastic_hn/ir/``) lists each
slice copy as one instance at one node:

.. code-block:: text

   VDD.voltage.csv
   u_slice0,VDD,M1,98.6820,336.1440,0.681273
   u_slice1,VDD,M1,307.5300,336.1440,0.681577
   u_slice2,VDD,M1,516.3780,336.1440,0.681104
   u_slice3,VDD,M1,725.2260,336.1440,0.680304
   u_slice4,VDD,M1,98.6820,199.1340,0.681057
   u_slice5,VDD,M1,307.5300,199.1340,0.681605
   u_slice6,VDD,M1,98.6820,62.1240,0.681589
   u_slice7,VDD,M1,307.5300,62.1240,0.682371
   VSS.voltage.csv
   u_slice6,VSS,M1,98.6820,61.7400,0.017180

Its current file shows where that current enters. At each copy's centre
column (x = 725.226 um for ``u_slice3``) the two M6 segments on either side
of one node on each of the copy's 29 pins carry the current in, and nowhere
else on the pins does current enter:

.. code-block:: text

   VDD.current.csv
   M6,720.5840,336.1440,M6,725.2260,336.1440,1.171e-03
   M6,725.2260,336.1440,M6,731.3840,336.1440,8.318e-04

Summed over the 29 nodes of a copy, these segments carry 56.5 mA on each net,
1.2 to 4.0 mA a node, which is the whole current of the copy at the BIST
peak. The worst node of each copy is 4.6 um (VDD) to 10 um (VSS) along a
0.288 um M6 pin from the nearest M7 crossing, and the drop along that stretch
is what raises those nodes to 2.81% (VDD) and 2.45% (VSS). In the same
solution the worst other instance is ``clkbuf_13_19_0_clk`` at 1.799% (VDD)
and ``clkbuf_9_6_0_clk`` at 1.591% (VSS), against 1.8%.

The project's IR check loads each of the slice's 522 VDD and 551 VSS
crossings with the top's M7 straps with its own current, from the slice's own
solution at the same peak, at 1.25 times the power:

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - limit at 1.25 times
   * - slice, inside (worst copy)
     - 0.389%
     - 0.445%
     - 0.75%
   * - top, bumps to the crossings
     - 1.658%
     - 1.616%
     - 2.25%
   * - flat, the two added
     - 1.893%
     - 1.951%
     - 3%

The worst other instance of the command's VDD solution stands 1 um from the
column of ``u_slice0``'s load nodes, so the lumping raises its neighbours as
well; the project's check puts that cell at 1.505% in run 3's solution.

Project checks
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``make checks``)
     - pass: slice 2 chains of 6,419 flops, top 19 chains of 58,724
   * - four-state reset
     - pass
   * - SLVT share
     - pass: slice 1.95%, whole block 2.15%
   * - peak load
     - pass: BIST is the peak
   * - memory BIST and latency on the final netlists (``check-bist-netlist``)
     - pass
   * - activity of both peak-load candidates (``make activity``)
     - pass: BIST 1,000 cycles from 883.1 ns, all 64 ``fakeram_256x128`` enabled; storm 1,000 cycles from 686.9 ns, SNP 100%, each RSP-in lane 49.7%
   * - IR at 1.25 times the peak (``make check-ir``)
     - pass: slice 0.389% and 0.445%, top 1.658% and 1.616%, flat 1.893% and 1.951% (VDD and VSS)
   * - outline
     - pass: 52.0%
   * - stand-alone constraints (``make check-sdc``)
     - pass: all 18 files give the sign-off slacks to 0.001 ps (below)
   * - flat timing (``make flat-timing``)
     - fail: hold at FF -2.7 ps at ``rspin0_credit`` in every mode; listed in ``signoff/pending``
   * - slice models against flat (``make flat-boundary``)
     - fail: the models are optimistic at 1,965 (SS) and 2,039 (FF) of the pin checks, by at most 2.7 ps; listed in ``signoff/pending``
   * - hand-off (``make handoff``)
     - 66 files with their manifest

.. code-block:: text

       level  mode corner setup sign-off stand-alone hold sign-off stand-alone ports port diff  verdict
    hn_slice  func     SS        +51.140     +51.140       +18.483     +18.483   314     0.000  pass
    hn_slice  func     FF       +266.404    +266.404        +4.189      +4.189   314     0.000  pass
   mastic_hn  func     SS       +150.910    +150.910       +22.948     +22.948   447     0.000  pass
   mastic_hn  func     FF       +468.614    +468.614        +7.142      +7.142   447     0.000  pass
   (shift, mbist and TT alike: 18 of 18 pass)

    mode  corner  setup WNS  setup TNS  hold WNS  hold TNS  boundary setup  boundary hold  clk skew  verdict
    func      SS      +78.6        0.0     +20.5       0.0          +162.8          +74.1      64.6     pass
    func      FF     +465.6        0.0      -2.7      -2.7          +615.3          +28.4      50.7     FAIL
   shift      SS     +683.6        0.0     +20.5       0.0         +8348.1          +74.1      64.6     pass
   shift      FF     +950.1        0.0      -2.7      -2.7         +8840.7          +28.4      50.7     FAIL
   mbist      SS      +78.6        0.0     +20.5       0.0          +162.8          +74.1      64.6     pass
   mbist      FF     +465.6        0.0      -2.7      -2.7          +615.3          +28.4      50.7     FAIL

The IR figures of the top differ from run 3's (1.505% and 1.604%) because the
bench changed since, and with it the activity of the BIST window that the
check reads.

Size
~~~~

``make cell-counts`` on the release build:

.. code-block:: text

   stage                          hn_slice  mastic_hn  whole block
   synthesized                       27827      24002       246618
   placed (no taps or fill)          30617      33007       277943
   final (no taps or fill)           35298      42435       324819

   final, by kind                 hn_slice  mastic_hn  whole block
   synthesized logic                 27666      23875       245203
   clock tree                          499        510         4502
   hold buffers                       3829       2444        33076
   timing repair                      3120       8156        33116
   slew, load and wire repeaters        37       7444         7740
   port buffers                        147          6         1182
   taps                               3453       3248        30872
   memories                             10          0           80

Pictures
~~~~~~~~

The IR maps in ``doc/images`` (``hn_slice_ir_*``, ``mastic_hn_ir_*`` and
``flat_ir_*``, VDD and VSS) are the release build's ``make check-ir`` maps at
1.25 times the peak. The routed pictures (``*_route.png``) were drawn from
run 3's layouts, which the release build reproduced to the byte.
