Mastic-HN integration notes
===========================

The slice partition
-------------------

``hn_slice`` is hardened once and placed eight times as ``u_slice0`` to
``u_slice7``. Every slice port is registered inside the slice, except the clock,
the reset and the static test controls. All pins stand on the north edge.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - core reset from the top's reset pipeline, active low, used synchronously
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - static test controls
   * - ``scan_in``, ``scan_out``
     - 2, 2
     - in, out
     - the slice's two scan chains
   * - ``slice_id``
     - 3
     - in
     - slice number, tied at the top
   * - ``cfg_epoch``
     - 3
     - in
     - epoch, from the top; it changes only while ``rst_n`` is low
   * - ``req_valid``, ``req_flit``
     - 1, 63
     - in
     - steered request: REQ flit bits 62:0
   * - ``req_credit``
     - 1
     - out
     - one intake slot freed; the slice returns 8 each time ``cfg_ready`` rises
   * - ``rspin0_valid``, ``rspin0_flit``
     - 1, 13
     - in
     - RSP-in lane 0 as ``{epoch[2:0], entry[4:0], slice[2:0], opcode[1:0]}``, reserved opcodes removed
   * - ``rspin1_valid``, ``rspin1_flit``
     - 1, 13
     - in
     - RSP-in lane 1, alike
   * - ``snp_valid``, ``snp_flit``
     - 1, 80
     - out
     - SNP flit
   * - ``snp_credit``
     - 1
     - in
     - the column arbiter freed a buffer; it returns 4 each time the slice's ``cfg_ready`` rises
   * - ``rspout_valid``, ``rspout_flit``
     - 1, 27
     - out
     - RSP-out flit bits 26:0; the top adds the reserved bits and the check byte
   * - ``rspout_credit``
     - 1
     - in
     - the column arbiter freed a buffer; it returns 4 each time the slice's ``cfg_ready`` rises
   * - ``cfg_in_valid``, ``cfg_in_write``, ``cfg_in_ack``, ``cfg_in_addr``, ``cfg_in_data``
     - 1, 1, 1, 11, 32
     - in
     - register ring from the previous slice, or from the top for slice 0
   * - ``cfg_out_valid``, ``cfg_out_write``, ``cfg_out_ack``, ``cfg_out_addr``, ``cfg_out_data``
     - 1, 1, 1, 11, 32
     - out
     - register ring to the next slice, or back to the top from slice 7
   * - ``cfg_irq``
     - 1
     - out
     - an uncorrectable directory entry is logged
   * - ``cfg_ready``
     - 1
     - out
     - the directory has been written invalid and the slice takes requests
   * - ``bist_start``
     - 1
     - in
     - one-cycle pulse: run the March test on the ten macros
   * - ``bist_done``, ``bist_fail``
     - 1, 1
     - out
     - the last run has finished, and it found a fault

The register ring carries one access at a time. ``cfg_in_valid`` is high for
one cycle for each access, and the addressed slice sets ``cfg_out_ack`` with
its read data one cycle later. ``cfg_in_addr`` is
``{slice[2:0], register[7:0]}``. The slice whose ``slice_id`` matches performs the
access, puts read data on ``cfg_out_data`` and sets ``cfg_out_ack``; every other
slice passes the ring on unchanged, one register a slice.

``cfg_ready`` is low after every reset and during and after every BIST run, until
the directory sweep has finished. While it is low the slice clears its SNP and
RSP-out credit counts and ignores its request and response inputs, so the top
returns the slice's egress credits again, and takes its REQ credits again,
each time ``cfg_ready`` rises. A credit or response sampled at the edge before
``cfg_ready`` rises, and any of these inputs sampled at the edge that raises
it, is taken, so the top drives them only once it has sampled ``cfg_ready``
high.

Egress columns
--------------

The SNP and RSP-out arbiters have two registered levels. The first level
serves a physical column of slices: ``{0, 4, 6}``, ``{1, 5, 7}``, ``{2}`` and
``{3}``. The second level, next to the mesh adapter, is a 4:1 round-robin
arbiter with a three-flit buffer per column. Every slice therefore sees the same
two stages between its output register and the RSP-out port register.
The mesh stop returns RSP-out credits as the interface requires (section
Obligations of the cores and the memory controller, Mesh and system): the
wait of a MemCancel, and with it the cores' reuse time of a transaction
number, rests on that return (specification, MemCancel wait).

Hand-off set
------------

``make handoff`` collects the set below for release 1.4 into
``build/handoff`` after ``make signoff`` has run, and writes ``MANIFEST``
with the SHA-256 checksum of every file. Paths are relative to that folder.
The manifest of the 1.4 release build is ``runs/release_1_4_handoff.sha256``.
Release 1.3's set is collected at commit 2b5f372 and those of the earlier
releases at commit e84d5bb, and the manifests of their release builds are
``runs/release_1_3_handoff.sha256``, ``runs/release_1_2_handoff.sha256``,
``runs/release_1_1_handoff.sha256`` and ``runs/release_1_0_handoff.sha256``.
The GDS files carry
no date, and the activity dumps name their file relative to the checkout,
so a rebuild from the same commit gives the same checksums.

