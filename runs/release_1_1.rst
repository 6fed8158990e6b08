Release 1.1
===========

Release 1.1 adds the peak count of open pending entries to each slice's
``OCCUPANCY`` register as an ECO on the routed 1.0 slice
(``doc/interface.rst``, Peak occupancy; ``doc/specification.rst``, Peak
occupancy). The repository names its releases by commit and holds no tags.

``make signoff SIGNOFF_FLAGS="--record -j 6"`` ran in a clean clone of
90583d1 with an empty build folder. Beside it ran the mutant draws of
``runs/mutants_4.rst``, a second build of the layouts and views in the work
build (``make eco-layouts``) and the project's CI run on b87d561, which
differs from 90583d1 only in that ``make eco-source`` also writes the release
build's memory views, so that CI's two background bench runs no longer
write them at once. It took 8,254 s and exited
2: every step passed but flat timing and the slice models against flat,
which stopped at their input guard (below, Project checks). The guard was
mended in 1635912, and those two steps, run again on that commit in the same
build folder, passed.

Both builds ran the layout stages at eight threads and gave the same files to
the byte:

.. code-block:: text

   1.0  hn_slice/final/final.def   3320bb8b98c374a7…   (runs/release_1_0.rst: 3320bb8b…)
   1.0  mastic_hn/final/final.def  1e4caa893876e5a6…   (1e4caa89…)
   1.0  mastic_hn/final/final.v    eb042890b92f0831…   (eb042890…)
   1.0  hn_slice/final/final.gds   01aa461d896f36bb…
   1.0  mastic_hn/final/final.gds  6d5692b7d5250d13…
   1.1  hn_slice/final/final.def   e52bfb405246b396…
   1.1  hn_slice/final/final.v     6e1bb4cabb1c8595…
   1.1  hn_slice/final/final.spef  7a926925b13f1d4e…
   1.1  hn_slice/final/final.gds   651f209637b59052…
   1.1  mastic_hn/final/final.gds  30e38e15189e2bcc…
   1.1  hn_slice.lef               b25ad29ac49fc475…   (1.0's, unchanged)
   1.1  hn_slice_SS.lib            9c5091189ef58319…
   1.1  hn_slice_TT.lib            8000ca4506dcbe89…
   1.1  hn_slice_FF.lib            c820cde84262489a…
   1.1  patched slice, reference synthesis  35fe2b653a45d9df…

The 1.0 DEFs and top netlist have the hashes of ``runs/release_1_0.rst``.
The GDS files are streamed without dates (``scripts/stream_gds.py``), so the
two builds' GDS files are equal to the byte; 1.0's hand-off manifest was
written before that change, and its two GDS checksums differ from these.

The ECO
-------

``flow/6_eco.tcl`` runs on the routed 1.0 slice (``build/hn_slice/final``)
and reads its extracted parasitics. Every 1.0 cell is locked during
placement and set ``dont_touch`` during repair. The stage:

- removes the fill, and draws 63 cells from the queries of its plain
  commands: the ``OCCUPANCY`` write decode (11), the comparator of
  ``open_count`` against the peak (13), the peak select (6), restart and
  reset (14), the read path into the ring's data flops ``cfg_out_data[21:16]``
  through AO21 cells (12), and one delay cell on the scan hop out of the new
  flops;
- adds six SDFH scan flops ``u_regs.occupancy_peak[5:0]`` on the leaf of the
  clock tree that clocks ``u_regs.cfg_out_data[11]`` (``clknet_leaf_48_clk``,
  an ungated leaf, as every flop of ``hn_slice_regs``), and stitches them into
  chain ``scan_in[0]`` ahead of ``u_pend.g_entry[23].address[12]``, 10.1 um
  away, so that the chain grows from 3,209 to 3,215 flops and ``scan_in[1]``
  keeps 3,210;
- places the new cells in free sites with the 1.0 cells locked (largest move
  11.3 um, a peak flop), repairs the new nets' timing (one hold buffer),
  routes the changed nets incrementally (95 nets, 0 violations after three
  passes), refills, checks and extracts.

.. code-block:: text

   eco: chain scan_in[0] holds 3209 flops
   eco: chain scan_in[1] holds 3210 flops
   eco: peak flops take the clock of u_regs.cfg_out_data\[11\]$_DFF_P_ (clknet_leaf_48_clk)
   eco: peak flops join chain scan_in[0] ahead of u_pend.g_entry\[23\].address\[12\]$_DFF_P_, 10.1 um from them
   eco: 63 cells drawn, 1 added by repair, 95 nets to route
   check placement: PASS legal
   check wiring: PASS no open, dead end or ring
   check routing: PASS no rule violation
   check antenna: PASS no antenna violation
   extracted: slow_wns_ns 0.043 slow_tns_ns 0.000 slow_hold_ns 0.020 fast_wns_ns 0.263 fast_tns_ns 0.000 fast_hold_ns 0.005

The sign-off command's ``frozen`` check compares the ECO'd slice with the
routed 1.0 slice and keeps placement, pins, pin order and outline:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 108 s
   PASS  goals        3 of 3 items passed, 0 s
   cells_added 64 (at most 90), cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 135

The limit of 90 added cells was written into ``signoff/hn_slice_1_1.toml``,
with its reasoning, before the first ECO run. The fill is outside the
check: between the two DEFs 310 fill cells were removed, 51 added and 17
changed (16 of them to a narrower filler), read from the check's own dumps
(``frozen/start.txt`` and ``frozen/final.txt``). The fill is removed because
the new cells need its sites, and the refill puts fill back into every site
left empty.

The paths that the change touches, in the router's timer on the extracted
parasitics before and after the stage (``6_eco_before_*`` and
``6_eco_after_*`` reports):

.. list-table::
   :header-rows: 1

   * - path
     - before
     - after
   * - setup at SS, ``cfg_in_addr[7]`` to ``cfg_out_data[20]`` (the worst of bits 21:16)
     - +71.2 ps
     - +42.7 ps
   * - hold at FF, ``cfg_in_data[21]`` to ``cfg_out_data[21]``
     - +27.3 ps
     - +40.4 ps
   * - hold at FF into the peak flops (``rst_n`` to ``occupancy_peak[5]``)
     - (new)
     - +45.9 ps

The reference synthesis of the patched slice gives 27,940 cells against
1.0's 27,837 (+103, of them 6 flops), and the equivalence checker proves it
equivalent to the patched RTL (``make eco-equiv``). The ECO draws 63 cells
by hand onto the existing register node, where synthesis maps the whole
patched RTL afresh. The slice's sign-off run (below) proves the ECO'd
netlist equal to that reference netlist (``equiv``, 6 of 6) and matches it
with the patched RTL (``rtl``, 7 of 7, by proof but for the five bits of the
pending table's count ``u_pend.open_count``, of 20,759 compare points, which
rest on 20,000 random cycles).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hn_slice_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mastic_hn_1_1 (not signed off): 28 passed; open: frozen, ir; not applicable: antenna, rebuilt, faults, record

The slice's run, in the order its checks ended:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  frozen       4 of 4 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  lvs          7 of 7 items passed, 169 s
   PASS  placement    4 of 4 items passed, 376 s
   PASS  electrical   28 of 28 items passed, 507 s
   PASS  parasitics   3 of 3 items passed, 508 s
   PASS  corners      14 of 14 items passed, 509 s
   PASS  slack        54 of 54 items passed, 510 s
   PASS  grid         7 of 7 items passed, 694 s
   PASS  crossings    4 of 4 items passed, 782 s
   PASS  rtl          7 of 7 items passed, 936 s
           note: not a full proof: 5 of 20759 compare points rest on 20000 random cycles (u_pend.open_count[0], u_pend.open_count[1], u_pend.open_count[2] and 2 more)
   PASS  macros       11 of 11 items passed, 1150 s
   PASS  routing      6 of 6 items passed, 1216 s
   PASS  exceptions   3 of 3 items passed, 1234 s
   PASS  constrained  26 of 26 items passed, 1235 s
   PASS  clocks       15 of 15 items passed, 1235 s
   PASS  sdc          29 of 29 items passed, 1235 s
   PASS  bench        15 of 15 items passed, 1248 s
   PASS  power        3 of 3 items passed, 1364 s
   PASS  coverage     3 of 3 items passed, 1444 s
   PASS  gatesim      24 of 24 items passed, 1561 s
   PASS  drc          3 of 3 items passed, 1634 s
           note: the deck ran on 52 of the die's 260 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1707 s
   PASS  mutants      2 of 2 items passed, 1869 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: synth_cells=27940 power_mw=39.572 setup_slack_ns=0.044696 hold_slack_ns=0.004178 timed_endpoints=42825

The slice's figures against 1.0's: setup +44.7 ps at SS (+51.1), hold
+4.18 ps at FF (+4.19), IR 0.275% (VSS) and 0.218% (VDD) against 0.6% (0.27%), power at the BIST
peak 39.572 mW (39.6), 42,825 timed
endpoints, coverage 98.87% of lines and 98.23% of branches (98.86% and
98.20%), mutants 29 of 30 and 16 of 20 control. The worst setup path is now the
register read that the ECO lengthens, ``cfg_in_addr[7]`` to
``cfg_out_data[20]``, at +44.7 ps (+42.7 ps in the router's timer).

The top's run, in the order its checks ended:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   OPEN  frozen       0 of 1 items passed, 56 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  size         2 of 2 items passed, 87 s
   PASS  structure    7 of 7 items passed, 95 s
   PASS  design       14 of 14 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  placement    4 of 4 items passed, 624 s
   PASS  rtl          6 of 6 items passed, 626 s
   PASS  bench        16 of 16 items passed, 704 s
   PASS  coverage     3 of 3 items passed, 745 s
   PASS  grid         7 of 7 items passed, 806 s
   PASS  gatesim      24 of 24 items passed, 899 s
   PASS  crossings    10 of 10 items passed, 1016 s
   PASS  macros       7 of 7 items passed, 1024 s
   PASS  lvs          7 of 7 items passed, 1137 s
   PASS  power        4 of 4 items passed, 1172 s
           note: each hn_slice counts with the 39.57 mW of its own run
   PASS  parasitics   3 of 3 items passed, 1350 s
   PASS  electrical   28 of 28 items passed, 1351 s
   PASS  slack        63 of 63 items passed, 1352 s
           note: timed by the project's Liberty views as given, not flat: hn_slice
   PASS  corners      14 of 14 items passed, 1352 s
   OPEN  ir           0 of 2 items passed, 1630 s
           fail drop/VDD: 2.814 % (at most 1.8), 19.7 mV at u_slice3 (725.226, 336.144) [open: tool: ...]
           fail drop/VSS: 2.4551 % (at most 1.8), 17.2 mV at u_slice6 (98.682, 61.74) [open: tool: ...]
   PASS  clocks       24 of 24 items passed, 2046 s
   PASS  constrained  26 of 26 items passed, 2046 s
   PASS  exceptions   3 of 3 items passed, 2046 s
   PASS  sdc          30 of 30 items passed, 2047 s
   PASS  routing      6 of 6 items passed, 2181 s
   PASS  mutants      2 of 2 items passed, 3340 s
   PASS  drc          3 of 3 items passed, 5046 s
           note: the deck ran on 731 of the die's 3652 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: synth_cells=24002 die_area_um2=3.5463e+05 power_mw=332.99 setup_slack_ns=0.15079 hold_slack_ns=0.003364 timed_endpoints=48327

The top's layout is 1.0's, and it now holds eight copies of the ECO'd
slice's views and GDS. Its figures against 1.0's: setup +150.8 ps at SS
(+164.7), hold +3.364 ps at FF (+3.364; the worst is still ``scan_in[17]``
into ``u_drop0.out_data[9]``, inside the top), 332.99 mW at the BIST peak
(332.9), coverage 99.01% of lines and 97.86% of branches (99.00% and 97.4%),
mutants 27 of 30 and 16 of 20 control, 48,327 timed endpoints. The worst setup
path is now the register ring between two slices, ``u_slice5/cfg_out_data[16]``
to ``u_slice6/cfg_in_data[16]``: the ECO put an AO21 ahead of the ring's data
flops of bits 21:16, and the slice's SS view raises the setup constraint of
``cfg_in_data[16]`` by 20 ps (1.59 to 37.93 ps over its slew table in 1.0,
21.6 to 57.93 ps in 1.1), so the path reads 42.7 ps of setup at the pin. No
boundary path breaks, and no ECO of the top was needed.

Both items open at the top stand in ``signoff/pending`` as ``tool:`` rows and
were tried again in this run:

- ``mastic_hn_1_1:frozen``: the check stops with ``frozen.start is the final
  layout itself``, since the top's 1.1 layout is its 1.0 layout, kept whole
  as release 1.1 asks. ``make check-top-kept`` stands in: it compares the
  top's DEF, netlist and SPEF in ``build/r1_1`` with 1.0's to the byte, and
  passed in this run (below); its self-test (``make
  check-top-kept-selftest``) refuses a copy with one component moved and a
  missing file.
- ``mastic_hn*:ir``: the command's IR solution at the top still loads each
  slice copy's current at the middle of its M6 pins. The lowest voltages of
  the solution:

  .. code-block:: text

     VDD  u_slice3          725.226, 336.144   0.680302 V   2.814%
     VDD  clkbuf_9_2_0_clk   88.398, 263.520   0.687302 V   1.814%   (worst instance that is not a slice copy)
     VSS  u_slice6           98.682,  61.740   0.017186 V   2.455%
     VSS  clkbuf_13_12_0_clk 297.432, 126.090  0.011403 V   1.629%

  These are 1.0's figures to within 0.001 points. The project's IR check
  stands in (below).

Project checks
--------------

The project's steps ran in ``build/r1_1`` after both sign-off runs. All but
flat timing and the slice models against flat passed in the release run.
Those two stopped at their input guard (``FAIL flat_timing:
build/r1_1/mastic_hn/final/final.digest is missing``): the guard asked that
the top was finished on the views of the slice that it is timed with, which a
top kept whole from 1.0 cannot meet. The guard now asks instead that the
kept top equal 1.0's layout, netlist and parasitics to the byte (1635912,
with ``make flat-inputs-selftest``), and the two steps were run again on that
commit in the same build folder (``make ECO_BASE=build BUILD=build/r1_1 -k
flat-timing flat-boundary flat-inputs-selftest``, 43 s, exit 0).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - stand-alone constraints (``make check-sdc``)
     - pass: all 18 files give the sign-off slacks to 0.001 ps; the top's
       sessions print ``check liberty: PASS 18 libraries read from the kit
       and the views; the sign-off run kept no copies for this level``
   * - scan shift (``make checks``)
     - pass: slice 2 chains of 6,425 flops (1.0: 6,419), top 19 chains of
       58,772 (58,724)
   * - four-state reset
     - pass: 1,524 cycles, no unknown control output
   * - SLVT share
     - pass: slice 1.95%, whole block 2.16%
   * - peak load
     - pass: BIST 258.6 mW into the memories
   * - memory BIST and latency on the whole ECO'd netlist (``check-bist-netlist``)
     - pass: BIST runs of 2,568 and 2,566 cycles, ``mbist_done`` 1 and
       ``mbist_fail`` 0, nothing unknown; upgrade latency 12 cycles in every
       slice
   * - activity of both peak-load candidates (``make activity``)
     - pass: BIST 1,000 cycles from 883.1 ns, all 64 ``fakeram_256x128``
       enabled; storm 1,000 cycles from 686.9 ns, SNP 100%, each RSP-in lane
       49.7%
   * - flat timing (``make flat-timing``, rerun)
     - pass: setup +78.6 ps at SS, hold +5.1 ps at FF (1.0: +5.2) and
       +20.5 ps at SS
   * - slice models against flat (``make flat-boundary``, rerun)
     - pass: no model slack above the flat one at any of 2,459 pins in any
       mode and corner
   * - IR at 1.25 times the peak (``make check-ir``)
     - pass: slice 0.389% (VDD) and 0.445% (VSS) against 0.75%, top 1.713%
       and 1.779% against 2.25%, flat 1.893% and 1.951% against 3%
   * - outline
     - pass: 458 slice rows and 111 spine rows as derived; the patched
       reference synthesis fills 52.1% of the L
   * - the top's kept layout (``check-top-kept``)
     - pass: ``final.def``, ``final.v`` and ``final.spef`` equal 1.0's
       (``1e4caa89…``, ``eb042890…``, ``35db4fc6…``)
   * - hand-off (``make handoff``)
     - 66 files with their manifest (``runs/release_1_1_handoff.sha256``)

.. code-block:: text

       level  mode corner setup sign-off stand-alone hold sign-off stand-alone ports port diff  verdict
    hn_slice  func     SS        +44.696     +44.696       +18.675     +18.675   314     0.000  pass
    hn_slice  func     FF       +266.288    +266.288        +4.178      +4.178   314     0.000  pass
   mastic_hn  func     SS       +150.789    +150.789       +24.427     +24.427   447     0.000  pass
   mastic_hn  func     FF       +490.717    +490.717        +3.364      +3.364   447     0.000  pass
   (shift, mbist and TT alike: 18 of 18 pass)

    mode corner  setup WNS  setup TNS  hold WNS  hold TNS  boundary setup  boundary hold  clk skew  verdict
    func     SS      +78.6        0.0     +20.5       0.0          +167.6          +70.7      67.1     pass
    func     FF     +457.6        0.0      +5.1       0.0          +598.8          +33.9      59.9     pass
   (shift and mbist alike)

The flat run times the top's 1.0 netlist with eight copies of the ECO'd
slice netlist and their parasitics. Its worst setup path, +78.6 ps as in
1.0, lies inside a slice copy; the top's own paths read +188.9 ps. The worst
path across a slice's edge is the register ring from ``u_slice5``'s
``cfg_out_valid`` into ``u_slice6``'s new flop ``occupancy_peak[4]``, at
+167.6 ps, where the top's run with the slice's views reads the ring at
+150.8 ps: the views are the pessimistic side, as the boundary comparison
shows at every pin (into the slice at SS, views +156.6 ps against flat
+167.6 ps).

Hand-off
--------

``runs/release_1_1_handoff.sha256`` is the release build's ``MANIFEST``
(66 files). Against 1.0's manifest, 20 files are equal: the top's netlist,
parasitics and its twelve stand-alone and four source constraints, the
slice's LEF and its four source constraints. The rest differ because the
slice changed (its GDS, netlist, SPEF, views, stand-alone constraints), the
top's GDS holds the new slice, and the IR maps and activity are of the ECO'd
netlist. The second build made the layouts, netlists, parasitics, views and
GDS files above and no hand-off of its own; their checksums equal the
manifest's.

Size
----

``make cell-counts`` on the release build (the synthesized row is the
reference synthesis of the patched slice, which the layout does not use; the
placed row is 1.0's):

.. code-block:: text

   stage                          hn_slice  mastic_hn  whole block
   synthesized                       27930      24002       247442
   placed (no taps or fill)          30617      32516       277452
   final (no taps or fill)           35362      41953       324849

   final, by kind                 hn_slice  mastic_hn  whole block
   synthesized logic                 27672      23875       245251
   clock tree                          499        524         4516
   hold buffers                       3830       2447        33087
   timing repair                      3120       8165        33125
   slew, load and wire repeaters        37       6936         7232
   port buffers                        147          6         1182
   ECO                                  57          0          456
   taps                               3453       3248        30872
   memories                             10          0           80

The slice's 64 added cells are the 57 drawn logic cells (ECO), the six peak
flops, which carry the synthesized flops' names and count as synthesized
logic, and the one hold buffer.

Pictures
--------

``doc/images/hn_slice_eco.png`` (``make eco-picture``) shows the routed
slice around the register node with the ECO's cells highlighted. The top's
routed picture and the IR maps of 1.0 stand; the top's layout is unchanged.

Confirmation run
----------------

``make signoff SIGNOFF_FLAGS="-j 6"`` (no ``--record``, so that the
command's ``record`` check compares every figure with ``runs/signoff.csv``)
ran in a clean clone of eeeba86, which holds the guard fix and the figures
recorded above, with an empty build folder. It took 8,724 s and exited 0.
Its lines below are, in order, the two verdicts, the slice's and the top's
``record`` checks, and the project's steps:

.. code-block:: text

   SIGNOFF PASS hn_slice_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN mastic_hn_1_1 (not signed off): 29 passed; open: frozen, ir; not applicable: antenna, rebuilt, faults
   PASS  record       17 of 17 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   PASS check_sdc: 18 sessions
   PASS scan_chains: hn_slice, 2 chains, 6425 scan flops
   PASS scan_chains: mastic_hn, 19 chains, 58772 scan flops
   PASS fourstate_tb
   PASS bist_netlist
   PASS activity
   PASS flat_timing: 6 sessions
   PASS boundary: 6 sessions, no view optimistic
   PASS ir_drop: every figure within its limit at 1.25 times peak-load power
   PASS outline: 458 slice rows and 111 spine rows, every edge within one row height (0.27 um) of the derived outline
   PASS kept: final.def equals the start's, sha256 1e4caa893876e5a6
   handoff: 66 files in build/r1_1/handoff

Its hand-off manifest equals ``runs/release_1_1_handoff.sha256`` in 64 of 66
files. The two activity files differ only in their second line, where the
simulator writes the absolute path of the dump file, and the clones stood in
different folders (``/tmp/rel11`` and ``/tmp/rel11b``); their lines after the
header are equal. A rebuild in another folder therefore gives those two
files other checksums; this is open.

Not run
-------

- The slice's ``--release`` run was not made for 1.1. The top cannot pass
  one while its two ``tool:`` rows stand.
- Beyond its sign-off run's default draw, the top with the ECO'd slice had
  no deck draw that ended; the slice's two extra draws are in
  ``runs/drc_draws_3.rst``.
- The second build of the work folder compared the layouts and views only;
  the confirming run collected a hand-off of its own (above).
