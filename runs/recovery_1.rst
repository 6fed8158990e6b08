Recovery 1: causes of the hold, repair and repeater cells of release 1.1
=========================================================================

Release 1.1's slice carries 3,830 cells named as hold buffers and 3,120 timing
repair buffers beside 27,672 synthesized cells, and the top carries 2,447 hold
buffers, 8,165 repair buffers and 6,936 repeaters beside 23,875
(``python3 scripts/cell_counts.py --build build/r1_1 --placed-build build``).
Release 1.2 lays out the same RTL again and must bring the slice to at most
1,200 hold cells and its cell area from 5,340.57 um² to at most 5,070 um².
This run splits those cells by the endpoints they serve, measures the hold
slack that each repair started from, and tries the fixes on the slice up to
global routing.

The slice was read from ``build/r1_1/hn_slice/final`` (the ECO'd layout) and
its stage databases in ``build/hn_slice/pnr``; the top from
``build/mastic_hn/pnr`` and ``build/mastic_hn/final`` with the slice views in
``build/hn_slice/views``. Every run wrote into a scratch folder outside the
repository. The stage databases are the router's, which OpenROAD cannot read,
so the analysis scripts ran in the router (``$PNR`` of ``tools/tools.mk``) at
one thread, and the stage replays and trials at four.

Method
------

``scripts/buffer_causes.tcl`` reads a level's final database and parasitics
with the functional constraints, ``scan_en`` left free as in the flow's repair,
and writes one row per cell that the flow added, with the columns
``level,instance,master,kind,class``. The kind comes from what the cell is:

- ``hold``: every ``HB*`` delay cell whatever its name, and every cell named
  ``hold*`` (some of which later repair sized up to BUFx2 or BUFx4). This takes
  in 60 of the slice's 147 port buffers, which hold repair turned into delay
  cells, and the ECO's delay cell on the scan hop, so the slice counts 3,891
  hold cells where the names give 3,830.
- ``repair``: ``rebuffer*`` and ``split*``; ``repeater``: ``load_slew*``,
  ``max_length*``, ``max_cap*``, ``wire*``, ``fanout*``; ``port``, ``clock``
  and ``eco`` as ``scripts/cell_counts.py`` names them.

A hold cell is classed by the worst hold path through its input at either
corner, and any other cell by the worst setup path at the slow corner. A path
is put in the first class that fits: an endpoint on a memory or slice pin
(``memory_input``, ``slice_input``), an output port (``port_output``), an
``SI`` or ``SE`` pin or a test port at either end (``scan``), a clock-gate
enable (``clock_gate_enable``), a startpoint at an input port
(``port_input``), at a memory or slice (``memory_output``,
``slice_output``), and else ``register``. A cell that no timed path crosses is
classed by the port at the head of its buffer tree; 315 of the slice's repair
cells so fall on the ``scan_en`` tree. No other cell of the slice was found
that only hold needs: of its 3,120 repair cells, one has under 15 ps of hold
slack with over 300 ps of setup slack through it.

``scripts/hold_before_repair.tcl`` loads a stage's own script
(``flow/3_cts.tcl`` or ``flow/4_route.tcl``), runs it up to its
``repair_timing -hold`` in a scratch folder that links the build's input
database, and writes every endpoint under 30 ps of hold slack at either
corner with its slacks and clock arrivals. Both replays of each level meet the
logs: 1,161 and 406 slice endpoints under the 5 ps margin, 490 and 77 at the
top, with the same clock tree (latency 177.3 to 190.7 ps in the slice).
``scripts/buffer_tables.py`` joins the two and gives the tables below. A hold
cell counts for the stage whose DEF first holds its name.

.. code-block:: text

   S=/var/cache/helper-recovery; P=$FLOW_HOME/platforms/asap7
   env FLOW_DIR=flow FLOW_PLATFORM=$P FLOW_LEVEL=hn_slice FLOW_SDC=constraints/hn_slice/func.sdc \
     FLOW_EXTRA_LEF= FLOW_EXTRA_LIB= PNR_THREADS=1 FLOW_OUT=$S/causes/out \
     CAUSES_LAYOUT=build/r1_1/hn_slice/final/final.odb CAUSES_SPEF=build/r1_1/hn_slice/final/final.spef \
     CAUSES_CSV=$S/causes/hn_slice.csv CAUSES_DETAIL=$S/causes/hn_slice_detail.csv \
     $PNR -exit scripts/buffer_causes.tcl
   env (as above, PNR_THREADS=4) FLOW_OUT=$S/slice_cts REPLAY_STAGE=3_cts REPLAY_SLACK_MAX=30 \
     REPLAY_CSV=$S/slice_cts/before_hold_30.csv $PNR -exit scripts/hold_before_repair.tcl
   env (as above) FLOW_OUT=$S/slice_route REPLAY_STAGE=4_route REPLAY_SLACK_MAX=30 \
     REPLAY_CSV=$S/slice_route/before_hold_30.csv $PNR -exit scripts/hold_before_repair.tcl
   python3 scripts/buffer_tables.py --samples 5 --detail $S/causes/hn_slice_detail.csv \
     --tree-def build/hn_slice/pnr/3_cts.def --tree-replay $S/slice_cts/before_hold_30.csv \
     --route-replay $S/slice_route/before_hold_30.csv
   env (as the first) $PNR -exit scripts/clock_arrivals.tcl

The top ran the same with ``FLOW_LEVEL=mastic_hn``,
``FLOW_SDC=constraints/mastic_hn/func.sdc``,
``FLOW_EXTRA_LEF=build/hn_slice/views/hn_slice.lef``,
``FLOW_EXTRA_LIB=build/hn_slice/views/hn_slice_@CORNER@.lib`` and the top's
databases. The slice trials ran ``scripts/hold_trial.sh SCRATCH [restitch]
[OPTION]`` with ``PNR`` set, which copies ``flow/`` into the scratch folder,
changes the copy and runs the tree stage and the route stage up to detailed
routing.

hn_slice
--------

Cells by kind and class (``buffer_causes.tcl``, final layout of 1.1):

========  =================  ============  =============  ==========  ===========  ========  ====  =======  =====
kind      clock_gate_enable  memory_input  memory_output  port_input  port_output  register  scan  untimed  total
========  =================  ============  =============  ==========  ===========  ========  ====  =======  =====
hold      0                  100           0              245         0            166       3380  0        3891
repair    32                 286           256            206         59           1961      315   5        3120
repeater  5                  0             5              0           0            20        5     2        37
port      0                  0             0              86          0            0         1     0        87
eco       0                  0             0              31          0            25        0     0        56
========  =================  ============  =============  ==========  ===========  ========  ====  =======  =====

Every one of the 3,380 scan hold cells serves an ``SI`` pin, and none an
``SE`` pin. The hold cells take 243.6 um² and the repair cells 196.6 um² of
the 5,340.57 um², by the LEF sizes of the masters in the CSV.

Hold cells by the worst hold slack (ps) of their endpoint at either corner,
before the repair that added them (``buffer_tables.py``):

============  =====  =========  ==========  ===========  ======  =======  ========  ========  ===========
class         cells  endpoints  tree stage  route stage  missed  5 to 10  10 to 20  20 to 30  30 and more
============  =====  =========  ==========  ===========  ======  =======  ========  ========  ===========
scan          3380   2362       1593        1787         1538    1285     548       6         3
port_input    245    105        153         92           207     17       17        0         4
register      166    129        18          148          46      28       65        21        6
memory_input  100    96         6           94           0       4        22        45        29
============  =====  =========  ==========  ===========  ======  =======  ========  ========  ===========

Of the 3,891 hold cells, 867 serve endpoints that missed hold (under 0 ps),
924 endpoints between 0 and the 5 ps margin, and 2,100 endpoints that met the
margin. The router's hold repair pads endpoints that meet the margin narrowly
unless it is told not to, which its own help states. All 100 memory-input hold
cells are of this kind: the memory pins had +15 to +30 ps before repair at
FF (``g_payload[1]`` ``wdata_in[15]`` +18.1 ps fast and +80.1 ps slow, now
+44.7 ps).

Endpoints under the margin before each repair:

=====  ==========  =========  =====  ======
stage  class       endpoints  worst  median
=====  ==========  =========  =====  ======
tree   scan        1071       -17.5  1.7
tree   port_input  80         -30.7  -21.2
route  scan        308        -23.5  -2.4
route  port_input  64         -10.1  -3.2
route  register    31         -17.2  -7.1
=====  ==========  =========  =====  ======

A sample of these endpoints (slack in ps at each corner, and the clock
network delay at launch and at capture, early at launch and late at capture
as the hold check takes them; a port's launch is its reference register):

=====  ==========  ==============================================  =============================================  =====  =====  ===========  ============  ===========  ============
stage  class       endpoint                                        startpoint                                     fast   slow   fast launch  fast capture  slow launch  slow capture
=====  ==========  ==============================================  =============================================  =====  =====  ===========  ============  ===========  ============
tree   port_input  u_intake.input_flit[14]$_DFF_P_/D               req_flit[14]                                   -27.8  -30.7  104.5        132.1         172.7        216.0
tree   port_input  lane_flit[19]$_DFF_P_/D                         rspin1_flit[6]                                 -18.5  -23.6  104.5        124.3         172.7        211.5
tree   port_input  u_intake.input_flit[38]$_DFF_P_/D               req_flit[38]                                   -22.0  -21.7  104.5        128.8         172.7        211.4
tree   port_input  u_intake.input_flit[21]$_DFF_P_/D               req_flit[21]                                   -20.0  -19.3  104.5        129.4         172.7        211.9
tree   port_input  u_intake.input_flit[48]$_DFF_P_/D               req_flit[48]                                   -12.8  -10.9  104.5        127.3         172.7        211.1
tree   scan        u_snoop.current_set[53]$_DFFE_PP_/SI            scan_in[1]                                     -11.6  -17.5  104.5        120.8         172.7        208.0
tree   scan        u_pend.g_entry[24].address[14]$_DFF_P_/SI       u_dir_pipe.s7_code[169]$_DFF_P_/QN             -2.2   15.7   101.2        125.7         168.2        207.4
tree   scan        u_intake.g_slot[3].flit[16]$_DFF_P_/SI          u_intake.g_slot[6].flit[16]$_DFF_P_/QN         0.8    17.7   109.5        133.9         177.4        218.2
tree   scan        u_pend.g_entry[25].position_mask[6]$_DFF_P_/SI  u_pend.g_entry[19].cluster_mask[1]$_DFF_P_/QN  2.5    20.0   101.9        123.2         169.8        207.3
tree   scan        u_pend.g_entry[12].address[8]$_DFF_P_/SI        u_snoop.next_address[1]$_DFFE_PP_/QN           3.8    21.6   104.0        121.6         174.8        206.4
route  port_input  u_intake.input_valid$_SDFF_PP0_/D               req_valid                                      -10.1  11.4   113.0        155.7         185.8        249.8
route  port_input  u_intake.input_flit[50]$_DFF_P_/D               req_flit[50]                                   -5.7   17.0   113.0        155.1         185.8        246.5
route  port_input  u_intake.input_flit[19]$_DFF_P_/D               req_flit[19]                                   -3.9   25.6   113.0        154.5         185.8        245.5
route  port_input  u_intake.input_flit[41]$_DFF_P_/D               req_flit[41]                                   -2.9   30.0   113.0        156.6         185.8        246.9
route  port_input  u_intake.input_flit[59]$_DFF_P_/D               req_flit[59]                                   -1.5   33.6   113.0        156.5         185.8        246.9
route  register    u_dir_pipe.s6_txn[3]$_DFF_P_/D                  u_dir_pipe.s5_txn[3]$_DFFE_PP_/QN              -17.2  5.3    113.1        158.8         191.3        251.5
route  register    u_dir_pipe.s6_txn[4]$_DFF_P_/D                  u_dir_pipe.s5_txn[4]$_DFFE_PP_/QN              -15.1  9.9    112.6        158.4         190.7        251.1
route  register    u_dir_pipe.s6_evict_pass$_DFF_P_/D              u_dir_pipe.s5_evict_pass$_DFFE_PP_/QN          -8.6   18.8   113.0        152.6         191.4        243.2
route  register    u_dir_pipe.s6_txn[0]$_DFF_P_/D                  u_dir_pipe.s5_txn[0]$_DFFE_PP_/QN              -6.5   26.2   113.1        158.7         191.3        251.4
route  register    u_dir_pipe.s6_address[5]$_DFF_P_/D              u_dir_pipe.s5_address[5]$_DFFE_PP_/QN          1.4    37.5   114.7        154.7         192.6        245.9
route  scan        u_pend.g_entry[28].address[10]$_DFF_P_/SI       u_dir_pipe.s8_word[37]$_DFF_P_/QN              -23.5  12.3   114.2        171.2         195.6        257.2
route  scan        u_pend.g_entry[3].address[14]$_DFF_P_/SI        u_pend.g_entry[30].address[14]$_DFF_P_/QN      -10.9  32.5   131.7        190.0         208.1        278.4
route  scan        u_pend.g_entry[10].address[3]$_DFF_P_/SI        u_grant.send_flit[4]$_DFFE_PP_/QN              -5.0   34.3   109.4        162.2         186.9        258.0
route  scan        u_dir_pipe.s6_src[0]$_DFF_P_/SI                 lane_flit[13]$_DFF_P_/QN                       0.3    40.3   112.1        157.5         190.2        250.2
route  scan        u_pend.g_entry[7].address[29]$_DFF_P_/SI        u_pend.replay_address[23]$_DFFE_PP_/QN         3.4    32.2   137.3        166.5         214.5        254.3
=====  ==========  ==============================================  =============================================  =====  =====  ===========  ============  ===========  ============

No memory-output, memory-input or clock-gate endpoint was under the margin
before either repair, so none is in the sample.

Clock arrivals in the final layout (``clock_arrivals.tcl``, ps, late arrival
at FF and at SS, with the registers' mean):

============================  ===========  ===========  ==================================
clock pin                     FF late      SS late      buffer taken from
============================  ===========  ===========  ==================================
registers (6,425), mean       127.5        211.7        leaves (116.0 to 150.3 at FF)
``g_payload[0]`` wclk, rclk   36.5         67.5         the ``clk`` port net
``g_dir[0]`` clk              76.3         119.8        the root net ``clknet_0_clk``
``g_dir[1]`` to ``g_dir[3]``  118.7-122.0  191.4-197.5  two levels above the nearest leaf
``g_dir[4]`` to ``g_dir[7]``  107.3-110.1  182.4-185.3  two levels above the nearest leaf
``g_payload[1]`` wclk, rclk   112.1-113.0  193.3-194.3  two levels above the nearest leaf
============================  ===========  ===========  ==================================

The suspicions, against these numbers:

- Memories clocked early, so that their outputs launch early into registers:
  refuted for hold. No hold cell serves a memory output, and no
  memory-output endpoint had under 30 ps before either repair. Two memories
  are clocked far early (``g_payload[0]`` 91 ps and ``g_dir[0]`` 51 ps at FF),
  because the lift of two levels climbs past the root where the nearest leaf
  hangs high; the others come 5 to 20 ps early. The early clock costs setup on
  their input paths, not hold.
- Port budgets at the mean arrival: confirmed. The reference register is
  clocked at 104.5 ps (FF, early) and the port registers capture at 119 to
  133 ps (late), so with a minimum input delay of 0 the inputs missed by up to
  30.7 ps. No output endpoint missed.
- Free scan enable: refuted as the cause. ``scan_en`` has no input delay, so
  no ``SE`` path is timed and none got a hold cell. The ``SI`` checks are timed
  whether or not ``scan_en`` is held (a session with the functional
  constraints, ``scan_en`` at 0, reports them), and they must hold in shift
  mode anyway. What makes them miss is the chain order: of
  the 6,425 links of the two chains, 4,251 join flops on different clock
  leaves, every link that missed before either repair is among them, and no
  link within one leaf missed (the 2,060 same-leaf links under 30 ps had 16
  to 24 ps between early launch and late capture, and all met).
- Hold margin of 5 ps plus derates: partly. 924 hold cells serve endpoints
  that were within the 5 ps margin and 2,100 endpoints that met it, against
  867 on endpoints that missed. The derates open 20 ps between early and late
  arrival at the registers at FF (107.7 against 127.5 ps mean), which common
  path pessimism removal gives back only within a leaf. The margin is not what
  costs most. The padding past it is.

Causes and fixes
~~~~~~~~~~~~~~~~

Most hold cells come from two causes that work together. The chains are
stitched by location after the first global placement, before the tree
exists, so two thirds of the links hop between leaves, and a hop onto a late
leaf misses by up to 23.5 ps at FF. On top of that, hold repair pads every
endpoint that meets the margin by less than its own allowance, which doubled
the count. The port inputs miss because the budget counts from the mean
register while the port registers sit late.

===========================  =====  =============================================================  =====
class                        1.1    fix for 1.2                                                    aim
===========================  =====  =============================================================  =====
scan (``SI`` links)          3,380  stitch the chains again after the tree, with the flops of        200
                                    each leaf together and the leaves in the order in which the
                                    chain first reaches them (``scripts/restitch_by_leaf.tcl``
                                    as sourced in the trials), and pad only endpoints under the
                                    margin (a hold option of the router, to be named in
                                    ``tools/``)
port inputs                  245    pad only under the margin; then give the inputs a minimum       60
                                    delay from the top's own figure: the top meets hold at every
                                    slice input pin with at least +39.0 ps (``cfg_in_addr``,
                                    +68.5 ps on ``req_flit``), so the slice can take about 30 ps
                                    of it, written into the specification's port budgets
register to register         166    pad only under the margin (46 cells served real misses)         50
memory inputs                100    pad only under the margin (no memory pin missed)                 0
===========================  =====  =============================================================  =====

The aims add to about 310, against the limit of 1,200. The trials below reach
301 at global routing with the first and third fixes alone.

Trials
~~~~~~

Each trial ran ``scripts/hold_trial.sh`` from the build's placed database
(the last from placement), through the tree stage and the route stage's
repair on global routes, and counts at that point (``trial:`` lines). The
area is the legalizer's movable area. The first row reruns the flow unchanged
and gives 1.1's own counts and area to the cell.

=========================================  =====  ======  ======  ========  ===============  ===============
trial                                      hold   repair  cells   um²       hold ps fast/    setup ps slow
                                                                            slow
=========================================  =====  ======  ======  ========  ===============  ===============
flow as it stands                          3,889  3,120   35,298  5,332.88  +5 / +17         +27
padding only under the margin              1,665  3,120   33,126  5,203.60  -5 / +7          +32
chains restitched by leaf                  1,043  3,226   32,611  5,174.12  +8 / +26         +24
both                                         301  3,121   31,734  5,116.09  +1 / +8          +42
both, placer keeping no repair of its own    432    470   30,501  5,105.01  -7 / -4          +31
=========================================  =====  ======  ======  ========  ===============  ===============

.. code-block:: text

   scan: chain scan_in[0] restitched over 271 leaves, 3209 flops
   scan: chain scan_in[1] restitched over 282 leaves, 3210 flops
   after repair: slow_wns_ns 0.062 slow_tns_ns 0.000 slow_hold_ns 0.004 fast_wns_ns 0.270 fast_tns_ns 0.000 fast_hold_ns 0.003
   [INFO RSZ-0032] Inserted 80 hold buffers.
   trial: hold 301 repair 3121 cells 31734

The restitch keeps each chain's flops and ends, so both chains keep 3,209 and
3,210 flops here (3,215 after the ECO), and the cross-leaf links fall from
4,251 to about 550. Padding only under the margin alone leaves ``SI`` endpoints of
``u_pend.g_entry[1]`` down to -5.4 ps after the repair on global routes, whose capture leaf arrives at 162.0 ps against 128.7 ps at launch;
with the restitch no endpoint is left under 0. The trials stop before
detailed routing, so their slacks are the global-route estimates, not
extracted ones.

Area
~~~~

Both hold fixes take the slice to 5,116.09 um² at global routing, which with
the ECO's 7.7 um² gives about 5,124 um², 4.1% under 1.1 and 54 um² over the
aim of 5,070. The remainder has to come from the repair cells. Of the 3,120,
2,924 were added by timing-driven global placement, which keeps the buffers
and sizes of its own repair passes (+212.9 um², +4.54%, in
``2_place.log``), and 196 by setup repair after the tree. They serve
register paths (1,961), the ``scan_en`` tree (315), memory inputs (286),
memory outputs (256) and port inputs (206). Setup at placement was +39 ps
with them and +91 ps in the trial whose placer kept none
(``global_placement -keep_resize_below_overflow 0``), and the final slack of
1.1 is +44 ps, so most of them are not needed for setup. That trial, however,
saved only 11 um² more, because later repair sized gates up instead, and it
left hold at -7 ps, so it is not yet a fix. The slice's 37 repeaters are
negligible. A trial that also lowers what the tree and route stages upsize
for (setup margins of 40 and 20 ps, with 44.7 ps left at sign-off) was not
run.

Stages of 1.1
~~~~~~~~~~~~~

Counts from the stage DEFs (cells without taps, fill and memories; hold and
repair by name), slacks from the stage logs and figures, area from the
legalizer's report in each log:

===========================  ======  =====  ======  =========  ========  ================  ========
stage                        cells   hold   repair  repeaters  um²       setup ps slow     hold ps
                                                                                           fast/slow
===========================  ======  =====  ======  =========  ========  ================  ========
placement (ideal clocks)     30,617  3      2,924   24         4,906.51  +39               -4
tree, before repair                                                      0                 -30/-38
tree, after repair           33,171  1,709  3,120   30         5,196.68  +61               +3/+14
global routes                                                            +46               -24/-5
global routes, after repair  35,298  3,829  3,120   37         5,332.88  +27               +5/+17
finish, extracted            35,298  3,829  3,120   37         5,332.88  +44               +5/+20
ECO of 1.1, extracted        35,362  3,830  3,120   37         5,340.57  +43               +5/+20
===========================  ======  =====  ======  =========  ========  ================  ========

The tree stage's repair found 1,161 endpoints and added 1,700 hold cells; the
route stage's found 406 and added 2,108 (``3_cts.log``, ``4_route.log``), so
the second repair added five cells for each endpoint that missed. For 1.2 the
stages can aim at about 170 hold cells after the tree and 310 after the
repair on global routes, with no further growth to the finish.

mastic_hn
---------

Cells by kind and class (``buffer_causes.tcl``, final layout, which 1.1 keeps
from 1.0):

========  ==========  ===========  ========  ====  ===========  ============  =====
kind      port_input  port_output  register  scan  slice_input  slice_output  total
========  ==========  ===========  ========  ====  ===========  ============  =====
hold      773         435          679       485   0            99            2471
repair    3           154          2058      465   2665         2802          8147
repeater  11          113          1883      835   1701         2387          6930
port      5           0            0         1     0            0             6
========  ==========  ===========  ========  ====  ===========  ============  =====

The 2,471 hold cells are the 2,447 named ones and 24 repair and repeater
cells that hold repair resized into delay cells. No cell of the top serves a
memory or a clock-gate enable.

Hold cells by the worst hold slack (ps) of their endpoint before the repair
that added them:

============  =====  =========  ==========  ===========  ======  =======  ========  ========  ===========
class         cells  endpoints  tree stage  route stage  missed  5 to 10  10 to 20  20 to 30  30 and more
============  =====  =========  ==========  ===========  ======  =======  ========  ========  ===========
port_input    773    247        762         11           762     8        3         0         0
register      679    386        178         501          57      123      259       197       43
scan          485    269        183         302          186     152      139       8         0
port_output   435    112        102         333          205     88       91        42        9
slice_output  99     54         10          89           9       6        49        35        0
============  =====  =========  ==========  ===========  ======  =======  ========  ========  ===========

Of the 2,471, 1,041 serve endpoints that missed, 178 endpoints within the
margin and 1,252 endpoints that met it. The replays found 490 and 77 endpoints
under the margin:

=====  ============  =========  ======  ======
stage  class         endpoints  worst   median
=====  ============  =========  ======  ======
tree   port_input    246        -105.7  -93.8
tree   scan          128        -37.7   -1.5
tree   port_output   62         -22.7   -0.9
tree   register      48         -19.5   1.0
tree   slice_output  3          -7.8    -6.6
route  port_output   44         -42.8   -4.9
route  scan          17         -8.4    0.8
route  register      9          -17.8   0.1
route  slice_output  2          -1.1    -0.5
=====  ============  =========  ======  ======

A sample (as for the slice; the top's flow also lowers the minimum delays by
15 ps on inputs and 30 ps on outputs for repair, which these slacks include):

=====  ============  ===========================================  ===========================================  =====  ======  ===========  ============  ===========  ============
stage  class         endpoint                                     startpoint                                   fast   slow    fast launch  fast capture  slow launch  slow capture
=====  ============  ===========================================  ===========================================  =====  ======  ===========  ============  ===========  ============
tree   port_input    u_adapter.lane_flit_q[0]$_DFF_P_/D           rspin0_flit[0]                               -83.2  -105.7  292.0        347.6         464.0        542.9
tree   port_input    u_adapter.lane_flit_q[71]$_DFF_P_/D          rspin1_flit[23]                              -82.0  -104.0  292.0        347.1         464.0        542.4
tree   port_input    u_adapter.req_flit_q[32]$_DFF_P_/D           req_flit[32]                                 -72.5  -95.3   292.0        337.1         464.0        532.7
tree   port_input    u_adapter.req_flit_q[31]$_DFF_P_/D           req_flit[31]                                 -70.2  -92.6   292.0        335.1         464.0        530.8
tree   port_input    u_adapter.rspout_credit_q$_DFF_P_/D          rspout_credit                                -43.6  -55.0   292.0        329.3         464.0        531.4
tree   port_output   rspin0_credit                                u_adapter.lane_credit[0]$_DFF_P_/QN          -22.7  -4.9    294.8        333.3         462.0        530.4
tree   port_output   snp_flit[39]                                 u_adapter.snp_flit[39]$_DFFE_PP_/QN          -2.9   33.2    288.1        333.3         459.7        530.4
tree   port_output   snp_flit[48]                                 u_adapter.snp_flit[48]$_DFFE_PP_/QN          -1.5   35.6    288.8        333.3         460.5        530.4
tree   register      u_mbist.done_q[2]$_DFF_P_/D                  u_return2.out_data[1]$_DFF_P_/QN             -19.5  1.7     290.7        344.5         463.1        539.7
tree   register      u_snp_egress.buffer[3][2][21]$_DFFE_PP_/D    u_snp_column3.out_flit[21]$_DFF_P_/QN        -4.1   28.5    288.6        347.0         460.3        542.4
tree   register      u_snp_egress.buffer[3][1][13]$_DFFE_PP_/D    u_snp_column3.out_flit[13]$_DFF_P_/QN        -0.0   40.7    288.7        346.7         460.3        542.2
tree   scan          u_adapter.snp_flit[43]$_DFFE_PP_/SI          u_adapter.snp_flit[2]$_DFFE_PP_/QN           -37.7  -32.9   289.0        347.0         460.7        542.5
tree   scan          u_snp_column0.buffer[1][2][15]$_DFFE_PP_/SI  u_snp_column0.buffer[2][1][35]$_DFFE_PP_/QN  -9.9   -1.0    290.2        332.5         461.0        529.5
tree   scan          u_snp_column1.buffer[0][3][74]$_DFFE_PP_/SI  u_snp_column1.buffer[0][2][74]$_DFFE_PP_/QN  -4.3   10.4    289.6        334.4         460.2        530.9
tree   slice_output  u_return1.out_data[10]$_DFF_P_/D             u_slice5/cfg_ready                           -7.8   16.3    187.1        334.4         294.9        530.8
tree   slice_output  u_return1.out_data[9]$_DFF_P_/D              u_slice1/cfg_ready                           -6.6   15.5    197.5        345.1         301.9        540.3
tree   slice_output  u_return0.out_data[10]$_DFF_P_/D             u_slice4/cfg_ready                           -3.5   18.2    183.3        331.4         286.8        528.5
route  port_output   rspin1_credit                                u_adapter.lane_credit[1]$_DFF_P_/QN          -42.8  -30.8   321.5        385.9         489.6        595.0
route  port_output   snp_flit[31]                                 u_adapter.snp_flit[31]$_DFFE_PP_/QN          -31.4  -8.4    319.8        385.9         488.0        595.0
route  register      u_drop1.out_data[5]$_DFF_P_/D                u_steer.spine_flit[5]$_DFF_P_/QN             -17.8  5.3     299.3        379.4         467.6        580.9
route  register      u_drop1.out_data[2]$_DFF_P_/D                u_steer.spine_flit[2]$_DFF_P_/QN             -8.2   24.9    302.0        378.4         469.8        579.6
route  scan          u_drop0.out_data[84]$_DFF_P_/SI              u_drop0.out_data[70]$_DFF_P_/QN              -8.4   27.1    305.0        380.6         473.1        582.0
route  scan          u_rsp_column3.buffer[0][3][17]$_DFFE_PP_/SI  u_rsp_column3.buffer[0][2][18]$_DFFE_PP_/QN  -3.1   23.5    321.9        387.6         502.9        597.3
=====  ============  ===========================================  ===========================================  =====  ======  ===========  ============  ===========  ============

The top's registers arrive at 302.8 to 325.2 ps late at FF and 270.4 ps early
on the mean in the final layout, and the slices' clock pins at 187.8 to
213.5 ps late (``clock_arrivals.tcl``); the tree of the tree stage spans 312.4
to 521.2 ps (``3_cts.log``).

- Port budgets at the mean arrival: confirmed, and the largest hold class. The
  mesh adapter's input registers capture 37 to 56 ps (FF) and 67 to 79 ps (SS)
  after the reference register's early arrival, and the flow adds 15 ps, so
  the inputs missed by up to 105.7 ps. The output registers launch up to 45 ps
  before the reference at FF, and with the flow's 30 ps the outputs missed by
  up to 42.8 ps.
- Derates: at a latency near 300 ps the derates alone open 40 ps between early
  and late arrival at one register at FF, which common path pessimism removal
  gives back only as far as a port's reference register shares the tree with
  its port registers.
- Free scan enable: as in the slice, the 485 scan cells serve ``SI`` links of
  the top's own chains, and none a scan port's enable.
- Memories: the top has none; no hold cell serves a slice input, and 99 serve
  slice outputs, 90 of them on endpoints that met the margin.

Causes and fixes
~~~~~~~~~~~~~~~~

===========================  =====  =============================================================  =====
class                        1.0    fix for 1.2                                                    aim
===========================  =====  =============================================================  =====
port inputs                  773    put the mesh adapter's port registers on the leaves nearest      100
                                    the reference arrival (the tree's skew limit does not bound a
                                    port against its reference), or count each interface's budget
                                    from its own port registers; keep the flow's 15 ps
port outputs                 435    the same for the output registers; pad only under the margin     100
register to register         679    pad only under the margin (57 cells served real misses)          60
scan (``SI`` links)          485    restitch the top's chains by leaf after the tree                 60
slice outputs                99     pad only under the margin                                        10
===========================  =====  =============================================================  =====

The top's aims, about 330 hold cells, were not tried.

Repair cells and repeaters
~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 8,165 repair cells, 8,072 were added by timing-driven global placement
(+825.9 um², +19.25%, ``2_place.log``), 90 by setup repair after the tree and
3 on global routes. Setup stood at +260 ps at placement with ideal clocks,
+109 ps after the tree and +165 ps in the final layout, so setup needs few of
them. Most are BUFx2 (5,670) on the long nets between the slices and the
spine (2,665 into slices, 2,802 out of them, 2,058 between registers), where
some are needed for slew over up to 400 um of wire. Of the 6,936 repeaters,
6,175 were added by ``repair_design`` on global routes, where the router
reported 5,660 nets into or over the hardened slices that it buffers for
sharper edges, with only 18 slew and 2 capacitance violations among them;
no limit in the constraints asks for those edges. Both want a trial at the
top before they are cut: placement with the placer keeping none of its own
repair, and the route stage's ``repair_design`` without the edge rule, which
is the router's own mode and would be named in ``tools/``.

Stages of 1.0's top
~~~~~~~~~~~~~~~~~~~

===========================  ======  =====  ======  =========  ========  ================  ========
stage                        cells   hold   repair  repeaters  um²       setup ps slow     hold ps
                                                                                           fast/slow
===========================  ======  =====  ======  =========  ========  ================  ========
placement (ideal clocks)     32,516  0      8,072   569        5,188.26  +260              -8
tree, before repair                                                      +68               -83/-106
tree, after repair           34,533  1,211  8,162   761        5,353.98  +109              +5/+20
global routes                                                            +45               -19/+17
global routes, after repair  41,953  2,447  8,165   6,936      5,994.30  +61               +6/+24
finish, extracted            41,953  2,447  8,165   6,936      5,994.30  +165              +6/+21
===========================  ======  =====  ======  =========  ========  ================  ========

What was not run
----------------

- No trial ran detailed routing, extraction or sign-off: the trial slacks are
  global-route estimates, and the aims for the finished layouts assume that
  routing adds no hold cells, as in 1.1.
- The trials' hold cells were not classed by endpoint, since
  ``buffer_causes.tcl`` needs extracted parasitics.
- No trial ran at the top, and none with the slice's port budget changed.
- The slice trials ran at four threads. The unchanged flow gave 1.1's counts
  and area exactly, but other trials may differ from an eight-thread run.
- The router's option that stops padding endpoints that meet the margin is
  passed on the trial's command line; it is not yet named in ``tools/``, and
  the flow does not take it.
- The setup cost of the two early memory clocks was not measured.