.. list-table::
   :header-rows: 1

   * - file
     - format
     - read by
     - made by
   * - ``mastic_hn/mastic_hn.gds``
     - GDSII, the slice's layout merged under each copy
     - chip assembly, DRC and LVS
     - the finishing stage, then the GDS merge
   * - ``mastic_hn/mastic_hn.v``
     - structural Verilog, the slices as instances of ``hn_slice``
     - timing, equivalence and simulation at the chip level
     - the finishing stage
   * - ``mastic_hn/mastic_hn.spef``
     - SPEF of the top's own wires
     - chip-level timing, with each slice copy's SPEF
     - extraction in the finishing stage
   * - ``mastic_hn/sdc/MODE_CORNER.sdc``
     - SDC that stands alone, one file for each mode (func, shift, mbist)
       and corner (SS, TT, FF), with every port reference resolved
     - chip-level timing
     - written from the sign-off run's timing of that mode and corner
   * - ``mastic_hn/sdc/source/*.sdc``
     - the project's constraints as the flow reads them
     - the project's flow
     - ``constraints/mastic_hn``
   * - ``hn_slice/hn_slice.lef``
     - LEF abstract: outline, pins on M4 to M6, blockages
     - the chip's place and route
     - written from the routed slice in the SS session
   * - ``hn_slice/hn_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Liberty timing models, one corner a file
     - timing of the top with the slice as a macro
     - written from the routed slice, one session a corner, from constraints
       without a driving cell
   * - ``hn_slice/hn_slice.gds``, ``.v``, ``.spef``
     - the slice's layout, netlist and parasitics
     - flat timing, chip assembly
     - the slice's finishing stage
   * - ``hn_slice/sdc/MODE_CORNER.sdc``, ``hn_slice/sdc/source/*.sdc``
     - the slice's constraints, stand-alone and as sourced
     - timing of the slice alone
     - as for the top
   * - ``ir/LEVEL_NET.png``
     - pictures of the static drop at 1.25 times the peak load, for
       ``hn_slice``, ``mastic_hn`` and ``flat``, VDD and VSS
     - power-grid review
     - ``make check-ir``
   * - ``ir/hn_slice_NET.voltage.csv``, ``ir/mastic_hn_NET.voltage.csv``
     - voltage at every instance's supply pin (instance, terminal, layer, x,
       y in um, volts), the slice for its worst copy
     - power-grid review
     - the IR check's solution of each level
   * - ``ir/flat_NET.drop.csv``
     - drop at every pin of the flat block (instance, x, y in um, drop in
       volts), each slice pin's own drop added to the top's worst feed point
       of its copy
     - power-grid review
     - ``make check-ir``
   * - ``activity/mbist.vcd``, ``activity/storm.vcd``, ``activity/summary.txt``
     - value-change dumps of the final netlists over each peak-load
       candidate's window, and the windows, cycles and lane use
     - power and IR analysis at the chip level
     - ``make activity``

Constraints
-----------

The hand-off carries the constraints of each level in two forms. The files in
``sdc/`` stand alone, one for each mode and corner (``func_SS.sdc`` and so
on). The files in ``sdc/source/`` are the constraints as the flow reads them.
They take the reference register of the port budgets from a procedure of the
sign-off installation while they are read, and are shipped for reference only.

Every port delay of a stand-alone file counts from the clock pin of a named
register (``-reference_pin``), the one nearest the mean clock arrival of the
level's own registers at that corner. Clocks are propagated, so the files
apply to the routed netlist. Values are in ps and fF, and each file begins
with ``set_units -time ps -capacitance fF``.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - clk reference
     - reg_clk reference
   * - hn_slice
     - SS
     - ``u_pend.g_entry[16].address[4]``
     -
   * - hn_slice
     - TT
     - ``u_pend.g_entry[10].address[15]``
     -
   * - hn_slice
     - FF
     - ``u_pend.g_entry[15].address[32]``
     -
   * - mastic_hn
     - SS
     - ``u_snp_egress.buffer[2][1][76]``
     - ``u_bridge.hold_wdata[2]``
   * - mastic_hn
     - TT
     - ``u_adapter.req_buffer[4][35]``
     - ``u_bridge.hold_wdata[31]``
   * - mastic_hn
     - FF
     - ``u_drop1.out_data[63]``
     - ``u_bridge.hold_wdata[31]``

Timed on the hand-off netlist with the sign-off extraction, each file gives
exactly the sign-off slacks of its mode and corner (``make check-sdc``). The
SPEF in the hand-off is the router's extraction, which gave the release 1.2
slice 2.4 ps less setup slack in func at SS; it was not compared for 1.3 or 1.4.

Timers differ in the clock arrival that they take at the reference register
for the hold check of an output. The sign-off timer takes the early arrival.
A timer that takes the late arrival and credits the common clock path with
the launching register reads less, and by how much depends on which register
the reference is. The top's flow repairs port hold with 30 ps on outputs and
15 ps on inputs beyond the constraints, so that every reading passes: flat,
with the registers of the table, the worst hold at FF was +5.2 ps on the
release 1.2 layouts (``runs/flat_timing_3.rst``) and was not measured again
for 1.3 or 1.4.

Slice models at the top
-----------------------

The top is timed with the slice's Liberty models in its own flow and in its
sign-off run. Each model is written from the routed slice in a session with
one corner loaded, from the slice's constraints without ``set_driving_cell``.
The arcs as written lump the top's net at each output pin, which left them
up to 2.7 ps optimistic against flat timing. Every clock-to-output arc is
therefore given twice, with its delays 5 ps above and 5 ps below the written
ones, so that a timer takes the upper arc for setup and the lower for hold,
and every setup and hold constraint is 5 ps above the written one. The table
gives the worst boundary slack of the top (paths into and out of the slice
copies) with the models and flat, in ps, from ``make flat-boundary`` on the
release 1.4 layouts, on the router's timer and extraction. The mbist mode
equals func.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - into the slices, setup (models / flat)
     - into the slices, hold
     - out of the slices, setup
     - out of the slices, hold
   * - func
     - SS
     - +147.5 / +159.2
     - +85.0 / +91.5
     - +147.5 / +159.2
     - +45.0 / +49.0
   * - func
     - FF
     - +615.6 / +626.2
     - +36.7 / +42.9
     - +615.6 / +626.2
     - +15.2 / +19.0
   * - shift
     - SS
     - +8705.2 / +8709.1
     - +85.0 / +91.5
     - +8597.4 / +8604.9
     - +45.0 / +49.0
   * - shift
     - FF
     - +9028.3 / +9032.3
     - +36.7 / +42.9
     - +8942.2 / +8951.1
     - +15.2 / +19.0

Pin by pin, the model slack is not above the flat slack through the same pin
at any of the pins of the eight copies, in any mode or corner.

Memory paths
------------

Each slice holds ten memories, eight ``fakeram_256x128`` directory arrays and
two ``fakeregfile_32x46`` payload arrays, 80 in the block. The kit has one
Liberty view of each, a typical one. The layout flow reads it at the slow and
the fast corner, and the sign-off configurations give the same file as the
slow, typical and fast view (``build/macros/``, the kit's view without its
energy tables). The slice's constraints (``constraints/hn_slice/common.sdc``)
and flat timing give the memories a 10% derate, 0.90 early and 1.10 late, on
their cell delays. It widens their clock-to-output delay, 218 ps in the view,
but not the setup and hold requirements of their inputs, 50 ps each in the
view, which every timer takes unchanged at every corner.

Every setup and hold slack of a path that starts or ends at a memory therefore
rests on the kit's typical memory view, with that derate, and is an estimate:
in the sign-off runs, in ``make check-sdc`` and ``make flat-timing``, and in
the setup and hold rows of the README's targets table wherever the worst path
starts or ends at a memory. The table below is to be checked again once real
SS and FF views of the memories exist.

The figures come from ``make check-sdc`` for the slice and from
``make flat-timing`` for the whole block. In each session of both,
``flow/memory_slacks.tcl`` writes ``memories.tsv`` beside the session's other
outputs: the worst setup and hold slack of the paths that end at a memory's
non-clock input (data, address, enables) and of those that start at a memory,
with the pin and the path's other end. ``scripts/memory_paths.py`` takes the
worst over the modes func, shift and mbist and appends the "memory paths" table
to each summary (``build/standalone/summary.txt``, ``build/flat/summary.txt``).
It fails on a missing file, an unparsed line and a missing level or corner,
and ``make memory-paths-selftest`` shows that it does. The top's own
stand-alone sessions hold no memory: they see the slice through its Liberty
models, which carry only its ports, so the top's paths to and from memories are
the flat ones.

.. list-table:: Worst slack of paths to and from the memories, in ps, estimates
   :header-rows: 1

   * - level
     - corner
     - to a memory, setup
     - to a memory, hold
     - from a memory, setup
     - from a memory, hold
   * - hn_slice (``make check-sdc``)
     - SS
     - +60.4
     - +104.0
     - +286.4
     - +48.7
   * - hn_slice (``make check-sdc``)
     - FF
     - +561.0
     - +20.0
     - +599.0
     - +104.1
   * - whole block, flat (``make flat-timing``)
     - SS
     - +57.0
     - +109.4
     - +279.0
     - +52.1
   * - whole block, flat (``make flat-timing``)
     - FF
     - +556.0
     - +23.1
     - +596.3
     - +105.8

The figures are those of the release 1.4 build (``runs/release_1_4.rst``),
over the modes func, shift and mbist; the worst of each is in func. The
least margin is the hold of the directory's write data at FF
(``g_dir[2].u_sram.u_macro/wd_in[125]`` from ``u_dir_pipe.s8_word[125]``,
+20.0 ps in the slice and +23.1 ps flat), which rests on the view's typical
hold requirement of 50 ps. The setup of the payload's write data at SS
(``g_payload[1].u_sram.u_macro/wdata_in[22]`` from
``u_dir_pipe.s7_hit_fields[4]``, +60.4 ps in the slice) rests on the
typical setup requirement.
