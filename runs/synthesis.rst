Synthesis, run 1
================

Both levels were synthesized from the RTL of commit 8101d5f. Synthesis ran at the slow corner (SS) against the functional constraints,
with LVT and SLVT cells, the one RVT clock gate cell, register names and
polarity kept, and flip-flops held to ``DFFHQNx*`` for the scan swap in the
flow. The slice was synthesized alone at ``PT_DEPTH`` 32. The top was
synthesized with ``hn_slice`` as a black box. Each level took under ten
seconds on four threads.

.. list-table::
   :header-rows: 1

   * - figure
     - ``hn_slice``
     - ``mastic_hn`` (own logic)
   * - standard cells
     - 28,533
     - 24,002
   * - flip-flops
     - 5,987
     - 7,380
   * - clock gates (``ICGx1``)
     - 83
     - 0
   * - macros
     - 10
     - 8 slices
   * - SLVT share of standard cells
     - 2.6%
     - 1.2%
   * - area with macros (um²)
     - 15,342
     - 3,769
   * - estimate of setup slack after layout (ns)
     - +0.011
     - +0.018
   * - worst setup slack of the netlist, wires by fan-out (ns)
     - -0.129
     - 0.000
   * - total negative slack of the same (ns)
     - -21.4
     - 0.0

The slice lies 14% above its estimate of 25,000 cells and well under its
ceiling of 50,000. The top's own logic is 24,002 cells against an estimate of
14,000 and a ceiling of 28,000. Half of its flip-flops are in the SNP path:

.. list-table::
   :header-rows: 1

   * - top unit
     - flip-flops
   * - ``u_snp_column0`` to ``u_snp_column3``
     - 2,984
   * - ``u_snp_egress``
     - 1,071
   * - ``u_adapter``
     - 877
   * - ``u_rsp_column0`` to ``u_rsp_column3``, ``u_rsp_egress``
     - 1,458
   * - all others
     - 990

The two slack figures differ because the netlist's own timing leaves the 72
nets of high fan-out that synthesis hands to layout unbuffered. In the slice
the worst such path runs from ``u_intake.head_flit`` through a 55-load
inverter into the pending-table match and the choice of a free entry:

.. code-block:: text

   150.6  150.6 u_intake.head_flit[42]$_DFF_P_/CLK -> QN
   272.2  422.9 _30571_/A -> Y        55 loads, 498 ps of slew
   ...
         1321.3 arrival at u_pend.free_entry[0]$_SDFF_PP0_/D
         -128.5 slack

The estimate, which counts those buffers as built, had the slice at 11 ps
and the top at 18 ps.

Pending-table depth
-------------------

Depth 24 was synthesized from the same RTL by a parameter override alone. The
netlist at an override of 32 equals that of the default, byte for byte.

.. list-table::
   :header-rows: 1

   * - ``PT_DEPTH``
     - cells
     - flip-flops
     - area with macros (um²)
     - estimate of setup slack (ns)
   * - 24
     - 24,412
     - 5,251
     - 14,782
     - +0.001
   * - 32
     - 28,533
     - 5,987
     - 15,342
     - +0.011

Eight entries cost 4,121 cells and 560 um², under 4% of the slice with its
macros. Depth 24 comes nearest the estimate of 25,000 cells, but the depth
stays at 32. At one request a cycle over eight slices, with every request an
upgrade that snoops one sharer over a 200-cycle round trip, an entry lives
about 214 cycles and a slice holds about 27 entries open, while 24 entries
cover a round trip of about 170 cycles only. The specification asks for the
200-cycle round trip at one request a cycle, so 24 would stall REQ there.

A copy of the RTL at depth 24 (made outside the repository at commit 8b08d5e)
still passed the bench's workload run at 1000 requests per 1000 cycles and the
latency run at 12 cycles. Two requests in three of that workload are reads
that close in about 20 cycles, so it holds about ten entries open per slice
and does not reach the depth's sizing point. That is a weakness of the
workload run, which stays listed until a run with only one-sharer upgrades
measures the rate at the sizing point. Such a run was added later
(``runs/throughput_1.rst``): there the depth-24 copy reaches 838 requests per
1000 cycles and depth 32 holds 1000.

Constraints after the first top placement
-----------------------------------------

The first placement of the top failed on two points of the constraints:

.. code-block:: text

   check setup: FAIL worst slack -0.199 ns below -0.062 ns
   check endpoints: FAIL 1 pins unconstrained, unclocked or in loops

Every failing path ended at a scan port, because the functional mode timed
``scan_in`` and ``scan_out`` at the core clock with 500 ps outside, and
``u_slice3`` stands about 620 um from the west edge. The unconstrained
endpoint was ``u_mbist.pin_q``. The constraints had taken ``mbist_start`` for
an asynchronous pin with a delay bound alone, while the RTL samples it with one
port register at ``clk``.

The functional and memory test modes now give the scan ports of the
``clk`` chains eight core cycles for setup, with hold at the launch edge,
because they carry data only in shift mode at 10 ns. Chain 18 holds the
``reg_clk`` registers, so its ports are timed at ``reg_clk``. ``mbist_start``
is a west-edge input at ``clk`` with 500 ps outside. The placement stage was
then repeated with the same scripts in a scratch folder, on a netlist
synthesized from the same RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup slack at placement (ns)
     - -0.199
     - +0.020
   * - unconstrained endpoints
     - 1
     - 0

Checks
------

``signoff run --early`` gave SIGNOFF PARTIAL on both synthesized netlists and
on the top's placed DEF, with the sdc, constrained and exceptions checks
passed. These runs needed entries in the sign-off configurations for the
slice's port budgets, the ``reg_clk`` uncertainty and the top's unlocked
ports. Equivalence with the RTL passed on both synthesized netlists and on
both placed netlists with scan flops and stitched chains, and a netlist with
one gate changed failed it.

Synthesis does not time hold, and no figure here comes from a routed or
extracted layout. The SRAM views are typical-only, so every slack that
involves a macro is an estimate. The synthesis log still warns of two reads
past the end of a seven-entry array in ``hn_intake`` (lines 139 and 153),
which the equivalence check takes as values the RTL leaves open.
